#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/sim/divider_phase
out=$(realpath -m "${BUILD_DIR:-$root/build/sim/divider_phase}")
jobs=${THREADS:-4}
seeds=${*:-1 2 3 4}
negative_seed=1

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
# build NAME RTL
build() {
  local rtl=$2
  rm -f "$out/$1.vvp"
  iverilog -g2012 -s divider_phase_tb -o "$out/$1.vvp" \
    "$rtl"/aeq_pkg.sv "$rtl"/common/*.sv "$rtl"/clocking/*.sv "$rtl"/ring/*.sv "$rtl"/lane/*.sv "$rtl"/rls/*.sv \
    "$rtl"/top/*.sv "$rtl"/models/*.sv "$out/fakeram_256x128.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$here/divider_phase_tb.sv" > "$out/$1_build.log" 2>&1 || { tail -20 "$out/$1_build.log"; return 1; }
}

build rtl "$root/rtl" || fail "the simulation does not build"

# NEGATIVE COPIES
# copy NAME PATCH FILE: a scratch copy of rtl/ with one patch from tests/cases. git apply stands in for patch, which CI
# does not install, and the ceiling keeps it out of the checkout's repository.
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp -r "$root/rtl" "$out/$1/rtl"
  (cd "$out/$1" && GIT_CEILING_DIRECTORIES="$out" git apply --verbose "$root/tests/cases/$2") > "$out/$1/patch.log" 2>&1 \
    && grep -q "^Applied patch rtl/$3 cleanly" "$out/$1/patch.log" \
    || { cat "$out/$1/patch.log"; fail "the $1 copy does not apply"; }
  build "$1" "$out/$1/rtl" || fail "the $1 copy does not build"
}

# Lanes that take the phase one clk_core cycle late, and lane 2 registering grad_data on clk_core
copy late divider_phase_lanes_late.patch lane/aeq_lane_clock_root.sv
copy gradient grad_on_core_clock.patch lane/aeq_lane.sv

# RUNS
runs=()
for seed in $seeds; do
  runs+=("rtl $seed")
done
runs+=("late $negative_seed" "gradient $negative_seed")
for entry in "${runs[@]}"; do
  read -r name seed <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  timeout 300 vvp -n "$out/$name.vvp" "+seed=$seed" > "$out/${name}_seed_$seed.log" 2>&1 &
done
wait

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
  grep -E '^(FAIL|core resets|D after|gate sets|edges on which|cycles lengthened|grad_data changes|ERRORS)' "$log" \
    | sed 's/^/  /'
  grep -qx 'ERRORS 0' "$log" || { grep -q '^ERRORS' "$log" || tail -5 "$log"; status=1; }
  gradient_counts "$log"
  if [ -z "$on_edges" ]; then
    echo "  no grad_data result line"
    status=1
  elif [[ " $on_edges " == *" 0 "* ]] || [ "$elsewhere" != "0 0 0 0" ]; then
    status=1
  fi
done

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

[ $status -eq 0 ] || fail "divider phase checks failed"
echo "DIVIDER PHASE PASS"
