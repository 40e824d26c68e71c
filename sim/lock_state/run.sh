#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/sim/lock_state}")
seeds=${SEEDS:-1 2 3}

fail() {
  echo "$1"
  echo "LOCK STATE FAIL"
  exit 1
}

mkdir -p "$out"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v patch > /dev/null || fail "patch is not on PATH"

# build FOLDER LOCK_STATE_SOURCE
build() {
  iverilog -g2012 -s lock_state_tb -o "$1/lock_state.vvp" "$root/rtl/aeq_pkg.sv" "$2" \
    "$root/sim/lock_state/lock_state_tb.sv" > "$1/build.log" 2>&1 || { tail -20 "$1/build.log"; return 1; }
}

# run FOLDER SEED: prints the verdict line of one run
run() {
  timeout 120 vvp -n "$1/lock_state.vvp" "+seed=$2" > "$1/seed_$2.log" 2>&1
  grep -E "^LOCK STATE (PASS|FAIL)" "$1/seed_$2.log" || echo "no verdict"
}

# RTL
mkdir -p "$out/rtl"
build "$out/rtl" "$root/rtl/rls/aeq_lock_state.sv" || fail "the lock state does not build"
for seed in $seeds; do
  verdict=$(run "$out/rtl" "$seed")
  echo "seed $seed: $verdict"
  [ "$verdict" = "LOCK STATE PASS" ] || { grep "^FAIL" "$out/rtl/seed_$seed.log" | head -20; fail "seed $seed failed"; }
done

# WRONG COPY
# A copy that ignores the decision sum must fail, or the bench shows nothing about it.
mkdir -p "$out/ignores_sum"
cp "$root/rtl/rls/aeq_lock_state.sv" "$out/ignores_sum/aeq_lock_state.sv"
patch -s "$out/ignores_sum/aeq_lock_state.sv" "$root/tests/cases/lock_state_ignores_sum.patch" > "$out/ignores_sum/patch.log" 2>&1 \
  || { cat "$out/ignores_sum/patch.log"; fail "the wrong copy does not apply"; }
build "$out/ignores_sum" "$out/ignores_sum/aeq_lock_state.sv" || fail "the wrong copy does not build"
verdict=$(run "$out/ignores_sum" 1)
echo "copy that ignores S: $verdict"
case $verdict in
  "LOCK STATE FAIL"*) grep "^FAIL" "$out/ignores_sum/seed_1.log" | head -5 ;;
  *) fail "the bench passed a copy that ignores S" ;;
esac

echo "LOCK STATE PASS"
