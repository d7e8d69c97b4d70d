#!/bin/sh
# A bench run that must fail on a given check: expect_fail.sh LOG PATTERN LABEL
#
# Passes when the run in LOG did not end with BENCH PASS and a line of it
# matches the extended regular expression PATTERN. A run that passed, or that
# failed on other checks only, fails here.
log=$1
pattern=$2
label=$3

if [ ! -s "$log" ]; then
  echo "expect_fail: $label: no log $log"
  exit 1
fi
if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "expect_fail: $label: the run passed"
  exit 1
fi
line=$(grep -E -m 1 "$pattern" "$log")
if [ -z "$line" ]; then
  grep -m 3 -E 'ERROR|BENCH FAIL' "$log"
  echo "expect_fail: $label: the run failed, but not on this check"
  exit 1
fi
echo "$label: $(echo "$line" | cut -c1-200)"
echo "expect_fail: $label: failed, as it must"
