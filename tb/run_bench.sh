#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh    build the testbench with Verilator and run it
# ===========================================================================
set -u

seconds() { awk -v from="$1" -v to="$(date +%s%N)" 'BEGIN { printf "%.1f", (to - from) / 1e9 }'; }

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/bench}
shift $(( $# > 0 ? 1 : 0 ))
mkdir -p "$build/logs"

# ---------------------------------------------------------------------------
# Sources and runs from design.json
# ---------------------------------------------------------------------------
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
part = sys.argv[1]
if part == "design":
    for path in design["files"]:
        print(path)
    for name in design["macros"]:
        print(f"model/macros/{name}.sv")
elif part == "bench":
    for path in bench["files"]:
        print(path)
elif part == "top":
    print(bench["top"])
elif part == "period":
    print(design["clocks"][0]["period_ns"])
elif part == "runs":
    for plusargs in bench["plusargs"]:
        print(plusargs)
EOF
}

mapfile -t design_files < <(read_design design)
mapfile -t bench_files  < <(read_design bench)
mapfile -t runs         < <(read_design runs)
top=$(read_design top)
period=$(read_design period)
cell_file="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for path in "${design_files[@]}" "$cell_file" "${bench_files[@]}"; do
  if [ ! -f "$path" ]; then
    echo "missing source: $path"
    exit 2
  fi
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
start=$(date +%s%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" --Mdir "$build/obj" -o "$top" \
       "${design_files[@]}" "$cell_file" "${bench_files[@]}" > "$build/logs/build.log" 2>&1; then
  tail -n 40 "$build/logs/build.log"
  echo "build failed"
  exit 2
fi
echo "build $(seconds "$start") s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do selected+=("+test=$name"); done
  runs=("${selected[@]}")
fi

failed=0
all=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/${name//[=,]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  code=$?
  took=$(seconds "$start")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-22s %-4s %6s s  %s\n" "$name" "$verdict" "$took" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 8 -E '^(ERROR|%Error)' "$log" | sed 's/^/    /'
  fi
done
echo "runs $(seconds "$all") s in all, $failed failed"
[ $failed -eq 0 ]
