# CLOCKS
# The hub gates and each lane's root gates pass every second and every fourth clk_core pulse, so the divided clocks rise
# with clk_core and stay high for half a clk_core period. At the top the lanes are timing views and only the hub's gates
# are seen. Flat timing lists the lane instances in flat_lanes, and their gates join the same clocks, so that the
# common clock path of a crossing between the hub and a lane ends on the clk_core trunk and one inside a lane at its gates.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
set div2_gates [get_pins {u_clocking.u_hub.u_gate_div2.u_icg/GCLK}]
set div4_gates [get_pins {u_clocking.u_hub.u_gate_div4.u_icg/GCLK}]
if {[info exists flat_lanes]} {
  foreach lane $flat_lanes {
    set div2_gates [concat $div2_gates [get_pins $lane/u_clock_root.u_gate_div2.u_icg/GCLK]]
    set div4_gates [concat $div4_gates [get_pins $lane/u_clock_root.u_gate_div4.u_icg/GCLK]]
  }
}
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $div2_gates
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $div4_gates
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
# The SRAM views are typical only, so the SRAMs take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST CONTROLS
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the divider bypass and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] aeq_top_ports.sdc]

# GRADIENT RETURNS
# A lane's timing view states grad_data against its clk_core pin, but the lane launches it from registers on its own
# clk_div2 gate, so it changes only on clk_div2 edges (the bench asserts this), and the tap update takes it on clk_div2.
# The launch is therefore moved back to the clk_div2 edge, one clk_core cycle earlier. Flat timing sees the lanes'
# registers on clk_div2 itself and takes no exception.
if {![info exists flat_lanes]} {
  # Setup from the clk_div2 edge that launches the gradients, two clk_core cycles before the capture.
  set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -through [get_pins u_lane_*/grad_data*] \
    -to [get_clocks clk_div2]
  # Hold stays on the capture edge itself.
  set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -through [get_pins u_lane_*/grad_data*] \
    -to [get_clocks clk_div2]
}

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

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and clear only their reset synchronizers, so they get the same bound as a crossing.
# Through the clear, the core synchronizer's output falls at any time, and only registers on clk_core take it: the
# sequencer's and the SRAM enable.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold is not checked from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
