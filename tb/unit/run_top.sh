#!/usr/bin/env bash
# Build and run the top's unit testbench; prints UNIT PASS or UNIT FAIL.
# The tile and the register block are behavioural stand-ins from tb/unit/standin.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$root/build/unit-top"
stand_in="$root/tb/unit/standin"

for module in ppe_tile ppe_csr ppe_reset_sync; do
  if [ ! -f "$stand_in/$module.sv" ]; then
    echo "missing stand-in $stand_in/$module.sv"
    echo "UNIT FAIL"
    exit 1
  fi
done

sources=(
  "$root/rtl/ppe_pkg.sv"
  "$root/macros/fakeregfile_64x64.sv"
  "$root/rtl/ppe_sram_2p_64x64.sv"
  "$stand_in/ppe_reset_sync.sv"
  "$stand_in/ppe_csr.sv"
  "$stand_in/ppe_tile.sv"
  "$root/rtl/ppe_carry_save.sv"
  "$root/rtl/ppe_extract.sv"
  "$root/rtl/ppe_head.sv"
  "$root/rtl/ppe_inflight.sv"
  "$root/rtl/ppe_dispatch.sv"
  "$root/rtl/ppe_exit.sv"
  "$root/rtl/ppe_recirc_queue.sv"
  "$root/rtl/ppe_verdict.sv"
  "$root/rtl/ppe_vout_fifo.sv"
  "$root/rtl/ppe.sv"
  "$root/tb/unit/ppe_top_tb.sv"
)

mkdir -p "$build"
verilator --binary --timing --assert -j "${NUM_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ppe_top_tb --Mdir "$build/obj" -o ppe_top_tb "${sources[@]}" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

"$build/obj/ppe_top_tb" | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log"
