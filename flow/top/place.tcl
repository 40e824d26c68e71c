source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set lane_build [file join [file dirname $build] aeq_lane]
read_db $build/scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
foreach name $sram_names {
  read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_liberty $lane_build/aeq_lane_ss.lib
read_sdc constraints/aeq_top_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc cell_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  return $area
}

source flow/top/hub.tcl
set root_cells $hub_cells

# GLOBAL PLACEMENT
# The free area excludes the macros and their keep-outs. The top's logic fills a fifth of it, and with a target density
# near that share (0.28) the placer spread the logic over the whole strip and did not converge: it reverted to
# snapshots, and two lane builds a few picoseconds apart placed the top with 962,547 and 1,158,569 um of wire. At 0.60,
# near the lane's own utilization, it converged with 695,193 and 694,483 um from the same two builds.
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / 1.0e6}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - [$box getDX] * [$box getDY] / 1.0e6}]
  }
}
set density 0.60
puts [format "place: %.1f%% of the free area before placement, density %.2f" [expr {100 * [cell_area] / $free_area}] $density]
# The north margin is kept for the symbol port buffers, so it is blocked until the logic is placed.
set lane_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : 0}}]]
set north_keep_out [odb::dbBlockage_create $block [$core xMin] $lane_top [$core xMax] [$core yMax]]
# Each timing reweight runs a virtual repair over some 90,000 cells, so the top takes two of them, not the default six.
global_placement -density $density -timing_driven -routability_driven -timing_driven_net_reweight_overflow {64 29}
set margin_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= $lane_top && [$inst getPlacementStatus] eq "PLACED"} {
    incr margin_cells
  }
}
puts "place: $margin_cells cells in the north margin after global placement"
odb::dbBlockage_destroy $north_keep_out

# SCAN CHAINS
# Chains by clock family, each family's chains on the scan port indices listed.
set chain_plan [dict create core {24 25 26 27 28 29 30} ring {31}]
source flow/stitch.tcl
source flow/lockup.tcl

# REPAIR
# Synthesis hangs loads across the die on one tie cell, so each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode get their buffers by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
  insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_input_buffer -net_name ${name}_buffered
}
# repair_design leaves a net alone while a case analysis holds it constant, and so left test_mode's 320 um net to the
# hub's clock gates on its input buffer (1.58 ns of slew at SS). Both test controls are freed for the repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
# Placement estimates fell short of the extraction on long nets: a 211 um reset net into two lanes read 813 ps of slew
# at SS once routed, and placement buffers driving 200 um read up to 0.44 ns against the limit of 0.32. Wires are cut
# at 100 um, a quarter of that net's RC, and slew is repaired to 30% under the limit.
repair_design -max_wire_length 100 -slew_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The hub cells were put on the rows without regard to the tap cells, so the legalizer may move them by a few sites.
foreach inst $root_cells {
  $inst setPlacementStatus PLACED
}
# Repair buffers on nets that cross a lane can land over it, up to half a lane from the nearest row, so the legalizer may move cells 60 um.
detailed_placement -max_displacement {60 60}
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# TIMING
estimate_parasitics -placement
set report_file $build/reports/place_timing.rpt
file mkdir $build/reports
source flow/timing_report.tcl
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/place_worst.rpt
set slvt_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts [format "place: %d instances, %.1f%% of the free area, SLVT %.1f%% of cells" [llength [$block getInsts]] \
  [expr {100 * [cell_area] / $free_area}] [expr {100.0 * $slvt_count / [llength [$block getInsts]]}]]

write_db $build/placed.odb
