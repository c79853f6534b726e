#!/bin/bash
# CI's count on a run where one step fails: scripts/ci.sh in a scratch copy, with the unit tile
# testbench made to fail and every other step standing in as a pass
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/scripts" "$work/tb/unit" "$work/bin"
cp "$root/scripts/ci.sh" "$work/scripts/"
for unit in map csr top; do
  printf 'echo UNIT PASS\n' > "$work/tb/unit/run_$unit.sh"
done
printf 'echo "UNIT FAIL: planted in the CI check"\nexit 1\n' > "$work/tb/unit/run_tile.sh"
printf '#!/bin/sh\necho "SIGNOFF PARTIAL stand-in $*"\n' > "$work/bin/signoff"
printf '#!/bin/sh\necho "make stand-in $*"\n' > "$work/bin/make"
chmod +x "$work/bin/signoff" "$work/bin/make"

PATH="$work/bin:$PATH" bash "$work/scripts/ci.sh" > "$work/ci.out" 2>&1
status=$?
cat "$work/ci.out"

if [ $status -eq 0 ]; then
  echo "ci-fault: CI passed with a failed step"
  exit 1
fi
grep -q '^CI failures: unit_tile$' "$work/ci.out" || { echo "ci-fault: the failed step is not named"; exit 1; }
grep -q '^9 passed, 1 failed' "$work/ci.out" || { echo "ci-fault: the count is wrong"; exit 1; }
grep -q '^UNIT FAIL: planted in the CI check' "$work/ci.out" || { echo "ci-fault: the failed step's log is not shown"; exit 1; }
echo "ci-fault: CI failed on the planted step, named it and showed its log, as it must"
