export DESIGN_NAME = sayama_rpe
export PLATFORM = asap7

# sources, with the hardened partition's own read only because the front end resolves every instance before it
# leaves the partition as a black box, and the kit's cell for the clock gate
export VERILOG_FILES = $(addprefix $(RPE_ROOT)/rtl/, \
  rpe_pkg.sv \
  rpe_sync.sv \
  rpe_reset_sync.sv \
  rpe_sram_128x64.sv \
  rpe_sram_64x256.sv \
  rpe_tap_segment.sv \
  rpe_prefix_sum.sv \
  rpe_mover.sv \
  rpe_hit_port.sv \
  rpe_fill_drain.sv \
  rpe_meta_cache.sv \
  rpe_job_ctrl.sv \
  rpe_partition.sv \
  rpe_cdc_handshake.sv \
  rpe_ahb_regs.sv \
  rpe_job_queue.sv \
  rpe_tap.sv \
  rpe_bist_seq.sv \
  sayama_rpe.sv) \
  $(RPE_ROOT)/flow/cells/rpe_clock_gate.v
export SYNTH_BLACKBOXES = rpe_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SDC_FILE = $(RPE_ROOT)/constraints/sayama_rpe/func.sdc

# synthesis at the slow corner; the first threshold gives the flops and clock buffers
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# routing layers; M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
