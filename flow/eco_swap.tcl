source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $build/$from.odb
set block [ord::get_db_block]
set db [ord::get_db]
# Each pin's net and each cell's master as read, for the check ahead of the write.
set connections [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? {} : [$net getName]}]
  }
}
file mkdir $build/reports

# VT SWAPS ON THE ROUTED DATABASE
# A round that changes only the Vt flavor of cells. The L, R and SL layouts of a cell differ only in their implant
# layers and share pins and metal, so no wire moves, nothing is routed and the routed extraction stays exact. It
# follows the ECO stage's hold round, whose detailed route moves every wire: a round that routes again cannot keep
# the last picoseconds (record "First top clock tree and routing", section "ECO rework"). At SS, repair_timing may
# only swap to faster flavors, and each cell's worst setup slack is written for the FF session. At FF, cells on
# paths short of the hold margin, flip-flops included, move to a slower flavor while their setup slack allows.
# Each swap is charged at twice its gain at FF against the setup slack of every cell on its path, since a cell takes
# about twice as long at SS.

# One corner a session, as in the other repair stages.
read_corner_views $build $corner
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# MARGINS (ps)
# Sign-off read hold 4.6 to 4.9 ps below the flow's figure on the sixth attempt, on paths from the ports into a lane,
# where flat timing reads a lane's hold 4 to 6 ps worse than its timing view does.
set setup_margin 20
set hold_margin 20
set setup_guard 10
set give_back_margin 5
# Share of the slew limit at SS above which a cell's output net takes no hold swap. The two flops that the hold swaps
# moved from L to R took their nets from under the limit to 0.347 ns at SS (record "Top ECO: buffers on the slew
# misses, far clock pins"). From the kit's SS views, one flavor slower raises the output transition of an SDFHx1,
# an INVx2 and a BUFx4f by 16 to 23% (12 to 24 fF loads, 40 ps input), so nets under 80% of the limit stay within it.
set slew_guard 0.8

# PARASITICS
# The balance round's extraction of these wires, the last that routed them. Extraction drops the router's patches from
# the wires, and this session writes its database, so it reads that file instead of extracting.
set spef $build/eco_balance_after.spef
estimate_parasitics -placement
read_spef $spef

# The port budgets take their reference register on the extraction, as in the ECO stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "eco swap $corner, before" $corner

proc flavor_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
    return {}
  }
  set index [expr {[lsearch {SL L R} $flavor] + $direction}]
  if {$index < 0 || $index > 2} {
    return {}
  }
  return ${base}_ASAP7_75t_[lindex {SL L R} $index]
}

proc flavor_base {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}

proc flavor_of {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor
  return $flavor
}

