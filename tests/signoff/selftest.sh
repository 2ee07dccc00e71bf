#!/usr/bin/env bash
# usage: tests/signoff/selftest.sh NAME CASE LOG COMMAND...
# passes only when the check exits 1 (a miss) on the case and reports every line of CASE/expected
set -u
name=$1
case_dir=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")" || exit 2
"$@" > "$log" 2>&1
status=$?
if [ ! -s "$case_dir/expected" ]; then
  echo "$name-selftest: $case_dir/expected is missing or empty"
  exit 1
fi
if [ "$status" -ne 1 ]; then
  tail -20 "$log"
  echo "$name-selftest: FAIL, the check exited $status on $case_dir, expected 1 (a miss); log $log"
  exit 1
fi
while IFS= read -r line; do
  [ -z "$line" ] && continue
  if ! grep -qF -- "$line" "$log"; then
    echo "$name-selftest: FAIL, the check did not report: $line; log $log"
    exit 1
  fi
done < "$case_dir/expected"
grep '^MISS' "$log"
echo "$name-selftest: PASS, the check reported every miss of $case_dir"
