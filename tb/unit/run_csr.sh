#!/usr/bin/env bash
# Lint, build and run the register block testbench; arguments go to the simulation (+verilator+seed+N)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit-csr
mkdir -p "$build"

sources=(
  "$root/rtl/ppe_pkg.sv"
  "$root/rtl/ppe_sync.sv"
  "$root/rtl/ppe_reset_sync.sv"
  "$root/rtl/ppe_csr_port.sv"
  "$root/rtl/ppe_csr_core.sv"
  "$root/rtl/ppe_csr.sv"
)

# The package's constants serve every unit, so most of them are unused here.
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ppe_csr "${sources[@]}"

verilator --binary --timing --sched-zero-delay --assert --timescale 1ps/1ps -Wno-UNUSEDPARAM \
  --top-module ppe_csr_tb --Mdir "$build/obj" -o ppe_csr_tb --build-jobs "${NUM_CORES:-4}" \
  "${sources[@]}" "$root/tb/unit/ppe_csr_tb.sv" > "$build/build.log"

"$build/obj/ppe_csr_tb" "$@" | tee "$build/run.log"
grep -q '^UNIT PASS' "$build/run.log"
