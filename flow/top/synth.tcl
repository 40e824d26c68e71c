source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# DIVIDED-CLOCK UNITS
# The tap update (clk_div2) and the RLS-NPCA with its reciprocal (clk_div4) stay modules of their own until the
# netlist is written, so that their arithmetic can be mapped for area. Their inputs come from registers and SRAMs on
# the divided clocks and their outputs are registers, so no clk_core path runs through their logic.
foreach unit {aeq_tap_update aeq_rls aeq_reciprocal} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
  setattr -mod -set area_unit 1 "${unit}\$*"
}
set units A:area_unit
set rest "* $units %d"

# COARSE
yosys proc
flatten
opt -nodffe -nosdff
wreduce
booth $units
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
arith_tree {*}$units

# FULL ADDERS
# The kit's full adder inverts both outputs. Fed with inverted inputs it gives true outputs, since majority and parity
# are self-dual, so every second level of each adder tree takes that form and the inverters between levels cancel in
# mapping.
proc count_selected {selection} {
  set listing [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$listing eq ""} {
    return 0
  }
  return [llength [split $listing "\n"]]
}

select -set adders_left {*}$units t:\$fa %i
set level 0
while {[count_selected @adders_left] > 0} {
  incr level
  select -set fed @adders_left %co1 @adders_left %d %co1 @adders_left %i
  select -set front @adders_left @fed %d
  if {[count_selected @front] == 0} {
    error "full adders form a loop"
  }
  if {$level % 2 == 0} {
    chtype -set \$__fa_dual @front
  }
  select -set adders_left @adders_left @front %d
}
puts "full adder levels: $level"
techmap -map [file join [file dirname [file normalize [info script]]] adders.v] {*}$units

# FINE
# The units' carries take the default (Brent-Kung) adders, the rest the Kogge-Stone adders of the present flow.
opt -fast -full
memory_map
opt -full
techmap $units
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$rest
opt -fast
chformal -remove
delete t:\$print
renames -wire
opt -purge

# REGISTERS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
# Area-oriented mapping (map -a) strings the RLS-NPCA's multiply-accumulate paths out to 550 ps past clk_div4 after
# placement, so the RLS-NPCA and its reciprocal take ABC's area script, which maps for delay and then recovers area.
# The tap update meets clk_div2 with area-oriented mapping.
# The preamble's ABC arguments begin with its own -script, which the units replace.
set unit_abc_args [lrange $abc_args 2 end]
log_cmd abc {*}$abc_args {*}$rest
log_cmd abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$unit_abc_args aeq_rls\$* aeq_reciprocal\$*
log_cmd abc -script "+strash;dch -f;map -a;topo;stime -c;buffer -c;dnsize -c" {*}$unit_abc_args aeq_tap_update\$*
splitnets
opt_clean -purge

# STATISTICS BY UNIT
tee -o $::env(REPORTS_DIR)/synth_stat_units.txt stat {*}$lib_args

# NETLIST
setattr -mod -unset keep_hierarchy $units
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
