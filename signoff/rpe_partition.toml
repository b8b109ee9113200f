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

# DLLx1 lockup latches, transparent while their flop's clock is low, at each chain's end and where a chain
# changes clock tree; they carry scan data only
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, added by the stitcher at clock-tree changes and chain ends; SE at 0 leaves their output unread by any functional path"

# requests start on a 64-byte boundary (pages on 4 KB, metadata entries on 64 bytes) and always span an even
# number of 32-byte beats, and completions report only OK or SIZE_ERROR
[[allow]]
what = "constant_output"
names = ["ch_req_addr[0]", "ch_req_addr[1]", "ch_req_addr[2]", "ch_req_addr[3]", "ch_req_addr[4]", "ch_req_addr[5]",
  "ch_req_len[0]", "job_done_status[1]"]
reason = "page reads and writes are 4 KB aligned and 128 beats long, metadata reads 64-byte aligned and 2 beats long, so address bits 5:0 are 0 and the beat count less one is odd; job_done_status codes 2 and 3 are not used"

# inputs that the interface keeps on every partition
[[allow]]
what = "unread_input"
names = ["part_id", "test_mode"]
reason = "part_id is the channel number tied at each instance, for identification from the netlist only; test_mode bypasses reset synchronizers, and the partition has none because the top delivers rst_n already synchronized"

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

# fixes of the design review removed one at a time (doc/design_review.rst, tests/faults), each failing the
# bench run that covers it
[[fault]]
patch = "tests/faults/delivered_ignored.patch"
fails = "bench:run/test=delivered"

[[fault]]
patch = "tests/faults/generation_ignored.patch"
fails = "bench:run/test=generation"

[[fault]]
patch = "tests/faults/cache_kept_in_bist.patch"
fails = "bench:run/test=bist_jobs"

[[fault]]
patch = "tests/faults/size_error_off.patch"
fails = "bench:run/test=sizes"

[[fault]]
patch = "tests/faults/totals_12_bits.patch"
fails = "bench:run/test=sizes"

[[fault]]
patch = "tests/faults/hit_gap_removed.patch"
fails = "bench:run/test=hits"

[[fault]]
patch = "tests/faults/fill_open_at_hit.patch"
fails = "bench:run/test=hits"

[[fault]]
patch = "tests/faults/fence_ignored.patch"
fails = "bench:run/test=ordering"

[[fault]]
patch = "tests/faults/fence_ignored_one_channel.patch"
fails = "bench:run/test=ordering"

[[fault]]
patch = "tests/faults/page_before_meta.patch"
fails = "bench:run/test=ordering"

# the same patch against the run that results.rst names for the protocol model's deadlock
[[fault]]
name = "page_before_meta_workload"
patch = "tests/faults/page_before_meta.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/handoff_not_retry.patch"
fails = "bench:run/test=delivered"

# the reset register of C5: without it the partitions' hit ports close one edge early
[[fault]]
patch = "tests/faults/partition_reset_unregistered.patch"
fails = "bench:run/test=resets"
