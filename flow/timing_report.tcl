# PATH CLASSES
# Failing paths are folded into classes by their start and end registers, bus bits merged.
proc bus_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_DFF_[A-Z0-9]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || [$pin is_load]} {
      continue
    }
    lappend cells [get_name $cell]
  }
  return $cells
}

set report [open $report_file w]

# BY CLOCK
# Crossings bounded by set_max_delay fall in their own group.
puts $report [format "%-12s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach name [lsort [sta::path_group_names]] {
  set worst [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $report [format "%-12s %10s" $name "no paths"]
    continue
  }
  set wns [expr {[get_property [lindex $worst 0] slack]}]
  set failing [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $name $wns $tns [llength $failing]]
  puts [format "timing: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $name $wns $tns [llength $failing]]
}

# BY CLOCK PAIR
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    set path_ends [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $path_ends] == 0} {
      continue
    }
    puts $report "\n[get_name $launch] to [get_name $capture]: [llength $path_ends] failing endpoints"
    set classes [dict create]
    foreach path_end $path_ends {
      set key "[bus_name [get_property $path_end startpoint]] -> [bus_name [get_property $path_end endpoint]]"
      if {![dict exists $classes $key]} {
        dict set classes $key [list 0 $path_end]
      }
      dict set classes $key [list [expr {[lindex [dict get $classes $key] 0] + 1}] [lindex [dict get $classes $key] 1]]
    }
    foreach {key entry} [dict get $classes] {
      lassign $entry count path_end
      set cells [path_cells $path_end]
      puts $report [format "  %8.1f ps  %5d ends  %3d stages  %s" \
        [expr {[get_property $path_end slack]}] $count [llength $cells] $key]
      puts $report "           [join $cells { }]"
    }
  }
}
close $report
