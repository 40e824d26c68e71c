#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/sim/status}")

fail() {
  echo "$1"
  echo "STATUS FAIL"
  exit 1
}

mkdir -p "$out"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
command -v git > /dev/null || fail "git is not on PATH"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing cell models: $cells"

# build NAME RTL
build() {
  local rtl=$2
  rm -f "$out/$1.vvp"
  iverilog -g2012 -s status_tb -o "$out/$1.vvp" \
    "$rtl/aeq_pkg.sv" "$rtl/common/aeq_clock_gate.sv" "$rtl/clocking/aeq_clock_hub.sv" "$rtl/rls/aeq_lock_state.sv" \
    "$rtl/top/aeq_top_registers.sv" "$cells" "$root/sim/status/status_tb.sv" > "$out/$1_build.log" 2>&1 \
    || { tail -20 "$out/$1_build.log"; return 1; }
}

# run NAME: prints the result and verdict lines of one run
run() {
  timeout 120 vvp -n "$out/$1.vvp" > "$out/$1.log" 2>&1
  grep -E "^STATUS (reads|PASS|FAIL)" "$out/$1.log" | sed "s/^/$1: /" | grep . || echo "$1: no verdict"
}

# RTL
build rtl "$root/rtl" || fail "the simulation does not build"
run rtl
grep -qE "^STATUS reads [0-9]+" "$out/rtl.log" || { tail -5 "$out/rtl.log"; fail "no result line"; }
grep -qx "STATUS PASS" "$out/rtl.log" || { grep "^FAIL" "$out/rtl.log" | head -20; fail "the RTL failed"; }

# STATE AHEAD OF THE COUNT
# A scratch copy of rtl/ whose STATUS reads the lock state straight from clk_div4 must fail on a read of lost with the
# old count, and on nothing else. git apply stands in for patch, which CI does not install, and the ceiling keeps it
# out of the checkout's repository.
rm -rf "$out/state_ahead"
mkdir -p "$out/state_ahead"
cp -r "$root/rtl" "$out/state_ahead/rtl"
(cd "$out/state_ahead" && GIT_CEILING_DIRECTORIES="$out" git apply --verbose "$root/tests/cases/status_state_before_count.patch") \
  > "$out/state_ahead/patch.log" 2>&1 \
  && grep -q "^Applied patch rtl/top/aeq_top_registers.sv cleanly" "$out/state_ahead/patch.log" \
  || { cat "$out/state_ahead/patch.log"; fail "the copy with the state ahead of the count does not apply"; }
build state_ahead "$out/state_ahead/rtl" || fail "the copy with the state ahead of the count does not build"
run state_ahead
log=$out/state_ahead.log
grep -qE "^STATUS reads [0-9]+" "$log" || { tail -5 "$log"; fail "the copy with the state ahead of the count gave no result"; }
old_count=$(grep -c "^FAIL read sampled .*, lost with the old count," "$log")
other=$(grep "^FAIL" "$log" | grep -vc ", lost with the old count,")
echo "state ahead of the count: $old_count reads of lost with the old count, $other other failures"
grep -m3 "^FAIL" "$log"
grep -q "^STATUS FAIL" "$log" || fail "the bench passed a STATUS whose state leads its count"
[ "$old_count" -gt 0 ] || fail "the copy with the state ahead of the count failed for another reason"
[ "$other" -eq 0 ] || fail "the copy with the state ahead of the count failed on more than its fault"

echo "STATUS PASS"
