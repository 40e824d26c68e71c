// Butterfly E_out = W * E_mid, rounded and saturated to the output symbol.
module aeq_butterfly
  import aeq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [4*EMID_BITS-1:0]        emid_data,
  input  logic                          emid_valid,
  input  logic [MTX_BUS_BITS-1:0]       matrix_coefficients,
  output logic [LANE_SYM_BITS-1:0]      sym_data,
  output logic                          sym_valid,
  output logic                          sym_saturated   // a component of this symbol was clamped
);

  localparam int PRODUCT_BITS = WEIGHT_BITS + EMID_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int ROUND_SHIFT = 7;
  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(2**(ROUND_SHIFT-1));
  localparam logic signed [SUM_BITS-1:0] SYMBOL_MAX = SUM_BITS'(2**(SYMBOL_BITS-1) - 1);
  localparam logic signed [SUM_BITS-1:0] SYMBOL_MIN = -SUM_BITS'(2**(SYMBOL_BITS-1));

  logic signed [PRODUCT_BITS-1:0] product_real [2][2];   // output, source polarization
  logic signed [PRODUCT_BITS-1:0] product_imag [2][2];
  logic [3:0] clamped;
  logic valid_products;

  // PRODUCTS
  for (genvar o = 0; o < 2; o++) begin : g_output
    for (genvar s = 0; s < 2; s++) begin : g_source
      logic signed [WEIGHT_BITS-1:0] weight_real;
      logic signed [WEIGHT_BITS-1:0] weight_imag;
      logic signed [EMID_BITS-1:0] emid_real;
      logic signed [EMID_BITS-1:0] emid_imag;

      assign weight_real = matrix_coefficients[32*o + 16*s +: WEIGHT_BITS];
      assign weight_imag = matrix_coefficients[32*o + 16*s + WEIGHT_BITS +: WEIGHT_BITS];
      assign emid_real = emid_data[EMID_BITS*2*s +: EMID_BITS];
      assign emid_imag = emid_data[EMID_BITS*(2*s+1) +: EMID_BITS];

      always_ff @(posedge clk_core) begin
        product_real[o][s] <= weight_real * emid_real - weight_imag * emid_imag;
        product_imag[o][s] <= weight_real * emid_imag + weight_imag * emid_real;
      end
    end
  end

  // E_OUT
  for (genvar o = 0; o < 2; o++) begin : g_symbol_polarization
    for (genvar c = 0; c < 2; c++) begin : g_symbol_component
      logic signed [SUM_BITS-1:0] rounded;
      logic signed [SYMBOL_BITS-1:0] limited;

      if (c == 0) begin : g_real
        assign rounded = (product_real[o][0] + product_real[o][1] + ROUND_HALF) >>> ROUND_SHIFT;
      end else begin : g_imag
        assign rounded = (product_imag[o][0] + product_imag[o][1] + ROUND_HALF) >>> ROUND_SHIFT;
      end
      assign clamped[2*o+c] = (rounded > SYMBOL_MAX) || (rounded < SYMBOL_MIN);
      assign limited = (rounded > SYMBOL_MAX) ? SYMBOL_MAX[SYMBOL_BITS-1:0]
                     : (rounded < SYMBOL_MIN) ? SYMBOL_MIN[SYMBOL_BITS-1:0]
                     : rounded[SYMBOL_BITS-1:0];

      always_ff @(posedge clk_core)
        sym_data[16*o + SYMBOL_BITS*c +: SYMBOL_BITS] <= limited;
    end
  end

  always_ff @(posedge clk_core) begin
    sym_saturated <= |clamped;
  end

  // VALID
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_products <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      valid_products <= emid_valid;
      sym_valid <= valid_products;
    end
  end

endmodule
