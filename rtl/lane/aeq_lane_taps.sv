// The lane's register of the broadcast taps.
module aeq_lane_taps
  import aeq_pkg::*;
(
  input  logic                          clk_div2,
  input  logic                          rst_div2_n,
  input  logic [TAP_BUS_BITS-1:0]       tap_data,
  output logic [TAP_BUS_BITS-1:0]       tap_coefficients
);

  // Centre tap at 1.0 in I on both polarizations, every other tap 0.
  localparam logic [TAP_BUS_BITS-1:0] RESET_TAPS = TAP_BUS_BITS'({16'h0040, 16'h0040}) << (32 * CENTRE_TAP);

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n)
      tap_coefficients <= RESET_TAPS;
    else
      tap_coefficients <= tap_data;
  end

endmodule
