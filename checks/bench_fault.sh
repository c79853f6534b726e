#!/bin/bash
# Runs the top-level testbench on a copy of the RTL with a deliberate bug, and passes when the
# bench fails on the expected check
# checks/bench_fault.sh NAME WORK PATCH RUN WANTED ALLOWED
# WANTED and ALLOWED are patterns for the bench's error texts, as in checks/expect_failure.sh.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
name=$1
mkdir -p "$2"
work=$(cd "$2" && pwd)
patch_file=$(cd "$(dirname "$3")" && pwd)/$(basename "$3")
run=$4
wanted=$5
allowed=$6

report=$work/report.txt
rm -f "$report"

setup_failed() {
  echo "FAIL setup: $1" > "$report"
  echo "FAIL $name: $1" | tee "$work/fault.txt"
  exit 1
}

# patched copy and its file list
bash "$root/eco/apply.sh" base "$work/source" > "$work/apply.log" 2>&1 || setup_failed "copy of rtl/ failed"
patch -d "$work/source" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$patch_file" \
  >> "$work/apply.log" 2>&1 || setup_failed "${patch_file#"$root"/} does not apply to rtl/"
sed "s|^\([^#]\)|$work/source/\1|" "$root/rtl/ppe.f" > "$work/ppe.f"

# A fresh build every time, since the bench's own rebuild test looks at rtl/ and not at the copy.
rm -rf "$work/bench"
BENCH_BUILD=$work/bench FILE_LIST=$work/ppe.f "$root/tb/run.sh" "$run" > "$work/run.log" 2>&1
status=$?
log=$work/bench/$run.log

# the bench's errors become the report's FAIL lines
{
  echo "bench $run on rtl/ with ${patch_file#"$root"/}"
  if [ ! -s "$log" ]; then
    echo "FAIL bench: no log at $log"
    cat "$work/run.log"
  else
    sed -n 's/^ERROR at [^:]*: /FAIL /p' "$log"
    grep -q '^BENCH \(PASS\|FAIL\)$' "$log" || echo "FAIL bench: the run did not finish"
  fi
} > "$report"
sh "$root/checks/expect_failure.sh" "$name" "$status" "$report" "$wanted" "$allowed"
