#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_VT=${FLAT_VT:-LVT RVT SLVT}

out=$ROOT/build/flat/timing
constraints=$ROOT/constraints/sayama_rpe
input_source=auto
inputs=
modes="func bist shift capture tap"
corners="slow fast"
jobs=3
stage_only=0
summarize_only=0
session_seconds=1800

usage() {
  echo "usage: $0 [--out DIR] [--source auto|signoff|flow|estimate] [--inputs DIR] [--constraints DIR] [--modes LIST] [--corners LIST] [--jobs N] [--stage-only | --summarize]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --source) input_source=$2; shift 2 ;;
    --inputs) inputs=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --stage-only) stage_only=1; shift ;;
    --summarize) summarize_only=1; shift ;;
    *) usage ;;
  esac
done

fail() {
  echo "FAIL $*" >&2
  exit 1
}

for tool in sta openroad timeout; do
  command -v $tool > /dev/null || fail "tool $tool is not installed"
done

levels="sayama_rpe rpe_partition"
mkdir -p "$out"

# inputs from sign-off: each level's final netlist and its extracted parasitics
stage_signoff() {
  local level netlist tag
  for level in $levels; do
    mkdir -p "$inputs/$level"
    netlist=$ROOT/build/signoff/$level/layout/final.v
    [ -f "$netlist" ] || netlist=$ROOT/build/flow/$level/6_final.v
    [ -f "$netlist" ] || fail "missing netlist of $level (build/signoff/$level/layout/final.v or build/flow/$level/6_final.v)"
    ln -sf "$netlist" "$inputs/$level/netlist.v"
    for tag in SS FF; do
      [ -f "$ROOT/build/signoff/$level/parasitics/$tag.spef" ] || fail "missing build/signoff/$level/parasitics/$tag.spef"
      ln -sf "$ROOT/build/signoff/$level/parasitics/$tag.spef" "$inputs/$level/$tag.spef"
    done
  done
  printf 'source\tsignoff\nclocks\tpropagated\n' > "$inputs/origin.tsv"
}

# inputs from the flow: each level's final netlist and the parasitics that its final stage extracted, the same
# for both corners since ASAP7 has one RC set
stage_flow() {
  local level file
  for level in $levels; do
    mkdir -p "$inputs/$level"
    for file in 6_final.v 6_final.spef; do
      [ -s "$ROOT/build/flow/$level/$file" ] || fail "missing build/flow/$level/$file"
    done
    ln -sf "$ROOT/build/flow/$level/6_final.v" "$inputs/$level/netlist.v"
    ln -sf "$ROOT/build/flow/$level/6_final.spef" "$inputs/$level/SS.spef"
    ln -sf "$ROOT/build/flow/$level/6_final.spef" "$inputs/$level/FF.spef"
  done
  printf 'source\tflow\nclocks\tpropagated\n' > "$inputs/origin.tsv"
}

# inputs estimated from the newest database of each level: the netlist without physical cells, and the
# parasitics that estimate_parasitics gives from placement, the same for both corners since ASAP7 has one RC set
stage_estimate() {
  local level stage odb treed=1 stages=""
  for level in $levels; do
    odb=
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -f "$ROOT/build/flow/$level/$stage.odb" ]; then
        odb=$ROOT/build/flow/$level/$stage.odb
        break
      fi
    done
    [ -n "$odb" ] || fail "missing database of $level (build/flow/$level/3_place.odb or later)"
    [ "$stage" = 3_place ] && treed=0
    stages="$stages $level:$stage($(date -r "$odb" +%Y-%m-%dT%H:%M))"
    mkdir -p "$inputs/$level"
    echo "estimating parasitics of $odb"
    ODB=$odb DEST=$inputs/$level timeout $session_seconds openroad -no_init -no_splash -threads 1 -exit \
      /dev/stdin > "$inputs/$level/export.log" 2>&1 <<'EOF' || fail "export of $level, see $inputs/$level/export.log"
read_db $::env(ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLAT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# taps and other cells without signal pins have no Liberty
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DEST)/netlist.v

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DEST)/estimated.spef
puts "EXPORTED"
EOF
    grep -q '^EXPORTED' "$inputs/$level/export.log" || fail "export of $level did not finish, see $inputs/$level/export.log"
    ln -sf estimated.spef "$inputs/$level/SS.spef"
    ln -sf estimated.spef "$inputs/$level/FF.spef"
  done
  printf 'source\testimate%s\nclocks\t%s\n' "$stages" "$([ $treed = 1 ] && echo propagated || echo ideal)" > "$inputs/origin.tsv"
}

# --summarize judges the sessions that an earlier run left in --out, without staging or running them again
if [ $summarize_only = 1 ]; then
  inputs=${inputs:-$out/inputs}
fi
if [ -z "$inputs" ]; then
  inputs=$out/inputs
  rm -rf "$inputs"
  mkdir -p "$inputs"
  if [ "$input_source" = auto ]; then
    input_source=signoff
    for level in $levels; do
      [ -f "$ROOT/build/signoff/$level/parasitics/SS.spef" ] || input_source=estimate
    done
  fi
  case $input_source in
    signoff) stage_signoff ;;
    flow) stage_flow ;;
    estimate) stage_estimate ;;
    *) usage ;;
  esac
fi
[ -f "$inputs/origin.tsv" ] || fail "missing $inputs/origin.tsv"
origin_source=$(awk -F'\t' '$1 == "source" {print $2}' "$inputs/origin.tsv")
origin_clocks=$(awk -F'\t' '$1 == "clocks" {print $2}' "$inputs/origin.tsv")
[ -n "$origin_source" ] && [ -n "$origin_clocks" ] || fail "unparsed $inputs/origin.tsv"
if [ $stage_only = 1 ]; then
  echo "inputs staged in $inputs: $origin_source, clocks $origin_clocks"
  exit 0
