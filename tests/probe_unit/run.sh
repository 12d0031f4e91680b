#!/bin/sh
# usage: run.sh [WINDOW_GROUPS...]
# builds and runs the probe unit testbench at each window depth, then checks
# that the testbench fails when one expected result bit is flipped
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PROBE_UNIT_OUT:-$root/build/probe/unit}
groups=${*:-4 8 12}
# the clock gate wrapper instantiates a library cell, taken from the kit's
# cell models where they are installed
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $root/rtl/clock_gate.sv $root/rtl/probe_in.sv $root/rtl/probe_window.sv $root/rtl/result_out.sv $root/rtl/probe_path.sv"
status=0

build() {
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GWINDOW_GROUPS="$1" --top-module probe_unit_tb \
    --Mdir "$out/w$1" -o probe_unit_tb \
    $rtl "$root/tests/probe_unit/probe_unit_tb.sv" > "$out/w$1.build.log" 2>&1
}

mkdir -p "$out"
for w in $groups; do
  if ! build "$w"; then
    echo "window $w: build failed, see $out/w$w.build.log"
    status=1
    continue
  fi
  if "$out/w$w/probe_unit_tb" +seed=1 > "$out/w$w.log" 2>&1 && grep -q '^PASS' "$out/w$w.log"; then
    echo "window $w: pass"
  else
    echo "window $w: FAIL, see $out/w$w.log"
    status=1
  fi
  grep '^FIGURE' "$out/w$w.log" | sed "s/^/  /" || true
done

# the checks themselves must fail on a wrong expectation
negative() {
  name=$1
  pattern=$2
  shift 2
  if "$out/w$w/probe_unit_tb" +seed=1 "$@" > "$out/$name.log" 2>&1; then
    echo "$name: not detected"
    status=1
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "$name: detected"
  else
    echo "$name: failed for another reason, see $out/$name.log"
    status=1
  fi
}

w=$(echo "$groups" | awk '{print $1}')
if [ -x "$out/w$w/probe_unit_tb" ]; then
  negative flipped_result 'result 11 differs' +inject
  negative wrong_latency 'latency is not exactly 9 cycles' +latency=9
else
  echo "negative checks: no testbench built"
  status=1
fi
exit $status
