#!/usr/bin/env bash
# runs the CI steps of scripts/ci_steps.txt, each lane in parallel and its steps in
# order, keeps going after a failure, and ends with one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"

run_lane() {
  local lane=$1
  while read -r name step_lane target; do
    [[ -z $name || $name == \#* || $step_lane != "$lane" ]] && continue
    local start=$SECONDS
    if make --no-print-directory "$target" >"$log/$name.log" 2>&1; then
      echo "PASS $name $((SECONDS - start))" >>"$log/lane_$lane.result"
    else
      echo "FAIL $name $((SECONDS - start))" >>"$log/lane_$lane.result"
    fi
  done < scripts/ci_steps.txt
}

lanes=$(awk '!/^#/ && NF == 3 {print $2}' scripts/ci_steps.txt | sort -u)
for lane in $lanes; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
while read -r verdict name seconds; do
  echo "$verdict $name ($seconds s)"
  if [[ $verdict == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$log/$name.log" | sed 's/^/    /'
  fi
done < <(cat "$log"/lane_*.result)

expected=$(awk '!/^#/ && NF == 3' scripts/ci_steps.txt | wc -l)
if ((passed + failed != expected)); then
  echo "only $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
((failed == 0))
