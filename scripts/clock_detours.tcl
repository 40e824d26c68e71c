# Clock nets whose global route guides run far beyond their pins, for reading by hand (not part of the build or CI).
# For each clock net: the half-perimeter of its pins and the length of its guides on M4 and above (each guide's
# longer side less one gcell). Nets whose guides exceed twice the half-perimeter plus 20 um are listed.
# Run from the repository: CLOCK_DB=build/aeq_top/groute.odb openroad -exit -no_init scripts/clock_detours.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc centre {box} {
  global units
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set count 0
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set points [concat [lmap iterm [$net getITerms] {centre [$iterm getBBox]}] [lmap bterm [$net getBTerms] {centre [$bterm getBBox]}]]
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "clock_detours: [$net getName] has no guides"
  }
  set length 0.0
  foreach guide $guides {
    if {[[$guide getLayer] getName] in {M1 M2 M3}} {
      continue
    }
    set box [$guide getBox]
    set length [expr {$length + (max([$box dx], [$box dy]) - 540) / double($units)}]
  }
  incr count
  if {$length > 2 * $half_perimeter + 20} {
    lappend rows [list [$net getName] $half_perimeter $length]
  }
}
if {$count == 0} {
  error "clock_detours: no clock net with pins in [$block getName]"
}
puts "clock_detours: $count clock nets, [llength $rows] with guides over twice the half-perimeter plus 20 um"
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts [format "clock_detours: %s half-perimeter %.1f um, guides %.1f um" {*}$row]
}
