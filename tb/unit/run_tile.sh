#!/bin/sh
# Builds and runs the stage tile's unit testbench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit-tile"
seed=${SEED:-1}

tile_sources=""
for file in "$root"/rtl/ppe_tile.sv "$root"/rtl/ppe_tile_*.sv; do
  case "$file" in
    */ppe_tile_map.sv) ;;
    *) tile_sources="$tile_sources $file" ;;
  esac
done

map_sources="$root/rtl/ppe_tile_map.sv"
for file in "$root"/rtl/ppe_map_*.sv; do
  if [ -e "$file" ]; then
    map_sources="$map_sources $file"
  fi
done

mkdir -p "$build"

# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -j "${NUM_CORES:-4}" \
    --Mdir "$build/obj" --top-module ppe_tile_tb -o ppe_tile_tb \
    "$root/rtl/ppe_pkg.sv" \
    "$root/rtl/ppe_sram_1p_64x256.sv" "$root/rtl/ppe_sram_2p_128x64.sv" \
    "$root/macros/fakeram7_64x256.sv" "$root/macros/fakeregfile_128x64.sv" \
    $tile_sources $map_sources \
    "$root/tb/unit/ppe_tile_tb.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "UNIT FAIL: build"
  exit 1
fi

status=0
"$build/obj/ppe_tile_tb" "+verilator+seed+$seed" "$@" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

if [ "$status" -ne 0 ] || ! grep -q '^UNIT PASS' "$build/run.log"; then
  grep -q '^UNIT FAIL' "$build/run.log" || echo "UNIT FAIL"
  exit 1
fi
