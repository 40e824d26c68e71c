// Sign-data gradient terms and their pair sums on clk_div2.
module aeq_gradient
  import aeq_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               clk_div2,
  input  logic [2*TAPS*2*SAMPLE_BITS-1:0]    window_data,
  input  logic [4*GE_BITS-1:0]               ge_data,
  input  logic                               ge_valid,
  output logic [GRAD_BUS_BITS-1:0]           grad_data
);

  localparam int IQ_BITS = 2 * SAMPLE_BITS;
  localparam int SIGN_STAGES = 6;
  localparam int TERMS = 4 * TAPS;
  localparam logic signed [TERM_BITS:0] TERM_MAX = (TERM_BITS+1)'(2**(TERM_BITS-1) - 1);

  logic [2*TAPS*2-1:0] sign_window;                 // negative flags of I and Q, window sample k of p at 2*(TAPS*p+k)
  logic [2*TAPS*2-1:0] sign_stage [SIGN_STAGES];    // 0 is registered with the filter products
  logic signed [TERM_BITS-1:0] term_next [TERMS];
  logic signed [TERM_BITS-1:0] term [TERMS];
  logic signed [TERM_BITS-1:0] term_previous [TERMS];

  // SAMPLE SIGNS
  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar k = 0; k < TAPS; k++) begin : g_sample
      assign sign_window[2*(TAPS*p+k)] = window_data[IQ_BITS*(TAPS*p+k) + SAMPLE_BITS - 1];
      assign sign_window[2*(TAPS*p+k)+1] = window_data[IQ_BITS*(TAPS*p+k) + IQ_BITS - 1];
    end
  end

  always_ff @(posedge clk_core) begin
    sign_stage[0] <= sign_window;
    for (int s = 1; s < SIGN_STAGES; s++)
      sign_stage[s] <= sign_stage[s-1];
  end

  // TERMS
  // A term can reach +4096 (both ge components at -2048 against negative signs), one above the
  // 13-bit range, so it is clamped to keep the pair sum inside its 14 bits.
  for (genvar p = 0; p < 2; p++) begin : g_term_polarization
    logic signed [TERM_BITS:0] ge_real;
    logic signed [TERM_BITS:0] ge_imag;

    assign ge_real = (TERM_BITS+1)'(signed'(ge_data[GE_BITS*2*p +: GE_BITS]));
    assign ge_imag = (TERM_BITS+1)'(signed'(ge_data[GE_BITS*(2*p+1) +: GE_BITS]));

    for (genvar i = 0; i < TAPS; i++) begin : g_term_tap
      logic negative_real;
      logic negative_imag;
      logic signed [TERM_BITS:0] signed_real;
      logic signed [TERM_BITS:0] signed_imag;
      logic signed [TERM_BITS:0] crossed_real;
      logic signed [TERM_BITS:0] crossed_imag;
      logic signed [TERM_BITS:0] sum_real;
      logic signed [TERM_BITS:0] sum_imag;

      assign negative_real = sign_stage[SIGN_STAGES-1][2*(TAPS*p+i)];
      assign negative_imag = sign_stage[SIGN_STAGES-1][2*(TAPS*p+i)+1];
      assign signed_real = negative_real ? -ge_real : ge_real;
      assign signed_imag = negative_real ? -ge_imag : ge_imag;
      assign crossed_real = negative_imag ? -ge_real : ge_real;
      assign crossed_imag = negative_imag ? -ge_imag : ge_imag;
      assign sum_real = signed_real + crossed_imag;
      assign sum_imag = signed_imag - crossed_real;

      assign term_next[4*i+2*p] = (sum_real > TERM_MAX) ? TERM_MAX[TERM_BITS-1:0] : sum_real[TERM_BITS-1:0];
      assign term_next[4*i+2*p+1] = (sum_imag > TERM_MAX) ? TERM_MAX[TERM_BITS-1:0] : sum_imag[TERM_BITS-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < TERMS; j++) begin
      if (ge_valid)
        term[j] <= term_next[j];
      else
        term[j] <= '0;
      term_previous[j] <= term[j];
    end
  end

  // PAIR SUMS
  always_ff @(posedge clk_div2) begin
    for (int j = 0; j < TERMS; j++)
      grad_data[GRAD_BITS*j +: GRAD_BITS] <= term[j] + term_previous[j];
  end

endmodule
