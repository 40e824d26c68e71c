#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/sim/divider_phase
out=$(realpath -m "${BUILD_DIR:-$root/build/sim/divider_phase}")
jobs=${THREADS:-4}
seeds=${*:-1 2 3 4}
negative_seed=1
power_up_seed=1

fail() {
  echo "$1"
  echo "DIVIDER PHASE FAIL"
  exit 1
}

mkdir -p "$out"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
command -v git > /dev/null || fail "git is not on PATH"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$cells/$model" ] || fail "missing cell models: $cells/$model"
done

# The kit's SRAM model has a specify block that Icarus cannot parse: a run-time copy without it.
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v" \
  || fail "no SRAM model"

# BUILD
# build NAME RTL TOP: TOP is divider_phase_tb, the whole block, or divider_phase_power_up_tb, its clock generation
build() {
  local rtl=$2
  rm -f "$out/$1.vvp"
  iverilog -g2012 -s "$3" -o "$out/$1.vvp" \
    "$rtl"/aeq_pkg.sv "$rtl"/common/*.sv "$rtl"/clocking/*.sv "$rtl"/ring/*.sv "$rtl"/lane/*.sv "$rtl"/rls/*.sv \
    "$rtl"/top/*.sv "$rtl"/models/*.sv "$out/fakeram_256x128.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$here/divider_phase_tb.sv" > "$out/$1_build.log" 2>&1 || { tail -20 "$out/$1_build.log"; return 1; }
}

build rtl "$root/rtl" divider_phase_tb || fail "the simulation does not build"
build power_up "$root/rtl" divider_phase_power_up_tb || fail "the power-up simulation does not build"

# NEGATIVE COPIES
# copy NAME PATCH FILE TOP: a scratch copy of rtl/ with one patch from tests/cases. git apply stands in for patch, which
# CI does not install, and the ceiling keeps it out of the checkout's repository.
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp -r "$root/rtl" "$out/$1/rtl"
  (cd "$out/$1" && GIT_CEILING_DIRECTORIES="$out" git apply --verbose "$root/tests/cases/$2") > "$out/$1/patch.log" 2>&1 \
    && grep -q "^Applied patch rtl/$3 cleanly" "$out/$1/patch.log" \
    || { cat "$out/$1/patch.log"; fail "the $1 copy does not apply"; }
  build "$1" "$out/$1/rtl" "$4" || fail "the $1 copy does not build"
}

# Lanes that take the phase one clk_core cycle late, lane 2 registering grad_data on clk_core, the SRAM enable taken
# from the synchronizer output, and a lead count that only long resets clear
copy late divider_phase_lanes_late.patch lane/aeq_lane_clock_root.sv divider_phase_tb
copy gradient grad_on_core_clock.patch lane/aeq_lane.sv divider_phase_tb
copy sram sram_enable_from_synchronizer.patch clocking/aeq_clocking.sv divider_phase_tb
copy long_reset lead_clear_needs_long_reset.patch clocking/aeq_reset_control.sv divider_phase_power_up_tb

# RUNS
# The power-up runs take longest, so they start first.
runs=("power_up $power_up_seed" "long_reset $power_up_seed")
for seed in $seeds; do
  runs+=("rtl $seed")
done
runs+=("late $negative_seed" "gradient $negative_seed" "sram $negative_seed")
for entry in "${runs[@]}"; do
  read -r name seed <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  timeout 300 vvp -n "$out/$name.vvp" "+seed=$seed" > "$out/${name}_seed_$seed.log" 2>&1 &
done
wait

# sram_counts LOG: sets sram_on_edges and sram_elsewhere, empty if the line is missing
sram_counts() {
  local pattern="^sram_enable changes on clk_core rising edges: \([0-9]*\), elsewhere \([0-9]*\)$"
  sram_on_edges=$(sed -n "s/$pattern/\1/p" "$1")
  sram_elsewhere=$(sed -n "s/$pattern/\2/p" "$1")
}

# gradient_counts LOG: sets on_edges and elsewhere to the four lanes' counts, empty if the line is missing
gradient_counts() {
  local pattern="^grad_data changes on each lane's clk_div2 rising edges: \([0-9]* [0-9]* [0-9]* [0-9]*\), "
  pattern+="elsewhere \([0-9]* [0-9]* [0-9]* [0-9]*\), in test_mode not checked [0-9]*$"
  on_edges=$(sed -n "s/$pattern/\1/p" "$1")
  elsewhere=$(sed -n "s/$pattern/\2/p" "$1")
}

status=0
for seed in $seeds; do
  log=$out/rtl_seed_$seed.log
  echo "seed $seed:"
  grep -E '^(FAIL|core resets|D after|gate sets|edges on which|cycles lengthened|grad_data changes|sram_enable changes|ERRORS)' \
    "$log" | sed 's/^/  /'
  grep -qx 'ERRORS 0' "$log" || { grep -q '^ERRORS' "$log" || tail -5 "$log"; status=1; }
  gradient_counts "$log"
  if [ -z "$on_edges" ]; then
    echo "  no grad_data result line"
    status=1
  elif [[ " $on_edges " == *" 0 "* ]] || [ "$elsewhere" != "0 0 0 0" ]; then
    status=1
  fi
  sram_counts "$log"
  if [ -z "$sram_on_edges" ]; then
    echo "  no sram_enable result line"
    status=1
  elif [ "$sram_on_edges" -eq 0 ] || [ "$sram_elsewhere" -ne 0 ]; then
    status=1
  fi
done

# Power-up states with first resets of one to four edges
log=$out/power_up_seed_$power_up_seed.log
echo "power-up, seed $power_up_seed:"
grep -E '^(FAIL|power-up|ERRORS)' "$log" | sed 's/^/  /'
grep -qx 'ERRORS 0' "$log" || { grep -q '^ERRORS' "$log" || tail -5 "$log"; status=1; }
grep -qx 'power-up failures by first reset length of 1, 2, 3 and 4 edges: 0 0 0 0' "$log" || {
  echo "  power-up runs failed or gave no result line"
  status=1
}

# The late copy must fail on the lanes' phase against the hub's, not for want of a result line.
log=$out/late_seed_$negative_seed.log
late_errors=$(sed -n 's/^ERRORS \([0-9]*\)$/\1/p' "$log")
late_edges=$(sed -n "s/^edges on which a lane's gates differ from the hub's: \([0-9]*\)$/\1/p" "$log")
echo "late lanes, seed $negative_seed: ERRORS ${late_errors:-none}, lane edges against the hub ${late_edges:-none}"
grep -m3 '^FAIL .*: lane [0-3] passed clk_div2' "$log" | sed 's/^/  /'
if [ -z "$late_errors" ] || [ -z "$late_edges" ]; then
  tail -5 "$log"
  fail "the late copy gave no result"
elif [ "$late_errors" -eq 0 ] || [ "$late_edges" -eq 0 ]; then
  fail "the late copy passed the lane phase checks"
fi

# The gradient copy must fail on lane 2's grad_data alone.
log=$out/gradient_seed_$negative_seed.log
gradient_errors=$(sed -n 's/^ERRORS \([0-9]*\)$/\1/p' "$log")
gradient_counts "$log"
echo "grad_data on clk_core in lane 2, seed $negative_seed: ERRORS ${gradient_errors:-none}," \
  "changes away from clk_div2 ${elsewhere:-none}"
grep -m3 '^FAIL .*grad_data' "$log" | sed 's/^/  /'
if [ -z "$gradient_errors" ] || [ -z "$elsewhere" ]; then
  tail -5 "$log"
  fail "the gradient copy gave no result"
fi
read -r lane_0 lane_1 lane_2 lane_3 <<< "$elsewhere"
if [ "$gradient_errors" -eq 0 ] || [ "$lane_2" -eq 0 ] || ! grep -q '^FAIL .*: lane 2 grad_data changed away' "$log"; then
  fail "the gradient copy passed the grad_data check"
elif [ "$lane_0 $lane_1 $lane_3" != "0 0 0" ]; then
  fail "the gradient copy failed on a lane it does not change"
fi

# The SRAM copy must fail on the timing of sram_enable alone.
log=$out/sram_seed_$negative_seed.log
sram_errors=$(sed -n 's/^ERRORS \([0-9]*\)$/\1/p' "$log")
sram_counts "$log"
echo "sram_enable from the synchronizer output, seed $negative_seed: ERRORS ${sram_errors:-none}," \
  "changes away from a clk_core edge ${sram_elsewhere:-none}"
grep -m3 '^FAIL .*sram_enable' "$log" | sed 's/^/  /'
if [ -z "$sram_errors" ] || [ -z "$sram_elsewhere" ]; then
  tail -5 "$log"
  fail "the SRAM copy gave no result"
elif [ "$sram_elsewhere" -eq 0 ] || ! grep -q '^FAIL .*: sram_enable changed away from a clk_core rising edge' "$log"; then
  fail "the SRAM copy passed the sram_enable check"
elif [ "$sram_errors" -ne "$sram_elsewhere" ]; then
  fail "the SRAM copy failed other checks as well"
fi

# The long-reset copy must put the lanes out of step after first resets of one or two edges.
log=$out/long_reset_seed_$power_up_seed.log
long_reset_errors=$(sed -n 's/^ERRORS \([0-9]*\)$/\1/p' "$log")
long_reset_apart=$(sed -n 's/^power-up runs with lanes out of step with the hub, by first reset length: \([0-9 ]*\)$/\1/p' "$log")
echo "lead count cleared by long resets only, seed $power_up_seed: ERRORS ${long_reset_errors:-none}," \
  "runs with lanes out of step by first reset length ${long_reset_apart:-none}"
grep -E '^power-up (failures|runs|D)' "$log" | sed 's/^/  /'
grep -m3 '^FAIL .*: lane [0-3] passed clk_div2' "$log" | sed 's/^/  /'
if [ -z "$long_reset_errors" ] || [ -z "$long_reset_apart" ]; then
  tail -5 "$log"
  fail "the long-reset copy gave no result"
fi
read -r apart_1 apart_2 _ <<< "$long_reset_apart"
if [ "$long_reset_errors" -eq 0 ] || [ $((apart_1 + apart_2)) -eq 0 ]; then
  fail "the long-reset copy passed the power-up checks"
fi

[ $status -eq 0 ] || fail "divider phase checks failed"
echo "DIVIDER PHASE PASS"
