#!/bin/sh
# Usage: scripts/flat_timing.sh timing|clocks TOP [BLOCK]
# TOP and BLOCK are sign-off run folders (layout/final.v, parasitics/CORNER.spef) or databases of our own flow.
set -u
check=$1
top=$2
block=${3:-}
design=${FLAT_DESIGN:-aeq_top}
instances=${FLAT_INSTANCES:-u_lane_0 u_lane_1 u_lane_2 u_lane_3}
reports=${FLAT_REPORTS:-build/flat_$check}
threads=${THREADS:-2}
mkdir -p "$reports"

# A database is written out as a netlist with parasitics estimated from placement, the same for both corners.
# Clock wires take the estimate that the tree step balances with (0.115 fF/um, from a routed lane). The platform's own
# value read a lane's clk_core tree 26 ps slower and its clk_div2 balance 12 ps worse.
run_folder() {
  case $1 in
    *.odb)
      folder="$reports/$(basename "$1" .odb)_$(basename "$(dirname "$1")")"
      mkdir -p "$folder/layout" "$folder/parasitics"
      cat > "$folder/export.tcl" <<EOF
source flow/asap7.tcl
read_db $1
foreach lib \$slow_libs {
  read_liberty \$lib
}
source \$platform_dir/setRC.tcl
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
write_verilog $folder/layout/final.v
estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
EOF
      openroad -exit -no_init -threads "$threads" "$folder/export.tcl" > "$folder/export.log" 2>&1 || return 1
      cp "$folder/parasitics/SS.spef" "$folder/parasitics/FF.spef"
      echo "$folder"
      ;;
    *)
      echo "$1"
      ;;
  esac
}

top_run=$(run_folder "$top") || { echo "flat: export of $top failed"; echo "FLAT TIMING FAIL"; exit 1; }
netlists="$top_run/layout/final.v"
block_run=""
if [ -n "$block" ]; then
  block_run=$(run_folder "$block") || { echo "flat: export of $block failed"; echo "FLAT TIMING FAIL"; exit 1; }
  netlists="$netlists $block_run/layout/final.v"
fi

case $check in
  timing) script=scripts/flat_timing.tcl; modes="func shift"; title="FLAT TIMING"; prefix="flat timing" ;;
  clocks) script=scripts/clock_report.tcl; modes="func"; title="CLOCK REPORT"; prefix="clock report" ;;
  *) echo "unknown check $check"; exit 2 ;;
esac

verdict=PASS
for mode in $modes; do
  for corner in SS FF; do
    block_spefs=""
    if [ -n "$block_run" ]; then
      for instance in $instances; do
        block_spefs="$block_spefs $instance $block_run/parasitics/$corner.spef"
      done
    fi
    log="$reports/${mode}_$corner.log"
    FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_NETLISTS=$netlists \
      FLAT_SPEF="$top_run/parasitics/$corner.spef" FLAT_BLOCK_SPEFS="$block_spefs" FLAT_REPORTS="$reports" \
      timeout 3600 sta -no_init -no_splash -threads "$threads" -exit $script > "$log" 2>&1
    status=$?
    grep "^flat \|^clock " "$log" | grep -v "^$prefix "
    if [ $status -ne 0 ] || ! grep -q "^$prefix .*PASS$" "$log"; then
      echo "$prefix $mode $corner FAIL (exit $status, $log)"
      verdict=FAIL
    else
      echo "$prefix $mode $corner PASS"
    fi
  done
done
echo "$title $verdict"
[ $verdict = PASS ]
