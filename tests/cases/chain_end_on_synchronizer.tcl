# Damaged copy of a placed top for the floorplan check: chain 31's last flop takes the ring node's acknowledge toggle as its D.
# Run with SOURCE_DB and CHECK_DB set, then run flow/check_floorplan.tcl with the same CHECK_DB.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[31]}] getNet]
set last ""
while {$last eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set last $driver
  }
}
set data [$last findITerm D]
$data disconnect
$data connect [$block findNet u_ring_node.acknowledge_toggle]
puts "chain 31 now ends on [$last getName], with D from u_ring_node.acknowledge_toggle"
write_db $::env(CHECK_DB)
