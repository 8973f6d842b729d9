#!/bin/sh
set -eu

netlist=$1
# eqcheck refuses paths through a link and inputs in its own working folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
removed=""
for port in $EQUIV_REMOVED_PORTS; do
  removed="$removed --remove-port $port"
done
libs=""
for lib in $EQUIV_LIB_FILES; do
  libs="$libs --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN_NAME" $libs $removed -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES

# CANDIDATE
# The ports that the RTL lacks become plain wires of the netlist, so their drivers stay.
tclsh "$(dirname "$0")/drop_ports.tcl" "$netlist" "$work/in/net.v" $EQUIV_REMOVED_PORTS

hints=""
if [ -n "${EQUIV_HINTS:-}" ] && [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  printf "liberty_files: ["
  sep=""
  for lib in $EQUIV_LIB_FILES; do
    printf "%s'%s'" "$sep" "$lib"
    sep=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: ["
  sep=""
  for clock in $EQUIV_CLOCKS; do
    printf "%s'%s'" "$sep" "$clock"
    sep=", "
  done
  echo "]"
  printf "constants: {"
  sep=""
  for held in $EQUIV_HELD; do
    printf "%s%s: %s" "$sep" "${held%%=*}" "${held#*=}"
    sep=", "
  done
  echo "}"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 is no answer, which can hide a real difference.
cd "$work"
eqcheck --config job.yaml
