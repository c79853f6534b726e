#!/bin/bash
# Scan shift through every chain of one level's netlist
# checks/scan_shift.sh tile WORK TILE_NETLIST TILE_CHAINS
# checks/scan_shift.sh top WORK TILE_NETLIST TILE_CHAINS TOP_NETLIST TOP_CHAINS
# CHECKS_CELLS lists the cell model files.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

level=$1
work=$2
tile_netlist=$3
tile_chains=$4
top_netlist=${5:-}
top_chains=${6:-}

mkdir -p "$work"
rm -f "$work/report.txt" "$work/samples.txt" "$work/expected.json" "$work/pattern.mem"

fail() {
  printf 'FAIL setup: %s\nFAIL scan shift %s\n' "$1" "$level" | tee "$work/report.txt"
  exit 1
}

for file in "$tile_netlist" "$tile_chains" ${top_netlist:+"$top_netlist"} ${top_chains:+"$top_chains"} ${CHECKS_CELLS:-}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -n "${CHECKS_CELLS:-}" ] || fail "CHECKS_CELLS names no cell models"

# expected chains and the pattern
if [ "$level" = top ]; then
  python3 "$root/checks/scan_shift.py" prepare --level top --work "$work" \
    --tile-netlist "$tile_netlist" --tile-chains "$tile_chains" \
    --top-netlist "$top_netlist" --top-chains "$top_chains" > "$work/prepare.log" 2>&1 \
    || fail "the chains could not be read: $(tail -1 "$work/prepare.log")"
else
  python3 "$root/checks/scan_shift.py" prepare --level tile --work "$work" \
    --tile-netlist "$tile_netlist" --tile-chains "$tile_chains" > "$work/prepare.log" 2>&1 \
    || fail "the chains could not be read: $(tail -1 "$work/prepare.log")"
fi

# simulation
printf '%s\n' $CHECKS_CELLS > "$work/libraries.txt"
{
  ls "$root"/macros/*.sv
  echo "$tile_netlist"
  [ "$level" = top ] && echo "$top_netlist"
  echo "$root/checks/scan_shift_${level}_tb.sv"
} > "$work/sources.txt"
start=$SECONDS
sh "$root/tools/gate_sim.sh" "scan_shift_${level}_tb" "$work/sim.log" "$work/libraries.txt" "$work/sources.txt" \
  "+pattern=$work/pattern.mem" "+samples=$work/samples.txt"
status=$?
echo "simulation: exit $status after $((SECONDS - start)) s" > "$work/sim.time"

python3 "$root/checks/scan_shift.py" evaluate --work "$work" --sim-status "$status" --log "$work/sim.log" \
  --report "$work/report.txt"
