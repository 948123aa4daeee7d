#!/usr/bin/env bash
# Four-state reset simulation in Icarus on the synthesized netlist, with the kit's cell models.
# Usage: scripts/reset_xcheck.sh [netlist] [reset_cycles]   (reset_cycles 0 skips the reset: a run that must fail)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/gossamer_lbt/synth.v}
cycles=${2:-8}
out=build/xcheck
mkdir -p "$out/cells"
[ -f "$netlist" ] || { echo "xcheck: FAIL, missing netlist $netlist"; exit 1; }

# Cell models: the kit ships RVT models only; LVT and SLVT cells behave alike under other names.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || { echo "xcheck: FAIL, missing cell models in $stdcell"; exit 1; }
  base=$(basename "$file" .v)
  cp "$file" "$out/cells/$base.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" \
    | awk '/^primitive/,/^endprimitive/{next}1' >"$out/cells/${base}_L.v"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" \
    | awk '/^primitive/,/^endprimitive/{next}1' >"$out/cells/${base}_SL.v"
  models="$models $out/cells/$base.v $out/cells/${base}_L.v $out/cells/${base}_SL.v"
done

# The kit's SRAM model has a specify block that Icarus cannot read.
ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$ram" ] || { echo "xcheck: FAIL, missing $ram"; exit 1; }
awk '/^ *specify/,/^ *endspecify/{next}1' "$ram" >"$out/fakeram_256x128.v"

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
  tb/reset_xcheck_tb.sv "$netlist" macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv \
  "$out/fakeram_256x128.v" $models >"$out/compile.log" 2>&1 \
  || { grep -v sorry "$out/compile.log" | tail -n 20; echo "xcheck: FAIL, compile"; exit 1; }
timeout 900 vvp -n "$out/sim" "+reset_cycles=$cycles" >"$out/run.log" 2>&1 || true
grep -v '^warning: ce_in' "$out/run.log" | tail -n 12
grep -q '^xcheck: PASS' "$out/run.log"