# A file of lines "cell value", as the stages of this script write them, as a dictionary. Names keep their escapes,
# so the lines are split as text and not as Tcl lists.
proc read_cell_values {path} {
  set values [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $file
  return $values
}

# The worst slew at SS on the net that each output of a cell drives, in ps, with test_mode free as in the electrical
# report, against the limit at the worst pin of the design.
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      # Names as the database keeps them, as in the cell slack file below.
      set pin [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc electrical_report {title path} {
  unset_case_analysis [get_ports test_mode]
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [format "electrical: %s, %d slew, %d capacitance, %d fanout misses" $title \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  set_case_analysis 0 [get_ports test_mode]
}

if {[info exists ::env(ECO_GIVE_BACK)] && $::env(ECO_GIVE_BACK)} {
  # GIVE-BACK
  # The hold session charges each swap twice its gain at FF, which undercharges a flop's clock-to-output at SS
  # (91.8 to 123.5 ps from L to R on the seventh attempt). Cells it slowed on paths now short of the setup margin get
  # their earlier flavor back, launch flops included.
  set earlier [read_cell_values $build/reports/${from}_swapped.txt]
  proc give_back {name} {
    upvar earlier earlier
    global block db
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set name [string map {[ \\[ ] \\]} $name]
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || ![dict exists $earlier $name] || [[$inst getMaster] getName] eq [dict get $earlier $name]} {
      return 0
    }
    $inst swapMaster [$db findMaster [dict get $earlier $name]]
    return 1
  }
  set given 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set short [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $give_back_margin] {get_full_name [get_property $path_end endpoint]}]
    foreach endpoint_name $short {
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq {}} {
        set endpoint [get_ports $endpoint_name]
      }
      sta::redirect_string_begin
      report_checks -path_delay max -to $endpoint -format full -digits 2
      set text [sta::redirect_string_end]
      foreach {- name} [regexp -all -inline -line {^\s+\S+\s+\S+ [v^] (\S+)/\S+ \(\S+\)$} $text] {
        if {[get_property $endpoint slack_max] >= $give_back_margin} {
          break
        }
        incr given [give_back $name]
      }
    }
  }
  puts "eco: $given hold swaps given back for setup"

  # A hold swap whose cell now drives a net over the slew limit at SS is given back as well, whatever its hold gain:
  # the hold session at FF refuses cells over the guard, and this catches what the guard misses.
  unset_case_analysis [get_ports test_mode]
  set limit [sta::max_slew_check_limit]
  set slew_given 0
  foreach name [dict keys $earlier] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco swap: swapped cell $name is not in the database"
    }
    if {[output_slew $inst] > $limit} {
      incr slew_given [give_back $name]
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  puts "eco: $slew_given hold swaps given back for slew"
} elseif {$corner eq "ss"} {
  # SETUP
  # repair_timing estimates the nets of a swapped cell from placement, so the extraction is read again after each
  # pass and the second pass repairs on it.
  rename design_is_routed design_is_routed_db
  proc design_is_routed {args} {
    return 0
  }
  # repair_timing also sizes cells up with a move sequence of Vt swaps alone ("Resized 13 instances: 2 up, 11 VT" on
  # the rebuild), which changes a cell's footprint under fixed wires: sign-off then read an open at a BUFx6f sized to
  # BUFx12f and M1 width and area rule misses. Each such cell gets its own size back, in the flavor the repair chose.
  foreach pass {1 2} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap
    set undone 0
    foreach inst [$block getInsts] {
      set before [dict get $masters [$inst getName]]
      set after [[$inst getMaster] getName]
      if {$after eq $before || [flavor_base $after] eq [flavor_base $before]} {
        continue
      }
      set master [$db findMaster [flavor_base $before]_ASAP7_75t_[flavor_of $after]]
      if {$master eq "NULL"} {
        set master [$db findMaster $before]
      }
      $inst swapMaster $master
      incr undone
    }
    puts "eco: pass $pass, $undone size changes taken back"
    estimate_parasitics -placement
    read_spef $spef
  }
  rename design_is_routed {}
  rename design_is_routed_db design_is_routed

  # Each cell's worst setup slack, for the FF session's budget.
  set slack_file [open $build/reports/${to}_cell_slack.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts $slack_file "[$inst getName] $worst"
  }
  close $slack_file

  # Cells whose output net is over the slew guard at SS, for the FF session, which cannot see slews at SS.
  unset_case_analysis [get_ports test_mode]
  set limit [sta::max_slew_check_limit]
  puts [format "eco: slew limit %.1f ps at the worst pin, hold swaps refused above %.1f ps" $limit [expr {$slew_guard * $limit}]]
  set tight 0
  set slew_file [open $build/reports/${to}_cell_slew.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [output_slew $inst]
    if {$slew > $slew_guard * $limit} {
      puts $slew_file "[$inst getName] $slew"
      incr tight
    }
  }
  close $slew_file
  set_case_analysis 0 [get_ports test_mode]
  puts "eco: $tight cells drive a net over the slew guard at SS"
} else {
  # HOLD
  proc cell_budget {budget name} {
    expr {[dict exists $budget $name] ? [dict get $budget $name] : -1e9}
  }
  # The swappable cells of the worst hold path to an endpoint.
  proc path_cells {endpoint} {
    sta::redirect_string_begin
    report_checks -path_delay min -to $endpoint -format full -digits 2
    set text [sta::redirect_string_end]
    set cells {}
    foreach {- inst cell} [regexp -all -inline -line {^\s+\S+\s+\S+ [v^] (\S+)/\S+ \((\S+)\)$} $text] {
      if {![string match ICG* $cell] && [flavor_step $cell 1] ne {}} {
        # The database keeps the escapes of flattened names, and the report drops them.
        if {[[ord::get_db_block] findInst $inst] eq "NULL"} {
          set inst [string map {[ \\[ ] \\]} $inst]
        }
        lappend cells $inst
      }
    }
    lsort -unique $cells
  }
  set budget [read_cell_values $build/reports/${from}_cell_slack.txt]
  set tight [read_cell_values $build/reports/${from}_cell_slew.txt]
  set refused [dict create]
  set swaps 0
  set swapped [open $build/reports/${to}_swapped.txt w]
  for {set pass 1} {$pass <= 3} {incr pass} {
    # Path ends are invalid once a cell is swapped, so the endpoints are taken by name first.
    set short [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {get_full_name [get_property $path_end endpoint]}]
    foreach endpoint_name $short {
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq {}} {
        set endpoint [get_ports $endpoint_name]
      }
      set cells [lsort -real -decreasing -index 1 [lmap inst [path_cells $endpoint] {list $inst [cell_budget $budget $inst]}]]
      foreach entry $cells {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $hold_margin} {
          break
        }
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "cell $name of a hold path is not in the database"
        }
        set master [[$inst getMaster] getName]
        set slower [flavor_step $master 1]
        if {[cell_budget $budget $name] < $setup_guard || $slower eq {}} {
          continue
        }
        if {[dict exists $tight $name]} {
          dict set refused $name 1
          continue
        }
        $inst swapMaster [$db findMaster $slower]
        set gain [expr {[get_property $endpoint slack_min] - $slack}]
        set cost [expr {2.0 * max($gain, 0.5)}]
        set fits [expr {$gain > 0}]
        foreach other $cells {
          if {[cell_budget $budget [lindex $other 0]] - $cost < $setup_guard} {
            set fits 0
          }
        }
        if {!$fits} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
        foreach other $cells {
          dict set budget [lindex $other 0] [expr {[cell_budget $budget [lindex $other 0]] - $cost}]
        }
        puts $swapped "$name $master"
        incr swaps
      }
    }
  }
  close $swapped
  puts "eco: $swaps cells swapped to a slower flavor for hold"
  puts "eco: [dict size $refused] cells refused a hold swap for their slew at SS"
}

