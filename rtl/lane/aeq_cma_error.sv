// Constant-modulus error of each symbol and its product with E_mid.
module aeq_cma_error
  import aeq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [4*EMID_BITS-1:0]        emid_data,
  input  logic                          symbol_valid,     // valid of the symbol in the E_out register
  output logic [4*EMID_BITS-1:0]        emid_delayed,     // E_mid of the symbol in the E_out register
  output logic [4*GE_BITS-1:0]          ge_data,          // X I, X Q, Y I, Y Q from bit 0
  output logic                          ge_valid
);

  localparam int POWER_BITS = 2 * EMID_BITS;
  localparam int DIFFERENCE_BITS = POWER_BITS + 3;
  localparam int ERROR_ROUND_SHIFT = 4;
  localparam logic signed [DIFFERENCE_BITS-1:0] RADIUS_PLUS_HALF =
    DIFFERENCE_BITS'(CMA_RADIUS_Q14 + 2**(ERROR_ROUND_SHIFT-1));
  localparam logic signed [DIFFERENCE_BITS-1:0] ERROR_MIN = -DIFFERENCE_BITS'(2**(ERROR_BITS-1));
  localparam int GE_PRODUCT_BITS = ERROR_BITS + EMID_BITS;
  localparam int GE_ROUND_SHIFT = 7;
  localparam logic signed [GE_PRODUCT_BITS-1:0] GE_ROUND_HALF = GE_PRODUCT_BITS'(2**(GE_ROUND_SHIFT-1));
  localparam logic signed [GE_PRODUCT_BITS-1:0] GE_MAX = GE_PRODUCT_BITS'(2**(GE_BITS-1) - 1);
  localparam logic signed [GE_PRODUCT_BITS-1:0] GE_MIN = -GE_PRODUCT_BITS'(2**(GE_BITS-1));

  logic [POWER_BITS-1:0] power [2];
  logic [4*EMID_BITS-1:0] emid_power_stage;
  logic signed [ERROR_BITS-1:0] error;
  logic signed [DIFFERENCE_BITS-1:0] error_rounded;

  // POWER TERMS
  for (genvar p = 0; p < 2; p++) begin : g_power
    logic signed [EMID_BITS-1:0] emid_real;
    logic signed [EMID_BITS-1:0] emid_imag;
    logic signed [POWER_BITS-1:0] square_real;
    logic signed [POWER_BITS-1:0] square_imag;

    assign emid_real = emid_data[EMID_BITS*2*p +: EMID_BITS];
    assign emid_imag = emid_data[EMID_BITS*(2*p+1) +: EMID_BITS];
    assign square_real = emid_real * emid_real;
    assign square_imag = emid_imag * emid_imag;

    always_ff @(posedge clk_core)
      power[p] <= square_real + square_imag;
  end

  always_ff @(posedge clk_core) begin
    emid_power_stage <= emid_data;
  end

  // ERROR
  // p is never negative, so only the lower limit of the clamp can be reached.
  assign error_rounded = (RADIUS_PLUS_HALF - signed'({3'b000, power[0]}) - signed'({3'b000, power[1]}))
                         >>> ERROR_ROUND_SHIFT;

  always_ff @(posedge clk_core) begin
    error <= (error_rounded < ERROR_MIN) ? ERROR_MIN[ERROR_BITS-1:0] : error_rounded[ERROR_BITS-1:0];
    emid_delayed <= emid_power_stage;
  end

  // ERROR TIMES E_MID
  for (genvar j = 0; j < 4; j++) begin : g_ge
    logic signed [EMID_BITS-1:0] emid_component;
    logic signed [GE_PRODUCT_BITS-1:0] rounded;
    logic signed [GE_BITS-1:0] limited;

    assign emid_component = emid_delayed[EMID_BITS*j +: EMID_BITS];
    assign rounded = (error * emid_component + GE_ROUND_HALF) >>> GE_ROUND_SHIFT;
    assign limited = (rounded > GE_MAX) ? GE_MAX[GE_BITS-1:0]
                   : (rounded < GE_MIN) ? GE_MIN[GE_BITS-1:0]
                   : rounded[GE_BITS-1:0];

    always_ff @(posedge clk_core)
      ge_data[GE_BITS*j +: GE_BITS] <= limited;
  end

  // VALID
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      ge_valid <= 1'b0;
    else
      ge_valid <= symbol_valid;
  end

endmodule
