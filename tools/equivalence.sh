#!/bin/sh
# eqcheck: a netlist of the tile's flow against the RTL, with scan_en held low and the scan outputs left out
# tools/equivalence.sh TOP FILE_LIST NETLIST HINTS WORK
set -eu

top=$1
file_list=$2
netlist=$3
hints=$4
work=$5

# eqcheck refuses paths through a link (build/ is one) and inputs in its working folder.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/hints"
cp -r "$hints" "$work/in/hints"
cp "$netlist" "$work/in/netlist.v"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for flavour in LVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
               OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
               SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
libs="$libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib"

# reference
gatesyn ref --top "$top" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.found" $(grep -v '^ *#' "$file_list")

# An x, undriven net or full_case in the RTL lets any value pass there; without them the netlist must match
# whatever the reference holds.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for lib in $libs; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: 300"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
