#!/bin/bash
# usage: tools/mutant_equiv.sh WORK PATCH SYNTH_DIR TOP "CLOCKS" "RESETS"
# with RTL, THREADS and EQ_BUDGET in the environment; RESETS as "rst:1"
# Proves module TOP of a mutant of the RTL (PATCH, for patch -p0 from the
# project's root) equal to TOP of the RTL at every output, from a reset of
# RESETS on, and prints one verdict line: "mutant-equiv: PASS ..." or
# "mutant-equiv: FAIL ...". Only exit 0 is a proof.

set -uo pipefail

work=$1
patch_file=$(realpath "$2")
synth=$(realpath -m "$3")
top=$4
clocks=$5
resets=$6

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real path and reads its inputs from in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in" "$work/src"

# mutant sources
mutant=()
for file in $RTL; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
  mutant+=("$work/src/$file")
done
if ! (cd "$work/src" && patch -s -p0 < "$patch_file"); then
  echo "mutant-equiv: FAIL, the patch does not apply"
  exit 1
fi
changed=0
for file in $RTL; do
  cmp -s "$file" "$work/src/$file" || changed=1
done
if [ "$changed" -eq 0 ]; then
  echo "mutant-equiv: FAIL, the patch changes no file of the RTL"
  exit 1
fi

if [ ! -s "$synth/libraries.txt" ]; then
  echo "mutant-equiv: FAIL, no list of libraries in $synth (run make synth)"
  exit 1
fi
mapfile -t libraries < "$synth/libraries.txt"
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done

# reference from the RTL, and the mutant synthesized
if ! gatesyn ref --top "$top" "${lib_words[@]}" --threads "$THREADS" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL > "$work/ref.log" 2>&1; then
  echo "mutant-equiv: FAIL, no reference (see $work/ref.log)"
  exit 1
fi
if ! gatesyn --top "$top" "${lib_words[@]}" --threads "$THREADS" --same-polarity \
    --stages "$work/in/stages" -o "$work/in/mutant.v" "${mutant[@]}" > "$work/synth.log" 2>&1; then
  echo "mutant-equiv: FAIL, the mutant did not synthesize (see $work/synth.log)"
  exit 1
fi

# Both designs are compared from the reset on, with the registers free, so
# that a mutant that differs only in states which no input sequence reaches
# from reset can pass.
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
reset_map=$(printf "%s, " $resets | sed 's/:/: /g; s/, $//')
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: reset"
  echo "reset: {$reset_map}"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  # The checker counts the reset of a job with two clocks in single edges of
  # each, which suits a module that takes its resets directly (ring_node) but
  # not the top, whose resets pass two synchronizer stages first.
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "settle_on: two_clocks"
    echo "reset_cycles: 1"
  else
    echo "reset_cycles: 4"
  fi
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQ_BUDGET:-3600}"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
case "$status" in
  0) echo "mutant-equiv: PASS, proved equal to the RTL" ;;
  1) echo "mutant-equiv: FAIL, not equal (counterexample in $work/difference.vcd)" ;;
  2) echo "mutant-equiv: FAIL, no answer within the budget" ;;
  *) echo "mutant-equiv: FAIL, the checker could not run (exit $status, see $work/check.log)" ;;
esac
grep -h "Verdict\|diagnosis" check.log || true
[ "$status" -eq 0 ]
