#!/bin/sh
# Bad input for the reset checks: the flop of one RTL register with its clock pin tied low, so that
# the reset never reaches it and it keeps the X it starts with.
# tests/cases/xcheck_unreset_flop.sh NETLIST REGISTER OUT
# REGISTER is the RTL name, such as r7_valid (out_valid of the tile) or u_vout_fifo.out_valid
# (vout_valid of the top).
set -eu
here=$(dirname "$0")
netlist=$1
register=$2
out=$3

pattern=$(printf '%s' "$register" | sed 's/[][\\.$*^]/\\&/g')
flops=$(grep -E "^ [A-Za-z0-9_]+ \\\\?${pattern}\\\$_[A-Za-z0-9_]+ " "$netlist" | awk '{ print $2 }' | tr -d '\\')
count=$(printf '%s' "$flops" | grep -c . || true)
[ "$count" -eq 1 ] || { echo "$count flops of register $register in $netlist"; exit 1; }
mkdir -p "$(dirname "$out")"
awk -v instance="$flops" -v pin=CLK -v net="1'b0" -f "$here/netlist_pin.awk" "$netlist" > "$out"
echo "clock tied low: $flops"
