#!/bin/bash
# usage: tests/load_unit/run.sh [case ...], from the repository root
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOAD_UNIT_BUILD:-$root/build/load/unit}
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(full overflow_late structured fail empty)
fi

mkdir -p "$work"
python3 "$root/tests/cases/load_cases.py" > "$work/cases.log"

rtl=()
for unit in build_in hasher bucket_table rebuild translate_load load_path; do
  rtl+=("${LOAD_UNIT_RTL:-$root/rtl}/$unit.sv")
done
verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module load_unit_tb \
  --Mdir "$work/obj" -o load_unit \
  "${rtl[@]}" \
  "$root/tests/load_unit/sram_256x256.sv" \
  "$root/tests/load_unit/sram_256x64.sv" \
  "$root/tests/load_unit/clock_gate.sv" \
  "$root/tests/load_unit/load_unit_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}

status=0
run() {
  local log=$1
  shift
  if "$work/obj/load_unit" +cases="$root/tests/cases" "$@" > "$work/$log.log" 2>&1; then
    return 0
  fi
  return 1
}

for name in "${cases[@]}"; do
  for mode in plain gaps; do
    flags=(+case="$name")
    if [ "$mode" = gaps ]; then
      flags+=(+gaps +idle_random +key_noise +verilator+seed+7)
    fi
    if run "${name}_$mode" "${flags[@]}"; then
      echo "pass $name ($mode)"
    else
      echo "FAIL $name ($mode), see $work/${name}_$mode.log"
      status=1
    fi
  done
done

# the bench must reject a wrong expectation
if run corrupt +case=full +corrupt; then
  echo "FAIL the corrupted expectation was not detected"
  status=1
else
  echo "pass corrupted expectation rejected"
fi

exit $status
