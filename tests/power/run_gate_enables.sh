#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_gate_enables.sh  share of cycles each clock gate is open in a run
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWER_BUILD:-$root/build/power}
threads=${POWER_THREADS:-3}
run=${POWER_RUN:-workload}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "run_gate_enables: FLOW_HOME is not set, so the clock gate has no model" >&2
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$root"

mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
for path in design["files"] + ["model/macros/%s.sv" % name for name in design["macros"]] + design["bench"]["files"]:
    print(path)
PY
)
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module gate_enables -Mdir "$build/obj" -o gate_enables \
     "${sources[@]}" "$cells" tests/power/gate_enables.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run_gate_enables: build failed, see $build/build.log"
  exit 1
fi

# The bench's own verdict must stand, or the shares describe a broken run
"$build/obj/gate_enables" "+test=$run" "+period_ns=$period" > "$build/$run.log" 2>&1 || true
if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$build/$run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "run_gate_enables: run $run did not pass, see $build/$run.log"
  exit 1
fi
if ! grep -q '^SHARE cycles [1-9]' "$build/$run.log"; then
  echo "run_gate_enables: no cycles counted, see $build/$run.log"
  exit 1
fi
grep '^SHARE' "$build/$run.log" | sed 's/^SHARE //'
