// RLS-NPCA update of the shared matrix W on clk_div4, one update per slot.
module aeq_rls
  import aeq_pkg::*;
(
  input  logic                           clk_div4,
  input  logic                           rst_div4_n,
  input  logic [3:0]                     lambda_shift,
  input  logic [3:0]                     update_interval,
  input  logic [15:0]                    lock_threshold,
  input  logic [LANES*NPCA_BUS_BITS-1:0] npca_data,
  input  logic [LANES-1:0]               npca_valid,
  input  logic                           acquire,
  input  logic                           restore,
  input  logic [MTX_BUS_BITS-1:0]        restore_matrix,
  output logic [MTX_BUS_BITS-1:0]        mtx_data,
  output logic [1:0]                     lock_state,
  output logic                           loss_of_lock
);

  // Arrays of complex values are indexed [polarization][part], with part 0 for I and 1 for Q.
  // W is indexed [i][j] for w_ij, and P by its diagonal (P11, P22) and the parts of P12.
  localparam int BIG_LEFT_BITS = RECIP_BITS + 1;
  localparam int BIG_RIGHT_BITS = H_BITS;
  localparam int BIG_PRODUCT_BITS = BIG_LEFT_BITS + BIG_RIGHT_BITS;
  localparam int SMALL_LEFT_BITS = P_BITS;
  localparam int SMALL_RIGHT_BITS = E_BITS;
  localparam int SMALL_PRODUCT_BITS = SMALL_LEFT_BITS + SMALL_RIGHT_BITS;
  localparam int H_SUM_BITS = SMALL_PRODUCT_BITS + 3;
  localparam int PROJECTION_BITS = E_BITS + 1;
  localparam int PROJECTION_SUM_BITS = SMALL_PRODUCT_BITS + 4;
  localparam int Q_SUM_BITS = BIG_PRODUCT_BITS + 2;
  localparam int GAIN_WIDE_BITS = BIG_PRODUCT_BITS - 14 + 1;
  localparam int ERROR_WIDE_BITS = PROJECTION_BITS + 2;
  localparam int WEIGHT_SUM_BITS = SMALL_PRODUCT_BITS + 3;
  localparam int WEIGHT_WIDE_BITS = WEIGHT_SUM_BITS - 10 + 2;
  localparam int INVERSE_SUM_BITS = BIG_PRODUCT_BITS + 3;
  localparam int INVERSE_WIDE_BITS = 26;     // |A| < 2^24 and |P'| < 1.75 |A| + 2
  localparam int DISTANCE_BITS = SYMBOL_BITS + 1;

  localparam logic [D_BITS-1:0] DENOMINATOR_MAX = '1;
  localparam logic signed [W_ACC_BITS-1:0] WEIGHT_ONE = W_ACC_BITS'(2**14);
  localparam logic signed [P_BITS-1:0] INVERSE_DELTA = P_BITS'(P_DELTA);

  // SLOT CONTROL
  logic [3:0] slot_count;
  logic [1:0] slot_lane;
  logic [4:0] slot_count_next;
  logic slot;
  logic start;
  logic [4:0] stage_valid;   // bit n: an update holds the registers of edge s+n
  logic [1:0] inverse_pending;   // bit n: a written update holds its A registers of edge s+5+n
  logic weighting_phase;
  logic gain_phase;
  logic update_phase;
  logic cross_phase;
  logic scale_phase;
  logic write_enable;

  // PIPELINE REGISTERS
  logic signed [TANH_BITS-1:0] activation [2][2];            // g
  logic signed [H_BITS-1:0] numerator [2][2];                // h
  logic signed [EMID_BITS-1:0] emid [2][2];
  logic [D_BITS-1:0] denominator;                            // d
  logic signed [PROJECTION_BITS-1:0] projection [2][2];      // W^H g
  logic [RECIP_BITS-1:0] reciprocal;                         // r
  logic signed [K_BITS-1:0] gain [2][2];                     // K
  logic signed [E_BITS-1:0] error [2][2];                    // e
  logic signed [K_BITS:0] gain_cross_sum [2];                // K I + Q
  logic signed [E_BITS:0] error_cross_difference [2];        // e I - Q
  logic signed [K_BITS-1:0] gain_held [2];                   // K_x for the P12 products
  logic signed [INVERSE_WIDE_BITS-1:0] difference [4];       // A11, A22, A12 I and Q
  logic signed [W_ACC_BITS-1:0] weight [2][2][2];            // W accumulator
  logic signed [P_BITS-1:0] inverse_diagonal [2];            // P11, P22
  logic signed [P_BITS-1:0] inverse_cross [2];               // P12
  logic lock_good;                                           // lock judgement of the update's symbol
  logic signed [2:0] lock_cross [2];                         // z

  // STAGE RESULTS
  logic [NPCA_BUS_BITS-1:0] lane_npca;
  logic signed [TANH_BITS-1:0] activation_next [2][2];
  logic signed [H_BITS-1:0] numerator_next [2][2];
  logic signed [EMID_BITS-1:0] emid_next [2][2];
  logic signed [Q_SUM_BITS-1:0] q_sum;
  logic signed [Q_SUM_BITS-8:0] q_rounded;
  logic q_negative;
  logic q_large;
  logic [D_BITS+1:0] lambda_code;                            // L
  logic [D_BITS+1:0] d_sum;
  logic [D_BITS-1:0] denominator_next;
  logic signed [PROJECTION_BITS-1:0] projection_next [2][2];
  logic signed [K_BITS-1:0] gain_next [2][2];
  logic signed [E_BITS-1:0] error_next [2][2];
  logic signed [W_ACC_BITS-1:0] weight_next [2][2][2];
  logic signed [INVERSE_SUM_BITS-1:0] first_sum;            // products 0 and 1
  logic signed [INVERSE_SUM_BITS-1:0] second_sum;           // products 2 and 3
  logic signed [INVERSE_WIDE_BITS-1:0] first_difference;
  logic signed [INVERSE_WIDE_BITS-1:0] second_difference;
  logic signed [INVERSE_WIDE_BITS-1:0] inverse_wide [4];     // P11', P22', P12' I and Q
  logic inverse_reload;
  logic [SYMBOL_BITS-1:0] level [2][2];                      // a, b, c, d
  logic [SYMBOL_BITS:0] level_sum [2];
  logic [SYMBOL_BITS-1:0] level_spread [2];
  logic [DISTANCE_BITS-1:0] distance;
  logic good_next;
  logic negative [2][2];                                     // csgn of E_out, 1 for -1
  logic signed [2:0] cross_next [2];

  // MULTIPLIERS
  logic signed [BIG_LEFT_BITS-1:0] big_left [4];
  logic signed [BIG_RIGHT_BITS-1:0] big_right [4];
  logic signed [BIG_PRODUCT_BITS-1:0] big_product [4];
  logic signed [SMALL_LEFT_BITS-1:0] small_left [2][2][2];
  logic signed [SMALL_RIGHT_BITS-1:0] small_right [2][2][2];
  logic signed [SMALL_PRODUCT_BITS-1:0] small_product [2][2][2];
  logic signed [SMALL_LEFT_BITS:0] cross_left [2][2];
  logic signed [SMALL_RIGHT_BITS:0] cross_right [2][2];
  logic signed [SMALL_PRODUCT_BITS+1:0] cross_product [2][2];

  // SLOT COUNTER
  assign slot = slot_count == 4'd0;
  assign slot_count_next = {1'b0, slot_count} + 5'd1;
  assign start = slot && npca_valid[slot_lane] && lock_state != LOCK_LOST;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      slot_count <= '0;
      slot_lane <= '0;
    end else begin
      if (slot_count_next >= {1'b0, update_interval}) begin
        slot_count <= 4'(slot_count_next - {1'b0, update_interval});
      end else begin
        slot_count <= slot_count_next[3:0];
      end

      if (slot) begin
        slot_lane <= slot_lane + 2'd1;
      end
    end
  end

  // A restore empties the pipeline, which also drops an update that would start on its edge.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      stage_valid <= '0;
      inverse_pending <= '0;
    end else if (restore) begin
      stage_valid <= '0;
      inverse_pending <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], start};
      inverse_pending <= {inverse_pending[0], write_enable};
    end
  end

  // The multipliers are shared among the stages. Updates start at least 8 edges apart, so the
  // stages that use them (s to s+1 and s+3 to s+6) never meet in one cycle. P is written on
  // edge s+7, one edge before the next update can read it.
  assign weighting_phase = stage_valid[0];
  assign gain_phase = stage_valid[3];
  assign update_phase = stage_valid[4];
  assign cross_phase = inverse_pending[0];
  assign scale_phase = inverse_pending[1];

  // STAGE S: LANE, TANH, H
  assign lane_npca = npca_data[slot_lane*NPCA_BUS_BITS +: NPCA_BUS_BITS];

  for (genvar pol = 0; pol < 2; pol++) begin : g_lane_pol
    for (genvar part = 0; part < 2; part++) begin : g_lane_part
      localparam int COMPONENT = 2 * pol + part;

      assign emid_next[pol][part] = lane_npca[EMID_BITS*COMPONENT +: EMID_BITS];

      aeq_tanh_table u_tanh (
        .value  (lane_npca[4*EMID_BITS+SYMBOL_BITS*COMPONENT +: SYMBOL_BITS]),
        .result (activation_next[pol][part])
      );
    end
  end

  // h_x = P11 g_x + P12 g_y and h_y = conj(P12) g_x + P22 g_y, from the small multipliers
  for (genvar pol = 0; pol < 2; pol++) begin : g_numerator_pol
    for (genvar part = 0; part < 2; part++) begin : g_numerator_part
      logic signed [H_SUM_BITS-1:0] sum;
      logic signed [H_SUM_BITS-8:0] rounded;
      logic high;
      logic low;

      if (pol == 0 && part == 0) begin : g_x_real
        assign sum = H_SUM_BITS'(small_product[0][0][0]) + H_SUM_BITS'(cross_product[1][0]) - H_SUM_BITS'(small_product[1][1][1]);
      end else if (pol == 0) begin : g_x_imag
        assign sum = H_SUM_BITS'(small_product[0][0][1]) + H_SUM_BITS'(cross_product[1][1]) + H_SUM_BITS'(small_product[1][1][0]);
      end else if (part == 0) begin : g_y_real
        assign sum = H_SUM_BITS'(cross_product[0][0]) + H_SUM_BITS'(small_product[0][1][1]) + H_SUM_BITS'(small_product[1][0][0]);
      end else begin : g_y_imag
        assign sum = H_SUM_BITS'(cross_product[0][1]) - H_SUM_BITS'(small_product[0][1][0]) + H_SUM_BITS'(small_product[1][0][1]);
      end

      assign rounded = (H_SUM_BITS-7)'((sum + H_SUM_BITS'(64)) >>> 7);

      assign high = rounded > (H_SUM_BITS-7)'(2**(H_BITS-1) - 1);
      assign low = rounded < -(H_SUM_BITS-7)'(2**(H_BITS-1));
      assign numerator_next[pol][part] = high ? H_BITS'(2**(H_BITS-1) - 1) : low ? H_BITS'(-(2**(H_BITS-1))) : rounded[H_BITS-1:0];
    end
  end

  // g, r and K feed the big multipliers in turn, and each reads 0 outside its own phase so
  // that an OR merges them with no select on the path. g is cleared after the weighting phase.
  always_ff @(posedge clk_div4) begin
    if (start) begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int part = 0; part < 2; part++) begin
          activation[pol][part] <= activation_next[pol][part];
        end
      end
    end else begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int part = 0; part < 2; part++) begin
          activation[pol][part] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (start) begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int part = 0; part < 2; part++) begin
          numerator[pol][part] <= numerator_next[pol][part];
          emid[pol][part] <= emid_next[pol][part];
        end
      end
    end
  end

  // STAGE S: LOCK JUDGEMENT
  // Read on edge s+5 by the lock state, and held until then because the next update starts on s+8 at the earliest.
  for (genvar pol = 0; pol < 2; pol++) begin : g_level_pol
    for (genvar part = 0; part < 2; part++) begin : g_level_part
      logic signed [SYMBOL_BITS-1:0] symbol;

      assign symbol = lane_npca[4*EMID_BITS+SYMBOL_BITS*(2*pol+part) +: SYMBOL_BITS];
      assign negative[pol][part] = symbol < 0;
      assign level[pol][part] = negative[pol][part] ? SYMBOL_BITS'(-symbol) : SYMBOL_BITS'(symbol);
    end

    assign level_sum[pol] = (SYMBOL_BITS+1)'(level[pol][0]) + (SYMBOL_BITS+1)'(level[pol][1]);
    assign level_spread[pol] = level[pol][0] > level[pol][1] ? level[pol][0] - level[pol][1] : level[pol][1] - level[pol][0];
  end

  assign distance = DISTANCE_BITS'(level_spread[0]) + DISTANCE_BITS'(level_spread[1]);
  assign good_next = level_sum[0] >= (SYMBOL_BITS+1)'(LOCK_LEVEL_MIN) && level_sum[1] >= (SYMBOL_BITS+1)'(LOCK_LEVEL_MIN)
                   && 16'(distance) < lock_threshold;

  // z = csgn(E_out,x) conj(csgn(E_out,y)): Re = sI_x sI_y + sQ_x sQ_y and Im = sQ_x sI_y - sI_x sQ_y
  always_comb begin
    if ((negative[0][0] ^ negative[1][0]) != (negative[0][1] ^ negative[1][1])) begin
      cross_next[0] = 3'sd0;
    end else if (negative[0][0] ^ negative[1][0]) begin
      cross_next[0] = -3'sd2;
    end else begin
      cross_next[0] = 3'sd2;
    end

    if ((negative[0][1] ^ negative[1][0]) == (negative[0][0] ^ negative[1][1])) begin
      cross_next[1] = 3'sd0;
    end else if (negative[0][1] ^ negative[1][0]) begin
      cross_next[1] = -3'sd2;
    end else begin
      cross_next[1] = 3'sd2;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (start) begin
      lock_good <= good_next;
      lock_cross[0] <= cross_next[0];
      lock_cross[1] <= cross_next[1];
    end
  end

  // STAGE S+1: D AND W^H G
  assign q_sum = Q_SUM_BITS'(big_product[0]) + Q_SUM_BITS'(big_product[1]) + Q_SUM_BITS'(big_product[2]) + Q_SUM_BITS'(big_product[3]);
  assign q_rounded = (Q_SUM_BITS-7)'((q_sum + Q_SUM_BITS'(64)) >>> 7);
  assign lambda_code = (D_BITS+2)'(P_DELTA) - ((D_BITS+2)'(P_DELTA) >> lambda_shift);
  assign q_negative = q_rounded < 0;
  assign q_large = q_rounded > (Q_SUM_BITS-7)'(DENOMINATOR_MAX);
  assign d_sum = q_negative ? lambda_code : q_large ? (D_BITS+2)'(DENOMINATOR_MAX) : lambda_code + (D_BITS+2)'(q_rounded);
  assign denominator_next = d_sum > (D_BITS+2)'(DENOMINATOR_MAX) ? DENOMINATOR_MAX : d_sum[D_BITS-1:0];

  // (W^H g)_j = conj(w_xj) g_x + conj(w_yj) g_y, with Im(conj(w) g) = w_I g_I - w_Q g_Q - (w_I + w_Q)(g_I - g_Q)
  for (genvar column = 0; column < 2; column++) begin : g_projection
    logic signed [PROJECTION_SUM_BITS-1:0] real_term [2];
    logic signed [PROJECTION_SUM_BITS-1:0] imag_term [2];
    logic signed [PROJECTION_SUM_BITS-1:0] real_sum;
    logic signed [PROJECTION_SUM_BITS-1:0] imag_sum;

    for (genvar row = 0; row < 2; row++) begin : g_term
      assign real_term[row] = PROJECTION_SUM_BITS'(small_product[row][column][0]) + PROJECTION_SUM_BITS'(small_product[row][column][1]);
      assign imag_term[row] = PROJECTION_SUM_BITS'(small_product[row][column][0]) - PROJECTION_SUM_BITS'(small_product[row][column][1]) - PROJECTION_SUM_BITS'(cross_product[row][column]);
    end

    assign real_sum = real_term[0] + real_term[1];
    assign imag_sum = imag_term[0] + imag_term[1];
    assign projection_next[column][0] = PROJECTION_BITS'((real_sum + PROJECTION_SUM_BITS'(1024)) >>> 11);
    assign projection_next[column][1] = PROJECTION_BITS'((imag_sum + PROJECTION_SUM_BITS'(1024)) >>> 11);
  end

  always_ff @(posedge clk_div4) begin
    if (weighting_phase) begin
      denominator <= denominator_next;

      for (int column = 0; column < 2; column++) begin
        for (int part = 0; part < 2; part++) begin
          projection[column][part] <= projection_next[column][part];
        end
      end
    end
  end

  // STAGES S+2 AND S+3: RECIPROCAL
  aeq_reciprocal u_reciprocal (
    .clk_div4   (clk_div4),
    .divisor    (denominator),
    .capture    (stage_valid[2]),
    .reciprocal (reciprocal)
  );

  // STAGE S+4: K AND E
  for (genvar pol = 0; pol < 2; pol++) begin : g_gain_pol
    for (genvar part = 0; part < 2; part++) begin : g_gain_part
      logic signed [GAIN_WIDE_BITS-1:0] gain_wide;
      logic signed [ERROR_WIDE_BITS-1:0] error_wide;
      logic gain_high;
      logic gain_low;
      logic error_high;
      logic error_low;

      assign gain_wide = GAIN_WIDE_BITS'((big_product[2*pol+part] + BIG_PRODUCT_BITS'(2**13)) >>> 14);
      assign error_wide = (ERROR_WIDE_BITS'(emid[pol][part]) <<< 3) - ERROR_WIDE_BITS'(projection[pol][part]);

      assign gain_high = gain_wide > GAIN_WIDE_BITS'(2**(K_BITS-1) - 1);
      assign gain_low = gain_wide < -GAIN_WIDE_BITS'(2**(K_BITS-1));
      assign gain_next[pol][part] = gain_high ? K_BITS'(2**(K_BITS-1) - 1) : gain_low ? K_BITS'(-(2**(K_BITS-1))) : gain_wide[K_BITS-1:0];

      assign error_high = error_wide > ERROR_WIDE_BITS'(2**(E_BITS-1) - 1);
      assign error_low = error_wide < -ERROR_WIDE_BITS'(2**(E_BITS-1));
      assign error_next[pol][part] = error_high ? E_BITS'(2**(E_BITS-1) - 1) : error_low ? E_BITS'(-(2**(E_BITS-1))) : error_wide[E_BITS-1:0];
    end
  end

  // The cross terms of the update are summed here, a stage ahead of their multipliers.
  always_ff @(posedge clk_div4) begin
    if (gain_phase) begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int part = 0; part < 2; part++) begin
          gain[pol][part] <= gain_next[pol][part];
        end
      end
    end else begin
      for (int pol = 0; pol < 2; pol++) begin
        for (int part = 0; part < 2; part++) begin
          gain[pol][part] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (gain_phase) begin
      for (int index = 0; index < 2; index++) begin
        error[index][0] <= error_next[index][0];
        error[index][1] <= error_next[index][1];
        gain_cross_sum[index] <= (K_BITS+1)'(gain_next[index][0]) + (K_BITS+1)'(gain_next[index][1]);
        error_cross_difference[index] <= (E_BITS+1)'(error_next[index][0]) - (E_BITS+1)'(error_next[index][1]);
      end
    end
  end

  // STAGE S+5: W
  // w_ij += K_i conj(e_j), where Im(K conj(e)) = (K_I + K_Q)(e_I - e_Q) - K_I e_I + K_Q e_Q
  for (genvar row = 0; row < 2; row++) begin : g_weight_row
    for (genvar column = 0; column < 2; column++) begin : g_weight_column
      for (genvar part = 0; part < 2; part++) begin : g_weight_part
        logic signed [WEIGHT_SUM_BITS-1:0] sum;
        logic signed [WEIGHT_WIDE_BITS-1:0] wide;
        logic high;
        logic low;

        if (part == 0) begin : g_real
          assign sum = WEIGHT_SUM_BITS'(small_product[row][column][0]) + WEIGHT_SUM_BITS'(small_product[row][column][1]);
        end else begin : g_imag
          assign sum = WEIGHT_SUM_BITS'(cross_product[row][column]) - WEIGHT_SUM_BITS'(small_product[row][column][0]) + WEIGHT_SUM_BITS'(small_product[row][column][1]);
        end

        // w + rnd(sum, 10) in one addition: (w 2^10 + sum + 2^9) >> 10
        assign wide = WEIGHT_WIDE_BITS'(((WEIGHT_SUM_BITS'(weight[row][column][part]) <<< 10) + sum + WEIGHT_SUM_BITS'(512)) >>> 10);

        assign high = wide > WEIGHT_WIDE_BITS'(2**(W_ACC_BITS-1) - 1);
        assign low = wide < -WEIGHT_WIDE_BITS'(2**(W_ACC_BITS-1));
        assign weight_next[row][column][part] = high ? W_ACC_BITS'(2**(W_ACC_BITS-1) - 1) : low ? W_ACC_BITS'(-(2**(W_ACC_BITS-1))) : wide[W_ACC_BITS-1:0];
      end
    end
  end

  // STAGES S+5 TO S+7: P
  // A = P - rnd(K h^H, 14) on the upper triangle: A11 and A22 on edge s+5 from K_x h_x and K_y h_y,
  // A12 on edge s+6 from K_x conj(h_y). Each is P - rnd(sum, 14) in one addition, (P 2^14 - sum + 2^13 - 1) >> 14.
  assign first_sum = INVERSE_SUM_BITS'(big_product[0]) + INVERSE_SUM_BITS'(big_product[1]);

  always_comb begin
    if (cross_phase) begin
      second_sum = INVERSE_SUM_BITS'(big_product[2]) - INVERSE_SUM_BITS'(big_product[3]);
      first_difference = INVERSE_WIDE_BITS'(((INVERSE_SUM_BITS'(inverse_cross[0]) <<< 14) - first_sum + INVERSE_SUM_BITS'(2**13 - 1)) >>> 14);
      second_difference = INVERSE_WIDE_BITS'(((INVERSE_SUM_BITS'(inverse_cross[1]) <<< 14) - second_sum + INVERSE_SUM_BITS'(2**13 - 1)) >>> 14);
    end else begin
      second_sum = INVERSE_SUM_BITS'(big_product[2]) + INVERSE_SUM_BITS'(big_product[3]);
      first_difference = INVERSE_WIDE_BITS'(((INVERSE_SUM_BITS'(inverse_diagonal[0]) <<< 14) - first_sum + INVERSE_SUM_BITS'(2**13 - 1)) >>> 14);
      second_difference = INVERSE_WIDE_BITS'(((INVERSE_SUM_BITS'(inverse_diagonal[1]) <<< 14) - second_sum + INVERSE_SUM_BITS'(2**13 - 1)) >>> 14);
    end
  end

  always_ff @(posedge clk_div4) begin
    if (update_phase) begin
      difference[0] <= first_difference;
      difference[1] <= second_difference;
    end

    if (cross_phase) begin
      difference[2] <= first_difference;
      difference[3] <= second_difference;
    end
  end

  // P' = A + rs(A, k) + rs(A, 2k)
  for (genvar component = 0; component < 4; component++) begin : g_inverse
    assign inverse_wide[component] = difference[component] + (difference[component] >>> lambda_shift)
                                   + (difference[component] >>> {lambda_shift, 1'b0});
  end

  always_comb begin
    inverse_reload = inverse_wide[0] <= 0 || inverse_wide[1] <= 0;

    for (int component = 0; component < 4; component++) begin
      if (inverse_wide[component] > INVERSE_WIDE_BITS'(2**(P_BITS-1) - 1)) begin
        inverse_reload = 1'b1;
      end

      if (inverse_wide[component] < -INVERSE_WIDE_BITS'(2**(P_BITS-1))) begin
        inverse_reload = 1'b1;
      end
    end
  end

  // A restore on edge s+5 drops the update, and lost blocks the write of W and P. A restore on
  // edge s+6 or s+7 clears inverse_pending and loads P = delta I, so the update's P is dropped too.
  assign write_enable = update_phase && lock_state != LOCK_LOST && !restore;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          weight[row][column][0] <= row == column ? WEIGHT_ONE : '0;
          weight[row][column][1] <= '0;
        end
      end
    end else if (restore) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          for (int part = 0; part < 2; part++) begin
            weight[row][column][part] <= {restore_matrix[16*(2*row+column)+8*part +: 8], 8'h00};
          end
        end
      end
    end else if (write_enable) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          for (int part = 0; part < 2; part++) begin
            weight[row][column][part] <= weight_next[row][column][part];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n || restore || (scale_phase && inverse_reload)) begin
      inverse_diagonal[0] <= INVERSE_DELTA;
      inverse_diagonal[1] <= INVERSE_DELTA;
      inverse_cross[0] <= '0;
      inverse_cross[1] <= '0;
    end else if (scale_phase) begin
      inverse_diagonal[0] <= inverse_wide[0][P_BITS-1:0];
      inverse_diagonal[1] <= inverse_wide[1][P_BITS-1:0];
      inverse_cross[0] <= inverse_wide[2][P_BITS-1:0];
      inverse_cross[1] <= inverse_wide[3][P_BITS-1:0];
    end
  end

  aeq_lock_state u_lock_state (
    .clk_div4      (clk_div4),
    .rst_div4_n    (rst_div4_n),
    .evaluate      (update_phase && !restore),
    .good          (lock_good),
    .cross_real    (lock_cross[0]),
    .cross_imag    (lock_cross[1]),
    .enter_acquire (acquire || restore),
    .lock_state    (lock_state),
    .loss_of_lock  (loss_of_lock)
  );

  // BROADCAST
  for (genvar row = 0; row < 2; row++) begin : g_broadcast_row
    for (genvar column = 0; column < 2; column++) begin : g_broadcast_column
      assign mtx_data[16*(2*row+column) +: 8] = weight[row][column][0][W_ACC_BITS-1 -: WEIGHT_BITS];
      assign mtx_data[16*(2*row+column)+8 +: 8] = weight[row][column][1][W_ACC_BITS-1 -: WEIGHT_BITS];
    end
  end

  // OPERANDS OF THE SHARED MULTIPLIERS
  // Big ones take h on the right: g h for d, r h for K, K_x h_x and K_y h_y for A11 and A22, and
  // K_x conj(h_y) for A12, whose products 0 to 3 are K_x I h_y I, K_x Q h_y Q, K_x Q h_y I and K_x I h_y Q.
  always_ff @(posedge clk_div4) begin
    if (update_phase) begin
      gain_held[0] <= gain[0][0];
      gain_held[1] <= gain[0][1];
    end else begin
      gain_held[0] <= '0;
      gain_held[1] <= '0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_big
    localparam int HELD = (n == 0 || n == 3) ? 0 : 1;

    assign big_left[n] = BIG_LEFT_BITS'(activation[n/2][n%2]) | signed'({1'b0, reciprocal})
                       | BIG_LEFT_BITS'(gain[n/2][n%2]) | BIG_LEFT_BITS'(gain_held[HELD]);

    if (n < 2) begin : g_switched
      assign big_right[n] = cross_phase ? numerator[1][n] : numerator[0][n];
    end else begin : g_fixed
      assign big_right[n] = numerator[1][n-2];
    end

    assign big_product[n] = big_left[n] * big_right[n];
  end

  // Small ones, per [i][j], form x_I y_I, x_Q y_Q and (x_I + x_Q)(y_I - y_Q): K_i with e_j on
  // update and w_ij with g_i on weighting. On start they form the twelve products of P g.
  for (genvar row = 0; row < 2; row++) begin : g_small_row
    for (genvar column = 0; column < 2; column++) begin : g_small_column
      for (genvar part = 0; part < 2; part++) begin : g_small_part
        assign small_product[row][column][part] = small_left[row][column][part] * small_right[row][column][part];

        always_comb begin
          if (update_phase) begin
            small_left[row][column][part] = gain[row][part];
            small_right[row][column][part] = error[column][part];
          end else if (weighting_phase) begin
            small_left[row][column][part] = SMALL_LEFT_BITS'(weight[row][column][part]);
            small_right[row][column][part] = SMALL_RIGHT_BITS'(activation[row][part]);
          end else begin
            small_left[row][column][part] = column == 0 ? inverse_diagonal[row] : inverse_cross[1];
            small_right[row][column][part] = SMALL_RIGHT_BITS'(activation_next[row][part]);
          end
        end
      end

      assign cross_product[row][column] = cross_left[row][column] * cross_right[row][column];

      always_comb begin
        if (update_phase) begin
          cross_left[row][column] = gain_cross_sum[row];
          cross_right[row][column] = error_cross_difference[column];
        end else if (weighting_phase) begin
          cross_left[row][column] = (SMALL_LEFT_BITS+1)'(weight[row][column][0]) + (SMALL_LEFT_BITS+1)'(weight[row][column][1]);
          cross_right[row][column] = (SMALL_RIGHT_BITS+1)'(activation[row][0]) - (SMALL_RIGHT_BITS+1)'(activation[row][1]);
        end else begin
          cross_left[row][column] = (SMALL_LEFT_BITS+1)'(inverse_cross[0]);
          cross_right[row][column] = (SMALL_RIGHT_BITS+1)'(activation_next[row][column]);
        end
      end
    end
  end

endmodule
