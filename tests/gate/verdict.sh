#!/bin/sh
# Result file of one gate check: the run's own lines, then PASS or FAIL.
# With "fail" as the fifth argument the run is on a bad input and passes only
# when the check itself reports FAIL.
status=$1
tag=$2
log=$3
result=$4
expect=${5:-pass}

if [ -f "$log" ]; then
  grep -v -e "Timing checks are not supported" -e "sorry: ifnone" -e 'finish called at' "$log" > "$result"
else
  echo "no log $log" > "$result"
fi

if [ "$expect" = fail ]; then
  if grep -q "^$tag FAIL" "$log" 2>/dev/null; then
    echo "the check failed on the bad input, as it must" >> "$result"
    echo PASS >> "$result"
    exit 0
  fi
  echo "the check did not report $tag FAIL on the bad input (exit status $status)" >> "$result"
  echo FAIL >> "$result"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q "^$tag PASS" "$log"; then
  echo PASS >> "$result"
  exit 0
fi
echo "exit status $status" >> "$result"
echo FAIL >> "$result"
exit 1