# No wire moves in this stage, so no cell may change the net on any pin. repair_timing swaps commutative input pins
# even with a move sequence of Vt swaps alone ("Swapped pins on 1 instances" at SS on the rebuild): the wires then
# reached the pins in their earlier order and the final database shorted two nets at one cell's M1 pins.
set moved {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set name [expr {$net eq "NULL" ? {} : [$net getName]}]
    if {![dict exists $connections $key] || [dict get $connections $key] ne $name} {
      lappend moved $key
    }
  }
}
if {[llength $moved] > 0} {
  error "eco swap: [llength $moved] pins changed net in a stage that moves no wire: [lrange $moved 0 9]"
}
set resized {}
foreach inst [$block getInsts] {
  if {[flavor_base [[$inst getMaster] getName]] ne [flavor_base [dict get $masters [$inst getName]]]} {
    lappend resized [$inst getName]
  }
}
if {[llength $resized] > 0} {
  error "eco swap: [llength $resized] cells changed more than their flavor: [lrange $resized 0 9]"
}
puts "eco: no pin changed net and no cell more than its flavor"

write_db $build/$to.odb
report_slack "eco swap $corner, after" $corner
if {$corner eq "ss"} {
  electrical_report "eco swap $corner, after" $build/reports/${to}_electrical.rpt
}
