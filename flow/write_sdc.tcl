source flow/asap7.tcl
source flow/corners.tcl
set build $::env(LEVEL_BUILD)
set design [file tail $build]
set mode $::env(SDC_MODE)
set source_sdc constraints/${design}_$mode.sdc
read_db $build/final.odb

# TIMING SETUP
# Reference pins are chosen at SS with the extracted parasitics, which the SPEF gives only once it is read.
read_corner_views $build ss
read_spef $build/final.spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# RECORDING
# Each constraint is evaluated as the mode file states it and written again with its values substituted. Object
# lists are written back as the query that made them, so that patterns stay patterns. A command missing from this
# list would be lost without a message here, but the views check then finds the listings of the two files different.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_propagated_clock set_timing_derate set_case_analysis set_disable_timing set_driving_cell set_drive
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path group_path set_max_transition set_max_capacitance set_max_fanout set_sense
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}
set queries [dict create]
set lines {}
set model_lines {}
set depth 0

proc object_type {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set types [lsort -unique [lmap item $word {
    expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] ? $type : "-"}
  }]]
  return [expr {[llength $types] == 1 && $types ne "-" ? $types : ""}]
}

proc object_names {word} {
  lmap item $word {get_property $item full_name}
}

proc query_text {word} {
  if {[dict exists $::queries $word]} {
    return [dict get $::queries $word]
  }
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells} [object_type $word]]
  return "\[$query [name_list [object_names $word]]\]"
}

# Names go in one pair of braces, as other tools write them.
proc name_list {names} {
  if {[regexp {[{}\s\\]} [join $names ""]]} {
    error "name with a brace, space or backslash in [join $names]"
  }
  return [expr {[llength $names] == 1 && [regexp {^[\w.]+$} $names] ? $names : "{[join $names]}"}]
}

# Values computed from a period come out of single precision, so they are rounded to a thousandth of a picosecond.
proc word_text {word} {
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [regsub {\.?0+$} [format %.3f $word] ""]
  }
  return [list $word]
}

proc clock_source_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      set name [get_property $pin full_name]
      if {[string first / $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

proc command_text {words} {
  set text [lindex $words 0]
  foreach word [lrange $words 1 end] {
    append text " " [expr {[object_type $word] ne "" ? [query_text $word] : [word_text $word]}]
  }
  return $text
}

# The timing model must not see a driver on a clock port, so its copy of the constraints gives set_driving_cell
# only the other ports.
proc model_text {words} {
  if {[lindex $words 0] ne "set_driving_cell"} {
    return [command_text $words]
  }
  set clock_ports [clock_source_ports]
  set kept {}
  set changed 0
  foreach word $words {
    if {[object_type $word] eq "Port"} {
      set names [lmap name [object_names $word] {expr {$name in $clock_ports ? [continue] : $name}}]
      if {[llength $names] != [llength $word]} {
        set changed 1
        if {![llength $names]} {
          return ""
        }
        lappend kept "\[get_ports [name_list $names]\]"
        continue
      }
    }
    lappend kept [expr {[object_type $word] ne "" ? [query_text $word] : [word_text $word]}]
  }
  return [expr {$changed ? [join $kept " "] : [command_text $words]}]
}

proc enter_constraint {command operation} {
  if {$::depth == 0} {
    lappend ::lines [command_text $command]
    set model [model_text $command]
    if {$model ne ""} {
      lappend ::model_lines $model
    }
  }
  incr ::depth
}

proc leave_constraint {command code result operation} {
  incr ::depth -1
}

# An empty match would be written as an empty list, which reads without a warning.
proc leave_query {command code result operation} {
  if {$code == 0 && $result eq ""} {
    error "$command matches nothing"
  }
  if {$code == 0 && [object_type $result] ne ""} {
    dict set ::queries $result "\[$command\]"
  }
}

proc emit {line} {
  lappend ::lines $line
  lappend ::model_lines $line
}

foreach command $sdc_commands {
  trace add execution $command enter enter_constraint
  trace add execution $command leave leave_constraint
}
foreach command $query_commands {
  trace add execution $command leave leave_query
}

# REFERENCE ARRIVALS
# at_mean_arrival propagates every clock once the tree is built, which the written file must state itself.
rename at_mean_arrival measured_arrival
proc at_mean_arrival {clock} {
  set ideal [lmap item [all_clocks] {expr {[$item is_propagated] ? [continue] : [get_property $item full_name]}}]
  set words [measured_arrival $clock]
  if {[llength $ideal]} {
    emit "# The clock trees are built, so every clock is propagated."
    emit "set_propagated_clock \[get_clocks [name_list $ideal]\]"
  }
  set pin [lindex $words end]
  # The pin's arrival is taken as the register mean takes each register's, on its active edge with both source edges.
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  set pin_arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
  emit [format "# Reference for %s: %s, clock arrival %.1f ps at SS against a register mean of %.1f ps." \
    $clock [get_property $pin full_name] $pin_arrival [mean_clock_arrival $clock]]
  return $words
}

# MODE FILE
# Commands are taken one at a time, so comments stay in place and a sourced file is written inline.
proc walk {path} {
  set outer [info script]
  info script $path
  set file [open $path]
  set chunk ""
  foreach line [split [read $file] "\n"] {
    append chunk $line "\n"
    if {![info complete $chunk]} {
      continue
    }
    set text [string trimright $chunk]
    set chunk ""
    if {$text eq "" || [string index [string trimleft $text] 0] eq "#"} {
      emit $text
    } elseif {[regexp {^source\s+(.+)$} $text -> argument]} {
      set target [uplevel #0 [list subst $argument]]
      # The arrival procedures are loaded above, and their results are written out as values.
      if {$target eq "/opt/signoff/sdc.tcl"} {
        continue
      }
      walk $target
    } else {
      uplevel #0 $text
    }
  }
  close $file
  info script $outer
}

emit "# Written by flow/write_sdc.tcl from $source_sdc on the final database of $design."
emit ""
walk $source_sdc

# OUTPUT
# Blank lines are merged where a sourced file's own header went missing.
proc write_lines {path lines} {
  set file [open $path w]
  puts $file [string trim [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]]
  close $file
}
file mkdir $build/views
write_lines $build/views/${design}_$mode.sdc $lines
if {[info exists ::env(MODEL_SDC)]} {
  write_lines $::env(MODEL_SDC) $model_lines
}

# OpenSTA's own listing of the constraints, against which the check compares the written file once read back.
file mkdir $build/views_check
write_sdc -no_timestamp $build/views_check/${design}_${mode}_source.sdc
puts "views: $source_sdc written with [llength [lsearch -all -regexp $lines {^[a-z]}]] constraints"
