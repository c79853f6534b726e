#!/bin/bash
# Bad inputs for the final revision's atomics run: each atomics_*.patch plants one fault in a copy of
# the final sources, and the run must fail on every one.
# tests/cases/bench_faults.sh FINAL_SOURCE WORK
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source_dir=$1
work=$2

missed=0
for fault in "$here"/atomics_*.patch; do
  name=$(basename "$fault" .patch)
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_dir"/rtl "$source_dir"/macros "$source_dir"/tb "$source_dir"/model "$copy"/
  patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$fault" > /dev/null \
    || { echo "FAIL $name: the fault does not apply to $source_dir"; exit 1; }
  result=$(bash "$copy"/tb/run.sh atomics) || true
  log=$copy/build/tb/atomics.log
  [ -f "$log" ] || { echo "FAIL $name: the bench did not build ($result)"; exit 1; }
  if grep -q '^BENCH FAIL' "$log"; then
    echo "caught $name: $(grep -m 1 '^ERROR' "$log" || tail -1 "$log")"
  else
    echo "MISSED $name: $result"
    missed=1
  fi
done
exit $missed
