source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_* smp_* tap_data* mtx_data* div_phase* ring_in_* lane_id* test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
set_load 10 [all_outputs]
set_load 5 [get_ports ring_out_*]

# SAMPLES AND SYMBOLS
# Core ports count from the mean arrival at the registers of the clk_core tree. In shift mode the root gate's output is a
# clock of its own (clk_core_lane), and clk_core keeps only the root registers on the pin, so the shift mode file names
# clk_core_lane as the reference.
if {![info exists core_reference]} {
  set core_reference clk_core
}
set core_timing [at_mean_arrival $core_reference]
set_input_delay {*}$core_timing -max 376 [get_ports smp_*]
set_input_delay {*}$core_timing -min 0 [get_ports smp_*]
set_output_delay {*}$core_timing -max 423 [get_ports sym_*]
set_output_delay {*}$core_timing -min 0 [get_ports sym_*]

# CAPTURE COPIES
set core_period [get_property [get_clocks clk_core] period]
set_output_delay {*}$core_timing -max [expr {0.5 * $core_period}] [get_ports cap_*]
set_output_delay {*}$core_timing -min 0 [get_ports cap_*]

# TAPS AND GRADIENTS
set div2_timing [at_mean_arrival clk_div2]
# The divided clocks are generated inside the lane, and a session with ideal clocks reads their period as 0, so their
# periods are taken from clk_core's.
set div2_period [expr {2 * $core_period}]
set_input_delay {*}$div2_timing -max [expr {0.5 * $div2_period}] [get_ports tap_data*]
set_input_delay {*}$div2_timing -min 0 [get_ports tap_data*]
set_output_delay {*}$div2_timing -max [expr {0.5 * $div2_period}] [get_ports grad_data*]
set_output_delay {*}$div2_timing -min 0 [get_ports grad_data*]

# MATRIX AND NPCA SAMPLES
# The lane keeps a quarter of the cycle for npca_, and the top takes it into a register of its own.
set div4_timing [at_mean_arrival clk_div4]
set div4_period [expr {4 * $core_period}]
set_input_delay {*}$div4_timing -max [expr {0.5 * $div4_period}] [get_ports mtx_data*]
set_input_delay {*}$div4_timing -min 0 [get_ports mtx_data*]
set_output_delay {*}$div4_timing -max [expr {0.75 * $div4_period}] [get_ports npca_*]
set_output_delay {*}$div4_timing -min 0 [get_ports npca_*]

# DIVIDER PHASE
# div_phase comes from a register on the top's clk_core tree and goes to one register on the lane's tree.
set_input_delay {*}$core_timing -max [expr {0.5 * $core_period}] [get_ports div_phase*]
set_input_delay {*}$core_timing -min 0 [get_ports div_phase*]

# RESETS AND LANE NUMBER
# Both resets come from top registers and also enter the other domain's synchronizers, which the crossing bound of one clk_core period covers, so they get the sample budget.
# lane_id is a different constant in each lane and is read on both sides, so it is timed as a core input and not held by case analysis.
set ring_timing [at_mean_arrival clk_ring]
set_input_delay {*}$core_timing -max 376 [get_ports {rst_core_n lane_id*}]
set_input_delay {*}$core_timing -min 0 [get_ports {rst_core_n lane_id*}]
set_input_delay {*}$ring_timing -max 376 [get_ports rst_ring_n]
set_input_delay {*}$ring_timing -min 0 [get_ports rst_ring_n]

# RING
set_input_delay {*}$ring_timing -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_timing -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_timing -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_timing -min 0 [get_ports ring_out_*]

# SCAN CHAINS
# Chains 0 to 4 hold clk_core and its divided clocks, chain 5 clk_ring.
set_input_delay {*}$core_timing -max [expr {0.5 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_timing -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_timing -max [expr {0.5 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_timing -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set ring_period [get_property [get_clocks clk_ring] period]
set_input_delay {*}$ring_timing -max [expr {0.5 * $ring_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$ring_timing -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_timing -max [expr {0.5 * $ring_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$ring_timing -min 0 [get_ports {scan_out[5]}]
