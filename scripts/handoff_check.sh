#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_VT=${FLOW_VT:-LVT RVT SLVT}
python=${PYTHON:-python3}
klayout_python=${PYTHON_EXE:-}

handoff=$root/build/handoff
work=$root/build/handoff_check
jobs=4
only=
session_seconds=1800

usage() {
  echo "usage: $0 [--handoff DIR] [--work DIR] [--jobs N] [--only REGEX]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --handoff) handoff=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    *) usage ;;
  esac
done
handoff=$(cd "$handoff" 2> /dev/null && pwd || echo "$handoff")
start=$SECONDS
status=0

missing_tools=""
for tool in openroad sta timeout; do
  command -v $tool > /dev/null || missing_tools="$missing_tools $tool"
done
[ -n "$klayout_python" ] && "$klayout_python" -c "import klayout.db" 2> /dev/null || missing_tools="$missing_tools klayout(PYTHON_EXE)"
if [ -n "$missing_tools" ]; then
  echo "FAIL tools/installed  missing:$missing_tools"
  echo "HANDOFF READBACK FAIL"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# files, checksums, pin tables, Liberty corners and sequence syntax
"$python" "$root/scripts/handoff_check.py" files --handoff "$handoff" || status=1

# with --only, a subset of the sessions below, which can never make a pass
chosen() {
  [ -z "$only" ] || [[ $1 =~ ^($only)$ ]]
}

# copies of the kit's SEQ libraries without the condition on the ICG's GCLK arcs (see handoff_check_sta.tcl)
liberty=$work/liberty
mkdir -p "$liberty"
for vt in $FLOW_VT; do
  for tag in SS FF; do
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib*; do
      copy=$liberty/$(basename "${lib%.gz}")
      zcat -f "$lib" | sed '/when : "(ENA) + (!ENA \* SE)";/d' > "$copy"
      if [ "$(zcat -f "$lib" | wc -l)" = "$(wc -l < "$copy")" ]; then
        echo "FAIL liberty/icg_copies  no ICG condition removed from $lib"
        status=1
      fi
    done
  done
done

# one fresh tool session for each view, at most $jobs at a time
start_session() {
  local name=$1 marker=$2
  shift 2
  chosen "$name" || return 0
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  mkdir -p "$work/$name"
  echo "$marker" > "$work/$name/session.marker"
  (
    cd "$work/$name"
    began=$SECONDS
    timeout $session_seconds env HANDOFF="$handoff" HANDOFF_WORK="$work/$name" HANDOFF_RESULT="$work/$name/result.tsv" \
      HANDOFF_LIBERTY="$liberty" \
      "$@" > session.log 2>&1
    echo $? > session.rc
    echo $((SECONDS - began)) > session.seconds
  ) &
}

for level in rpe_partition sayama_rpe; do
  for mode in func bist shift capture tap; do
    start_session sta_${level}_$mode "HANDOFF READBACK $level $mode timed" \
      LEVEL=$level HANDOFF_MODE=$mode sta -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_check_sta.tcl"
  done
done
for level in rpe_partition sayama_rpe; do
  start_session lef_${level}_netlist "HANDOFF READBACK $level $level.v read with the LEF" \
    LEVEL=$level HANDOFF_NETLIST=$level.v openroad -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_check_lef.tcl"
  start_session lef_${level}_lvs "HANDOFF READBACK $level ${level}_lvs.v read with the LEF" \
    LEVEL=$level HANDOFF_NETLIST=${level}_lvs.v openroad -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_check_lef.tcl"
done
start_session gds_rpe_partition "HANDOFF READBACK rpe_partition GDS read" \
  "$klayout_python" "$root/scripts/handoff_check_gds.py" --gds "$handoff/rpe_partition/rpe_partition.gds" --top rpe_partition \
  --result "$work/gds_rpe_partition/result.tsv"
start_session gds_sayama_rpe "HANDOFF READBACK sayama_rpe GDS read" \
  "$klayout_python" "$root/scripts/handoff_check_gds.py" --gds "$handoff/sayama_rpe/sayama_rpe.gds" --top sayama_rpe \
  --block rpe_partition --block-gds "$handoff/rpe_partition/rpe_partition.gds" --result "$work/gds_sayama_rpe/result.tsv"
wait

"$python" "$root/scripts/handoff_check.py" sessions --work "$work" ${only:+--only "$only"} || status=1

# the TAP sequences, replayed by the bench's TAP driver on the RTL
if chosen replay; then
  "$root/scripts/handoff_replay.sh" --sequences "$handoff/tap_sequences" --work "$work/replay" --jobs "$jobs" || status=1
else
  echo "SKIP sequences/replay  left out by --only"
fi

echo "read-back took $((SECONDS - start)) s"
if [ $status != 0 ]; then
  echo "HANDOFF READBACK FAIL"
elif [ -n "$only" ]; then
  echo "HANDOFF READBACK PARTIAL (--only $only)"
else
  echo "HANDOFF READBACK PASS"
fi
exit $status
