#!/bin/bash
# Builds both levels of one revision to GDS and runs the sign-off command on each, then the
# project's own checks. Every step runs; the count of failures decides the exit status.
cd "$(dirname "$0")/.."
rev=${1:-base}
mkdir -p build/signoff-log
failed=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/signoff-log/$rev-$name.log" 2>&1; then
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed="$failed $name"
    tail -40 "build/signoff-log/$rev-$name.log"
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  grep -E '^SIGNOFF ' "build/signoff-log/$rev-$name.log"
}

# layouts
step tile_layout make final-tile REV=$rev
step top_layout make top-final REV=$rev

# the sign-off command, the tile first, since the top's levels check reads the tile's run
step signoff_tile signoff run signoff/ppe_tile.toml -D rev=$rev -j 4 --record
step signoff_top signoff run signoff/ppe.toml -D rev=$rev -j 4 --record

# the project's own checks on the routed netlists and layouts
step scan_shift make scan-shift-tile scan-shift-top REV=$rev
step reset_x make xcheck-tile xcheck-top REV=$rev
step own_check_faults make checks-sim-faults REV=$rev

echo "sign-off failures:${failed:- none}"
[ -z "$failed" ]
