# Clock stage arrivals of the top, for reading by hand (not part of the build or CI).
# For every buffer or gate that carries a clock: its clock, location, late arrival at its input and output, and the
# mean, earliest and latest late arrival at the registers and macros that it drives; then the late arrival at each
# lane's clk_core and clk_ring pin. With CLOCK_SPEF empty the parasitics are the tree stage's estimate (placement, with
# the tree stage's clock wire values); otherwise they are read from the SPEF named.
# Run from the repository:
#   CLOCK_DB=build/aeq_top/final.odb CLOCK_SPEF=build/aeq_top/final.spef CLOCK_CORNER=ss CLOCK_OUT=stages.txt \
#     LEVEL_BUILD=build/aeq_top openroad -exit -no_init scripts/clock_stages.tcl
source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
read_db $::env(CLOCK_DB)
read_corner_views $build $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_sdc constraints/aeq_top_flow.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(CLOCK_SPEF) eq ""} {
  set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.115
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
puts $out "# instance master clock x_um y_um input_ps output_ps sinks buffers sink_mean_ps sink_min_ps sink_max_ps"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  if {!$gate && ![string match BUF* $master]} {
    continue
  }
  set output [$inst findITerm [expr {$gate ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set sinks 0
  set buffers 0
  set sum 0.0
  set latest -1e9
  set earliest 1e9
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $load_master] || [string match ICG* $load_master]} {
      incr buffers
      continue
    }
    set load [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $load] != 1} {
      error "clock_stages: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set time [get_property $load arrival_max_rise]
    incr sinks
    set sum [expr {$sum + $time}]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
  }
  set input [get_property [get_pins [$inst getName]/[expr {$gate ? "CLK" : "A"}]] arrival_max_rise]
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %s %.1f %.1f %.1f %.1f %d %d %.1f %.1f %.1f" [$inst getName] $master \
    [get_name [lindex $clocks 0]] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input [get_property $pin arrival_max_rise] \
    $sinks $buffers [expr {$sinks ? $sum / $sinks : 0}] [expr {$sinks ? $earliest : 0}] [expr {$sinks ? $latest : 0}]]
}
foreach lane {u_lane_0 u_lane_1 u_lane_2 u_lane_3} {
  foreach port {clk_core clk_ring} {
    puts $out [format "lane_pin %s/%s %.1f" $lane $port [get_property [get_pins $lane/$port] arrival_max_rise]]
  }
}
close $out
