#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and ends with
# the plain closing line "N passed, N failed". Exit status 1 if any failed.
set -u
passed=0
failed=0
failures=()
log_dir="${BUILD:-build}/steps"
mkdir -p "$log_dir"

for target in "$@"; do
  start=$(date +%s)
  echo "=== step $target"
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== step $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== step $target FAILED in $(( $(date +%s) - start )) s; last lines of $log_dir/$target.log:"
    tail -n 40 "$log_dir/$target.log"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
