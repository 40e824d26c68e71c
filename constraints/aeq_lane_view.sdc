# CLOCKS
# The lane's timing view is written from these constraints. write_timing_model gives no arc to a port whose registers
# take a generated clock, so clk_core runs through the root gates here and every core port gets its arcs against the
# clk_core pin, with the gate and tree of its own clock in them. Clock ports take no driver, since write_timing_model
# would count it into every arc.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The view is the functional mode's: scan_en low and the divider bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_* smp_* tap_data* mtx_data* div_phase* ring_in_* lane_id* test_mode scan_en scan_in*}]
set_load 10 [all_outputs]
set_load 5 [get_ports ring_out_*]
