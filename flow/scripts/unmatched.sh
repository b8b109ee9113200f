#!/usr/bin/env bash
# fails when a stage's log shows a timing warning, such as a constraint that matched nothing or did not apply
set -euo pipefail
log=$1
[[ -f $log ]] || { echo "unmatched.sh: no log $log" >&2; exit 1; }
# the two corners' libraries differ in a few arcs (STA-1111), and the macros' one view is read for both (STA-1140)
if grep -E "WARNING STA-|Error: .*\.sdc|not found" "$log" | grep -v -E "STA-1212|STA-1111|STA-1140"; then
  echo "unmatched.sh: $log shows constraints that did not apply" >&2
  exit 1
fi
