#!/bin/sh
# Proves a layout netlist equal to the RTL, with scan held off and the scan outputs left out
# Usage: equiv.sh LAYOUT.odb WORK_DIR STAGES_DIR TOP RTL_FILES...
set -e
layout=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "$3")
top="$4"
shift 4

libs=$(echo 'source flow/settings.tcl; puts [join $slow_libs " "]' | tclsh)
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/st"

lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$top" $lib_args --remove-port scan_out -o "$work/ref/ref.v" "$@" > "$work/ref.log" 2>&1

# The netlist copy loses the scan outputs and the tap cells, which have no function.
EQUIV_ODB="$layout" EQUIV_NETLIST="$work/net/net.v" laypnr -exit -no_splash tools/equiv_netlist.tcl > "$work/net.log" 2>&1

{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'fab_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['st']"
  echo "budget_wall_s: 3600"
  echo "threads: ${FLOW_THREADS:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
