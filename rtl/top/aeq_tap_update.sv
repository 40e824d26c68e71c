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

    // GRADIENT CAPTURE
    // The capture register takes the four-lane sum as a tree of two additions, which leaves the
    // accumulate stage only the step shift, one addition and the clamp.
    for (genvar half = 0; half < 2; half++) begin : g_pair
      assign pair_sum[half] = SUM_BITS'(signed'(grad_data[(2*half)*GRAD_BUS_BITS + GRAD_BITS*j +: GRAD_BITS]))
                            + SUM_BITS'(signed'(grad_data[(2*half+1)*GRAD_BUS_BITS + GRAD_BITS*j +: GRAD_BITS]));
    end

    always_ff @(posedge clk_div2) begin
      gradient_sum <= pair_sum[0] + pair_sum[1];
    end

    assign scaled_sum = STEP_BITS'(gradient_sum) <<< 8;
    assign step = scaled_sum >>> mu_shift;
    assign total = TOTAL_BITS'(accumulator) + TOTAL_BITS'(step);

    assign overflow = total[TOTAL_BITS-1:TAP_ACC_BITS-1] != {(TOTAL_BITS-TAP_ACC_BITS+1){total[TOTAL_BITS-1]}};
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
