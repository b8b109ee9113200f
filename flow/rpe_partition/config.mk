export DESIGN_NAME = rpe_partition
export PLATFORM = asap7

# sources, with the kit's cell for the clock gate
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
  rpe_partition.sv) \
  $(RPE_ROOT)/flow/cells/rpe_clock_gate.v
export SDC_FILE = $(RPE_ROOT)/constraints/rpe_partition/func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis at the slow corner, where the first threshold gives the flops and clock buffers
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# routing layers, with the supply pins on the M6 straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
