include = ["signoff/sayama_rpe.limits.toml", "signoff/sayama_rpe.bumps.toml"]
design = "designs/sayama_rpe.json"

[vars]
partition_views = "build/flow/rpe_partition/abstract"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sayama_rpe/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sayama_rpe/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sayama_rpe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sayama_rpe/capture.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sayama_rpe/tap.sdc"]

# every input is driven through a BUFx4 from the package and every output loads 10 fF of package and board,
# and the scan ports, and rst_n in test modes, take the job stream's budget from the tester
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# BIST status from clk to tck, read by the TAP in Capture-DR
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_seq.bist_done", "u_bist_seq.busy", "u_bist_seq.fail_any"]
reason = "each flag crosses to tck through its own two-flop synchronizer in the TAP"

# BIST start from tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
gated_by = ["core_rst_n"]
reason = "BISTCTL's start bit crosses to clk through u_bist_seq.u_start_sync, which the core reset clears"

# handshake flags between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request_q", "u_cdc_handshake.ack_q", "u_cdc_handshake.core_armed_q", "u_job_queue.cfg_loaded"]
gated_by = ["core_rst_n", "fabric_rst_n"]
reason = "four-phase handshake: request, acknowledge, core-up and configuration-loaded flags each pass a two-flop synchronizer that its domain's reset clears"

