proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set build [setting BUILD build]
set lane_database [setting TARGET_LANE_DB $build/aeq_lane/final.odb]
set top_database [setting TARGET_TOP_DB $build/aeq_top/final.odb]
set lane_report [setting TARGET_LANE_REPORT $build/signoff/aeq_lane/report.json]
set top_report [setting TARGET_TOP_REPORT $build/signoff/aeq_top/report.json]
set failures 0

proc result {name passed figure limit} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "target %-22s %s  (%s)  %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

proc open_block {file} {
  if {![file readable $file]} {
    return NULL
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

# Placed cells as the layout checks count them: no macro, filler, decap or tap.
proc placed_cells {block} {
  set count 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return [list $count $slvt $area]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set lane [open_block $lane_database]
set top [open_block $top_database]

# LANE UTILIZATION
# Cell area after repair and clock tree over the core area, taps left out. The floorplan sized the core for the synthesized area alone.
if {$lane eq "NULL"} {
  result "lane utilization" 0 "no database $lane_database" "58% +-2 points"
} else {
  lassign [placed_cells $lane] lane_cells lane_slvt lane_area
  set core [$lane getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set utilization [percent $lane_area $core_area]
  result "lane utilization" [expr {abs($utilization - 58.0) <= 2.0}] \
    [format "%.1f%% (%.0f of %.0f um2)" $utilization $lane_area $core_area] "58% +-2 points"
  set property [odb::dbDoubleProperty_find $lane synth_cell_area_um2]
  if {$property ne "NULL"} {
    puts [format "note   synthesized cells fill %.1f%% of the lane core" [percent [$property getValue] $core_area]]
  }
}

# LANE CHANNELS
set lanes {}
if {$top eq "NULL"} {
  result "lane channels" 0 "no database $top_database" "at most 12 um"
} else {
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "aeq_lane"} {
      lappend lanes $inst
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
  set channels {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    lappend channels [expr {([[[lindex $lanes $index] getBBox] xMin] - [[[lindex $lanes $index-1] getBBox] xMax]) / 1000.0}]
  }
  if {[llength $channels] == 0} {
    result "lane channels" 0 "[llength $lanes] lanes in $top_database" "at most 12 um"
  } else {
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    result "lane channels" [expr {$widest <= 12.0 && $narrowest >= 0.0}] \
      "[join [lmap width $channels {format %.2f $width}] {, }] um" "at most 12 um"
  }
}

# SLVT SHARE AND CELL TOTAL
# The total counts the top's own cells and each lane instance once.
# The 121,000 cells of the requirements are an estimate, and the specification (section Size) gives the corrected size
# of the top's own logic, so the placed total is reported against it without a verdict.
if {$lane ne "NULL"} {
  result "lane SLVT" [expr {[percent $lane_slvt $lane_cells] <= 25.0}] \
    [format "%.1f%% of %d cells" [percent $lane_slvt $lane_cells] $lane_cells] "at most 25%"
} else {
  result "lane SLVT" 0 "no database $lane_database" "at most 25%"
}
if {$top ne "NULL"} {
  lassign [placed_cells $top] top_cells top_slvt top_area
  result "top SLVT" [expr {[percent $top_slvt $top_cells] <= 25.0}] \
    [format "%.1f%% of %d cells" [percent $top_slvt $top_cells] $top_cells] "at most 25%"
} else {
  result "top SLVT" 0 "no database $top_database" "at most 25%"
}
if {$lane ne "NULL" && $top ne "NULL" && [llength $lanes] > 0} {
  set copies [llength $lanes]
  set total_cells [expr {$top_cells + $copies * $lane_cells}]
  set total_slvt [expr {$top_slvt + $copies * $lane_slvt}]
  result "total SLVT" [expr {[percent $total_slvt $total_cells] <= 25.0}] \
    [format "%.1f%% of %d cells" [percent $total_slvt $total_cells] $total_cells] "at most 25%"
  puts [format "target %-22s %d = %d + %d x %d, %.2f of 121,000  (estimate)  REPORTED" "placed cells" \
    $total_cells $top_cells $copies $lane_cells [expr {$total_cells / 121000.0}]]
} else {
  result "total SLVT" 0 "needs both databases" "at most 25%"
  result "placed cells" 0 "needs both databases" "estimate 121,000"
}

# STATIC IR DROP
# Each level's own share (1% lane, 2% top) is judged by its sign-off run. The drops add, so their sum must stay within the rail's 3%.
set drops {}
foreach {level report} [list lane $lane_report top $top_report] {
  if {![file readable $report]} {
    puts "target IR drop: no sign-off report $report"
    continue
  }
  set reader {
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
print(figures.get("ir_drop_pct", "none"))
}
  if {[catch {exec python3 -c $reader $report} figure] || ![string is double -strict $figure]} {
    puts "target IR drop: $report has no ir_drop_pct"
    continue
  }
  dict set drops $level $figure
}
if {[dict size $drops] < 2} {
  result "IR drop" 0 "no sign-off report with the drop of both levels" "lane plus top at most 3%"
} else {
  set sum [expr {[dict get $drops lane] + [dict get $drops top]}]
  result "IR drop" [expr {$sum <= 3.0}] \
    [format "lane %.2f%% + top %.2f%% = %.2f%%" [dict get $drops lane] [dict get $drops top] $sum] "lane plus top at most 3%"
}

if {$failures > 0} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
