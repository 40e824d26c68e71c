#!/bin/sh
# Usage: scripts/flat_annotation_test.sh TOP_RUN LANE_RUN OUT
# The parasitic count of flat timing and the clock report (scripts/flat_timing.tcl), seen to pass on the sign-off
# runs' SPEF and to fail on a damaged copy: the top's SS SPEF with the sections of its first 20 nets cut out
# (written here into OUT), whose drivers stand on nets and must count as unannotated.
set -u
top=$1
lane=$2
out=$3
mkdir -p "$out"
cat > "$out/annotation.tcl" <<'TCL'
set flat_load_only 1
source scripts/flat_timing.tcl
if {[llength $problems] > 0} {
  puts "annotation check FAIL"
  exit 1
}
puts "annotation check PASS"
TCL
awk 'BEGIN { cut = 0; skip = 0 }
  /^\*D_NET / { skip = (cut < 20); if (skip) cut++ }
  /^\*END/ { if (skip) { skip = 0; next } }
  !skip { print }
  END { if (cut < 20) exit 1 }' "$top/parasitics/SS.spef" > "$out/SS_damaged.spef" \
  || { echo "flat annotation test: could not cut 20 nets from $top/parasitics/SS.spef"; echo "FLAT ANNOTATION TEST FAIL"; exit 1; }
lane_spefs=""
for instance in u_lane_0 u_lane_1 u_lane_2 u_lane_3; do
  lane_spefs="$lane_spefs $instance $lane/parasitics/SS.spef"
done
verdict=PASS
for case in good damaged; do
  spef=$top/parasitics/SS.spef
  [ $case = damaged ] && spef=$out/SS_damaged.spef
  FLAT_DESIGN=aeq_top FLAT_MODE=func FLAT_CORNER=SS FLAT_NETLISTS="$top/layout/final.v $lane/layout/final.v" \
    FLAT_SPEF=$spef FLAT_BLOCK_SPEFS="$lane_spefs" \
    timeout 1800 sta -no_init -no_splash -threads "${THREADS:-2}" -exit "$out/annotation.tcl" > "$out/$case.log" 2>&1
  status=$?
  grep "^flat func SS: [0-9]" "$out/$case.log"
  if [ $case = good ]; then
    if [ $status -ne 0 ] || ! grep -q "^annotation check PASS" "$out/$case.log"; then
      echo "flat annotation test: the sign-off SPEF does not pass ($out/$case.log)"
      verdict=FAIL
    fi
  elif [ $status -eq 0 ] || ! grep -q "drivers without full parasitics" "$out/$case.log"; then
    echo "flat annotation test: the damaged SPEF is not caught ($out/$case.log)"
    verdict=FAIL
  else
    echo "flat annotation test: the damaged SPEF fails as it must"
  fi
done
echo "FLAT ANNOTATION TEST $verdict"
[ $verdict = PASS ]
