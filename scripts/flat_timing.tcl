# OpenSTA names the message switch differently from OpenROAD.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/asap7.tcl
# The ring clock shares no period with the core clocks, which the crossing bounds cover.
suppress_msg 1010

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set block_spefs [expr {[info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : {}}]
set sdc constraints/${design}_${mode}.sdc
set problems {}

proc problem {message} {
  global problems
  lappend problems $message
  puts "flat problem: $message"
}

# INPUT FILES
foreach file [concat $netlists $top_spef [dict values $block_spefs] $sdc] {
  if {![file readable $file]} {
    problem "missing $file"
  }
}

# LIBRARIES
# The SRAMs ship one typical view, which the SDC derates by 10%.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach name $sram_names {
  set lib $platform_dir/lib/NLDM/$name.lib
  if {[file readable $lib]} {
    read_liberty $lib
  } else {
    problem "missing $lib"
  }
}

# NETLISTS
# A later module definition replaces an earlier one, so the block netlists come after the top's, which may hold a stub.
foreach file $netlists {
  if {[file readable $file]} {
    read_verilog $file
  }
}
link_design $design

# Tap and filler cells have no Liberty and no pins, so only a black box with connections counts as unlinked.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
  }
  $pins finish
}
if {[llength $unlinked] > 0} {
  problem "[llength $unlinked] unlinked instances: [lrange $unlinked 0 4]"
}

# Every hierarchical instance under the top needs its own block SPEF.
set blocks {}
foreach inst [get_cells *] {
  if {![$inst is_leaf]} {
    lappend blocks [get_name $inst]
  }
}
foreach inst $blocks {
  if {![dict exists $block_spefs $inst]} {
    problem "no SPEF for $inst"
  }
  set children [[get_cells $inst] child_iterator]
  if {![$children has_next]} {
    problem "$inst is empty"
  }
  $children finish
}
foreach inst [dict keys $block_spefs] {
  if {$inst ni $blocks} {
    problem "SPEF given for $inst, which is not an instance of $design"
  }
}

# PARASITICS
# The SDC's set_load is timed wrongly until the SPEF is read again, so every SPEF is read before and after it.
proc read_parasitics {} {
  global top_spef block_spefs
  if {[file readable $top_spef]} {
    read_spef $top_spef
  }
  dict for {inst spef} $block_spefs {
    if {[file readable $spef]} {
      read_spef -path $inst $spef
    }
  }
}
read_parasitics

# CONSTRAINTS
# The top's constraints put the divided clocks on the lanes' own gates too when the lanes are listed.
set clock_tree_built 1
if {[llength $blocks] > 0} {
  set flat_lanes $blocks
}
if {[file readable $sdc]} {
  source $sdc
}
read_parasitics
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# The report gives a count line for each list and then the driver pins of that list, one to a line. An output pin
# without a net (synthesis leaves some full-adder outputs unloaded, and the floorplan leaves them open) is listed
# too but has no wire to annotate; such pins are listed apart and not counted. Any other line is not understood.
proc pin_by_name {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return {}
}
set listed [dict create unannotated {} partial {}]
set stated [dict create]
set open_pins {}
set list_name ""
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.?$} $line -> count]} {
    set list_name unannotated
    dict set stated $list_name $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.?$} $line -> count]} {
    set list_name partial
    dict set stated $list_name $count
  } elseif {$list_name eq "" || [llength $line] != 1} {
    problem "parasitic annotation report line not understood: $line"
  } elseif {[set pin [pin_by_name $line]] eq {}} {
    problem "parasitic annotation report names $line, which is not a pin"
  } elseif {[$pin net] eq "NULL"} {
    lappend open_pins $line
  } else {
    dict lappend listed $list_name $line
  }
}
if {![dict exists $stated unannotated] || ![dict exists $stated partial]} {
  problem "parasitic annotation report not understood"
} else {
  set unannotated [llength [dict get $listed unannotated]]
  set partial [llength [dict get $listed partial]]
  if {[dict get $stated unannotated] + [dict get $stated partial] != $unannotated + $partial + [llength $open_pins]} {
    problem "parasitic annotation report lists [expr {$unannotated + $partial + [llength $open_pins]}] pins against its counts of [dict get $stated unannotated] and [dict get $stated partial]"
  }
  puts "flat $mode $corner: $unannotated unannotated and $partial partly annotated drivers on nets,\
[llength $open_pins] listed output pins without a net not counted"
  if {[llength $open_pins] > 0} {
    set masters [dict create]
    foreach name $open_pins {
      dict incr masters [get_name [[[pin_by_name $name] instance] cell]]/[lindex [split $name /] end]
    }
    puts "flat $mode $corner: pins without a net by cell and pin: $masters"
  }
  # Extraction may leave out a few port nets, so up to 10 drivers pass. Their names go to the log.
  foreach list_name {unannotated partial} {
    foreach name [dict get $listed $list_name] {
      puts "flat $mode $corner: $list_name driver $name"
    }
  }
  if {$unannotated + $partial > 10} {
    problem "[expr {$unannotated + $partial}] drivers without full parasitics, at most 10 allowed"
  }
}

if {[info exists flat_load_only]} {
  return
}

