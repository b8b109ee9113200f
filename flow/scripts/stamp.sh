#!/usr/bin/env bash
# usage: stamp.sh SUM_FILE INPUT... [-- TEXT...]
# rewrites SUM_FILE only when the sha256 of the inputs' names and contents, and of the text, has changed
set -euo pipefail
out=$1
shift
files=()
while (($#)) && [[ $1 != -- ]]; do
  files+=("$1")
  shift
done
(($#)) && shift
for file in "${files[@]}"; do
  [[ -f $file ]] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
sum=$( { for file in "${files[@]}"; do echo "== ${file##*/}"; cat "$file"; done; printf '%s\n' "$@"; } | sha256sum | cut -c1-64)
mkdir -p "$(dirname "$out")"
if [[ ! -f $out || $(cat "$out") != "$sum" ]]; then
  echo "$sum" >"$out"
fi
