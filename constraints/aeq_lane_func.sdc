# CLOCKS
# The lane's root gates pass every second and every fourth clk_core pulse, so the divided clocks rise with clk_core and
# stay high for half a clk_core period. They are generated on the gates' outputs, so every path inside the lane shares
# its clock path up to the gates.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins {u_clock_root.u_gate_div2.u_icg/GCLK}]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins {u_clock_root.u_gate_div4.u_icg/GCLK}]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 56.5 [get_clocks clk_div2]
set_clock_uncertainty -setup 113 [get_clocks clk_div4]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the divider bypass of the root gates off.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] aeq_lane_ports.sdc]

# RING CROSSINGS
# Ring and core logic meet only in two-flop synchronizers and toggle handshakes, so each crossing is bounded to one clk_core period without clock latency and has no hold check.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
# Same bound from the core side into the ring synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]
