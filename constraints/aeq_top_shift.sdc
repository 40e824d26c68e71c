# CLOCKS
# test_mode holds the test enable of every hub gate high, and OpenSTA passes no rising edge through a gate held open that
# way, so each gate output gets its own copy of the shift clock. OpenSTA starts such a copy at the gate with no source
# latency, since the gate passes no edge from clk_core.
# Flat timing lists the lanes in flat_lanes. Copies would there start the lanes' gates some 300 ps ahead of the trunk
# that feeds them, so flat timing makes no copies: test_mode is held high on every load but the gates' test enables
# (TEST CONTROLS below), the gates pass clk_core, and every register is timed on clk_core through its real tree, as the
# bypass makes it in shift.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
if {[info exists flat_lanes]} {
  set core_clocks {clk_core}
} else {
  create_generated_clock -name clk_core_hub -source [get_ports clk_core] -master_clock clk_core -divide_by 1 \
    -combinational [get_pins {u_clocking.u_hub.u_gate_core.u_icg/GCLK}]
  create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -combinational \
    [get_pins {u_clocking.u_hub.u_gate_div2.u_icg/GCLK}]
  create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -combinational \
    [get_pins {u_clocking.u_hub.u_gate_div4.u_icg/GCLK}]
  set core_clocks {clk_core clk_core_hub clk_div2 clk_div4}
}
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]

set_clock_uncertainty -setup 300 [all_clocks]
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
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode runs with the divider and reset bypass on. In flat timing the gates' test enables are left out, and the
# value is set on every other load of test_mode, found through its buffers and the lanes' ports.
if {[info exists flat_lanes]} {
  proc test_mode_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      if {![$inst is_leaf]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {[llength $inner] != 1} {
          error "shift: no net inside [get_full_name $pin]"
        }
        set loads [concat $loads [test_mode_loads $inner]]
      } elseif {[string match BUF* [get_name [$inst cell]]]} {
        set loads [concat $loads [test_mode_loads [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]]
      } elseif {![string match ICG* [get_name [$inst cell]]] || [get_name [$pin port]] ne "SE"} {
        lappend loads $pin
      }
    }
    return $loads
  }
  set_case_analysis 1 [test_mode_loads [get_nets test_mode]]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# PORTS
# Shift gives the scan pins the same budgets as the sample and symbol pins, counted from the register tree's clock.
set core_reference [expr {[info exists flat_lanes] ? "clk_core" : "clk_core_hub"}]
set scan_input_delay 376
set scan_output_delay 423
source [file join [file dirname [info script]] aeq_top_ports.sdc]

# RING CROSSINGS
# Ring and core logic meet only in two-flop synchronizers and toggle handshakes, so each crossing is bounded to one clk_core period without clock latency and has no hold check.
set core_clocks [get_clocks $core_clocks]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
# Same bound from the core side into the ring synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
# Hold is not checked across the asynchronous boundary.
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and, with the reset bypass on, drive the domain resets directly, so they get the same bound as a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold is not checked from an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