fi

if [ $summarize_only = 0 ]; then
# run-time copies of the SEQ libraries without the condition on the ICG's GCLK arcs (see flat_timing.tcl)
liberty=$out/liberty
mkdir -p "$liberty"
for corner in $corners; do
  case $corner in
    slow) tag=SS ;;
    fast) tag=FF ;;
    *) fail "unknown corner $corner" ;;
  esac
  for vt in $FLAT_VT; do
    found=0
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib*; do
      [ -f "$lib" ] || continue
      copy=$liberty/$(basename "${lib%.gz}")
      zcat -f "$lib" | sed '/when : "(ENA) + (!ENA \* SE)";/d' > "$copy"
      removed=$(( $(zcat -f "$lib" | wc -l) - $(wc -l < "$copy") ))
      [ "$removed" -gt 0 ] || fail "$lib has no ICG arc condition to remove"
      found=1
    done
    [ $found = 1 ] || fail "missing SEQ library for $vt at $tag"
  done
done

# one session for each mode and corner, a few at a time
run_session() {
  local mode=$1 corner=$2 dir=$out/$1_$2
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_INPUTS=$inputs FLAT_CONSTRAINTS=$constraints FLAT_OUT=$dir FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY=$liberty \
    FLAT_SOURCE=$origin_source FLAT_CLOCKS=$origin_clocks \
    timeout $session_seconds sta -no_init -no_splash -threads 1 -exit "$ROOT/scripts/flat_timing.tcl" \
    > "$dir/session.log" 2>&1 && echo 0 > "$dir/rc" || echo $? > "$dir/rc"
  echo "session $mode $corner ended with $(cat "$dir/rc")"
}

running=0
for mode in $modes; do
  [ -f "$constraints/$mode.sdc" ] || fail "missing $constraints/$mode.sdc"
  for corner in $corners; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait
fi

# summary table from every session's result
scalars="mode corner source clocks leaf_instances endpoints unconstrained setup_wns_ps setup_tns_ps setup_failing
  hold_wns_ps hold_tns_ps hold_failing boundary_setup_wns_ps boundary_hold_wns_ps complete"
columns="setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing boundary_setup_wns_ps
  boundary_hold_wns_ps endpoints unconstrained"
summary=$out/summary.tsv
details=$out/details.tsv

# checks one session's result and appends it to the tables, or says why it can't
summarize() {
  local mode=$1 corner=$2 dir=$out/$1_$2 result=$out/$1_$2/result.tsv key bad missing line
  if [ "$(cat "$dir/rc" 2> /dev/null)" != 0 ]; then
    echo "session ended with $(cat "$dir/rc" 2> /dev/null || echo nothing), see $dir/session.log"
    return 1
  fi
  [ -f "$result" ] || { echo "no result"; return 1; }
  bad=$(awk -F'\t' '
    $1 == "group" && NF == 6 { next }
    $1 == "boundary" && NF == 7 { next }
    NF == 2 && $1 ~ /^[a-z_]+$/ { next }
    { print NR": "$0 }' "$result")
  [ -z "$bad" ] || { echo "unparsed lines in $result: $bad"; return 1; }
  missing=
  for key in $scalars; do
    grep -q "^$key	" "$result" || missing="$missing $key"
  done
  [ -z "$missing" ] || { echo "$result lacks$missing"; return 1; }
  grep -q '^group	setup	' "$result" || { echo "no setup path group"; return 1; }
  grep -q '^group	hold	' "$result" || { echo "no hold path group"; return 1; }
  line="$mode	$corner"
  for key in $columns; do
    line="$line	$(awk -F'\t' -v key="$key" '$1 == key {print $2}' "$result")"
  done
  echo "$line" >> "$summary"
  awk -F'\t' -v session="${mode}_$corner" 'BEGIN {OFS = "\t"}
    $1 == "group" {print session, "group", $2, $3, "", $4, $5, $6}
    $1 == "boundary" {print session, "boundary", $2, $3, $4, $5, $6, $7}' "$result" >> "$details"
}

echo mode corner $columns | tr " " "\t" > "$summary"
printf 'session\tkind\tcheck\tgroup\tpath\tslack_ps\tstartpoint\tendpoint\n' > "$details"
errors=0
for mode in $modes; do
  for corner in $corners; do
    if ! why=$(summarize "$mode" "$corner"); then
      echo "FAIL session $mode $corner: $why" >&2
      errors=$((errors + 1))
    fi
  done
done

echo "inputs: $origin_source, clocks $origin_clocks" | tee "$out/origin.txt"
column -t -s "$(printf '\t')" "$summary"
if [ $errors -gt 0 ]; then
  fail "$errors of the flat timing sessions failed"
fi
echo "flat timing complete: $summary"

# the verdict: every session meets setup and hold, or the run fails and names each miss
misses=$(awk -F'\t' 'NR > 1 && ($3 < 0 || $6 < 0) {
    printf "FAIL flat timing %s %s: setup %s ps (%s endpoints), hold %s ps (%s endpoints)\n", $1, $2, $3, $5, $6, $8
  }' "$summary")
sessions=$(( $(wc -l < "$summary") - 1 ))
if [ -n "$misses" ]; then
  echo "$misses"
  echo "FLAT TIMING FAIL: $(echo "$misses" | wc -l) of $sessions sessions miss setup or hold"
  exit 1
fi
echo "FLAT TIMING PASS: $sessions sessions meet setup and hold"
