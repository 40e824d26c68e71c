// The lane's register of the broadcast matrix W.
module aeq_lane_matrix
  import aeq_pkg::*;
(
  input  logic                          clk_div4,
  input  logic                          rst_div4_n,
  input  logic [MTX_BUS_BITS-1:0]       mtx_data,
  output logic [MTX_BUS_BITS-1:0]       matrix_coefficients
);

  // w_yy, w_yx, w_xy, w_xx: the identity
  localparam logic [MTX_BUS_BITS-1:0] IDENTITY = {16'h0040, 16'h0000, 16'h0000, 16'h0040};

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n)
      matrix_coefficients <= IDENTITY;
    else
      matrix_coefficients <= mtx_data;
  end

endmodule
