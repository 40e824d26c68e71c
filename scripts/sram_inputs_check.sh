#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] || { echo "usage: scripts/sram_inputs_check.sh OUTPUT_FOLDER"; echo "SRAM INPUTS FAIL"; exit 1; }
out=$(realpath -m "$1")
macros=5

fail() {
  echo "$1"
  echo "SRAM INPUTS FAIL"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
for tool in yosys python3 git timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
libraries=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
cell_library=$libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
sram_libraries=()
for name in fakeram_256x128 fakeram7_64x256 fakeram7_128x64; do
  sram_libraries+=("$libraries/$name.lib")
done
for library in "$cell_library" "${sram_libraries[@]}"; do
  [ -f "$library" ] || fail "missing library $library"
done

# CONES
# cones NAME RTL reads aeq_top from RTL and writes its SRAM input cones to NAME.log. The macros and the kit's cells are
# black boxes from their Liberty views, as in synthesis. Memories are mapped to registers, so that every storage
# element in a cone is a register cell.
cones() {
  local name=$1
  local rtl=$2
  local sources=("$rtl/aeq_pkg.sv")
  mapfile -t -O 1 sources < <(find "$rtl" -name '*.sv' -not -path "$rtl/models/*" -not -name aeq_pkg.sv | sort)
  rm -f "$out/$name.json" "$out/$name.log"

  {
    echo "read_liberty -lib $cell_library"
    for library in "${sram_libraries[@]}"; do
      echo "read_liberty -lib $library"
    done
    echo "read_slang --threads 1 -D SYNTHESIS --compat=vcs --ignore-assertions --top aeq_top ${sources[*]}"
    echo "hierarchy -check -top aeq_top"
    echo "proc"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
    echo "write_json $out/$name.json"
  } > "$out/$name.ys"
  timeout 60 yosys -q -l "$out/${name}_yosys.log" -s "$out/$name.ys" > /dev/null 2>&1 \
    || { tail -n 5 "$out/${name}_yosys.log"; echo "yosys did not read the $name design" > "$out/$name.log"; return 2; }

  local arguments=(--top aeq_top --macros $macros --cell-library "$cell_library")
  for library in "${sram_libraries[@]}"; do
    arguments+=(--sram-library "$library")
  done
  timeout 60 python3 "$root/scripts/sram_inputs_cones.py" "$out/$name.json" "${arguments[@]}" > "$out/$name.log" 2>&1
}

# PRESENT RTL
cones rtl "$root/rtl"
status=$?
cat "$out/rtl.log"
summary="^checked $macros SRAM macros, [0-9]+ input pins"
[ $status -eq 0 ] && ! grep -q "^FAIL" "$out/rtl.log" && grep -Eq "$summary" "$out/rtl.log" \
  || fail "the SRAM inputs of the present RTL fail the check (status $status)"
mapfile -t instances < <(sed -n 's/^macro \([^ ]*\) .*/\1/p' "$out/rtl.log")
[ ${#instances[@]} -eq $macros ] || fail "the present RTL lists ${#instances[@]} macros, not $macros"

# NEGATIVE COPY
# The enable taken from the reset synchronizer without a register, as before the mend. git apply stands in for patch,
# which CI does not install, and the ceiling keeps it out of the checkout's repository.
copy=$out/synchronizer
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/rtl"
(cd "$copy" && GIT_CEILING_DIRECTORIES="$out" git apply --verbose "$root/tests/cases/sram_enable_from_synchronizer.patch") \
  > "$copy/patch.log" 2>&1 \
  && grep -q "^Applied patch rtl/clocking/aeq_clocking.sv cleanly" "$copy/patch.log" \
  || { cat "$copy/patch.log"; fail "the synchronizer copy does not apply"; }

cones synchronizer "$copy/rtl"
status=$?
echo "enable from the synchronizer (status $status):"
grep "^FAIL" "$out/synchronizer.log" | sed 's/^/  /'

# The copy must fail on the synchronizer flop at the chip enable of every macro, and on no other pin.
[ $status -eq 1 ] || { tail -n 5 "$out/synchronizer.log"; fail "the synchronizer copy gave no verdict"; }
for instance in "${instances[@]}"; do
  grep -q "^FAIL $instance/ce_in: register with asynchronous .* u_clocking.u_core_reset_sync.second_stage " \
    "$out/synchronizer.log" || fail "the synchronizer copy passed $instance/ce_in"
done
grep "^FAIL" "$out/synchronizer.log" | grep -v "^FAIL [^ ]*/ce_in: " && fail "the synchronizer copy failed on another pin"

echo "SRAM INPUTS PASS"
