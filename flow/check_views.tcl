# The kit setup is shared with OpenROAD, whose name for this command differs.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set design [file tail $build]
set mode $::env(SDC_MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set views $build/views
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/${design}_$mode.sdc"}]
set label "$design $mode [string toupper $corner]"
set failures {}

proc contents {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc fail {message} {
  lappend ::failures $message
  puts "views: $::label: FAIL $message"
}

# NETLIST AND PARASITICS
foreach lib [dict get $corner_libs [string toupper $corner]] {
  read_liberty $lib
}
if {$design eq "aeq_top"} {
  foreach name $sram_names {
    read_liberty $platform_dir/lib/NLDM/$name.lib
  }
  read_liberty [file dirname $build]/aeq_lane/views/aeq_lane_$corner.lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# SELF-STANDING
set text [contents $sdc]
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    fail "sources another file: $line"
  }
}

# READ BACK
# Every message of the read is kept, since a query that matches nothing is only a warning and leaves its constraint out.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "read_sdc stopped: $error"
}
foreach line [split [string trim $messages] "\n"] {
  if {[string trim $line] ne ""} {
    fail "read_sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks} error]
set report [sta::redirect_string_end]
if {$status} {
  fail "check_setup stopped: $error"
}
set unconstrained 0
set unclocked 0
foreach line [split [string trim $report] "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $line -> count]} {
    set unclocked $count
  } elseif {[regexp {^\s+\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "check_setup: unexpected line: $line"
  }
}
if {$unconstrained > 0 || $unclocked > 0} {
  fail "$unconstrained unconstrained endpoints, $unclocked unclocked register pins"
}

# LISTING
# OpenSTA's listing of the file as read must equal its listing of the mode file on the final database. That listing
# names the SS Liberty files, so other corners skip it.
set reference $build/views_check/${design}_${mode}_source.sdc
if {$corner eq "ss"} {
  set readback $build/views_check/${design}_${mode}_readback.sdc
  write_sdc -no_timestamp $readback
  if {![file exists $reference]} {
    fail "no listing of the mode file at $reference"
  } else {
    # Values that the mode file computes from a period carry single-precision noise, which the written file rounds
    # away, so numbers are compared to a hundredth of a picosecond. The listing follows the order in which the libraries
    # were read, so lines are compared sorted.
    set listings {}
    foreach path [list $reference $readback] {
      set normalized [lmap line [split [contents $path] "\n"] {
        join [lmap word [regexp -all -inline {\S+} $line] {
          expr {[string is double -strict $word] ? [format %.2f $word] : $word}
        }] " "
      }]
      lappend listings [lsort $normalized]
    }
    lassign $listings expected found
    set differing [llength [lmap line $expected {expr {$line in $found ? [continue] : $line}}]]
    incr differing [llength [lmap line $found {expr {$line in $expected ? [continue] : $line}}]]
    if {$differing} {
      fail "$differing lines of the constraints as read differ from the mode file's: diff $reference $readback"
    }
  }
}

# SUMMARY
set constraints [llength [regexp -all -inline -line {^[a-z]\S*} $text]]
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
if {[llength $failures]} {
  puts "views: $label: FAIL, [llength $failures] problems in $sdc"
  exit 1
}
puts "views: $label: pass, $constraints constraints read without a message, every endpoint constrained, setup WNS $worst ps"
