# Damaged copy of the lane's functional constraints as flow/write_sdc.tcl writes them on the sixth attempt's final database, with rst_ring_n renamed rst_ring.
# flow/check_views.tcl must fail on it: LEVEL_BUILD=build/aeq_lane SDC_MODE=func CHECK_SDC=tests/cases/aeq_lane_func_port_renamed.sdc, after make views.

# CLOCKS
# The divided clocks are single clk_core pulses passed by the hub gates, so they stay high for half a clk_core period.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_div2 -period 1882 -waveform {0 470.5} [get_ports clk_div2]
create_clock -name clk_div4 -period 3764 -waveform {0 470.5} [get_ports clk_div4]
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

# PORTS

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_* smp_* tap_data* mtx_data* ring_in_* lane_id* test_mode scan_en scan_in*}]
# write_timing_model would count a clock driver into every arc, so the session that writes the lane's views sets ::abstract_view to leave them out.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_div2 clk_div4 clk_ring}]
set_load 10 [all_outputs]
set_load 5 [get_ports ring_out_*]

# SAMPLES AND SYMBOLS
# The clock trees are built, so every clock is propagated.
set_propagated_clock [get_clocks {clk_core clk_div2 clk_div4 clk_ring}]
# Reference for clk_core: u_butterfly.product_real[0][17]$_DFF_P_/CLK, clock arrival 166.3 ps at SS against a register mean of 166.3 ps.
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 376 [get_ports smp_*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports smp_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 423 [get_ports sym_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports sym_*]

# CAPTURE COPIES
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 470.5 [get_ports cap_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports cap_*]

# TAPS AND GRADIENTS
# Reference for clk_div2: u_taps.tap_coefficients[80]$_SDFF_PN0_/CLK, clock arrival 159.3 ps at SS against a register mean of 159.3 ps.
set_input_delay -clock clk_div2 -reference_pin [get_pins {u_taps.tap_coefficients[80]$_SDFF_PN0_/CLK}] -max 941 [get_ports tap_data*]
set_input_delay -clock clk_div2 -reference_pin [get_pins {u_taps.tap_coefficients[80]$_SDFF_PN0_/CLK}] -min 0 [get_ports tap_data*]
set_output_delay -clock clk_div2 -reference_pin [get_pins {u_taps.tap_coefficients[80]$_SDFF_PN0_/CLK}] -max 941 [get_ports grad_data*]
set_output_delay -clock clk_div2 -reference_pin [get_pins {u_taps.tap_coefficients[80]$_SDFF_PN0_/CLK}] -min 0 [get_ports grad_data*]

# MATRIX AND NPCA SAMPLES
# The top feeds npca_data straight into its h = P*g stage, so the lane keeps a quarter of the cycle.
# Reference for clk_div4: u_matrix.matrix_coefficients[41]$_SDFF_PN0_/CLK, clock arrival 168.9 ps at SS against a register mean of 168.9 ps.
set_input_delay -clock clk_div4 -reference_pin [get_pins {u_matrix.matrix_coefficients[41]$_SDFF_PN0_/CLK}] -max 1882 [get_ports mtx_data*]
set_input_delay -clock clk_div4 -reference_pin [get_pins {u_matrix.matrix_coefficients[41]$_SDFF_PN0_/CLK}] -min 0 [get_ports mtx_data*]
set_output_delay -clock clk_div4 -reference_pin [get_pins {u_matrix.matrix_coefficients[41]$_SDFF_PN0_/CLK}] -max 2823 [get_ports npca_*]
set_output_delay -clock clk_div4 -reference_pin [get_pins {u_matrix.matrix_coefficients[41]$_SDFF_PN0_/CLK}] -min 0 [get_ports npca_*]

# RESETS AND LANE NUMBER
# Both resets come from top registers and also enter the other domain's synchronizers, which the crossing bound of one clk_core period covers, so they get the sample budget.
# lane_id is a different constant in each lane and is read on both sides, so it is timed as a core input and not held by case analysis.
# Reference for clk_ring: u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK, clock arrival 101.8 ps at SS against a register mean of 101.8 ps.
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 376 [get_ports {rst_core_n lane_id*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports {rst_core_n lane_id*}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -max 376 [get_ports rst_ring]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -min 0 [get_ports rst_ring]

# RING
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -max 5000 [get_ports ring_in_*]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -min 0 [get_ports ring_in_*]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -max 5000 [get_ports ring_out_*]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -min 0 [get_ports ring_out_*]

# SCAN CHAINS
# Chains 0 to 4 hold clk_core and its divided clocks, chain 5 clk_ring.
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 470.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -max 470.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_butterfly.product_real[0][17]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -max 5000 [get_ports {scan_in[5]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -min 0 [get_ports {scan_in[5]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -max 5000 [get_ports {scan_out[5]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_ring_node.u_frame.ring_out_data[0]$_SDFFE_PN0P_/CLK}] -min 0 [get_ports {scan_out[5]}]

# RING CROSSINGS
# Ring and core logic meet only in two-flop synchronizers and toggle handshakes, so each crossing is bounded to one clk_core period without clock latency and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_div2 clk_div4}]
# Same bound from the core side into the ring synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_div2 clk_div4}]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_ring]
