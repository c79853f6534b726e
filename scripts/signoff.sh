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

# The tile's sign-off runs beside the top's layout; the top's sign-off follows both, since its
# levels check reads the tile's run.
step tile_layout make final-tile REV=$rev
( failed=""
  step signoff_tile signoff run signoff/ppe_tile.toml -D rev=$rev -j 8 --record
  echo "$failed" > "build/signoff-log/$rev-signoff_tile.failed" ) &
tile_signoff=$!
step top_layout make top-final REV=$rev
wait $tile_signoff
failed="$failed$(cat "build/signoff-log/$rev-signoff_tile.failed")"
# Nothing else runs beside the top's sign-off, whose drc checks the top in some 400 windows.
step signoff_top signoff run signoff/ppe.toml -D rev=$rev -j 12 --record

# the project's own checks on the routed netlists and layouts
step scan_shift make scan-shift-tile scan-shift-top REV=$rev
step reset_x make xcheck-tile xcheck-top REV=$rev
step floorplan make check-floorplan floorplan-final-tile floorplan-final-top REV=$rev
step vt_mix make vt-mix-tile vt-mix-top REV=$rev
step clock_arrival make skew-tile skew-top REV=$rev
step flat_timing make flat-timing REV=$rev
step ir_top make ir-top REV=$rev

# the final revision in the base revision's outline, pins and memory sites, and that check on a
# moved memory, where it must fail (the base revision's layout must exist)
if [ "$rev" = final ]; then
  step revisions make check-revisions-tile check-revisions-fault
fi

# the sign-off configurations' RTL and bench files against this revision's copy
step design_sources make check-design-sources REV=$rev

# each own check once on its bad input, where it must fail
step own_check_faults make checks-sim-faults check-design-sources-fault check-floorplan-fault check-floorplan-routed-fault vt-mix-fault skew-fault flat-timing-fault ir-fault REV=$rev

echo "sign-off failures:${failed:- none}"
[ -z "$failed" ]
