// Wrapper of one capture SRAM, a 256x128 macro on clk_core.
module aeq_sram_capture (
  input  logic         clock,
  input  logic         sram_enable,      // a register on clk_core, low from the first edge of a core reset
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_enable;

  assign macro_enable = chip_enable & sram_enable;

  fakeram_256x128 u_ram (
    .clk     (clock),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
