#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/sim/scan_shift"

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

level="${1:-}"
case "$level" in
  lane) [ $# -eq 3 ] || fail "usage: run.sh lane NETLIST OUT"
        netlist="$2"; lane_netlist="$2"; out="$3" ;;
  top)  [ $# -eq 4 ] || fail "usage: run.sh top NETLIST LANE_NETLIST OUT"
        netlist="$2"; lane_netlist="$3"; out="$4" ;;
  *)    fail "usage: run.sh lane|top ..." ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$lane_netlist" ] || fail "no lane netlist $lane_netlist"
out="$(realpath -m "$out")"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.txt

# NETLISTS FROM DATABASES
verilog_of() {
  local source="$1" name="$2"
  case "$source" in
    *.odb)
      rm -f "$out/$name.v"
      printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$source")" "$out/$name.v" >"$out/write_$name.tcl"
      "${OPENROAD:-openroad}" -no_init -exit -threads 1 "$out/write_$name.tcl" >"$out/write_$name.log" 2>&1 && [ -s "$out/$name.v" ] || return 1
      echo "$out/$name.v" ;;
    *) realpath "$source" ;;
  esac
}
lane_netlist="$(verilog_of "$lane_netlist" aeq_lane)" || fail "no netlist written from $lane_netlist"
if [ "$level" = top ]; then
  netlist="$(verilog_of "$netlist" aeq_top)" || fail "no netlist written from $netlist"
else
  netlist="$lane_netlist"
fi

# CELL MODELS
# The kit ships RVT models only, so the L and SL cells get renamed copies.
# Every flop and latch output gets 20 ps. Without clock-to-output delay, a flop
# behind a deeper clock buffer chain can take its neighbour's new value in the
# same time step, and the chain would look a flop shorter.
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
models=()
for flavor in R L SL; do
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$group.v" ] || fail "no cell models $cells/asap7sc7p5t_$group.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
        "$cells/asap7sc7p5t_$group.v" >"$out/${group}_$flavor.v"
    models+=("$out/${group}_$flavor.v")
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$cells/empty.v" >"$out/empty_$flavor.v"
  models+=("$out/empty_$flavor.v")
done
grep -q "buf #0.02 (QN, int_fwire_IQN)" "$out/SEQ_RVT_TT_220101_R.v" || fail "no clock-to-output delay in the flop models"
grep -q "buf (QN\?, int_fwire" "$out/SEQ_RVT_TT_220101_R.v" && fail "a flop model without clock-to-output delay"

# SCAN FLOPS IN THE NETLISTS
python3 "$here/scan_flops.py" count "$lane_netlist" aeq_lane >"$out/lane_flops.txt" || fail "lane netlist not counted"
plusargs=(+lane_core=$(awk '$1 == "core" {print $2}' "$out/lane_flops.txt")
          +lane_ring=$(awk '$1 == "ring" {print $2}' "$out/lane_flops.txt"))
sources=()
defines=()
if [ "$level" = top ]; then
  python3 "$here/scan_flops.py" count "$netlist" aeq_top >"$out/top_flops.txt" || fail "top netlist not counted"
  plusargs+=(+top_core=$(awk '$1 == "core" {print $2}' "$out/top_flops.txt")
             +top_ring=$(awk '$1 == "ring" {print $2}' "$out/top_flops.txt"))

  # Icarus cannot parse the specify block of the kit's SRAM model: a run-time copy without it.
  sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" >"$out/fakeram_256x128.v"
  sources+=("$lane_netlist" "$out/fakeram_256x128.v" "$root"/rtl/models/fakeram7_*.sv)
  defines=(-DTOP_LEVEL)
fi
for counts in "$out"/*_flops.txt; do
  awk -v name="$(basename "$counts" _flops.txt)" '$1 == "core" {core = $2} $1 == "ring" {ring = $2} $1 == "other_sequential" {other = $2}
    END {printf "%s netlist: %d core and %d ring scan flops, %d other flops\n", name, core, ring, other}' "$counts"
done
conflicts=$(cat "$out"/*_flops.txt | grep "^conflict")
[ -z "$conflicts" ] || echo "$conflicts"
for argument in "${plusargs[@]}"; do
  [[ "$argument" =~ ^\+[a-z_]+=[0-9]+$ ]] || fail "scan flop count not parsed: $argument"
done

simulate() {
  local name="$1" dut="$2"
  iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/$name.vvp" \
    "$here/scan_shift_tb.sv" "$dut" "${sources[@]}" "${models[@]}" >"$out/${name}_build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$out/${name}_build.log" | tail -20; return 2; }
  timeout 1200 vvp -n "$out/$name.vvp" "${plusargs[@]}" >"$out/$name.log" 2>&1 || {
    tail -20 "$out/$name.log"; return 2; }
}

# SHIFT THROUGH THE NETLIST
simulate shift "$netlist" || fail "the simulation did not build or run"
grep -E "^(chain|lane|top)" "$out/shift.log"
result=$(grep -m1 "^SCAN SHIFT" "$out/shift.log")
[ -n "$result" ] || fail "no result line in $out/shift.log"
summary="${result#SCAN SHIFT FAIL }"
[ "$result" = "SCAN SHIFT PASS" ] && summary=""
[ -z "$conflicts" ] || summary="${summary:+$summary, }$(echo "$conflicts" | wc -l) nets with two drivers"
[ -z "$summary" ] || fail "$summary"

# BROKEN CHAIN
# A copy of the netlist with one flop left out of its chain must fail.
python3 "$here/scan_flops.py" skip "$netlist" "$out/broken.v" >"$out/broken_edit.txt" || fail "broken copy not written"
echo "broken copy: $(cat "$out/broken_edit.txt")"
simulate broken "$out/broken.v" || fail "the broken copy did not build or run"
grep -E "^(chain|lane|top|SCAN)" "$out/broken.log" | sed 's/^/  /'
grep -q "scan flops  FAIL" "$out/broken.log" || fail "the flop count check missed a flop left out of a chain"

echo "SCAN SHIFT PASS"
