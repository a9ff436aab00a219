#!/bin/sh
# usage: bench_verdict.sh BENCH LOG PLUSARGS...
bench=$1
log=$2
shift 2
timeout 300 "$bench" "$@" +period_ns=0.892857 > "$log" 2>&1
status=$?
if test $status = 0 && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo pass
else
  echo "fail, exit $status, $(grep -m1 -E 'Assertion failed|%Error|FAIL' "$log")"
fi
