// Bit-accurate reference model of the equalizer, stepped once per clk_core edge after the release edge.
package aeq_model_pkg;

  import aeq_pkg::*;

  localparam int HISTORY_SAMPLES = 2 * HISTORY_BEATS;
  localparam int SNAPSHOTS = 64;

  // RESET CONFIGURATION
  // The model holds the specification's reset values itself, so that a wrong value in the RTL package shows in the
  // comparison.
  localparam int MU_SHIFT_RESET = 10;
  localparam int LAMBDA_SHIFT_RESET = 3;
  localparam int UPDATE_INTERVAL_RESET = 8;
  localparam int LOCK_THRESHOLD_RESET = 24;     // E_out codes of 1/64

  // LOCK RULE
  localparam int LOCK_LEVEL_MIN = 32;           // abs(I) + abs(Q) of each output, 0.5
  localparam int LOCK_RUN_UPDATES = 64;         // good updates in a row for lock
  localparam int LOCK_LOSS_UPDATES = 16;        // updates in a row that are not good for loss of lock
  localparam int LOCK_BLOCK_UPDATES = 256;      // updates per check of S while locked

  class aeq_model;

    // CONFIGURATION
    int mu_shift;
    int lambda_shift;
    int update_interval;
    int lock_threshold;

    // INPUT REGISTER AND HISTORY
    int input_sample[LANES][2][2][2];     // lane, polarization, sample (0 is 2n), part (0 is I)
    bit input_valid;
    int history[LANES][2][HISTORY_SAMPLES][2];  // age 0 is x(2n-1)

    // LANE PIPELINE
    int emid_product[LANES][2][2];        // edge c+1
    int emid_partial[LANES][2][2];        // edge c+2
    int emid[LANES][2][2];                // edge c+3
    bit valid_product;
    bit valid_partial;
    bit valid_emid;
    bit negative_product[LANES][TAPS][2][2];
    bit negative_partial[LANES][TAPS][2][2];
    bit negative_emid[LANES][TAPS][2][2];

    int eout_product[LANES][2][2];        // edge c+4
    bit saturated_product[LANES];
    int emid_butterfly[LANES][2][2];
    bit valid_butterfly;
    bit negative_butterfly[LANES][TAPS][2][2];

    int eout[LANES][2][2];                // edge c+5, on sym_data
    bit saturated[LANES];
    int emid_out[LANES][2][2];
    int epsilon[LANES];
    bit valid_out;
    bit negative_out[LANES][TAPS][2][2];

    int error_product[LANES][2][2];       // edge c+6, ge
    bit valid_error;
    bit negative_error[LANES][TAPS][2][2];

    int term[LANES][TAPS][2][2];          // edge c+7
    int term_previous[LANES][TAPS][2][2];
    int gradient[LANES][TAPS][2][2];      // grad_data

    int lane_npca_eout[LANES][2][2];      // npca_data
    int lane_npca_emid[LANES][2][2];
    bit lane_npca_valid[LANES];

    // TOP NPCA REGISTER
    int npca_eout[LANES][2][2];
    int npca_emid[LANES][2][2];
    bit npca_valid[LANES];

    // LANE REGISTERS OF THE BROADCASTS
    int lane_tap[TAPS][2][2];             // tap, polarization, part
    int lane_matrix[4][2];                // xx, xy, yx, yy

    // TAP UPDATE
    int gradient_capture[LANES][TAPS][2][2];
    int tap_accumulator[TAPS][2][2];
    int gradient_hold;

    // RLS-NPCA
    int matrix[4][2];                     // W accumulator, LSB 2^-14
    int p11;
    int p22;
    int p12[2];
    int slot_count;
    int slot_number;
    int tanh_table[256];

    bit update_pending;
    int update_commit_edge;
    int update_matrix[4][2];
    int update_p11;
    int update_p22;
    int update_p12[2];
    bit update_good;
    int update_distance;
    int update_cross[2];                  // csgn(E_out,x) conj(csgn(E_out,y)), I and Q
    int update_lane;

    // LOCK STATE AND COUNTERS
    int lock_state;
    int good_run;
    int cross_sum[2];
    int block_count;
    int bad_run;
    int loss_count;
    int symbol_count[LANES];
    int saturation_count[LANES];
    int update_count;
    int reload_count;
    bit update_reload;
    int update_started_edge;

    // SNAPSHOTS
    int snapshot_tap[SNAPSHOTS][TAPS][2][2];
    int snapshot_matrix[SNAPSHOTS][4][2];
    int snapshot_pointer;

    // TIME
    int edge_count;                       // edges after the release edge D

    function new();
      for (int code = -128; code < 128; code++) begin
        tanh_table[code & 255] = int'($floor(64.0 * $tanh(real'(code) / 16.0) + 0.5));
      end
      reset();
    endfunction

    // ARITHMETIC
    static function longint rs(longint value, int shift);
      return value >>> shift;
    endfunction

    static function longint rnd(longint value, int shift);
      if (shift == 0) begin
        return value;
      end
      return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    static function longint sat(longint value, int bits);
      longint high;
      longint low;
      high = (64'sd1 <<< (bits - 1)) - 1;
      low = -(64'sd1 <<< (bits - 1));
      if (value > high) begin
        return high;
      end
      if (value < low) begin
        return low;
      end
      return value;
    endfunction

    static function bit clamps(longint value, int bits);
      return sat(value, bits) != value;
    endfunction

    static function int field(logic [191:0] data, int low, int bits);
      logic [31:0] raw;
      raw = 32'(data >> low);
      raw = raw & ((32'd1 << bits) - 1);
      if (raw[bits - 1]) begin
        return int'(raw) - (1 << bits);
      end
      return int'(raw);
    endfunction

    static function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    // RESET VALUES
    function void reset();
      mu_shift = MU_SHIFT_RESET;
      lambda_shift = LAMBDA_SHIFT_RESET;
      update_interval = UPDATE_INTERVAL_RESET;
      lock_threshold = LOCK_THRESHOLD_RESET;

      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            input_sample[l][p][0][c] = 0;
            input_sample[l][p][1][c] = 0;
            for (int age = 0; age < HISTORY_SAMPLES; age++) begin
              history[l][p][age][c] = 0;
            end
            emid_product[l][p][c] = 0;
            emid_partial[l][p][c] = 0;
            emid[l][p][c] = 0;
            eout_product[l][p][c] = 0;
            emid_butterfly[l][p][c] = 0;
            eout[l][p][c] = 0;
            emid_out[l][p][c] = 0;
            error_product[l][p][c] = 0;
            lane_npca_eout[l][p][c] = 0;
            lane_npca_emid[l][p][c] = 0;
            npca_eout[l][p][c] = 0;
            npca_emid[l][p][c] = 0;
            for (int i = 0; i < TAPS; i++) begin
              negative_product[l][i][p][c] = 0;
              negative_partial[l][i][p][c] = 0;
              negative_emid[l][i][p][c] = 0;
              negative_butterfly[l][i][p][c] = 0;
              negative_out[l][i][p][c] = 0;
              negative_error[l][i][p][c] = 0;
              term[l][i][p][c] = 0;
              term_previous[l][i][p][c] = 0;
              gradient[l][i][p][c] = 0;
              gradient_capture[l][i][p][c] = 0;
            end
          end
        end
        saturated_product[l] = 0;
        saturated[l] = 0;
        epsilon[l] = 0;
        lane_npca_valid[l] = 0;
        npca_valid[l] = 0;
        symbol_count[l] = 0;
        saturation_count[l] = 0;
      end
      input_valid = 0;
      valid_product = 0;
      valid_partial = 0;
      valid_emid = 0;
      valid_butterfly = 0;
      valid_out = 0;
      valid_error = 0;
      gradient_hold = 0;

      for (int i = 0; i < TAPS; i++) begin
        for (int p = 0; p < 2; p++) begin
          tap_accumulator[i][p][0] = 0;
          tap_accumulator[i][p][1] = 0;
        end
      end
      for (int p = 0; p < 2; p++) begin
        tap_accumulator[CENTRE_TAP][p][0] = 1 << 18;
      end
      for (int k = 0; k < 4; k++) begin
        matrix[k][0] = 0;
        matrix[k][1] = 0;
      end
      matrix[0][0] = 16384;
      matrix[3][0] = 16384;
      load_identity_p();
      refresh_lane_tap();
      refresh_lane_matrix();

      slot_count = 0;
      slot_number = 0;
      update_pending = 0;
      update_commit_edge = 0;
      lock_state = int'(LOCK_ACQUIRE);
      good_run = 0;
      bad_run = 0;
      clear_cross();
      block_count = 0;
      loss_count = 0;
      update_count = 0;
      reload_count = 0;
      update_reload = 0;
      update_started_edge = -1;
      snapshot_pointer = 0;
      edge_count = 0;
    endfunction

    function void load_identity_p();
      p11 = int'(P_DELTA);
      p22 = int'(P_DELTA);
      p12[0] = 0;
      p12[1] = 0;
    endfunction

    function void refresh_lane_tap();
      for (int i = 0; i < TAPS; i++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            lane_tap[i][p][c] = int'(rs(longint'(tap_accumulator[i][p][c]), 12));
          end
        end
      end
    endfunction

    function void refresh_lane_matrix();
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 2; c++) begin
          lane_matrix[k][c] = int'(rs(longint'(matrix[k][c]), 8));
        end
      end
    endfunction

    // BROADCAST VALUES
    function int broadcast_tap(int i, int p, int c);
      return int'(rs(longint'(tap_accumulator[i][p][c]), 12));
    endfunction

    function int broadcast_matrix(int k, int c);
      return int'(rs(longint'(matrix[k][c]), 8));
    endfunction

    // {Q, I} words as on TAP_VALUE and MATRIX_VALUE
    function logic [15:0] tap_word(int i, int p);
      return {8'(broadcast_tap(i, p, 1)), 8'(broadcast_tap(i, p, 0))};
    endfunction

    function logic [15:0] matrix_word(int k);
      return {8'(broadcast_matrix(k, 1)), 8'(broadcast_matrix(k, 0))};
    endfunction

    // OUTPUT BEAT
    function logic [127:0] sym_data();
      logic [127:0] beat;
      beat = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          beat[32 * l + 16 * p +: 8] = 8'(eout[l][p][0]);
          beat[32 * l + 16 * p + 8 +: 8] = 8'(eout[l][p][1]);
        end
      end
      return beat;
    endfunction

    function bit sym_valid();
      return valid_out;
    endfunction

    // ONE CLK_CORE EDGE
    function void step(logic [191:0] smp_data, bit smp_valid);
      int tap_before[TAPS][2][2];
      int matrix_before[4][2];
      int lock_before;

      edge_count++;
      tap_before = lane_tap;
      matrix_before = lane_matrix;
      lock_before = lock_state;

      if (edge_count % 4 == 0) begin
        div4_edge();
      end
      if (edge_count % 2 == 0) begin
        div2_edge(lock_before);
      end
      if (edge_count % 4 == 0) begin
        npca_edge();
      end
      lane_edge(tap_before, matrix_before);
      input_edge(smp_data, smp_valid);
    endfunction

    // TOP, CLK_DIV4
    function void div4_edge();
      refresh_lane_matrix();

      if (slot_count == 0) begin
        int lane;
        lane = slot_number % LANES;
        slot_number++;
        if (npca_valid[lane] && lock_state != int'(LOCK_LOST)) begin
          start_update(lane);
        end
      end
      slot_count = (slot_count + 1) % update_interval;

      if (update_pending && update_commit_edge == edge_count) begin
        commit_update();
      end
    endfunction

    function void start_update(int lane);
      int g[2][2];
      longint h[2][2];
      longint q;
      longint d;
      longint r;
      longint k_gain[2][2];
      longint e[2][2];
      longint weighted;
      longint a11;
      longint a22;
      longint a12[2];
      longint next_p[4];
      int lambda_code;
      bit reload;

      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          g[p][c] = tanh_table[npca_eout[lane][p][c] & 255];
        end
      end

      // h = P g
      h[0][0] = sat(rnd(longint'(p11) * g[0][0] + longint'(p12[0]) * g[1][0] - longint'(p12[1]) * g[1][1], 7), H_BITS);
      h[0][1] = sat(rnd(longint'(p11) * g[0][1] + longint'(p12[0]) * g[1][1] + longint'(p12[1]) * g[1][0], 7), H_BITS);
      h[1][0] = sat(rnd(longint'(p12[0]) * g[0][0] + longint'(p12[1]) * g[0][1] + longint'(p22) * g[1][0], 7), H_BITS);
      h[1][1] = sat(rnd(longint'(p12[0]) * g[0][1] - longint'(p12[1]) * g[0][0] + longint'(p22) * g[1][1], 7), H_BITS);

      // d = lambda + g^H h and its reciprocal
      q = rnd(g[0][0] * h[0][0] + g[0][1] * h[0][1] + g[1][0] * h[1][0] + g[1][1] * h[1][1], 7);
      if (q < 0) begin
        q = 0;
      end
      lambda_code = 4096 - int'(rs(4096, lambda_shift));
      d = longint'(lambda_code) + q;
      if (d > (64'sd1 <<< D_BITS) - 1) begin
        d = (64'sd1 <<< D_BITS) - 1;
      end
      r = (64'sd1 <<< 28) / d;
      if (r > (64'sd1 <<< RECIP_BITS) - 1) begin
        r = (64'sd1 <<< RECIP_BITS) - 1;
      end

      // gain K = h / d
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          k_gain[p][c] = sat(rnd(r * h[p][c], 14), K_BITS);
        end
      end

      // error e = E_mid - W^H g, column j of W for output j
      for (int j = 0; j < 2; j++) begin
        int top_index;
        int bottom_index;
        top_index = j;                    // w_xj
        bottom_index = 2 + j;             // w_yj
        weighted = longint'(matrix[top_index][0]) * g[0][0] + longint'(matrix[top_index][1]) * g[0][1]
                 + longint'(matrix[bottom_index][0]) * g[1][0] + longint'(matrix[bottom_index][1]) * g[1][1];
        e[j][0] = sat(longint'(npca_emid[lane][j][0]) * 8 - rnd(weighted, 11), E_BITS);
        weighted = longint'(matrix[top_index][0]) * g[0][1] - longint'(matrix[top_index][1]) * g[0][0]
                 + longint'(matrix[bottom_index][0]) * g[1][1] - longint'(matrix[bottom_index][1]) * g[1][0];
        e[j][1] = sat(longint'(npca_emid[lane][j][1]) * 8 - rnd(weighted, 11), E_BITS);
      end

      // W += K e^H
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          int index;
          index = 2 * i + j;
          weighted = k_gain[i][0] * e[j][0] + k_gain[i][1] * e[j][1];
          update_matrix[index][0] = int'(sat(longint'(matrix[index][0]) + rnd(weighted, 10), W_ACC_BITS));
          weighted = k_gain[i][1] * e[j][0] - k_gain[i][0] * e[j][1];
          update_matrix[index][1] = int'(sat(longint'(matrix[index][1]) + rnd(weighted, 10), W_ACC_BITS));
        end
      end

      // P = Tri[P - K h^H] / lambda
      a11 = longint'(p11) - rnd(k_gain[0][0] * h[0][0] + k_gain[0][1] * h[0][1], 14);
      a22 = longint'(p22) - rnd(k_gain[1][0] * h[1][0] + k_gain[1][1] * h[1][1], 14);
      a12[0] = longint'(p12[0]) - rnd(k_gain[0][0] * h[1][0] + k_gain[0][1] * h[1][1], 14);
      a12[1] = longint'(p12[1]) - rnd(k_gain[0][1] * h[1][0] - k_gain[0][0] * h[1][1], 14);
      next_p[0] = a11 + rs(a11, lambda_shift) + rs(a11, 2 * lambda_shift);
      next_p[1] = a22 + rs(a22, lambda_shift) + rs(a22, 2 * lambda_shift);
      next_p[2] = a12[0] + rs(a12[0], lambda_shift) + rs(a12[0], 2 * lambda_shift);
      next_p[3] = a12[1] + rs(a12[1], lambda_shift) + rs(a12[1], 2 * lambda_shift);
      reload = next_p[0] <= 0 || next_p[1] <= 0;
      for (int k = 0; k < 4; k++) begin
        if (clamps(next_p[k], P_BITS)) begin
          reload = 1;
        end
      end
      update_reload = reload;
      if (reload) begin
        update_p11 = int'(P_DELTA);
        update_p22 = int'(P_DELTA);
        update_p12[0] = 0;
        update_p12[1] = 0;
      end else begin
        update_p11 = int'(next_p[0]);
        update_p22 = int'(next_p[1]);
        update_p12[0] = int'(next_p[2]);
        update_p12[1] = int'(next_p[3]);
      end

      lock_measure(lane);
      update_lane = lane;
      update_pending = 1;
      update_commit_edge = edge_count + 20;
      update_started_edge = edge_count;
    endfunction

    // LOCK JUDGEMENT
    // A tributary alone on an output has I and Q of one magnitude, and a mixture of the two tributaries has not.
    function void lock_measure(int lane);
      int sign[2][2];
      update_good = 1;
      update_distance = 0;
      for (int p = 0; p < 2; p++) begin
        int level_i;
        int level_q;
        level_i = magnitude(npca_eout[lane][p][0]);
        level_q = magnitude(npca_eout[lane][p][1]);
        update_distance += magnitude(level_i - level_q);
        if (level_i + level_q < LOCK_LEVEL_MIN) begin
          update_good = 0;
        end
        for (int c = 0; c < 2; c++) begin
          sign[p][c] = npca_eout[lane][p][c] < 0 ? -1 : 1;
        end
      end
      if (update_distance >= lock_threshold) begin
        update_good = 0;
      end

      // decision product z = csgn(E_out,x) conj(csgn(E_out,y))
      update_cross[0] = sign[0][0] * sign[1][0] + sign[0][1] * sign[1][1];
      update_cross[1] = sign[0][1] * sign[1][0] - sign[0][0] * sign[1][1];
    endfunction

    function void clear_cross();
      cross_sum[0] = 0;
      cross_sum[1] = 0;
    endfunction

    // Two outputs on one tributary make decisions that follow each other. The limit is half of the largest sum, which
    // grows by 2 per update.
    function bit cross_high(int updates);
      return magnitude(cross_sum[0]) + magnitude(cross_sum[1]) >= updates;
    endfunction

    // LOCK STATE
    function void commit_update();
      matrix = update_matrix;
      p11 = update_p11;
      p22 = update_p22;
      p12 = update_p12;
      update_pending = 0;
      update_count++;
      if (update_reload) begin
        reload_count++;
      end

      case (lock_state)
        int'(LOCK_ACQUIRE): begin
          if (update_good) begin
            good_run++;
            cross_sum[0] += update_cross[0];
            cross_sum[1] += update_cross[1];
            if (good_run == LOCK_RUN_UPDATES) begin
              if (!cross_high(LOCK_RUN_UPDATES)) begin
                lock_state = int'(LOCK_LOCKED);
                block_count = 0;
              end
              good_run = 0;
              bad_run = 0;
              clear_cross();
            end
          end else begin
            good_run = 0;
            clear_cross();
          end
        end
        int'(LOCK_LOCKED): begin
          block_count++;
          cross_sum[0] += update_cross[0];
          cross_sum[1] += update_cross[1];
          if (update_good) begin
            bad_run = 0;
          end else begin
            bad_run++;
          end
          if (bad_run == LOCK_LOSS_UPDATES
              || (block_count == LOCK_BLOCK_UPDATES && cross_high(LOCK_BLOCK_UPDATES))) begin
            lock_state = int'(LOCK_LOST);
            loss_count = (loss_count + 1) % 256;
            good_run = 0;
            bad_run = 0;
          end
          if (block_count == LOCK_BLOCK_UPDATES) begin
            block_count = 0;
            clear_cross();
          end
        end
        default: begin
        end
      endcase
    endfunction

    // TOP AND LANE, CLK_DIV2
    function void div2_edge(int lock_before);
      refresh_lane_tap();

      if (lock_before != int'(LOCK_LOST) && gradient_hold == 0) begin
        for (int i = 0; i < TAPS; i++) begin
          for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++) begin
              longint sum;
              sum = 0;
              for (int l = 0; l < LANES; l++) begin
                sum += longint'(gradient_capture[l][i][p][c]);
              end
              tap_accumulator[i][p][c] = int'(sat(longint'(tap_accumulator[i][p][c]) + rs(sum * 256, mu_shift), TAP_ACC_BITS));
            end
          end
        end
      end
      if (gradient_hold > 0) begin
        gradient_hold--;
      end

      gradient_capture = gradient;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < TAPS; i++) begin
          for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++) begin
              gradient[l][i][p][c] = term[l][i][p][c] + term_previous[l][i][p][c];
            end
          end
        end
      end
    endfunction

    // NPCA REGISTERS, CLK_DIV4
    function void npca_edge();
      npca_eout = lane_npca_eout;
      npca_emid = lane_npca_emid;
      npca_valid = lane_npca_valid;
      lane_npca_eout = eout;
      lane_npca_emid = emid_out;
      for (int l = 0; l < LANES; l++) begin
        lane_npca_valid[l] = valid_out;
      end
    endfunction

    // LANE, CLK_CORE
    function void lane_edge(int tap_before[TAPS][2][2], int matrix_before[4][2]);
      // gradient terms
      term_previous = term;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < TAPS; i++) begin
          for (int p = 0; p < 2; p++) begin
            int sign_i;
            int sign_q;
            int ge_i;
            int ge_q;
            sign_i = negative_error[l][i][p][0] ? -1 : 1;
            sign_q = negative_error[l][i][p][1] ? -1 : 1;
            ge_i = error_product[l][p][0];
            ge_q = error_product[l][p][1];
            // Both parts at -2048 with negative signs give +4096, one past the 13-bit format, so the term is
            // clamped to that format.
            if (valid_error) begin
              term[l][i][p][0] = int'(sat(ge_i * sign_i + ge_q * sign_q, TERM_BITS));
              term[l][i][p][1] = int'(sat(ge_q * sign_i - ge_i * sign_q, TERM_BITS));
            end else begin
              term[l][i][p][0] = 0;
              term[l][i][p][1] = 0;
            end
          end
        end
      end

      // epsilon times E_mid
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            error_product[l][p][c] = int'(sat(rnd(longint'(epsilon[l]) * emid_out[l][p][c], 7), GE_BITS));
          end
        end
      end
      valid_error = valid_out;
      negative_error = negative_out;

      // E_out register and epsilon
      eout = eout_product;
      saturated = saturated_product;
      emid_out = emid_butterfly;
      valid_out = valid_butterfly;
      negative_out = negative_butterfly;
      for (int l = 0; l < LANES; l++) begin
        longint power;
        power = 0;
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            power += longint'(emid_butterfly[l][p][c]) * emid_butterfly[l][p][c];
          end
        end
        epsilon[l] = int'(sat(rnd(longint'(CMA_RADIUS_Q14) - power, 4), ERROR_BITS));
        if (valid_butterfly && saturated_product[l]) begin
          saturation_count[l] = (saturation_count[l] + 1) % 65536;
        end
      end

      // butterfly
      for (int l = 0; l < LANES; l++) begin
        saturated_product[l] = 0;
        for (int out = 0; out < 2; out++) begin
          longint sum_i;
          longint sum_q;
          int first;
          int second;
          first = 2 * out;                // w_out,x
          second = 2 * out + 1;           // w_out,y
          sum_i = longint'(matrix_before[first][0]) * emid[l][0][0] - longint'(matrix_before[first][1]) * emid[l][0][1]
                + longint'(matrix_before[second][0]) * emid[l][1][0] - longint'(matrix_before[second][1]) * emid[l][1][1];
          sum_q = longint'(matrix_before[first][0]) * emid[l][0][1] + longint'(matrix_before[first][1]) * emid[l][0][0]
                + longint'(matrix_before[second][0]) * emid[l][1][1] + longint'(matrix_before[second][1]) * emid[l][1][0];
          eout_product[l][out][0] = int'(sat(rnd(sum_i, 7), SYMBOL_BITS));
          eout_product[l][out][1] = int'(sat(rnd(sum_q, 7), SYMBOL_BITS));
          if (clamps(rnd(sum_i, 7), SYMBOL_BITS) || clamps(rnd(sum_q, 7), SYMBOL_BITS)) begin
            saturated_product[l] = 1;
          end
        end
      end
      emid_butterfly = emid;
      valid_butterfly = valid_emid;
      negative_butterfly = negative_emid;

      // filter pipeline
      emid = emid_partial;
      valid_emid = valid_partial;
      negative_emid = negative_partial;
      emid_partial = emid_product;
      valid_partial = valid_product;
      negative_partial = negative_product;
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          longint sum_i;
          longint sum_q;
          sum_i = 0;
          sum_q = 0;
          for (int i = 0; i < TAPS; i++) begin
            int x_i;
            int x_q;
            if (i < 2) begin
              x_i = input_sample[l][p][1 - i][0];
              x_q = input_sample[l][p][1 - i][1];
            end else begin
              x_i = history[l][p][i - 2][0];
              x_q = history[l][p][i - 2][1];
            end
            sum_i += longint'(tap_before[i][p][0]) * x_i - longint'(tap_before[i][p][1]) * x_q;
            sum_q += longint'(tap_before[i][p][0]) * x_q + longint'(tap_before[i][p][1]) * x_i;
            negative_product[l][i][p][0] = x_i < 0;
            negative_product[l][i][p][1] = x_q < 0;
          end
          emid_product[l][p][0] = int'(sat(rnd(sum_i, 4), EMID_BITS));
          emid_product[l][p][1] = int'(sat(rnd(sum_q, 4), EMID_BITS));
        end
      end
      valid_product = input_valid;

      // history takes valid beats only
      if (input_valid) begin
        for (int l = 0; l < LANES; l++) begin
          for (int p = 0; p < 2; p++) begin
            for (int age = HISTORY_SAMPLES - 1; age >= 2; age--) begin
              history[l][p][age] = history[l][p][age - 2];
            end
            history[l][p][0] = input_sample[l][p][1];
            history[l][p][1] = input_sample[l][p][0];
          end
        end
      end
    endfunction

    function void input_edge(logic [191:0] smp_data, bit smp_valid);
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          for (int s = 0; s < 2; s++) begin
            int base;
            base = 48 * l + 24 * p + 12 * s;
            input_sample[l][p][s][0] = field(smp_data, base, 6);
            input_sample[l][p][s][1] = field(smp_data, base + 6, 6);
          end
        end
        if (smp_valid) begin
          symbol_count[l] = (symbol_count[l] + 1) % 65536;
        end
      end
      input_valid = smp_valid;
    endfunction

    // RING WRITES AND COMMANDS
    function void write_mu_shift(int value);
      mu_shift = value & 15;
    endfunction

    function void write_lambda_shift(int value);
      lambda_shift = value & 15;
      if (lambda_shift == 0) begin
        lambda_shift = 1;
      end
    endfunction

    function void write_update_interval(int value);
      update_interval = value & 15;
      if (update_interval < UPDATE_INTERVAL_MIN) begin
        update_interval = UPDATE_INTERVAL_MIN;
      end
    endfunction

    function void write_lock_threshold(int value);
      lock_threshold = value & 'hFFFF;
    endfunction

    function void take_snapshot();
      for (int i = 0; i < TAPS; i++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            snapshot_tap[snapshot_pointer][i][p][c] = broadcast_tap(i, p, c);
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 2; c++) begin
          snapshot_matrix[snapshot_pointer][k][c] = broadcast_matrix(k, c);
        end
      end
      snapshot_pointer = (snapshot_pointer + 1) % SNAPSHOTS;
    endfunction

    function void restore_snapshot(int index);
      for (int i = 0; i < TAPS; i++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            tap_accumulator[i][p][c] = snapshot_tap[index][i][p][c] * 4096;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 2; c++) begin
          matrix[k][c] = snapshot_matrix[index][k][c] * 256;
        end
      end
      load_identity_p();
      update_pending = 0;
      gradient_hold = RESTORE_GRAD_HOLD;
      enter_acquire();
    endfunction

    function void enter_acquire();
      lock_state = int'(LOCK_ACQUIRE);
      good_run = 0;
      bad_run = 0;
      clear_cross();
    endfunction

    // COMMAND register, restore first, then acquire, then snapshot
    function void command(int value, int index);
      if (value[1]) begin
        restore_snapshot(index);
      end
      if (value[2]) begin
        enter_acquire();
      end
      if (value[0]) begin
        take_snapshot();
      end
    endfunction

  endclass

endpackage
