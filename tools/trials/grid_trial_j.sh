#!/bin/bash
# Trial aid: trial j of the record "Top: first full pass". Builds a grid variant from
# flow/top/pdn.tcl, rebuilds it on the routed top with regrid.tcl, and reads it with a copy of the
# own IR check whose M8 and M9 take sign-off's 0.401 ohm per square, the tile pins whole and cut.
#   j0: flow/top/pdn.tcl as it stands
#   j1: M8 2.0 um on a 6.0 um pitch; M9 2.0 um on a 6.25 um pitch, three straps of each rail
#       under each 16 um pad of the 50 um bump grids
# Run from the project's root after make signoff: bash tools/trials/grid_trial_j.sh j0|j1
# Inputs: build/top-base/final/ppe.odb, build/top-base/views/ppe_tile.lef, and the power and tile
# reports of build/signoff/ppe-base and build/signoff/ppe_tile-base (CHECK_POWER may name a copy of
# the power list). Output: build/trials/grid-NAME; the script fails if a run leaves no voltages.
set -euo pipefail
name=${1:?j0 or j1}
work=build/trials/grid-$name
rm -rf "$work/whole" "$work/cut"
mkdir -p "$work"

m8_old='add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.0} -pitch {5.2} -offset {2.5}'
m9_old='add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {3.4} -pitch {10.0} -offset {2.5}'
grep -qF "$m8_old" flow/top/pdn.tcl && grep -qF "$m9_old" flow/top/pdn.tcl \
  || { echo "grid_trial_j: flow/top/pdn.tcl no longer has the M8 and M9 lines this trial replaces"; exit 1; }
case $name in
  j0) cp flow/top/pdn.tcl "$work/pdn.tcl" ;;
  j1) python3 - "$work/pdn.tcl" "$m8_old" "$m9_old" <<'PY'
import sys
out, m8_old, m9_old = sys.argv[1:]
text = open("flow/top/pdn.tcl").read()
m8_new = "add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {2.5}"
# VDD strap centres at 1.5625 um + k * 6.25 um from the die's origin, VSS 3.125 um further: the
# bumps stand on multiples of 6.25 um, so each pad has three straps of its rail under it.
m9_new = """set core_x [expr {[[$block getCoreArea] xMin] / double($um)}]
set m9_offset [format %.4f [expr {fmod(1.5625 - $core_x - 1.0 + 100 * 6.25, 6.25)}]]
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {1.125} -pitch {6.25} -offset $m9_offset"""
open(out, "w").write(text.replace(m8_old, m8_new).replace(m9_old, m9_new))
PY
  ;;
  *) echo "grid_trial_j: unknown variant $name"; exit 1 ;;
esac

sed 's/M7 0.401 M8 0.338 M9 0.356/M7 0.401 M8 0.401 M9 0.401/' checks/ir_top.tcl > "$work/ir_top.tcl"
cmp -s checks/ir_top.tcl "$work/ir_top.tcl" && { echo "grid_trial_j: the resistance line of checks/ir_top.tcl has changed"; exit 1; }

IN_DB=build/top-base/final/ppe.odb PDN_SCRIPT=$work/pdn.tcl OUT_DEF=$work/grid.def \
  laypnr -exit -no_splash -threads 4 tools/trials/regrid.tcl > "$work/regrid.log" 2>&1

P=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
export CHECK_LEFS="$P/asap7_tech_1x_201209.lef $P/asap7sc7p5t_28_L_1x_220121a.lef $P/asap7sc7p5t_28_SL_1x_220121a.lef $P/asap7sc7p5t_28_R_1x_220121a.lef $P/fakeregfile_64x64.lef $P/fakeregfile_128x64.lef $P/fakeram7_64x256.lef"
export CHECK_TILE_LEF=build/top-base/views/ppe_tile.lef
export CHECK_POWER=${CHECK_POWER:-build/signoff/ppe-base/power/instances.tsv}
export CHECK_TILE_REPORT=build/signoff/ppe_tile-base/report.json
CHECK_DEF=$work/grid.def CHECK_PIECE=0 CHECK_WORK=$work/whole \
  openroad -exit -no_splash -no_init -threads 4 "$work/ir_top.tcl" > "$work/whole.log" 2>&1 || true
CHECK_DEF=$work/grid.def CHECK_PIECE=5.4 CHECK_WORK=$work/cut \
  openroad -exit -no_splash -no_init -threads 4 "$work/ir_top.tcl" > "$work/cut.log" 2>&1 || true
for run in whole cut; do
  for net in VDD VSS; do
    test -s "$work/$run/$net.voltage.csv" || { echo "grid_trial_j: no $net voltages from the $run run, see $work/$run.log"; exit 1; }
  done
done
python3 tools/trials/ir_compare.py "$work/whole" "$work/cut"
