#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with a count of passes and failures
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -30 "build/ci/$name.log"
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# sign-off verdict of a partial run: PARTIAL and OPEN pass, FAIL and ERROR do not
signoff_step() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ]
}

step unit_map bash tb/unit/run_map.sh
step unit_tile bash tb/unit/run_tile.sh
step unit_csr bash tb/unit/run_csr.sh
step unit_top bash tb/unit/run_top.sh
step bench_top signoff_step signoff/ppe.toml --only lock,design,bench,mutants,coverage -j 8
step bench_tile signoff_step signoff/ppe_tile.toml --only lock,design,bench -j 4
step flow_tile make ci-tile
step early_tile signoff_step signoff/ppe_tile.toml --early build/tile-base/layout/results/3_3_place_gp.def -j 4
step flow_top make top-ci
early_top() {
  make top-views TOP_TILE_STAGE=3_3_place_gp && signoff_step signoff/ppe.toml --early build/top-base/place/ppe.def -j 4
}

step early_top early_top

echo "CI failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
