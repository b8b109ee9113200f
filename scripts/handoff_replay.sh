#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
python=${PYTHON:-python3}
sequences=$root/build/handoff/tap_sequences
work=$root/build/handoff_check/replay
jobs=4

usage() {
  echo "usage: $0 [--sequences DIR] [--work DIR] [--jobs N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --sequences) sequences=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "FAIL sequences/$*"
  exit 1
}

command -v verilator > /dev/null || fail "replay  verilator is not installed"
rm -rf "$work"
mkdir -p "$work/sequences"
for name in scan_setup scan_exit bist_start bist_poll bist_results bist_clear bist_segments idcode; do
  [ -s "$sequences/$name.seq" ] || fail "replay  missing $sequences/$name.seq"
  cp "$sequences/$name.seq" "$work/sequences/"
done

# The bench replays its six files by name, so each new sequence goes ahead of the file whose TAP state it
# shares: IDCODE before the scan setup, which resets the TAP again, and the segments one by one before the
# whole read, whose last scan the bench judges bit by bit.
cat "$sequences/idcode.seq" "$sequences/scan_setup.seq" > "$work/sequences/scan_setup.seq"
cat "$sequences/bist_segments.seq" "$sequences/bist_results.seq" > "$work/sequences/bist_results.seq"

# the bench as sign-off builds it
files=$(cd "$root" && "$python" -c '
import json
design = json.load(open("designs/sayama_rpe.json"))
models = ["models/fakeram7_128x64.sv", "models/fakeram7_64x256.sv"]
print(" ".join(models + design["files"] + design["bench"]["files"]))')
began=$SECONDS
(cd "$root" && timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module sayama_rpe_tb \
  --Mdir "$work/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb -Irtl $files) \
  > "$work/build.log" 2>&1 || fail "replay  the bench did not build, see $work/build.log"
echo "bench built in $((SECONDS - began)) s"

run() {
  local name=$1
  shift
  (cd "$root" && timeout 600 "$work/obj/bench" +verilator+seed+1 "$@" +tap_sequences="$work/sequences" +period_ns=1.0) \
    > "$work/$name.log" 2>&1
  echo "exit $?" >> "$work/$name.log"
}

# the bench's verdict lines, ahead of Verilator's closing report
passed() {
  local log=$1
  [ "$(grep -x "BENCH PASS\|BENCH FAIL" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qx "BENCH FAIL" "$log" &&
    grep -qx "exit 0" "$log"
}

status=0
misses() {
  grep -E "^tap sequence .*(line [0-9]+: |cannot be read|does not parse)" "$1" | sed "s|$work/sequences/||"
}

# IDCODE and the scan setup and exit, with both resets held low
run tap +test=tap
if passed "$work/tap.log" && [ -z "$(misses "$work/tap.log")" ]; then
  echo "PASS sequences/idcode_scan  idcode.seq, scan_setup.seq and scan_exit.seq met every expectation (run tap)"
else
  echo "FAIL sequences/idcode_scan  see $work/tap.log: $(misses "$work/tap.log" | head -n 1)"
  status=1
fi

# BIST start, poll, the segments one by one and all together, and the clear
run bist +test=bist
if passed "$work/bist.log" && [ -z "$(misses "$work/bist.log")" ]; then
  echo "PASS sequences/bist  bist_start, bist_poll, bist_segments, bist_results and bist_clear met every expectation (run bist)"
else
  echo "FAIL sequences/bist  see $work/bist.log: $(misses "$work/bist.log" | head -n 1)"
  status=1
fi

# one broken macro in partition 3: of the segment scans only partition 3's may miss, and the whole read
run bist_one +test=bist_break +break_macro=g_part[3].u_part.u_src_bank2.u_macro +break_addr=1
partition_line=$(awk '/^# partition 3$/ {found = 1} found && /^dr 44 / {print NR; exit}' "$work/sequences/bist_results.seq")
whole_line=$(grep -n "^dr 122 " "$work/sequences/bist_results.seq" | cut -d: -f1)
seen=$(misses "$work/bist_one.log" | sed -n 's/^tap sequence bist_results.seq line \([0-9]*\):.*/\1/p' | sort -n | tr '\n' ' ')
others=$(misses "$work/bist_one.log" | grep -v "^tap sequence bist_results.seq line\|^tap sequence bist_poll.seq line" | head -n 1)
if [ -n "$partition_line" ] && [ "$seen" = "$partition_line $whole_line " ] && [ -z "$others" ]; then
  echo "PASS sequences/localize  with one macro of partition 3 broken, bist_results.seq missed at lines $seen(partition 3 alone, and the whole read)"
else
  echo "FAIL sequences/localize  expected misses at lines $partition_line $whole_line, saw ${seen:-none}${others:+, and $others}; see $work/bist_one.log"
  status=1
fi
exit $status
