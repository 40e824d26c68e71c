source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(CORNER)
read_db $build/final.odb
read_corner_views $build $corner

# CONSTRAINTS
# The functional mode as written for the views, without a driver on the clock ports, which write_timing_model would count into every arc.
# The SPEF comes after the loads, which the timer otherwise keeps from before it.
read_sdc $build/timing_model.sdc
read_spef $build/final.spef

# TIMING VIEW
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_ring} {
  puts [format "abstract: %s %s mean arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name aeq_top_$corner -cell_name aeq_top $build/views/aeq_top_$corner.lib

# LEF
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/aeq_top.lef
}
