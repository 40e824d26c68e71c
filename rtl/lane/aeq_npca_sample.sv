// Sample of one symbol for the matrix update, taken on every clk_div4 edge.
module aeq_npca_sample
  import aeq_pkg::*;
(
  input  logic                          clk_div4,
  input  logic                          rst_div4_n,
  input  logic [LANE_SYM_BITS-1:0]      sym_data,
  input  logic                          sym_valid,
  input  logic [4*EMID_BITS-1:0]        emid_data,    // E_mid of the symbol in sym_data
  output logic [NPCA_BUS_BITS-1:0]      npca_data,
  output logic                          npca_valid
);

  always_ff @(posedge clk_div4) begin
    npca_data <= {sym_data, emid_data};
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n)
      npca_valid <= 1'b0;
    else
      npca_valid <= sym_valid;
  end

endmodule
