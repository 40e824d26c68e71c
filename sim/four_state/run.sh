#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$(realpath -m "${1:-$root/build/sim/four_state}")"
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || { echo "four-state: no ASAP7 cell models under $cells"; exit 1; }

# The kit's SRAM model has a specify block that Icarus cannot parse: a run-time copy without it.
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" >"$out/fakeram_256x128.v"

cd "$root"
sources=(rtl/aeq_pkg.sv rtl/common/*.sv rtl/clocking/*.sv rtl/ring/*.sv rtl/lane/*.sv rtl/rls/*.sv rtl/top/*.sv rtl/models/*.sv
         "$out/fakeram_256x128.v"
         "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
         sim/four_state/four_state_tb.sv)
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${sources[@]}" >"$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "FOUR STATE FAIL: the simulation does not build"; exit 1; }

timeout 600 vvp -n "$out/four_state.vvp" >"$out/run.log" 2>&1
grep -q "^FOUR STATE PASS" "$out/run.log" || { tail -20 "$out/run.log"; echo "FOUR STATE FAIL"; exit 1; }

# Without a reset the outputs must be unknown, or the check shows nothing.
timeout 600 vvp -n "$out/four_state.vvp" +skip_reset >"$out/no_reset.log" 2>&1
grep -q "^FOUR STATE FAIL" "$out/no_reset.log" || { tail -5 "$out/no_reset.log"; echo "FOUR STATE FAIL: the check passed without a reset"; exit 1; }

grep "^FOUR STATE PASS" "$out/run.log"
