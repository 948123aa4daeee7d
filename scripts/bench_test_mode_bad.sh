#!/usr/bin/env bash
# Shows that the bench's test_mode protocol check fails on a bad input: the powerup test is run
# once as written (it must pass) and once with +test_mode_outside_reset, which changes test_mode
# with the core running (it must fail on the protocol check). Built in Verilator from the RTL,
# the kit's sequential cell models and a copy of its SRAM model whose write is corrected (the
# kit's ORs the new word into the old one).
# Usage: scripts/bench_test_mode_bad.sh [build folder]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/gossamer_lbt}/bench_test_mode_bad
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
for file in "$cells" "$ram"; do
  [ -f "$file" ] || { echo "bench-test-mode-bad: FAIL, missing $file"; exit 1; }
done
awk '/^ *specify/,/^ *endspecify/{next}1' "$ram" \
  | sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' >"$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= (wd_in);' "$out/fakeram_256x128.v" \
  || { echo "bench-test-mode-bad: FAIL, the SRAM model's write was not found to correct"; exit 1; }

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "${THREADS:-4}" --Mdir "$out/obj" \
  --top-module gossamer_lbt_tb -o bench "$cells" macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv \
  "$out/fakeram_256x128.v" $files tb/gossamer_lbt_tb.sv >"$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "bench-test-mode-bad: FAIL, build"; exit 1; }

timeout 300 "$out/obj/bench" +test=powerup "+period_ns=$period" >"$out/good.log" 2>&1 || true
timeout 300 "$out/obj/bench" +test=powerup +test_mode_outside_reset "+period_ns=$period" >"$out/bad.log" 2>&1 || true
if ! tail -n 5 "$out/good.log" | grep -q '^BENCH PASS'; then
  grep 'BENCH' "$out/good.log" || true
  echo "bench-test-mode-bad: FAIL, the powerup test as written did not pass, so the bad run cannot be judged"
  exit 1
fi
grep -m 3 'test_mode changed\|core not held in reset' "$out/bad.log" || true
if grep -q '^BENCH FAIL' "$out/bad.log" && grep -q 'MISMATCH test_mode changed' "$out/bad.log"; then
  echo "bench-test-mode-bad: the protocol check failed with test_mode changed outside reset, as it must"
else
  grep 'BENCH' "$out/bad.log" || true
  echo "bench-test-mode-bad: FAIL, the protocol check passed with test_mode changed outside reset"
  exit 1
fi
