#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export RPE_ROOT=$root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_VT=${FLOW_VT:-LVT RVT SLVT}

flow=$root/build/flow
out=$root/build/handoff
jobs=4
session_seconds=3600

usage() {
  echo "usage: $0 [--flow DIR] [--out DIR] [--jobs N]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --flow) flow=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "FAIL $*" >&2
  exit 1
}

levels="rpe_partition sayama_rpe"
modes="func bist shift capture tap"
corners="slow typical fast"
sequences="scan_setup scan_exit bist_start bist_poll bist_results bist_clear bist_segments idcode"

for tool in openroad timeout sha256sum; do
  command -v $tool > /dev/null || fail "tool $tool is not installed"
done

# inputs from the final stage, the abstracts and the pin orders
for level in $levels; do
  for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds abstract/$level.lef pins.csv; do
    [ -s "$flow/$level/$file" ] || fail "missing $flow/$level/$file"
  done
done
for corner in $corners; do
  [ -s "$flow/rpe_partition/abstract/rpe_partition_$corner.lib" ] || fail "missing $flow/rpe_partition/abstract/rpe_partition_$corner.lib"
done
for name in $sequences; do
  [ -s "$root/tb/sequences/$name.seq" ] || fail "missing tb/sequences/$name.seq"
done

rm -rf "$out"
logs=$out/logs
mkdir -p "$logs"

# layout, abstract, netlist and parasitics as the flow wrote them
for level in $levels; do
  mkdir -p "$out/$level/sdc"
  cp "$flow/$level/6_final.gds" "$out/$level/$level.gds"
  cp "$flow/$level/abstract/$level.lef" "$out/$level/$level.lef"
  cp "$flow/$level/6_final.v" "$out/$level/$level.v"
  cp "$flow/$level/6_final.spef" "$out/$level/$level.spef"
  ${PYTHON:-python3} "$root/scripts/handoff_pins.py" "$flow/$level/pins.csv" "$out/$level/${level}_pins.csv" > "$logs/pins_$level.log"
done
for corner in $corners; do
  cp "$flow/rpe_partition/abstract/rpe_partition_$corner.lib" "$out/rpe_partition/"
done

mkdir -p "$out/tap_sequences"
for name in $sequences; do
  cp "$root/tb/sequences/$name.seq" "$out/tap_sequences/"
done
cp "$root/tb/sequences/README.rst" "$out/tap_sequences/"

# tool sessions, at most $jobs at a time; each must exit 0 and print its closing line
session_names=()
start_session() {
  local name=$1 marker=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  session_names+=("$name")
  echo "$marker" > "$logs/$name.marker"
  (
    cd "$root"
    set +e
    timeout $session_seconds env "$@" openroad -no_init -no_splash -threads 1 -exit "${session_script}" \
      > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
  ) &
}

# the top's timing views against the partition's final views, which sign-off also times the top with; one
# corner a session, because with several loaded every view takes the slow corner's delays
session_script=$root/flow/scripts/abstract.tcl
for corner in $corners; do
  start_session lib_sayama_rpe_$corner "" \
    LEVEL=sayama_rpe STAGE_DIR="$flow/sayama_rpe" PARTITION_VIEWS="$out/rpe_partition" VIEW=$corner SOURCE=6_final \
    VIEW_DIR="$out/sayama_rpe" SDC_FILE="$root/constraints/sayama_rpe/func.sdc"
done

session_script=$root/scripts/handoff_netlist.tcl
for level in $levels; do
  start_session lvs_$level "HANDOFF NETLIST $level" \
    LEVEL=$level STAGE_DIR="$flow/$level" HANDOFF_NETLIST="$out/$level/${level}_lvs.v"
done

session_script=$root/scripts/handoff_sdc.tcl
for level in $levels; do
  for mode in $modes; do
    start_session sdc_${level}_$mode "HANDOFF SDC $level $mode" \
      LEVEL=$level HANDOFF_MODE=$mode STAGE_DIR="$flow/$level" PARTITION_VIEWS="$out/rpe_partition" \
      HANDOFF_SDC="$out/$level/sdc/$mode.sdc"
  done
done
wait

failed=0
for name in "${session_names[@]}"; do
  rc=$(cat "$logs/$name.rc" 2> /dev/null || echo none)
  marker=$(cat "$logs/$name.marker")
  if [ "$rc" != 0 ] || { [ -n "$marker" ] && ! grep -qF "$marker" "$logs/$name.log"; }; then
    echo "FAIL session $name (exit $rc), see $logs/$name.log" >&2
    failed=1
  fi
done
[ $failed = 0 ] || exit 1
for corner in $corners; do
  [ -s "$out/sayama_rpe/sayama_rpe_$corner.lib" ] || fail "abstract.tcl wrote no sayama_rpe_$corner.lib"
done

# checksums of every view
(cd "$out" && find . -path ./logs -prune -o -type f ! -name SHA256SUMS -print | sed 's|^\./||' | sort | xargs sha256sum \
  > SHA256SUMS)
echo "hand-off views of $levels written to $out ($(wc -l < "$out/SHA256SUMS") files)"
