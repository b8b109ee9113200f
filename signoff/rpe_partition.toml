include = "signoff/rpe_partition.limits.toml"
design = "designs/rpe_partition.json"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rpe_partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rpe_partition/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpe_partition/capture.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/rpe_partition/tap.sdc"]

# every port faces a top register in the strip beside the partition, one channel away (300 ps), driven
# through a BUFx4 and loading the top's wire of about 4 fF
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# channel streams and demand hits: the top's 400 ps budget plus about 50 ps of strip wire
[[timing.port]]
name = "ch_*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# TAP segment: 9 ns each way, which leaves 2 ns of the tck period for the combinational bypass from tap_tdi
# to tap_tdo
[[timing.port]]
name = ["tap_sel", "tap_capture", "tap_shift", "tap_tdi", "tap_tdo"]
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# BIST done, registered on clk, reaches the TAP segment through its two-flop synchronizer on tck
[[crossing]]
scheme = "synchroniser"
from = ["bist_done_q"]
reason = "the sequencer's done flag crosses to tck through u_tap_segment.u_done_sync"

# the sticky fail bits are read on tck only behind the synchronized done flag
[[crossing]]
scheme = "qualified"
from = ["u_src_bank*.bist_fail", "u_dst_bank*.bist_fail", "u_meta_bank*.bist_fail"]
to = ["u_tap_segment.segment_q"]
reason = "fail bits are static once BIST is done, and Capture-DR masks them with the synchronized done flag"

# scan flops are swapped in at the floorplan with SE on scan_en; the scan ports stand in the RTL, outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops replace the plain ones after synthesis, with SE on scan_en, and the chains are stitched after global placement through DLLx1 lockup latches to scan_out"

[files]
synth = "build/flow/rpe_partition/1_synth.v"
odb = "build/flow/rpe_partition/6_final.odb"
gds = "build/flow/rpe_partition/6_final.gds"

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
