#!/bin/bash
# usage: verdict.sh [--bad] NAME LOG COMMAND
# Runs COMMAND under a time limit with its output in LOG and prints the check's
# verdict line, "NAME: PASS ..." or "NAME: FAIL ...". Without --bad, the check
# passes only when COMMAND exits 0 and printed a PASS line and no FAIL line.
# With --bad, COMMAND runs on a bad input, and the check passes only when
# COMMAND exits non-zero after printing a FAIL line.
set -u

bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: verdict.sh [--bad] NAME LOG COMMAND" >&2
  exit 2
fi
name=$1
log=$2
command=$3
limit=${CHECK_TIMEOUT:-1800}

mkdir -p "$(dirname "$log")"
timeout "$limit" bash -o pipefail -c "$command" > "$log" 2>&1
status=$?
passes=$(grep -c "^$name: PASS" "$log")
failures=$(grep -c "^$name: FAIL" "$log")
verdict=$(grep -m 1 "^$name: \(PASS\|FAIL\)" "$log")
if [ "$status" -eq 124 ]; then
  verdict="$name: FAIL, no verdict within $limit s"
elif [ -z "$verdict" ]; then
  verdict="$name: FAIL, no verdict line (exit $status)"
fi

if [ "$bad" -eq 0 ]; then
  echo "$verdict"
  if [ "$status" -ne 0 ] || [ "$passes" -ne 1 ] || [ "$failures" -ne 0 ]; then
    tail -n 20 "$log" | sed 's/^/    /'
    exit 1
  fi
elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$failures" -ge 1 ]; then
  echo "$name: bad input caught ($verdict)"
else
  echo "$name: bad input NOT caught (exit $status), see $log"
  tail -n 20 "$log" | sed 's/^/    /'
  exit 1
fi
