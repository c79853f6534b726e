#!/usr/bin/env bash
# Lints, builds and runs the map unit testbench, passing its arguments (+final, +seed=N) to the simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-map
mkdir -p "$build"

sources=(
  "$root/rtl/ppe_pkg.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$root/rtl/ppe_sram_2p_128x64.sv"
  "$root/rtl/ppe_map_way_select.sv"
  "$root/rtl/ppe_map_value.sv"
  "$root/rtl/ppe_tile_map.sv"
)

# The package's constants serve every unit, so most of them are unused here.
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ppe_tile_map "${sources[@]}"

verilator --binary --timing --assert --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM \
  --top-module ppe_tile_map_tb --Mdir "$build/obj" -o ppe_tile_map_tb --build-jobs "${NUM_CORES:-4}" \
  "${sources[@]}" "$root/tb/unit/ppe_tile_map_tb.sv" > "$build/build.log"

# An assertion in the unit stops the simulation before the testbench prints its verdict.
status=0
"$build/obj/ppe_tile_map_tb" "$@" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^UNIT PASS' "$build/run.log"; then
  grep -q '^UNIT FAIL' "$build/run.log" || echo "UNIT FAIL (simulation stopped with status $status)"
  exit 1
fi
