#!/usr/bin/env bash
# fails when a stage's log shows a timing warning, such as a constraint that matched nothing or did not apply
set -euo pipefail
log=$1
[[ -f $log ]] || { echo "unmatched.sh: no log $log" >&2; exit 1; }
if grep -E "WARNING STA-|Error: .*\.sdc|not found" "$log" | grep -v "STA-1212"; then
  echo "unmatched.sh: $log shows constraints that did not apply" >&2
  exit 1
fi
