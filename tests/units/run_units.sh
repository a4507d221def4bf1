#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_units.sh  build and run the unit testbenches in Verilator
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNITS_BUILD:-$root/build/units}
threads=${UNITS_THREADS:-3}
seeds=${UNITS_SEEDS:-"1 2 3 4 5"}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "run_units: FLOW_HOME is not set, so the clock gate has no model" >&2
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$root"

# The kit's cell models hold specify blocks, which Verilator ignores. Each
# counter of the register unit has a clock gate of its own, and the counters
# share one array, which Verilator reports as driven from several clocks.
flags=(--binary --timing -j "$threads" -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN)

failures=0

build_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator "${flags[@]}" --top-module "$top" -Mdir "$build/$name" "$@" -v "$cells" \
       > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

run_bench() {
  local name=$1
  local top=$2
  local seed=$3
  local log=$build/$name.$seed.log
  if "$build/$name/V$top" "+seed=$seed" "+verilator+seed+$seed" > "$log" 2>&1 \
     && grep -q "^$top: PASS" "$log"; then
    echo "pass $name seed $seed: $(grep "^$top: [0-9]" "$log")"
  else
    echo "FAIL $name seed $seed, see $log"
    failures=$((failures + 1))
  fi
}

fifo=(tests/units/fifo_tb.sv rtl/dlrx_phy_fifo.sv rtl/dlrx_reset_sync.sv rtl/dlrx_clock_gate.sv)
ring=(tests/units/ring_tb.sv rtl/dlrx_ring_node.sv rtl/dlrx_regs.sv rtl/dlrx_reset_sync.sv rtl/dlrx_clock_gate.sv)
sram=(tests/units/sram_tb.sv rtl/dlrx_sram_256x64.sv rtl/dlrx_sram_256x128.sv rtl/dlrx_clock_gate.sv
      model/macros/fakeram_256x64.sv model/macros/fakeram_256x128.sv)

# Each crossing bench runs with the real synchronizer and with the model
# that resolves a changing input at random
if build_bench fifo fifo_tb "${fifo[@]}" rtl/dlrx_sync.sv; then
  for seed in $seeds; do run_bench fifo fifo_tb "$seed"; done
fi
if build_bench fifo_metastable fifo_tb "${fifo[@]}" tests/units/dlrx_sync_model.sv; then
  for seed in $seeds; do run_bench fifo_metastable fifo_tb "$seed"; done
fi
if build_bench ring ring_tb "${ring[@]}" rtl/dlrx_sync.sv; then
  for seed in $seeds; do run_bench ring ring_tb "$seed"; done
fi
if build_bench ring_metastable ring_tb "${ring[@]}" tests/units/dlrx_sync_model.sv; then
  for seed in $seeds; do run_bench ring_metastable ring_tb "$seed"; done
fi
if build_bench sram sram_tb "${sram[@]}"; then
  for seed in $seeds; do run_bench sram sram_tb "$seed"; done
fi

# Reset drive of the top-level bench, old drive failing, new one passing
if ! tests/cases/reset_drive/run.sh "$build/reset_drive"; then
  echo "FAIL reset_drive"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "run_units: $failures failed"
  exit 1
fi
echo "run_units: all passed"
