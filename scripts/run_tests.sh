#!/bin/bash
# runs each CI step in order, keeps going after a failure, and ends with
# one summary line; the exit code is non-zero when any step failed
set -u
passed=0
failed=0
failures=()
logs=${LOG_DIR:-build/logs}
mkdir -p "$logs"

for step in "$@"; do
  log="$logs/test_${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    passed=$((passed + 1))
    status=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    status=FAIL
  fi
  echo "$status $step ($(( $(date +%s) - start )) s, log $log)"
  if [ "$status" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
