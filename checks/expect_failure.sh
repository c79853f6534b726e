#!/bin/sh
# Passes when a check run on a bad input failed, and failed only where it should
# checks/expect_failure.sh NAME STATUS REPORT WANTED ALLOWED
# WANTED is a pattern that a FAIL line of the report must match; every FAIL line must match ALLOWED.
# The verdict is printed and kept beside the report as fault.txt.
set -u
name=$1
status=$2
report=$3
wanted=$4
allowed=$5
verdict=$(dirname "$report")/fault.txt

finish() {
  cat "$verdict"
  exit "$1"
}

if [ ! -s "$report" ]; then
  echo "FAIL $name: no report at $report" > "$verdict"
  finish 1
fi
if [ "$status" -eq 0 ]; then
  echo "FAIL $name: the check passed a bad input" > "$verdict"
  finish 1
fi
if ! grep -Eq "$wanted" "$report"; then
  echo "FAIL $name: the check failed, but without a line matching '$wanted'" > "$verdict"
  grep '^FAIL' "$report" | head -5 >> "$verdict"
  finish 1
fi
if grep '^FAIL' "$report" | grep -Evq "$allowed"; then
  echo "FAIL $name: the check also failed elsewhere:" > "$verdict"
  grep '^FAIL' "$report" | grep -Ev "$allowed" | head -5 >> "$verdict"
  finish 1
fi
{
  echo "PASS $name: the check failed as it must:"
  grep -E "$wanted" "$report"
} > "$verdict"
finish 0
