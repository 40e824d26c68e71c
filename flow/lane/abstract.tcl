source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
read_db $build/final.odb
foreach lib [dict get $corner_libs [string toupper $corner]] {
  read_liberty $lib
}
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/aeq_lane_func.sdc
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
# neither bound is the tree's latency. The mean arrival of each clock's registers goes into a file of its own, which
# the top's tree balances to.
set latency_file [open $build/aeq_lane_$corner.latency w]
foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
  set mean [mean_clock_arrival $clock]
  puts [format "abstract: %s %s mean arrival %.1f ps" $corner $clock $mean]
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
