#!/bin/sh
# Bad input for the top's scan shift check: the scan input of flop 250 of chain 8 left open, a
# broken link after which chain 8 carries X.
# tests/cases/scan_open_input.sh NETLIST CHAIN_LIST OUT
set -eu
here=$(dirname "$0")
netlist=$1
chains=$2
out=$3

flop=$(awk '$1 == 8 && ++count == 250 { print $2; exit }' "$chains" | tr -d '\\')
[ -n "$flop" ] || { echo "chain 8 of $chains is shorter than 250 flops"; exit 1; }
mkdir -p "$(dirname "$out")"
awk -v instance="$flop" -v pin=SI -v open=1 -f "$here/netlist_pin.awk" "$netlist" > "$out"
echo "scan input left open: $flop"