# handshake words, held until the other side has seen the flag
[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.request_write_q", "u_cdc_handshake.request_index_q", "u_cdc_handshake.request_wdata_q", "u_cdc_handshake.ack_rdata_q"]
reason = "the request word is loaded two hclk edges before the request flag rises, only at a launch, and no reset clears it, so it holds from before the flag rises until the next launch, which waits for seven low readings of the acknowledge after any fabric reset; the core takes it on clk after its synchronizer, and the read word likewise on hclk after the acknowledge"

# core and fabric resets, outside the test modes that bypass their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "each reset is asserted and released through its two-flop synchronizer"

# test_mode is free in tap mode and set in capture, so the bypass can pass either reset past its synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["tap", "capture"]
reason = "the synchronizer bypass selects the raw reset only with test_mode set, when the tester drives the resets on its own clock"

# the TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP's controller, IR, SEGSEL, TESTCTL and BISTCTL asynchronously, bounded in the SDC"

# test mode from the TAP
[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "TESTCTL is written through the TAP before scan starts and held while the core and fabric clocks run"

# partition outputs that are constant inside the partition
[[crossing]]
scheme = "static"
from = ["g_part[*].u_part.ch_req_addr", "g_part[*].u_part.ch_req_len", "g_part[*].u_part.job_done_status"]
reason = "bits tied inside the partition (64-byte aligned request addresses, lengths of 127 and 1, status bit 1), which its timing view gives no clock"

# a top chain that ends on hclk hands over to a partition chain on clk; the partition's view shows its scan_in
# as a clk input, though inside it reaches only the first flop's SI
[[crossing]]
scheme = "other"
from = ["scan_lockup_*_end"]
to = ["g_part[*].u_part.scan_in"]
reason = "scan path: each partition scan_in reaches only its first flop's SI (check_scan.py, scan/isolated), which SE at 0 ignores in every mode but shift, where clk and hclk both run at the tester's 10 ns from the lockup latch's low phase"

# scan flops are swapped in at the floorplan with SE on scan_en; the scan ports stand in the RTL, outputs tied
# low, and so do the partitions' scan inputs, which the top's chains pass through
[[inserted]]
hold = { scan_en = 0, "g_part[*].u_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops replace the plain ones after synthesis, with SE on scan_en, and the chains are stitched after global placement through DLLx1 lockup latches to scan_out and through the partitions' scan_in pins, which the RTL ties low; inside a partition each scan_in reaches only its first flop's SI, which SE at 0 ignores"

# DLLx1 lockup latches at the ends of the top's chains and where a chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, added by the stitcher at clock-tree changes and chain ends; SE at 0 leaves their output unread by any functional path"

# AHB-Lite inputs that the register file needs no bit of
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides a transfer; the widest register field is 30 bits, so write data bits 31:30 are ignored"

[files]
synth = "build/flow/sayama_rpe/1_synth.v"
odb = "build/flow/sayama_rpe/6_final.odb"
gds = "build/flow/sayama_rpe/6_final.gds"

# the latch and AND model the kit's ICG; rewritten by Yosys they race with the ungated clock in Verilator
[[mutants.keep]]
module = "rpe_clock_gate"
reason = "behavioural model of the ICG cell; the latch must open on the clock's low phase as written"

# code that no input reaches
[[coverage.exclude]]
module = "rpe_job_ctrl"
text = ["default:"]
reason = "the state register holds one of the eight codes of its enum in four bits, and every transition names one of them, so the default arm is never taken"

[[coverage.exclude]]
module = "rpe_meta_cache"
text = ["end else if (update) begin"]
reason = "the entry register's clock gate is enabled by capture, beat_valid or update, so one of the three arms runs on every gated edge. The hold arm is reached only when scan_en forces the gate open, and every functional run holds scan_en low"

[[coverage.exclude]]
module = "rpe_mover"
text = ["emit_valid && !emit_last", "if (emit_chunk == CHUNK_W'(c))"]
reason = "MOVER_BYTES is 32, so a row is one chunk. emit_chunk stays 0 and emit_last is high whenever emit_valid is, and these arms serve only a 16-byte mover"

[[coverage.exclude]]
module = "rpe_bist_seq"
text = ["default: begin"]
reason = "the sequencer's enum has six states in three bits and every transition names one of them, so codes 6 and 7 and the default arm are never reached"

# the hardened partition, from the views of its final database; CI's early run takes those of the placed one
[[macro]]
name = "rpe_partition"
lef = "$partition_views/rpe_partition.lef"
gds = "build/flow/rpe_partition/6_final.gds"
lib = { slow = "$partition_views/rpe_partition_slow.lib", typical = "$partition_views/rpe_partition_typical.lib", fast = "$partition_views/rpe_partition_fast.lib" }

# fixes of the design review removed one at a time (doc/design_review.rst, tests/faults), each failing the
# bench run that covers it
[[fault]]
patch = "tests/faults/dispatch_during_bist.patch"
fails = "bench:run/test=bist_jobs"

[[fault]]
patch = "tests/faults/dispatch_stop_bistctl_only.patch"
fails = "bench:run/test=bist_jobs"

[[fault]]
patch = "tests/faults/job_ready_before_reload.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/fabric_no_readback.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_async_assert.patch"
fails = "bench:run/test=resets"

# the four-state reset run with tck held at 0, on the RTL
[[fault]]
patch = "tests/faults/tap_sync_reset.patch"
command = "sh tests/faults/xsim_rtl.sh"
says = "control outputs unknown"

# controller rules that live in the bench's controller and channel models
[[fault]]
patch = "tests/faults/rule3_off.patch"
fails = "bench:run/test=ordering"

[[fault]]
patch = "tests/faults/rule4_off.patch"
fails = "bench:run/test=hits"

[[fault]]
patch = "tests/faults/rule5_off.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/fence_unheld_one_channel.patch"
fails = "bench:run/test=ordering"

# repairs undone one at a time: bist_idle and demand hits, the request flag and word of the handshake, and the
# controller's choice of a fresh generation, each failing the run or check that repeats its input
[[fault]]
patch = "tests/faults/bist_idle_hit_busy.patch"
fails = "bench:run/test=bist,then=bist_hits"

[[fault]]
patch = "tests/faults/request_with_word.patch"
fails = "bench:run/test=ahb,then=ahb_reset"

[[fault]]
patch = "tests/faults/request_word_reset.patch"
command = "make check-handshake"
says = "a word that the fabric never sent"

[[fault]]
patch = "tests/faults/generation_reuse.patch"
fails = "bench:run/test=generation,then=generation_wrap"

# Review findings C1 and C2 lie in the top's constraints and show only in timing of the top's layout, which these
# two read from the build folder. Without C1, shift and capture time clk and hclk as asynchronous, and the scan_in
# ports, which keep the reference register's clock arrival there, miss the 1 ns crossing bound into hclk's chain
# (-722.1 ps on top-route-2). Without C2, the setup false paths on the scan ports and the partitions' scan_in pins
# leave the two scan hops that change clock unbounded in the 1 GHz modes, which 'constrained' refuses.
[[fault]]
patch = "tests/faults/c1_test_modes_asynchronous.patch"
fails = "slack:setup/shift/SS"

[[fault]]
patch = "tests/faults/c2_scan_hops_unbounded.patch"
fails = "constrained"
