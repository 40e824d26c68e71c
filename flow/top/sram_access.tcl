source flow/asap7.tcl
set build $::env(LEVEL_BUILD)
set orientation [expr {[info exists ::env(ORIENTATION)] ? $::env(ORIENTATION) : "R0"}]

# DESIGN
# One capture SRAM with pins wired from both ends and the middle of its pin edge, so that every part of the edge is tried.
set netlist [open $build/sram_access.v w]
puts $netlist {module sram_access (
  input clk, input ce, input we,
  input [7:0] addr, input [3:0] data_in, output [3:0] data_out
);
  wire [127:0] write_data;
  wire [127:0] read_data;
  assign write_data[0] = data_in[0];
  assign write_data[63] = data_in[1];
  assign write_data[64] = data_in[2];
  assign write_data[127] = data_in[3];
  assign data_out = {read_data[127], read_data[64], read_data[63], read_data[0]};
  fakeram_256x128 u_ram (
    .clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(write_data), .rd_out(read_data)
  );
endmodule}
close $netlist

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $build/sram_access.v
link_design sram_access
set block [ord::get_db_block]

# FLOORPLAN
# The SRAM sits about 20 um in from every edge, on a 0.192 um grid that puts its M4 pins on M4 tracks, and the ports go on the edge that faces its pins.
set ram [$block findInst u_ram]
set master [$ram getMaster]
set ram_width [expr {[$master getWidth] / 1000.0}]
set ram_height [expr {[$master getHeight] / 1000.0}]
if {$orientation in {R0 R180 MX MY}} {
  set die [list 0 0 [expr {$ram_width + 40}] [expr {$ram_height + 40}]]
} else {
  set die [list 0 0 [expr {$ram_height + 40}] [expr {$ram_width + 40}]]
}
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source $platform_dir/openRoad/make_tracks.tcl
$ram setOrient $orientation
set origin [expr {round(20 / 0.192) * 192}]
$ram setLocation $origin $origin
$ram setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
puts "sram: fakeram_256x128 $orientation at ([expr {$origin / 1000.0}], [expr {$origin / 1000.0}]), die [lindex $die 2] x [lindex $die 3] um"

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
if {[catch {detailed_route -output_drc $build/sram_access_drc_$orientation.rpt -verbose 1} message]} {
  puts "sram: $orientation not routed: $message"
} else {
  puts "sram: $orientation routed with [detailed_route_num_drvs] violations"
}
write_db $build/sram_access_$orientation.odb
