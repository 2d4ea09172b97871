#!/usr/bin/env bash
# Proves a placed database equal to its RTL in functional mode
# Usage: tools/equivalence.sh TOP FOLDER DATABASE STAGES RTL..
set -euo pipefail

top=$1
folder=$2
database=$3
stages=$4
shift 4
threads=4

# Slow-corner Liberty of every threshold flavour in the netlist
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done

# Reference and netlist
# The scan outputs are tied low in the RTL and driven by the chains in the layout, so both copies lose them.
rm -rf "$folder"
mkdir -p "$folder/in"
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads $threads \
  -o "$folder/in/reference.v" --findings "$folder/in/findings.txt" "$@" > "$folder/reference.log" 2>&1
EQUIVALENCE_DATABASE=$database EQUIVALENCE_NETLIST=$folder/in/netlist.v \
  laypnr -threads $threads -no_splash -exit tools/equivalence_netlist.tcl > "$folder/netlist.log" 2>&1
cp -r "$stages" "$folder/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
  echo "log_file: 'equivalence.log'"
} > "$folder/job.yaml"

# The checker refuses paths through a link, and the build folder is one.
cd "$(realpath "$folder")"
eqcheck --config job.yaml
