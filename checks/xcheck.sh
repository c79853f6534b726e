#!/bin/bash
# Four-state reset check of one level's netlist
# checks/xcheck.sh tile WORK TILE_NETLIST
# checks/xcheck.sh top WORK TILE_NETLIST TOP_NETLIST [REVISION]
# CHECKS_CELLS lists the cell model files.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

level=$1
work=$2
tile_netlist=$3
top_netlist=${4:-}
revision=${5:-base}

mkdir -p "$work"
rm -f "$work/report.txt" "$work/sim.log"

fail() {
  printf 'FAIL setup: %s\nFAIL xcheck %s\n' "$1" "$level" | tee "$work/report.txt"
  exit 1
}

[ "$level" = tile ] || [ "$level" = top ] || fail "level must be tile or top, not $level"
[ "$level" = tile ] || [ -n "$top_netlist" ] || fail "the top needs its netlist"
[ -n "${CHECKS_CELLS:-}" ] || fail "CHECKS_CELLS names no cell models"
for file in "$tile_netlist" ${top_netlist:+"$top_netlist"} ${CHECKS_CELLS:-}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

printf '%s\n' $CHECKS_CELLS > "$work/libraries.txt"
{
  ls "$root"/macros/*.sv
  echo "$tile_netlist"
  [ "$level" = top ] && echo "$top_netlist"
  echo "$root/checks/xcheck_${level}_tb.sv"
} > "$work/sources.txt"

start=$SECONDS
sh "$root/tools/gate_sim.sh" "xcheck_${level}_tb" "$work/sim.log" "$work/libraries.txt" "$work/sources.txt" \
  "+revision=$revision"
status=$?

# The bench's own lines make the report; a run without its closing verdict fails.
{
  echo "xcheck, $level: netlist ${top_netlist:-$tile_netlist}"
  [ "$level" = top ] && echo "tile netlist $tile_netlist"
  grep -E '^(PASS|FAIL|INFO) ' "$work/sim.log"
  if [ "$status" -ne 0 ]; then
    echo "FAIL simulation: the simulator exited with $status after $((SECONDS - start)) s (log $work/sim.log)"
  fi
  if ! grep -q "^PASS xcheck $level:" "$work/sim.log" && ! grep -q "^FAIL xcheck $level:" "$work/sim.log"; then
    echo "FAIL xcheck $level: the bench did not finish"
  fi
} > "$work/report.txt"
echo "simulation: exit $status after $((SECONDS - start)) s" > "$work/sim.time"
cat "$work/report.txt"

[ "$status" -eq 0 ] && ! grep -q '^FAIL' "$work/report.txt"
