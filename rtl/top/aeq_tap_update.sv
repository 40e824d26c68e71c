// Four-lane gradient sum and the broadcast tap accumulators on clk_div2.
module aeq_tap_update
  import aeq_pkg::*;
(
  input  logic                           clk_div2,
  input  logic                           rst_div2_n,
  input  logic [3:0]                     mu_shift,
  input  logic [1:0]                     lock_state,
  input  logic [LANES*GRAD_BUS_BITS-1:0] grad_data,      // lane k at k*GRAD_BUS_BITS
  input  logic                           restore_load,
  input  logic [TAP_BUS_BITS-1:0]        restore_taps,
  output logic [TAP_BUS_BITS-1:0]        tap_data
);

  localparam int COMPONENTS = 4 * TAPS;                   // component j = 4i + 2p + c, as on grad_data
  localparam int SUM_BITS = GRAD_BITS + 2;
  localparam int STEP_BITS = SUM_BITS + 8;
  localparam int TOTAL_BITS = STEP_BITS + 1;
  localparam int LOW_BITS = 12;
  localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS;
  localparam int TAP_SHIFT = TAP_ACC_BITS - TAP_BITS;     // broadcast tap = rs(acc, 12)

  logic [3:0]               hold_count;
  logic                     adapt;

  // ADAPTATION HOLD
  // Gradients formed with the old taps still arrive for several cycles after a restore and are dropped.
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      hold_count <= '0;
    end else if (restore_load) begin
      hold_count <= 4'(RESTORE_GRAD_HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign adapt = (lock_state != LOCK_LOST) && (hold_count == '0);

  // ACCUMULATORS
  for (genvar j = 0; j < COMPONENTS; j++) begin : g_component
    localparam bit CENTRE_I = (j == 4 * CENTRE_TAP) || (j == 4 * CENTRE_TAP + 2);
    localparam logic [TAP_ACC_BITS-1:0] RESET_VALUE = CENTRE_I ? (TAP_ACC_BITS'(1) << 18) : '0;   // 1.0 at LSB 2^-18

    logic signed [SUM_BITS-1:0]     gradient_sum;
    logic signed [STEP_BITS-1:0]    scaled_sum;
    logic signed [STEP_BITS-1:0]    step;
    logic signed [TOTAL_BITS-1:0]   total;
    logic                           overflow;
    logic signed [TAP_ACC_BITS-1:0] limited;
    logic signed [TAP_ACC_BITS-1:0] accumulator;

    logic signed [SUM_BITS-1:0]     pair_sum [2];
    logic [LOW_BITS:0]              low_total;
    logic signed [HIGH_BITS-1:0]    high_total [2];
    logic [1:0]                     high_overflow;
    logic                           carry;

    // GRADIENT CAPTURE
    // The capture register takes the four-lane sum already shifted by the step, formed as a tree of
    // two additions and the shifter, which leaves the accumulate stage one addition and the clamp.
    for (genvar half = 0; half < 2; half++) begin : g_pair
      assign pair_sum[half] = SUM_BITS'(signed'(grad_data[(2*half)*GRAD_BUS_BITS + GRAD_BITS*j +: GRAD_BITS]))
                            + SUM_BITS'(signed'(grad_data[(2*half+1)*GRAD_BUS_BITS + GRAD_BITS*j +: GRAD_BITS]));
    end

    assign gradient_sum = pair_sum[0] + pair_sum[1];
    assign scaled_sum = STEP_BITS'(gradient_sum) <<< 8;

    always_ff @(posedge clk_div2) begin
      step <= scaled_sum >>> mu_shift;
    end

    // ACCUMULATE
    // Carry select: both upper halves and their overflow are formed while the lower half adds, so
    // the carry chain is half as long as the accumulator.
    assign low_total = {1'b0, accumulator[LOW_BITS-1:0]} + {1'b0, step[LOW_BITS-1:0]};
    assign carry = low_total[LOW_BITS];

    for (genvar c = 0; c < 2; c++) begin : g_high
      assign high_total[c] = HIGH_BITS'(accumulator >>> LOW_BITS) + HIGH_BITS'(step >>> LOW_BITS) + HIGH_BITS'(c);
      assign high_overflow[c] = high_total[c][HIGH_BITS-1:TAP_ACC_BITS-1-LOW_BITS]
                             != {(TOTAL_BITS-TAP_ACC_BITS+1){high_total[c][HIGH_BITS-1]}};
    end

    assign total = {high_total[carry], low_total[LOW_BITS-1:0]};
    assign overflow = high_overflow[carry];
    assign limited = overflow ? {total[TOTAL_BITS-1], {(TAP_ACC_BITS-1){~total[TOTAL_BITS-1]}}} : total[TAP_ACC_BITS-1:0];

    always_ff @(posedge clk_div2) begin
      if (!rst_div2_n) begin
        accumulator <= RESET_VALUE;
      end else if (restore_load) begin
        accumulator <= {restore_taps[TAP_BITS*j +: TAP_BITS], {TAP_SHIFT{1'b0}}};
      end else if (adapt) begin
        accumulator <= limited;
      end
    end

    assign tap_data[TAP_BITS*j +: TAP_BITS] = accumulator[TAP_ACC_BITS-1 -: TAP_BITS];
  end

endmodule
