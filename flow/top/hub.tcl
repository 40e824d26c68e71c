# HUB
# The hub is the set of cells clocked straight from the clk_core pin: the three gates, the divider counter and the block
# clock enable. Its gates clock only the strip's registers, so it stands in the strip under the middle of the lane row,
# among them, where the trunk also ends and the lanes' clk_core branches start beside it.
set clock_port_net [[$block findBTerm clk_core] getNet]
set hub_cells {}
foreach iterm [$clock_port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend hub_cells [$iterm getInst]
  }
}
set core [$block getCoreArea]
set strip_top [[[$block findInst u_lane_0] getBBox] yMin]
set hub_y [expr {([$core yMin] + $strip_top) / 2}]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_names} {
    set box [[$inst findITerm clk_core] getBBox]
    lappend lane_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set middle [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins]}]

# Where an SRAM or its halo is in the way, the hub moves west, toward the pin, to the first free point.
set halo [expr {4 * $dbu}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_names} {
    lappend sram_boxes [$inst getBBox]
  }
}
set hub_x ""
for {set x $middle} {$x > [$core xMin] && $hub_x eq ""} {incr x -$dbu} {
  set clear 1
  foreach box $sram_boxes {
    if {$x > [$box xMin] - $halo - 6 * $dbu && $x < [$box xMax] + $halo + 6 * $dbu} {
      if {$hub_y > [$box yMin] - $halo && $hub_y < [$box yMax] + $halo} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set hub_x $x
  }
}
set gates {}
set others {}
foreach inst $hub_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend others $inst
  }
}
# The gates drive the roots of the three trees, so each becomes the same LVT ICGx4.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst $gates {
  $inst swapMaster $gate_master
}
# The hub cells are fixed on the rows before global placement, so that the placer puts their logic beside them.
set row_height 270
set site_width 54
set hub_x [expr {[$core xMin] + $site_width * round(($hub_x - [$core xMin]) / double($site_width))}]
set hub_y [expr {[$core yMin] + $row_height * round(($hub_y - [$core yMin]) / double($row_height))}]
set column 0
foreach inst $gates {
  $inst setLocation [expr {$hub_x + $column * 40 * $site_width}] $hub_y
  $inst setPlacementStatus FIRM
  incr column
}
set column 0
foreach inst $others {
  $inst setLocation [expr {$hub_x + ($column % 6) * 40 * $site_width}] [expr {$hub_y - (1 + $column / 6) * $row_height}]
  $inst setPlacementStatus FIRM
  incr column
}
puts [format "place: hub at %.1f %.1f um with %d gates and %d other cells" [expr {$hub_x / double($dbu)}] \
  [expr {$hub_y / double($dbu)}] [llength $gates] [llength $others]]

