#!/bin/sh
# Bad input for the tile's scan shift check: flops 100 and 300 of chain 3 with their scan inputs
# swapped, which leaves chain 3 200 flops short and closes the flops between them into a loop.
# tests/cases/scan_swapped_inputs.sh NETLIST CHAIN_LIST OUT
set -eu
here=$(dirname "$0")
netlist=$1
chains=$2
out=$3

flop() {
  awk -v chain=3 -v position="$1" '$1 == chain && ++count == position { print $2; exit }' "$chains" | tr -d '\\'
}
first=$(flop 100)
second=$(flop 300)
[ -n "$first" ] && [ -n "$second" ] || { echo "chain 3 of $chains is shorter than 300 flops"; exit 1; }

first_net=$(awk -v instance="$first" -v pin=SI -f "$here/netlist_pin.awk" "$netlist")
second_net=$(awk -v instance="$second" -v pin=SI -f "$here/netlist_pin.awk" "$netlist")
mkdir -p "$(dirname "$out")"
awk -v instance="$first" -v pin=SI -v net="$second_net" -f "$here/netlist_pin.awk" "$netlist" > "$out.step"
awk -v instance="$second" -v pin=SI -v net="$first_net" -f "$here/netlist_pin.awk" "$out.step" > "$out"
rm -f "$out.step"
echo "scan inputs swapped: $first ($first_net) and $second ($second_net)"
