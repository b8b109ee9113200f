#!/bin/sh
# exits non-zero unless every run ends with its expected result
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$model_dir/../../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

failures=0
summary="$build/summary.txt"
: > "$summary"

# run NAME SOURCE DEADLOCK THREADS EXPECT, where EXPECT is pass or the error text
run() {
  name=$1
  source=$2
  deadlock=$3
  count=$4
  expect=$5
  log="$build/$name.log"

  if ! rumur --threads "$count" --deadlock-detection "$deadlock" \
       "$source" -o "$build/$name.c" > "$build/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
  [ -n "$states" ] || states="no state count"

  if [ "$status" -eq 124 ]; then
    result="FAIL (time-out after $limit s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      result="pass"
    else
      result="FAIL (error found, see $log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      result="counterexample as expected"
    else
      result="FAIL (expected: $expect)"
    fi
  fi
  case $result in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  echo "$name: $result, $states, $seconds s" | tee -a "$summary"
}

# variant NAME SOURCE FROM TO makes a copy of SOURCE with one line changed
variant() {
  sed "s/$3/$4/" "$2" > "$build/$1.m"
  if cmp -s "$2" "$build/$1.m"; then
    echo "FAIL $1: the edit did not apply" | tee -a "$summary"
    failures=$((failures + 1))
    return 1
  fi
}

protocol="$model_dir/rpe_protocol.m"
pipeline="$model_dir/rpe_pipeline.m"

run rpe_protocol "$protocol" stuck "$threads" pass
run rpe_pipeline "$pipeline" off "$threads" pass

# each fix off must give its counterexample; one thread keeps the search
# breadth first, so the shortest trace is found and it is the same every run
for entry in \
  "DELIVERED:memory read is not the newest value" \
  "FENCE:memory read is not the newest value" \
  "RULE3:hit DATA has the wrong size" \
  "RULE4:memory read is not the newest value" \
  "META_FIRST:deadlock" \
  "GENERATION:hit DATA has the wrong size" \
  "HANDOFF_RETRY:RESIZED for a line that is not being resized"
do
  fix=${entry%%:*}
  if variant "protocol_no_$fix" "$protocol" "^  FIX_$fix : true;" "  FIX_$fix : false;"; then
    run "protocol_no_$fix" "$build/protocol_no_$fix.m" stuck 1 "${entry#*:}"
  fi
done

if variant pipeline_no_DELIVERED "$pipeline" "^  FIX_DELIVERED : true;" "  FIX_DELIVERED : false;"; then
  run pipeline_no_DELIVERED "$build/pipeline_no_DELIVERED.m" off 1 \
    "MISS for a page whose completion is not delivered"
fi
if variant pipeline_no_HIT_GAP "$pipeline" "^  FIX_HIT_GAP : true;" "  FIX_HIT_GAP : false;"; then
  run pipeline_no_HIT_GAP "$build/pipeline_no_HIT_GAP.m" off 1 "hit pipeline overflow"
fi

# broken checks: DATA one row early, first beat at 9 cycles
if variant pipeline_early_data "$pipeline" \
     "return rows_written > first_row" "return rows_written >= first_row"; then
  run pipeline_early_data "$build/pipeline_early_data.m" off 1 \
    "DATA reads a source row that the fill has not written"
fi
if variant pipeline_late_beat "$pipeline" "^  FIRST_BEAT : 6;" "  FIRST_BEAT : 9;"; then
  sed -i 's/^  MAX_AGE : 8;/  MAX_AGE : 10;/' "$build/pipeline_late_beat.m"
  run pipeline_late_beat "$build/pipeline_late_beat.m" off 1 "first beat later than 8 cycles"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures run(s) did not give the expected result"
  exit 1
fi
echo "PASS: every model run gave the expected result"
