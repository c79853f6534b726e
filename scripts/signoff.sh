#!/bin/bash
# Builds both levels of one revision to GDS and runs the sign-off command on each, then the
# project's own checks. Every step runs; the count of failures decides the exit status.
# With a second argument "release", the sign-off command applies the release bars: every check
# runs, nothing may be open, and the figures are compared with runs/signoff.csv instead of being
# written to it.
cd "$(dirname "$0")/.."
rev=${1:-base}
case ${2:-} in
  "") signoff_mode=--record ;;
  release) signoff_mode=--release ;;
  *) echo "usage: $0 base|final [release]" >&2; exit 2 ;;
esac
case $rev in
  base) tile_config=signoff/ppe_tile.toml; top_config=signoff/ppe.toml ;;
  final) tile_config=signoff/ppe_tile_final.toml; top_config=signoff/ppe_final.toml ;;
  *) echo "usage: $0 base|final [release]" >&2; exit 2 ;;
esac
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

# The final revision is held to the base revision's layouts (the frozen tables and the revision
# check), so those are built first.
if [ "$rev" = final ]; then
  step base_layout make final-tile top-final REV=base
  step final_source make final-source
fi

# The tile's sign-off runs beside the top's layout; the top's sign-off follows both, since its
# levels check reads the tile's run.
step tile_layout make final-tile REV=$rev
( failed=""
  step signoff_tile signoff run $tile_config -j 8 $signoff_mode
  echo "$failed" > "build/signoff-log/$rev-signoff_tile.failed" ) &
tile_signoff=$!
step top_layout make top-final top-power-sources REV=$rev
wait $tile_signoff
failed="$failed$(cat "build/signoff-log/$rev-signoff_tile.failed")"
# Nothing else runs beside the top's sign-off, whose drc checks the top in some 400 windows.
step signoff_top signoff run $top_config -j 12 $signoff_mode

# the project's own checks on the routed netlists and layouts
step scan_shift make scan-shift-tile scan-shift-top REV=$rev
step reset_x make xcheck-tile xcheck-top REV=$rev
step floorplan make check-floorplan floorplan-final-tile floorplan-final-top REV=$rev
step vt_mix make vt-mix-tile vt-mix-top REV=$rev
step clock_arrival make skew-tile skew-top REV=$rev
step flat_timing make flat-timing REV=$rev

# the final revision in the base revision's outline, pins and macro sites at both levels, and that check on
# a moved pin, memory and outline, where it must fail (the base revision's layout must exist)
if [ "$rev" = final ]; then
  step revisions make check-revisions check-revisions-fault
fi

# the sign-off configurations' RTL and bench files against this revision's copy
step design_sources make check-design-sources REV=$rev

# each own check once on its bad input, where it must fail
step own_check_faults make bench-bound-fault checks-sim-faults check-design-sources-fault check-floorplan-fault check-floorplan-routed-fault vt-mix-fault skew-fault flat-timing-fault REV=$rev

echo "sign-off failures:${failed:- none}"
[ -z "$failed" ]
