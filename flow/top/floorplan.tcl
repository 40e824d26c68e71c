source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set lane_build [file join [file dirname $build] aeq_lane]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $sram_names {
  read_lef $platform_dir/lef/$name.lef
  read_liberty $platform_dir/lib/NLDM/$name.lib
}
read_lef $lane_build/aeq_lane.lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $lane_build/aeq_lane_ss.lib
read_verilog $build/synth.v
link_design aeq_top
set block [ord::get_db_block]

# UNLOADED OUTPUTS
# Synthesis maps the divided-clock units' full adders to cells before its later passes find some of their inputs
# constant, so the carry (or sum) of some adders ends on a net with no load, which is never routed and so has no
# parasitics: the eighth attempt's flat timing listed 154 such drivers (149 CON and 5 SN pins of FAx1 cells). Those
# nets go, and the output pins stay open. The lanes' unread outputs keep their nets, which the lanes' own parasitics
# cover.
set open_outputs 0
set open_masters {}
foreach net [$block getNets] {
  if {[$net getBTermCount] != 0 || [$net getITermCount] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend open_masters [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    odb::dbNet_destroy $net
    incr open_outputs
  }
}
set counts [dict create]
foreach pin $open_masters {
  dict incr counts $pin
}
puts "floorplan: $open_outputs output pins without a load left open: $counts"

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# OUTLINE
# Lanes in a row along the north with 6 um channels, 6 um margins west and east of the row and 4 um north of it.
# The capture bay holds three upright 256x128 with 4 um halos east of the row, and the strip under the lanes is 80 um,
# since the lanes leave the top only M7 above them and every horizontal wire of the top runs in the strip.
set lanes [instances_of aeq_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set capture_srams [instances_of fakeram_256x128]
set capture_width [microns [[[lindex $capture_srams 0] getMaster] getWidth]]

# Lane origins stay on a 0.192 um grid, a multiple of the M4 to M7 pitches, so lane pins land on top-level tracks.
set grid 0.192
set channel 6.0
set margin 6.0
set north_margin 4.0
set strip_height 80.0
set halo 4.0
set lane_pitch [expr {$grid * ceil(($lane_width + $channel) / $grid)}]
set bay_width [expr {$halo + 3 * ($capture_width + $halo)}]
set row_end [expr {$margin + 3 * $lane_pitch + $lane_width}]
set die_width [expr {$grid * ceil(($row_end + $margin + $bay_width) / $grid)}]
set die_height [expr {$grid * ceil(($strip_height + $lane_height + $north_margin) / $grid)}]
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "outline: lane %.3f x %.3f um, lane pitch %.3f um, die %.3f x %.3f um" \
  $lane_width $lane_height $lane_pitch $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# SRAMs are built with fins and gates in one direction, so only upright orientations are allowed.
proc place_upright {inst x y orientation} {
  global grid
  if {$orientation ni {R0 R180 MX MY}} {
    error "[$inst getName]: orientation $orientation is not upright"
  }
  set x [expr {$grid * round($x / $grid)}]
  set y [expr {$grid * round($y / $grid)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macro: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set lane_x [expr {$grid * ceil($margin / $grid)}]
set lane_y [expr {$grid * floor(($die_height - $north_margin - $lane_height) / $grid)}]
set index 0
foreach lane $lanes {
  place_upright $lane [expr {$lane_x + $index * $lane_pitch}] $lane_y R0
  incr index
}

# Capture SRAMs face west toward the capture registers and stand flush with the south core edge.
set index 0
foreach sram $capture_srams {
  place_upright $sram [expr {$row_end + $margin + $halo + $index * ($capture_width + $halo)}] $core_margin R0
  incr index
}

# The matrix snapshot SRAM faces west toward the RLS logic under lanes 1 and 2.
set row_centre [expr {$margin + 2 * $lane_pitch - $channel / 2}]
set tap_snapshot [lindex [instances_of fakeram7_64x256] 0]
set matrix_snapshot [lindex [instances_of fakeram7_128x64] 0]
set matrix_width [microns [[$matrix_snapshot getMaster] getWidth]]
place_upright $matrix_snapshot [expr {$row_centre - 10 - $matrix_width}] $core_margin R0

# The tap snapshot SRAM blocks M1 to M4 over 47 of the strip's 80 um, so at the middle of the die it left the busiest
# crossing of the strip only M6 for over half its height. It stands at the west end instead, where few nets cross,
# mirrored so that its pins face east toward the tap update, and clear of the clk_core pin in the corner.
place_upright $tap_snapshot [expr {$margin + 8.0}] $core_margin MY

# KEEP-OUTS
# A hard blockage of one halo around each SRAM keeps cells off its pin edge. The rows are split at the same halo, so that no row end and its end cap lies inside a blockage.
# The lanes keep only a small halo, so that the north margin keeps its rows for the symbol port buffers.
proc split_rows {left bottom right top} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set west_sites [expr {($left - [$box xMin]) / $spacing}]
    set east_start [expr {[$box xMin] + $spacing * (($right - [$box xMin] + $spacing - 1) / $spacing)}]
    set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orientation HORIZONTAL $east_sites $spacing
    }
  }
}

set halo_dbu [expr {round($halo * 1000)}]
set core [$block getCoreArea]
foreach sram [concat $capture_srams [list $tap_snapshot $matrix_snapshot]] {
  set box [$sram getBBox]
  set keep_out [list \
    [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] \
    [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] \
    [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]]
  odb::dbBlockage_create $block {*}$keep_out
  split_rows {*}$keep_out
}

# Above the lanes the top has only M7, which runs north-south, so a cell in a channel could reach the strip or the next
# channel only by a wire across a lane. The channels lose their rows and get a hard blockage up to the north core edge.
set lane_boxes [lsort -index 0 -integer [lmap lane $lanes {set box [$lane getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
  set keep_out [list [lindex $lane_boxes $index-1 2] [lindex $lane_boxes $index 1] [lindex $lane_boxes $index 0] [$core yMax]]
  odb::dbBlockage_create $block {*}$keep_out
  split_rows {*}$keep_out
}
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Samples and symbols line up with the pins of their own lane, so those nets run straight across the strip and the north margin.
suppress_message PPL 70
proc place_port {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.096}
  } else {
    set size {0.096 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

set index 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(smp|sym)_data\[([0-9]+)\]$} $pin_name -> kind bit]} {
      continue
    }
    set width [expr {$kind eq "smp" ? 48 : 32}]
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {$kind eq "smp" ? 0 : $die_height}]
    place_port "${kind}_data\[[expr {$index * $width + $bit}]\]" M5 $x $y
  }
  incr index
}
set row_middle [expr {($margin + $row_end) / 2}]
place_port smp_valid M5 $row_middle 0
place_port sym_valid M5 $row_middle $die_height
place_port clk_core M5 [expr {$margin + 1.0}] 0

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set west_names {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_core_n rst_ring_n clk_ring ring_in_* ring_out_*} {
  lappend west_names {*}[lsearch -all -inline -glob $port_names $pattern]
}
set pitch [expr {4 * 0.048}]
set y [expr {($die_height - $pitch * [llength $west_names]) / 2}]
foreach name $west_names {
  place_port $name M4 0 [expr {0.012 + 0.048 * round($y / 0.048)}]
  set y [expr {$y + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
puts "pins: [llength $port_names] ports, [llength $west_names] on the west edge"

write_db $build/floorplan.odb
