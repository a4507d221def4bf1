#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh  builds the reset-drive case and runs both drives
# ---------------------------------------------------------------------------
# Built with the options of the sign-off's bench build (Verilator, timing on,
# unique X start values, -O1). The class drive must fail and the process
# drive must pass; either other outcome fails the case.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/cases/reset_drive}
mkdir -p "$build"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --cc --main --exe --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --top-module reset_drive_tb -o case \
  "$here/reset_drive_dut.v" "$here/reset_drive_tb.sv" > "$build/build.log" 2>&1 \
  && make -s -C "$build/obj" -f Vreset_drive_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 \
  || { echo "reset_drive: build failed, see $build/build.log"; exit 1; }

status=0
for drive in class process; do
  "$build/obj/case" +verilator+seed+1 +verilator+rand+reset+1 +drive=$drive > "$build/$drive.log" 2>&1
  grep -h "^ERROR" "$build/$drive.log"
  if grep -q "^BENCH PASS" "$build/$drive.log"; then outcome=PASS; else outcome=FAIL; fi
  if [ $drive = class ]; then expected=FAIL; else expected=PASS; fi
  echo "reset_drive: $drive drive $outcome, must be $expected"
  [ $outcome = $expected ] || status=1
done
exit $status
