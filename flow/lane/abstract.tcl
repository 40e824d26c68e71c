source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
read_db $build/final.odb
foreach lib [dict get $corner_libs [string toupper $corner]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/aeq_lane_view.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, so the three corners share the same resistance and capacitance. The timer sees them only once the SPEF is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/aeq_lane_$corner.spef
read_spef $build/aeq_lane_$corner.spef

# TIMING VIEW
# The clocks are propagated, so every arc holds the lane's own tree and the top balances to it.
write_timing_model -library_name aeq_lane_$corner -cell_name aeq_lane $build/aeq_lane_$corner.lib

# TREE LATENCY
# The view's clock tree paths on clk_core run from the root registers (some 20 ps) to the latest tree register, so
# neither bound is a tree's latency. The mean arrival of each tree's registers, midway between early and late, goes
# into a file of its own, which the top's tree balances to. A register belongs to the tree whose gate (or clock pin,
# for clk_ring) its clock net reaches through buffers; the root registers reach the clk_core pin without a gate and
# count for none.
proc tree_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {u_gate_([a-z0-9]+)} [$driver getName] -> kind] && [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$kind eq "core" ? "gate:clk_core" : "clk_$kind"}]
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
      return [tree_source [[$driver findITerm A] getNet]]
    }
  }
  return ""
}
set sums [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set source [tree_source [[$inst findITerm CLK] getNet]]
  if {$source ni {gate:clk_core clk_div2 clk_div4 clk_ring}} {
    continue
  }
  set source [string map {gate: ""} $source]
  set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  if {![dict exists $sums $source]} {
    dict set sums $source {0.0 0}
  }
  lassign [dict get $sums $source] total count
  dict set sums $source [list [expr {$total + $time}] [expr {$count + 1}]]
}
set latency_file [open $build/aeq_lane_$corner.latency w]
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  if {![dict exists $sums $clock]} {
    error "abstract: no register on the $clock tree"
  }
  lassign [dict get $sums $clock] total count
  set mean [expr {$total / $count}]
  puts [format "abstract: %s %s mean arrival %.1f ps over %d registers" $corner $clock $mean $count]
  puts $latency_file [format "%s %.1f" $clock $mean]
}
close $latency_file

# LEF
# The lane routes on M1 to M6, so the abstract blocks all six layers over the whole outline.
if {$corner eq "ss"} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/aeq_lane.lef
}
