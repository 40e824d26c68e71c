source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
read_db $build/cts.odb

# CORNER
# Hold is repaired with the fast corner alone, for the reason the clock tree stage gives.
read_corner_views $build ff
set ::clock_tree_built 1
read_sdc constraints/aeq_top_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
set_dont_use $dont_use_cells

# REPAIR
# The margin covers the 4 to 6 ps by which hold inside a lane reads worse on flat timing than alone.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "timing: hold at FF WNS %.1f ps" $worst]
write_db $build/hold.odb
