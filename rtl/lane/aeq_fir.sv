// T/2-spaced complex FIR of each polarization, one output per beat.
module aeq_fir
  import aeq_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic [2*TAPS*2*SAMPLE_BITS-1:0]    window_data,
  input  logic                               window_valid,
  input  logic [TAP_BUS_BITS-1:0]            tap_coefficients,
  output logic [4*EMID_BITS-1:0]             emid_data,     // X I, X Q, Y I, Y Q from bit 0
  output logic                               emid_valid
);

  localparam int IQ_BITS = 2 * SAMPLE_BITS;
  localparam int PRODUCT_BITS = TAP_BITS + SAMPLE_BITS + 1;
  localparam int FIRST_GROUP_TAPS = (TAPS + 1) / 2;
  localparam int PARTIAL_BITS = PRODUCT_BITS + $clog2(FIRST_GROUP_TAPS);
  localparam int SUM_BITS = PARTIAL_BITS + 1;
  localparam int ROUND_SHIFT = 4;
  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(2**(ROUND_SHIFT-1));
  localparam logic signed [SUM_BITS-1:0] EMID_MAX = SUM_BITS'(2**(EMID_BITS-1) - 1);
  localparam logic signed [SUM_BITS-1:0] EMID_MIN = -SUM_BITS'(2**(EMID_BITS-1));

  logic signed [PRODUCT_BITS-1:0] product_real [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] product_imag [2][TAPS];
  logic signed [PARTIAL_BITS-1:0] partial_next [2][2][2];   // polarization, I/Q, group
  logic signed [PARTIAL_BITS-1:0] partial [2][2][2];
  logic valid_products;
  logic valid_partial;

  // PRODUCTS
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      logic signed [TAP_BITS-1:0] tap_real;
      logic signed [TAP_BITS-1:0] tap_imag;
      logic signed [SAMPLE_BITS-1:0] sample_real;
      logic signed [SAMPLE_BITS-1:0] sample_imag;

      assign tap_real = tap_coefficients[32*i + 16*p +: TAP_BITS];
      assign tap_imag = tap_coefficients[32*i + 16*p + TAP_BITS +: TAP_BITS];
      assign sample_real = window_data[IQ_BITS*(TAPS*p+i) +: SAMPLE_BITS];
      assign sample_imag = window_data[IQ_BITS*(TAPS*p+i) + SAMPLE_BITS +: SAMPLE_BITS];

      always_ff @(posedge clk_core) begin
        product_real[p][i] <= tap_real * sample_real - tap_imag * sample_imag;
        product_imag[p][i] <= tap_real * sample_imag + tap_imag * sample_real;
      end
    end
  end

  // PARTIAL SUMS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 2; g++) begin
        partial_next[p][0][g] = '0;
        partial_next[p][1][g] = '0;
      end
      for (int i = 0; i < TAPS; i++) begin
        logic group;
        group = (i >= FIRST_GROUP_TAPS);
        partial_next[p][0][group] = partial_next[p][0][group] + PARTIAL_BITS'(product_real[p][i]);
        partial_next[p][1][group] = partial_next[p][1][group] + PARTIAL_BITS'(product_imag[p][i]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        for (int g = 0; g < 2; g++)
          partial[p][c][g] <= partial_next[p][c][g];
      end
    end
  end

  // E_MID
  for (genvar p = 0; p < 2; p++) begin : g_emid_polarization
    for (genvar c = 0; c < 2; c++) begin : g_emid_component
      logic signed [SUM_BITS-1:0] rounded;
      logic signed [EMID_BITS-1:0] limited;

      assign rounded = (partial[p][c][0] + partial[p][c][1] + ROUND_HALF) >>> ROUND_SHIFT;
      assign limited = (rounded > EMID_MAX) ? EMID_MAX[EMID_BITS-1:0]
                     : (rounded < EMID_MIN) ? EMID_MIN[EMID_BITS-1:0]
                     : rounded[EMID_BITS-1:0];

      always_ff @(posedge clk_core)
        emid_data[EMID_BITS*(2*p+c) +: EMID_BITS] <= limited;
    end
  end

  // VALID
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_products <= 1'b0;
      valid_partial <= 1'b0;
      emid_valid <= 1'b0;
    end else begin
      valid_products <= window_valid;
      valid_partial <= valid_products;
      emid_valid <= valid_partial;
    end
  end

endmodule
