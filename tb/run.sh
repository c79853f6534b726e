#!/bin/bash
# Builds the top-level testbench on the RTL and runs one run by name, or every run with "all"
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

declare -A runs=(
  [workload]="+test=workload"
  [maps]="+test=maps"
  [order]="+test=order"
  [backpressure]="+test=backpressure"
  [abort]="+test=abort"
  [checksum]="+test=checksum"
  [csr]="+test=csr"
  [reset_core]="+test=reset_core"
  [reset_csr]="+test=reset_csr"
  [reset_min]="+test=reset_min"
  [random1]="+test=random +seed=1"
  [random2]="+test=random +seed=2"
)
order="workload maps order backpressure abort checksum csr reset_core reset_csr reset_min random1 random2"

wanted=${1:-all}
if [ "$wanted" != all ] && [ -z "${runs[$wanted]+set}" ]; then
  echo "usage: tb/run.sh [all|${order// /|}] [extra plusargs]" >&2
  exit 2
fi
shift || true

# the simulator, as the sign-off command builds the bench
if [ ! -x "$build/obj/bench" ] || [ -n "$(find rtl macros model tb -newer "$build/obj/bench" -name '*.sv*' -print -quit)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j "${BENCH_JOBS:-4}" -CFLAGS -O1 \
    --top-module ppe_tb -Irtl -Imodel -Itb --Mdir "$build/obj" -o bench \
    macros/*.sv $(cat "${FILE_LIST:-rtl/ppe.f}") model/ppe_model_pkg.sv tb/ppe_tb.sv > "$build/build.log" 2>&1 \
    || { grep -m5 '%Error' "$build/build.log"; exit 1; }
fi

failed=0
for name in $order; do
  [ "$wanted" = all ] || [ "$wanted" = "$name" ] || continue
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 ${runs[$name]} "$@" +period_ns=0.840 > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- \|^FIGURE\|^$' "$build/$name.log" | tail -1)
  printf '%-14s %-12s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$build/$name.log" || true)"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