# SLACK BY PATH GROUP
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "."}]
file mkdir $reports
set totals [dict create]
foreach {check delay} {setup max hold min} {
  set worst ""
  set total 0.0
  set count 0
  foreach group [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set wns [get_property [lindex $paths 0] slack]
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $failing {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    puts [format "flat %s %s %s %-12s WNS %9.1f ps  TNS %11.1f ps  %6d failing" $mode $corner $check $group $wns $tns [llength $failing]]
    # The failing endpoints by launch clock, endpoint pin and instance level, to show where they lie.
    set kinds [dict create]
    foreach path_end $failing {
      set start_clock [get_property $path_end startpoint_clock]
      set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
      set endpoint [get_property $path_end endpoint]
      set pin [expr {[$endpoint is_top_level_port] ? "port" : [get_name $endpoint]}]
      set where [expr {[regexp {^(u_lane_[0-9]+)/} [get_full_name $endpoint] -> lane] ? "lane" : "top"}]
      dict incr kinds "from $start_clock to $pin in $where"
    }
    dict for {kind number} $kinds {
      puts [format "flat %s %s %s %-12s %6d failing %s" $mode $corner $check $group $number $kind]
    }
    if {$worst eq "" || $wns < $worst} {
      set worst $wns
    }
    set total [expr {$total + $tns}]
    incr count [llength $failing]
  }
  if {$worst eq ""} {
    problem "no $check paths"
    continue
  }
  if {[llength [find_timing_paths -path_delay $delay -path_group clk_core -group_path_count 1]] == 0} {
    problem "no $check paths in clk_core"
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "flat %s %s %s worst path %.1f ps from %s to %s" $mode $corner $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  dict set totals $check [list $worst $total $count]
  if {$count > 0} {
    problem [format "%s misses at %d endpoints, WNS %.1f ps" $check $count $worst]
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $reports/${mode}_${corner}_${check}.rpt
}

# LANE CROSSINGS
# The worst setup path in each lane between two core clocks with both ends in that lane. The clocks part at the lane's
# own gates, so such a path should read here as on the lane alone, where its names lack the instance prefix.
proc lane_of {name} {
  global blocks design
  set parts [split $name /]
  if {[llength $blocks] == 0} {
    return [expr {$design eq "aeq_lane" && [llength $parts] > 1 ? "lane" : ""}]
  }
  return [expr {[llength $parts] > 2 && [lindex $parts 0] in $blocks ? [lindex $parts 0] : ""}]
}

set lane_clocks {}
foreach clock {clk_core clk_core_hub clk_core_lane clk_div2 clk_div4} {
  if {[llength [get_clocks -quiet $clock]] > 0} {
    lappend lane_clocks $clock
  }
}
set launch_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[lane_of [get_full_name $pin]] eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $lane_clocks} {
      dict lappend launch_pins [get_name $clock] $pin
    }
  }
}
set lane_worst [dict create]
dict for {launch pins} $launch_pins {
  foreach capture $lane_clocks {
    if {$capture eq $launch} {
      continue
    }
    foreach path_end [find_timing_paths -from $pins -to [get_clocks $capture] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
      set lane [lane_of [get_full_name [get_property $path_end startpoint]]]
      if {[lane_of [get_full_name [get_property $path_end endpoint]]] ne $lane \
        || [get_name [get_property $path_end endpoint_clock]] ne $capture} {
        continue
      }
      set slack [get_property $path_end slack]
      if {![dict exists $lane_worst $lane] || $slack < [lindex [dict get $lane_worst $lane] 0]} {
        dict set lane_worst $lane [list $slack $launch $capture [get_property $path_end startpoint] \
          [get_property $path_end endpoint]]
      }
    }
  }
}

# Each lane's worst path goes through report_checks, and the report's own start, end and slack lines are quoted.
# Path ends are kept as pins, because every later path search frees the earlier ones.
set lane_report $reports/${mode}_${corner}_lane_crossing.rpt
file delete $lane_report
if {[dict size $lane_worst] == 0} {
  puts "flat $mode $corner lane crossing: no setup path between two core clocks inside a lane"
}
foreach lane [lsort [dict keys $lane_worst]] {
  lassign [dict get $lane_worst $lane] slack launch capture start end
  sta::redirect_string_begin
  report_checks -from [$start instance] -to $end -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1
  set text [sta::redirect_string_end]
  set handle [open $lane_report a]
  puts $handle $text
  close $handle
  set quoted {}
  set reported ""
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint): } $line] || [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> reported]} {
      lappend quoted [string trim $line]
    }
  }
  if {[llength $quoted] != 3 || $reported eq "" || abs($reported - $slack) > 0.1} {
    problem "report_checks on the worst crossing in $lane not understood, or its slack differs from $slack ps ($lane_report)"
    continue
  }
  set start [get_full_name $start]
  set end [get_full_name $end]
  puts [format "flat %s %s lane crossing %s: setup slack %.1f ps from %s to %s, %s to %s" $mode $corner $lane $slack \
    $launch $capture $start $end]
  if {$lane in $blocks} {
    puts "flat $mode $corner lane crossing $lane on the lane alone: from [string range $start [string length $lane/] end]\
to [string range $end [string length $lane/] end]"
  }
  foreach line $quoted {
    puts "flat $mode $corner lane crossing $lane report: $line"
  }
}
if {[dict size $lane_worst] > 0} {
  set worst_lane [lindex [lsort -real -index 1 [dict values [dict map {lane figures} $lane_worst {list $lane [lindex $figures 0]}]]] 0]
  puts [format "flat %s %s lane crossing worst: %.1f ps in %s" $mode $corner [lindex $worst_lane 1] [lindex $worst_lane 0]]
}

# SUMMARY
set line "flat $mode $corner:"
dict for {check figures} $totals {
  lassign $figures worst total count
  append line [format " %s WNS %.1f ps TNS %.1f ps (%d failing)," $check $worst $total $count]
}
puts [string trimright $line ,]
if {[llength $problems] > 0} {
  puts "flat timing $mode $corner FAIL"
  exit 1
}
puts "flat timing $mode $corner PASS"
