# CORNER VIEWS
# Kit cells for each corner, then each macro's view: an SRAM by the kit's single view, a hardened block by its own view
# for the corner, from its level's build folder beside this one.
proc read_corner_views {build corners} {
  global corner_libs platform_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  set block [ord::get_db_block]
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![[[ord::get_db] findMaster $master] isBlock]} {
      continue
    }
    foreach corner $corners {
      set view $platform_dir/lib/NLDM/$master.lib
      if {![file exists $view]} {
        set view [file join [file dirname $build] $master ${master}_$corner.lib]
      }
      read_liberty -corner $corner $view
    }
  }
}

# Setup at SS and hold at FF, for the corners loaded.
proc report_slack {stage corners} {
  foreach {scene delay check} {ss max setup ff min hold} {
    if {$scene ni $corners} {
      continue
    }
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst [get_property [lindex $paths 0] slack]
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path_end slack]}]
      incr failing
    }
    puts [format "timing: %s, %s at %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $check [string toupper $scene] $worst $tns $failing]
  }
}
