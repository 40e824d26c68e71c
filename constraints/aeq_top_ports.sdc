source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_* smp_* ring_in_* test_mode scan_en scan_in*}]
set_load 10 [all_outputs]
set_load 5 [get_ports ring_out_*]

# SAMPLES AND SYMBOLS
# Core ports count from the mean arrival at the registers of the clk_core tree. In shift mode the hub gate's output is a
# clock of its own (clk_core_hub), and clk_core keeps only the hub's few registers on the pin, 470 ps ahead of the tree,
# so the shift mode file names clk_core_hub as the reference.
if {![info exists core_reference]} {
  set core_reference clk_core
}
set core_timing [at_mean_arrival $core_reference]
set core_period [get_property [get_clocks clk_core] period]
set_input_delay {*}$core_timing -max 376 [get_ports smp_*]
set_input_delay {*}$core_timing -min 0 [get_ports smp_*]
set_output_delay {*}$core_timing -max 423 [get_ports sym_*]
set_output_delay {*}$core_timing -min 0 [get_ports sym_*]

# RESETS
# Both reset pins are asynchronous. A zero delay on their own clock makes every path from them visible, and the mode file bounds those paths like a crossing.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# RING
set ring_timing [at_mean_arrival clk_ring]
set ring_period [get_property [get_clocks clk_ring] period]
set_input_delay {*}$ring_timing -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_timing -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_timing -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_timing -min 0 [get_ports ring_out_*]

# SCAN CHAINS
# Lane k has chains 6k to 6k+4 on the core clocks and 6k+5 on clk_ring. The top's own chains are 24 to 30 on the core clocks and 31 on clk_ring.
# In the functional mode the chains carry no data, since scan_en is low, so their pins get a tenth of a clk_core cycle
# outside the block and the path from the far end of the die the rest. The shift mode file sets its own budgets first.
if {![info exists scan_input_delay]} {
  set scan_input_delay 94.1
  set scan_output_delay 94.1
}
set ring_chains {5 11 17 23 31}
for {set index 0} {$index < 32} {incr index} {
  if {$index in $ring_chains} {
    set timing $ring_timing
  } else {
    set timing $core_timing
  }
  set_input_delay {*}$timing -max $scan_input_delay [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$timing -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$timing -max $scan_output_delay [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$timing -min 0 [get_ports "scan_out\[$index\]"]
}
