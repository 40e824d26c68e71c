source flow/asap7.tcl
set build $::env(LEVEL_BUILD)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design aeq_lane
set block [ord::get_db_block]

# OUTLINE
# The outline is fixed at RTL freeze at 97.956 x 86.67 um, which the top's floorplan places four times. It was derived
# then for 58% of the core on the final database: the synthesized cell area grows by 12% through scan, repair, the
# clock tree and hold buffers (the first lane, whose core held its synthesized area at 58%, came to 65.0% after the
# clock tree). The planned utilization of the netlist at hand is reported against it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set growth 1.12
set die_width 97.956
set die_height 86.67
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block planned_cell_area_um2 [expr {$cell_area * $growth}]
puts [format "outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area * $growth / ($core_width * $core_height)}]]

source $platform_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
suppress_message PPL 70
# Pins sit on every step-th track of their layer (M5 on the south and north edges, M4 on the west and east), centred on the edge.
proc place_edge_pins {names edge} {
  global die_width die_height
  if {$edge eq "south" || $edge eq "north"} {
    set layer M5
    set length $die_width
    set size {0.024 0.096}
  } else {
    set layer M4
    set length $die_height
    set size {0.096 0.024}
  }
  set pitch 0.048
  set tracks [expr {int(($length - 2.0) / $pitch)}]
  set step [expr {max(1, min(4, $tracks / [llength $names]))}]
  set first [expr {round(($length / $pitch - $step * ([llength $names] - 1)) / 2)}]
  set index 0
  foreach name $names {
    set along [expr {0.012 + $pitch * ($first + $step * $index)}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  return $step
}

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set south_groups {
  {scan_in* scan_out* scan_en test_mode lane_id* rst_ring_n rst_core_n}
  {tap_data*}
  {mtx_data*}
  {npca_*}
  {div_phase* clk_ring clk_core}
  {smp_*}
  {cap_*}
  {grad_data*}
}
set south_names {}
foreach group $south_groups {
  foreach pattern $group {
    lappend south_names {*}[lsearch -all -inline -glob $port_names $pattern]
  }
}
set north_names [lsearch -all -inline -glob $port_names sym_*]
set west_names [lsearch -all -inline -glob $port_names ring_in_*]
set east_names [lsearch -all -inline -glob $port_names ring_out_*]

set placed [concat $south_names $north_names $west_names $east_names]
if {[llength [lsort -unique $placed]] != [llength $port_names]} {
  error "pin sides cover [llength [lsort -unique $placed]] of [llength $port_names] ports"
}
foreach edge {south north west east} {
  set step [place_edge_pins [set ${edge}_names] $edge]
  puts "pins: [llength [set ${edge}_names]] on the $edge edge, every $step tracks"
}

write_db $build/floorplan.odb
