#!/bin/sh
# laypnr: the netlist of one of its databases
# tools/write_netlist.sh DB NETLIST
set -eu
mkdir -p "$(dirname "$2")"
DB=$1 NETLIST=$2.partial laypnr -exit -no_splash -threads "${NUM_CORES:-4}" \
  "$(dirname "$0")/../checks/write_netlist.tcl" > "$2.log" 2>&1 || { tail -5 "$2.log"; exit 1; }
mv "$2.partial" "$2"
