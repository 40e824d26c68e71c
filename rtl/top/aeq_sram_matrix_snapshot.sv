// Wrapper of the matrix snapshot SRAM, a 128x64 macro on clk_div4.
module aeq_sram_matrix_snapshot (
  input  logic         clock,
  input  logic         sram_enable,      // a register on clk_core, low from the first edge of a core reset
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_enable;

  assign macro_enable = chip_enable & sram_enable;

  fakeram7_128x64 u_ram (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
