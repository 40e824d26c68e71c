#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/sim/acquisition
out=$(realpath -m "${BUILD_DIR:-$root/build/sim/acquisition}")
jobs=${JOBS:-3}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}

# SETTINGS takes plusargs that replace the reset configuration of the model, for studies outside the list. The limits
# hold only for the reset configuration.
settings=${SETTINGS-}

fail() {
  echo "$1"
  echo "ACQUISITION FAIL"
  exit 1
}

# CHANNEL LIST
# Angles in degrees, rate in radians per symbol. A lane takes one symbol per clk_core cycle, so the rate is also per
# cycle; 1.59e-4 is 5.4 Mrad/s at 34 GBd. The same-tributary probe holds both rows of W at (1, 0) on an unrotated
# channel sampled on the symbol, with the taps nearly still, so both outputs carry tributary x; it must never lock.
channels=(
  "identity +phi=0"
  "rotation_45 +phi=45"
  "rotation_45_quadrature +phi=45 +eta=-90"
  "random_11 +jones_seed=11"
  "random_22 +jones_seed=22"
  "random_33 +jones_seed=33"
  "rotating +phi=0 +rate=1.59e-4"
  "same_tributary +phi=0 +hold_singular +on_symbol +dispersion=0 +mu_shift=15 +expect_no_lock"
)
common="+noise=0.02 +lock_bound=${LOCK_BOUND:-16384} +after_lock=20000 +window=1024"
common="$common +lock_crosstalk=-15 +later_crosstalk=-20 +lock_evm=20 +later_evm=15"

mkdir -p "$out"
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v git > /dev/null || fail "git is not on PATH"

