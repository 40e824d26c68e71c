# Damaged copy of the top's functional constraints as flow/write_sdc.tcl writes them on the sixth attempt's final database, with the clk_div2 gate's output pin named GCLK_N.
# flow/check_views.tcl must fail on it: LEVEL_BUILD=build/aeq_top SDC_MODE=func CHECK_SDC=tests/cases/aeq_top_func_pin_renamed.sdc, after make views.

# CLOCKS
# The hub gates pass every second and every fourth clk_core pulse, so the divided clocks rise with clk_core and stay high for half a clk_core period.
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins u_clocking.u_hub.u_gate_div2.u_icg/GCLK_N]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [get_pins u_clocking.u_hub.u_gate_div4.u_icg/GCLK]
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
set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# TEST CONTROLS
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the divider bypass and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

# PORTS

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring rst_* smp_* ring_in_* test_mode scan_en scan_in*}]
set_load 10 [all_outputs]
set_load 5 [get_ports ring_out_*]

# SAMPLES AND SYMBOLS
# Core ports count from the mean arrival at the registers of the clk_core tree. In shift mode the hub gate's output is a
# clock of its own (clk_core_hub), and clk_core keeps only the hub's few registers on the pin, 470 ps ahead of the tree,
# so the shift mode file names clk_core_hub as the reference.
# The clock trees are built, so every clock is propagated.
set_propagated_clock [get_clocks {clk_core clk_div2 clk_div4 clk_ring}]
# Reference for clk_core: u_capture.word_stamp[23]$_DFF_P_/CLK, clock arrival 599.7 ps at SS against a register mean of 599.7 ps.
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 376 [get_ports smp_*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports smp_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 423 [get_ports sym_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports sym_*]

# RESETS
# Both reset pins are asynchronous. A zero delay on their own clock makes every path from them visible, and the mode file bounds those paths like a crossing.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# RING
# Reference for clk_ring: u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK, clock arrival 607.0 ps at SS against a register mean of 608.5 ps.
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 5000 [get_ports ring_in_*]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports ring_in_*]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 5000 [get_ports ring_out_*]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports ring_out_*]

# SCAN CHAINS
# Lane k has chains 6k to 6k+4 on the core clocks and 6k+5 on clk_ring. The top's own chains are 24 to 30 on the core clocks and 31 on clk_ring.
# In the functional mode the chains carry no data, since scan_en is low, so their pins get a tenth of a clk_core cycle
# outside the block and the path from the far end of the die the rest. The shift mode file sets its own budgets first.
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[0]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[1]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[1]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[1]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[2]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[2]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[2]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[2]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[3]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[3]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[3]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[3]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[4]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[4]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[4]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_in[5]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_in[5]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_out[5]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[5]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[6]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[6]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[6]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[6]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[8]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[8]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[8]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[9]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[9]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[9]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[9]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[10]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[10]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[10]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[10]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_in[11]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_in[11]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_out[11]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[11]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[12]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[12]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[12]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[12]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[13]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[13]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[13]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[13]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[14]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[14]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[14]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[14]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[15]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[15]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[15]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[16]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[16]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[16]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[16]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_in[17]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_in[17]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_out[17]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[17]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[18]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[18]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[18]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[18]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[19]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[19]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[19]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[19]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[20]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[20]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[20]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[20]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[21]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[21]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[21]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[21]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[22]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[22]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[22]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[22]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_in[23]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_in[23]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_out[23]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[23]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[24]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[24]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[24]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[24]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[25]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[25]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[25]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[25]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[26]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[26]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[26]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[26]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[27]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[27]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[27]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[27]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[28]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[28]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[28]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[28]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[29]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[29]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[29]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[29]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_in[30]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[30]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -max 94.1 [get_ports {scan_out[30]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_capture.word_stamp[23]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[30]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_in[31]}]
set_input_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_in[31]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -max 94.1 [get_ports {scan_out[31]}]
set_output_delay -clock clk_ring -reference_pin [get_pins {u_clocking.u_ring_reset_sync.second_stage$_DFF_PN0_/CLK}] -min 0 [get_ports {scan_out[31]}]

# RING CROSSINGS
# Ring and core logic meet only in two-flop synchronizers and toggle handshakes, so each crossing is bounded to one clk_core period without clock latency and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_div2 clk_div4}]
# Same bound from the core side into the ring synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_div2 clk_div4}]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks clk_ring]

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and reach only the reset synchronizers, so they get the same bound as a crossing.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold is not checked from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
