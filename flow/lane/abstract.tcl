source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
read_db $build/placed.odb
foreach lib [dict get $corner_libs [string toupper $corner]] {
  read_liberty $lib
}
set ::abstract_view 1
read_sdc constraints/aeq_lane_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name aeq_lane_$corner -cell_name aeq_lane $build/aeq_lane_$corner.lib

# LEF
# The lane routes on M1 to M6, so the abstract blocks all six layers over the whole outline, routed or not.
if {$corner eq "ss"} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/aeq_lane.lef
}
