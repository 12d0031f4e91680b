#!/usr/bin/env bash
# builds and runs the ring node and wrapper unit benches in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/ring/unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out"
cd "$root"

# the kit's cell models, read where they are installed
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit_icg="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

models=(tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv)
declare -A sources=(
  [ring_node_tb]="rtl/sync_cell.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/ring_node.sv $kit_icg tests/ring_unit/ring_node_tb.sv"
  [clock_gate_tb]="rtl/clock_gate.sv $kit_icg tests/ring_unit/clock_gate_tb.sv"
  [reset_sync_tb]="rtl/reset_sync.sv rtl/sync_cell.sv tests/ring_unit/reset_sync_tb.sv"
  [sram_tb]="rtl/sram_256x256.sv rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/sram_128x64.sv ${models[*]} tests/ring_unit/sram_tb.sv"
)

# the ring node also runs with clk at the shift-mode period
declare -A variants=(
  [ring_node_tb]="default +clk_ns=10"
)

failed=0
for bench in ${BENCHES:-ring_node_tb clock_gate_tb reset_sync_tb sram_tb}; do
  build="$out/$bench"
  rm -rf "$build"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module "$bench" --Mdir "$build" -o sim \
        ${sources[$bench]} > "$build.build.log" 2>&1; then
    echo "FAIL $bench: build, see $build.build.log"
    failed=1
    continue
  fi
  for variant in ${variants[$bench]:-default}; do
    plusargs=""
    [[ $variant != default ]] && plusargs=$variant
    for seed in $seeds; do
      log="$out/$bench.${variant//[+=]/}.seed$seed.log"
      if timeout 300 "$build/sim" +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+20 \
            $plusargs ${PLUSARGS:-} > "$log" 2>&1 \
          && grep -q "RING_UNIT PASS" "$log" && ! grep -q "%Error" "$log"; then
        echo "PASS $bench $variant seed $seed"
      else
        echo "FAIL $bench $variant seed $seed, see $log"
        failed=1
      fi
    done
  done
done
exit $failed
