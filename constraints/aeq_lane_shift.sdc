# CLOCKS
# test_mode holds the test enable of every root gate high, and OpenSTA passes no rising edge through a gate held open
# that way, so each gate output gets its own copy of the 100 MHz shift clock. clk_core then keeps only the root
# registers on the pin.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_generated_clock -name clk_core_lane -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -combinational \
  [get_pins {u_clock_root.u_gate_core.u_icg/GCLK}]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -combinational \
  [get_pins {u_clock_root.u_gate_div2.u_icg/GCLK}]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -combinational \
  [get_pins {u_clock_root.u_gate_div4.u_icg/GCLK}]
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode runs with the divider bypass of the root gates on.
set_case_analysis 1 [get_ports test_mode]

# PORTS
# Port budgets count from the register tree's clock, behind the root's clk_core gate.
set core_reference clk_core_lane
source [file join [file dirname [info script]] aeq_lane_ports.sdc]
# The port file sizes the divided ports' budgets by the functional periods. Here the divided clocks are bypass copies
# that pass every clk_core edge, so those budgets are set again on clk_core's period.
set_input_delay {*}$div2_timing -max [expr {0.5 * $core_period}] [get_ports tap_data*]
set_output_delay {*}$div2_timing -max [expr {0.5 * $core_period}] [get_ports grad_data*]
set_input_delay {*}$div4_timing -max [expr {0.5 * $core_period}] [get_ports mtx_data*]
set_output_delay {*}$div4_timing -max [expr {0.75 * $core_period}] [get_ports npca_*]

# RING CROSSINGS
# Ring and core logic meet only in two-flop synchronizers and toggle handshakes, so each crossing is bounded to one clk_core period without clock latency and has no hold check.
set core_clocks [get_clocks {clk_core clk_core_lane clk_div2 clk_div4}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
# Same bound from the core side into the ring synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]
