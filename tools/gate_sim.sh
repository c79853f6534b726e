#!/bin/sh
# Poppy on a gate-level netlist: four states from X, the kit's cell models without their timing
# tools/gate_sim.sh TOP LOG LIBRARY_LIST SOURCE_LIST [+PLUSARG...]
# LIBRARY_LIST names the cell model files and SOURCE_LIST the rest, one path a line.
set -u

top=$1
log=$2
libraries=$3
sources=$4
shift 4

arguments=$(dirname "$log")/$(basename "$log" .log).args
{
  echo "-nospecify"
  sed 's/^/-v /' "$libraries"
  cat "$sources"
} > "$arguments"

poppy sim -f "$arguments" --top "$top" --seed "${SIM_SEED:-1}" --threads "${NUM_CORES:-4}" \
  --build-threads "${NUM_CORES:-4}" "$@" > "$log" 2>&1
