#!/bin/bash
# Runs every CI step in three lanes side by side, each step at a fixed thread count, and ends with a
# count of passes and failures
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS

# step NAME THREADS COMMAND...: the command runs with NUM_CORES=THREADS into the step's own log, and
# leaves its exit status and time in a status file, which the summary reads
step() {
  local name=$1
  local threads=$2
  shift 2
  local begin=$SECONDS
  echo "=== $name at $((begin - start)) s, $threads threads: $*"
  (export NUM_CORES=$threads; "$@") > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - begin)) $threads" > "$logs/$name.status"
  if [ $status -eq 0 ]; then
    echo "--- $name passed in $((SECONDS - begin)) s"
  else
    echo "--- $name FAILED in $((SECONDS - begin)) s"
  fi
}

# The sign-off command empties its output folder at the start of a run, so every run has its own.
# A partial run passes on PARTIAL and OPEN, and fails on FAIL and ERROR.
signoff_step() {
  local name=$1
  shift
  signoff run "$@" -j "$NUM_CORES" --out "$logs/$name.signoff"
}

# The Makefile sets its own thread count, so the step's count goes on the command line.
make_step() {
  make "$@" NUM_CORES="$NUM_CORES" TOP_THREADS="$NUM_CORES"
}

# The top's stamps hold its tool commands with their thread counts, so make is called here at the count
# of flow_top, which has made every view; at another count it would build the views and the top again.
early_top() {
  make top-views TOP_TILE_STAGE=3_3_place_gp NUM_CORES=4 TOP_THREADS=4 \
    && signoff_step early_top signoff/ppe.toml --early build/top-base/place/ppe.def
}

# the final revision's design and bench, on its patched copy of the RTL, bench and model
bench_final() {
  make final-source && signoff_step bench_final signoff/ppe_tile_final.toml --only design,bench
}

# lanes
# The top's bench and mutants take longest. The layout lane alone writes build/tile-base and
# build/top-base, in the order that each step needs the one before.
step bench_top 8 signoff_step bench_top signoff/ppe.toml --only lock,design,bench,mutants,coverage &

# The top's early run keeps four threads. At two, with the tile's early run beside it, it took 826 s
# instead of 431 s and outlasted the top's mutants.
(
  step flow_tile 4 make_step ci-tile
  step early_tile 4 signoff_step early_tile signoff/ppe_tile.toml --early build/tile-base/layout/results/3_3_place_gp.def
  step flow_top 4 make_step top-ci
  step early_top 4 early_top
) &

(
  step unit_map 2 bash tb/unit/run_map.sh
  step unit_tile 2 bash tb/unit/run_tile.sh
  step unit_csr 2 bash tb/unit/run_csr.sh
  step unit_top 2 bash tb/unit/run_top.sh
  step bench_tile 2 signoff_step bench_tile signoff/ppe_tile.toml --only lock,design,bench
  step bench_final 2 bench_final
) &

wait

# summary
# A step that left no status file never finished, and counts as failed.
passed=0
failed=0
failures=""
printf '%-12s %8s %8s  %s\n' step threads seconds result
for name in unit_map unit_tile unit_csr unit_top bench_top bench_tile bench_final flow_tile early_tile flow_top early_top; do
  status=1
  seconds=-
  threads=-
  [ -f "$logs/$name.status" ] && read -r status seconds threads < "$logs/$name.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    result=passed
  else
    failed=$((failed + 1))
    failures="$failures $name"
    result=FAILED
  fi
  printf '%-12s %8s %8s  %s\n' "$name" "$threads" "$seconds" "$result"
done

for name in $failures; do
  echo "=== $name FAILED, the end of $logs/$name.log:"
  tail -30 "$logs/$name.log"
done

echo "CI failures:${failures:- none}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
