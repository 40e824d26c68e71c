set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set corner_libs [dict create SS {} TT {} FF {}]
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach corner {SS TT FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The kit has a later SIMPLE RVT FF view beside the one the flow uses. The earliest date is the flow's.
      dict lappend corner_libs $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
}
set slow_libs [dict get $corner_libs SS]
set sram_names {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}

# CELL CHOICE
# Same list as synthesis: no fractional drives, no scan or gate cells for repair, and no DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