# BUILD
# build FOLDER [PATCH]
build() {
  local folder=$out/$1
  rm -rf "$folder"
  mkdir -p "$folder/tb"
  cp "$root/tb/aeq_model.sv" "$folder/tb/aeq_model.sv"

  # git apply stands in for patch, which CI does not install. The ceiling keeps it out of the checkout's repository,
  # so that the paths in the patch are taken from the copy's folder.
  if [ $# -gt 1 ]; then
    (cd "$folder" && GIT_CEILING_DIRECTORIES="$out" git apply --verbose "$here/$2") > "$folder/patch.log" 2>&1 \
      || { cat "$folder/patch.log"; return 1; }
    grep -q "^Applied patch tb/aeq_model.sv cleanly" "$folder/patch.log" || { cat "$folder/patch.log"; return 1; }
  fi

  verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module acquisition_tb --Mdir "$folder/obj" \
    -o acquisition "$root/rtl/aeq_pkg.sv" "$root/tb/aeq_channel.sv" "$root/tb/aeq_crosstalk.sv" \
    "$folder/tb/aeq_model.sv" "$here/acquisition_tb.sv" > "$folder/build.log" 2>&1 \
    || { tail -20 "$folder/build.log"; return 1; }
}

build model || fail "the model does not build"

# RUNS
# One line per run: log name, then the plusargs. The first of two equal plusargs wins, so a channel's own come first.
list=$out/model/runs.txt
: > "$list"
for entry in "${channels[@]}"; do
  name=${entry%% *}
  for seed in $seeds; do
    echo "${name}_$seed +case=${name}_$seed ${entry#* } +seed=$seed $common $settings" >> "$list"
  done
done

[ -s "$list" ] || fail "no runs in the list"

binary=$out/model/obj/acquisition
while read -r log arguments; do
  echo "timeout 300 $binary $arguments > $out/model/$log.log 2>&1"
done < "$list" | xargs -P "$jobs" -I{} sh -c "{}"

# RESULTS
# One line per run: channel, seed, cycles and updates to lock, worst crosstalk (dB) and EVM (%) of the two outputs
# at lock and 20,000 cycles later, result
results=$out/model/results.txt
: > "$results"
status=0
while read -r log arguments; do
  file=$out/model/$log.log
  result=$(awk '/^RESULT / { reasons = $4; for (i = 5; i <= NF; i++) reasons = reasons "," $i
                              print ($3 == "PASS") ? "PASS" : "FAIL(" reasons ")" }' "$file" 2> /dev/null)
  [ -n "$result" ] || result="FAIL(no_result_line)"
  [ "$result" = PASS ] || status=1
  awk -v run="$log" -v result="$result" '
    function field(name,   i) { for (i = 1; i <= NF; i++) if ($i == name) return $(i + 1); return "-" }
    function worse(a, b) { return (a == "-" || b + 0 > a + 0) ? b : a }
    BEGIN { lock = "-"; updates = "-"; lx = "-"; le = "-"; tx = "-"; te = "-" }
    /^LOCK / { lock = ($3 == "none") ? "none" : $4; updates = ($3 == "none") ? "-" : $6 }
    /^AT_LOCK / { lx = worse(field("xt_x"), field("xt_y")); le = worse(field("evm_x"), field("evm_y")) }
    /^LATER / { tx = worse(field("xt_x"), field("xt_y")); te = worse(field("evm_x"), field("evm_y")) }
    END {
      channel = run
      sub(/_[0-9]+$/, "", channel)
      seed = substr(run, length(channel) + 2)
      print channel, seed, lock, updates, lx, le, tx, te, result
    }' "$file" 2> /dev/null >> "$results" || echo "$log - - - - - - - $result" >> "$results"
done < "$list"

printf "%-24s %4s %7s %7s %7s %6s %7s %6s  %s\n" channel seed cycles updates xt_lock evm xt_later evm result
awk '{ printf "%-24s %4s %7s %7s %7s %6s %7s %6s  %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9 }' "$results"
echo
echo "worst case of each channel over the seeds:"
printf "%-24s %7s %7s %7s %6s %7s %6s %6s\n" channel cycles updates xt_lock evm xt_later evm failed
awk '
  function worse(a, b) { return (a == "" || a == "-" || (b != "-" && b + 0 > a + 0)) ? b : a }
  {
    if (!($1 in order)) { order[$1] = ++count; names[count] = $1 }
    if ($3 == "none") { cycles[$1] = "none"; updates[$1] = "-" }
    else if (cycles[$1] != "none") { cycles[$1] = worse(cycles[$1], $3); updates[$1] = worse(updates[$1], $4) }
    xl[$1] = worse(xl[$1], $5); el[$1] = worse(el[$1], $6); xt[$1] = worse(xt[$1], $7); et[$1] = worse(et[$1], $8)
    if ($9 != "PASS") failed[$1]++
  }
  END {
    for (i = 1; i <= count; i++) {
      n = names[i]
      printf "%-24s %7s %7s %7s %6s %7s %6s %6d\n", n, cycles[n], updates[n] == "" ? "-" : updates[n], xl[n], el[n],
             xt[n], et[n], failed[n]
    }
  }' "$results"
worst=$(awk '$1 != "same_tributary" && $3 != "none" && $3 + 0 > w { w = $3 + 0 } END { print w + 0 }' "$results")
echo "worst lock over the list: $worst clk_core cycles"

# BAD INPUTS
# Two copies of the model with a wrong lock rule, one blind to mixing and one blind to a shared tributary. The
# harness must fail both.
build blind_distance blind_distance.patch || fail "the blind_distance copy does not apply or build"
"$out/blind_distance/obj/acquisition" +case=blind_distance +phi=45 +seed=1 $common > "$out/blind_distance/run.log" 2>&1
grep -q '^RESULT blind_distance FAIL.*mixed_at_lock' "$out/blind_distance/run.log" || {
  status=1
  echo "the harness passed a lock rule that accepts mixed outputs"
}
build blind_cross blind_cross.patch || fail "the blind_cross copy does not apply or build"
"$out/blind_cross/obj/acquisition" +case=blind_cross +phi=0 +seed=1 +hold_singular +on_symbol +dispersion=0 \
  +mu_shift=15 +expect_no_lock $common > "$out/blind_cross/run.log" 2>&1
grep -q '^RESULT blind_cross FAIL.*locked' "$out/blind_cross/run.log" || {
  status=1
  echo "the harness passed a lock rule that accepts one tributary on both outputs"
}
grep -h '^RESULT' "$out/blind_distance/run.log" "$out/blind_cross/run.log"

[ $status -eq 0 ] || fail "acquisition checks failed"
echo "ACQUISITION PASS"
