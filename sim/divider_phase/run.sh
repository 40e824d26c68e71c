#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/divider_phase}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds=${*:-1 2 3 4 5}

fail() {
  echo "$1"
  echo "DIVIDER PHASE FAIL"
  exit 1
}

mkdir -p "$out"
[ -f "$cells" ] || fail "missing cell models: $cells"

# The kit's sequential cell models give the clock gate and the enable flop
iverilog -g2012 -s divider_phase_tb -o "$out/divider_phase.vvp" \
  "$root/sim/divider_phase/divider_phase_tb.sv" \
  "$rtl/common/aeq_reset_sync.sv" \
  "$rtl/common/aeq_clock_gate.sv" \
  "$rtl/clocking/aeq_clock_hub.sv" \
  "$rtl/clocking/aeq_reset_control.sv" \
  "$rtl/clocking/aeq_clocking.sv" \
  "$cells" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile failed"; }

status=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  vvp -n "$out/divider_phase.vvp" "+seed=$seed" > "$log" 2>&1
  echo "seed $seed:"
  grep -E '^(FAIL|core resets|D after|cycles lengthened|ERRORS)' "$log" | sed 's/^/  /'
  grep -qx 'ERRORS 0' "$log" || status=1
done

[ $status -eq 0 ] || fail "divider phase checks failed"
echo "DIVIDER PHASE PASS"
