source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
read_db $build/hold.odb
set block [ord::get_db_block]

# CLOCK NET RULES
# The global router takes the non-default rule off one congested clock net at a time and starts its overflow
# iterations again each time (GRT-0273). On the top that took 30 minutes a net, so every clock net routes at the
# default rule, the trunk too.
set nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend nets [$net getName]
  }
}
puts "route: non-default rule taken off [llength $nets] clock nets"
write_db $build/route_ready.odb
