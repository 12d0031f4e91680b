#!/bin/bash
# usage: tools/equiv.sh WORK NETLIST SYNTH_DIR [scan]
# with RTL, EQ_RUN, EQ_BUDGET and THREADS in the environment

set -euo pipefail

work=$1
netlist=$(realpath "$2")
synth=$(realpath "$3")
scan=${4:-}
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real path and reads its inputs from in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/*
mkdir -p "$work/in"

mapfile -t libraries < "$synth/libraries.txt"
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done
# With scan, scan_en is held low and scan_out is left out on both sides.
remove=()
if [ "$scan" = scan ]; then
  remove=(--remove-port scan_out)
fi

# reference from the RTL
gatesyn ref --top isernia "${lib_words[@]}" "${remove[@]}" --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL > "$work/ref.log" 2>&1

# netlist, with the scan outputs made inner wires under scan
if [ "$scan" = scan ]; then
  tclsh "$root/tools/drop_port.tcl" "$netlist" "$work/in/netlist.v" scan_out
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$synth/stages" "$work/in/stages"

# The RTL leaves some values open (case items without a default), which the
# netlist may fill as it likes, hence golden_x dont_care. The checker's glitch
# rule is off for the two clocks, which leaves glitches and crossings to the
# sign-off checks.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'isernia'"
  echo "verilog_design2_top: 'isernia'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQ_BUDGET:-3600}"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
status=0
$EQ_RUN job.yaml > check.log 2>&1 || status=$?
grep -h "Verdict\|diagnosis" check.log || true
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, see $work/check.log"
fi
exit "$status"
