// Crosstalk and EVM of demultiplexed outputs against the transmitted tributaries.
package aeq_crosstalk_pkg;

  // Least-squares fit of each output on both transmitted tributaries over one window, at every symbol delay
  class crosstalk_window;

    localparam int DELAYS = 16;

    // Gram matrix and correlations, by delay: G[p][q] = sum conj(s_p) s_q, r[j][p] = sum conj(s_p) y_j
    real gram_i[DELAYS][2][2];
    real gram_q[DELAYS][2][2];
    real corr_i[DELAYS][2][2];
    real corr_q[DELAYS][2][2];
    real output_power[2];
    int count;
    int start_edge;

    // Results
    real crosstalk_db[2];
    real evm_percent[2];
    int own[2];
    int delay[2];
    real gain[2];

    function new(int edge_index);
      start_edge = edge_index;
      count = 0;
      for (int d = 0; d < DELAYS; d++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            gram_i[d][a][b] = 0.0;
            gram_q[d][a][b] = 0.0;
            corr_i[d][a][b] = 0.0;
            corr_q[d][a][b] = 0.0;
          end
        end
      end
      output_power[0] = 0.0;
      output_power[1] = 0.0;
    endfunction

    // y: output components of one lane; sent: that lane's transmitted symbols by delay
    function void add(real y_i[2], real y_q[2], real sent_i[DELAYS][2], real sent_q[DELAYS][2]);
      for (int j = 0; j < 2; j++) begin
        output_power[j] += y_i[j] * y_i[j] + y_q[j] * y_q[j];
      end
      for (int d = 0; d < DELAYS; d++) begin
        for (int p = 0; p < 2; p++) begin
          for (int q = 0; q < 2; q++) begin
            gram_i[d][p][q] += sent_i[d][p] * sent_i[d][q] + sent_q[d][p] * sent_q[d][q];
            gram_q[d][p][q] += sent_i[d][p] * sent_q[d][q] - sent_q[d][p] * sent_i[d][q];
          end
          for (int j = 0; j < 2; j++) begin
            corr_i[d][j][p] += sent_i[d][p] * y_i[j] + sent_q[d][p] * y_q[j];
            corr_q[d][j][p] += sent_i[d][p] * y_q[j] - sent_q[d][p] * y_i[j];
          end
        end
      end
      count++;
    endfunction

    function void finish();
      for (int j = 0; j < 2; j++) begin
        real best;
        best = -1.0;
        for (int d = 0; d < DELAYS; d++) begin
          real det_i;
          real det_q;
          real inverse_i[2][2];
          real inverse_q[2][2];
          real scale;
          real b_i[2];
          real b_q[2];
          real explained;
          real own_power;
          real other_power;
          real error_power;
          int o;

          // 2x2 complex inverse of the Gram matrix
          det_i = gram_i[d][0][0] * gram_i[d][1][1] - gram_q[d][0][0] * gram_q[d][1][1]
                - (gram_i[d][0][1] * gram_i[d][1][0] - gram_q[d][0][1] * gram_q[d][1][0]);
          det_q = gram_i[d][0][0] * gram_q[d][1][1] + gram_q[d][0][0] * gram_i[d][1][1]
                - (gram_i[d][0][1] * gram_q[d][1][0] + gram_q[d][0][1] * gram_i[d][1][0]);
          scale = det_i * det_i + det_q * det_q;
          if (scale <= 0.0) begin
            continue;
          end
          inverse_i[0][0] = gram_i[d][1][1];
          inverse_q[0][0] = gram_q[d][1][1];
          inverse_i[1][1] = gram_i[d][0][0];
          inverse_q[1][1] = gram_q[d][0][0];
          inverse_i[0][1] = -gram_i[d][0][1];
          inverse_q[0][1] = -gram_q[d][0][1];
          inverse_i[1][0] = -gram_i[d][1][0];
          inverse_q[1][0] = -gram_q[d][1][0];
          for (int p = 0; p < 2; p++) begin
            real sum_i;
            real sum_q;
            sum_i = 0.0;
            sum_q = 0.0;
            for (int q = 0; q < 2; q++) begin
              sum_i += inverse_i[p][q] * corr_i[d][j][q] - inverse_q[p][q] * corr_q[d][j][q];
              sum_q += inverse_i[p][q] * corr_q[d][j][q] + inverse_q[p][q] * corr_i[d][j][q];
            end
            // divide by det
            b_i[p] = (sum_i * det_i + sum_q * det_q) / scale;
            b_q[p] = (sum_q * det_i - sum_i * det_q) / scale;
          end

          explained = 0.0;
          for (int p = 0; p < 2; p++) begin
            explained += b_i[p] * corr_i[d][j][p] + b_q[p] * corr_q[d][j][p];
          end
          if (explained <= best) begin
            continue;
          end
          best = explained;
          o = (b_i[0] * b_i[0] + b_q[0] * b_q[0] >= b_i[1] * b_i[1] + b_q[1] * b_q[1]) ? 0 : 1;
          own_power = b_i[o] * b_i[o] + b_q[o] * b_q[o];
          other_power = b_i[1 - o] * b_i[1 - o] + b_q[1 - o] * b_q[1 - o];
          own[j] = o;
          delay[j] = d;
          gain[j] = $sqrt(own_power);
          crosstalk_db[j] = other_power > 0.0 ? 10.0 * $log10(other_power / own_power) : -99.0;
          // |y - b_own s_own|^2 summed, against the power of b_own s_own
          error_power = output_power[j] - 2.0 * (b_i[o] * corr_i[d][j][o] + b_q[o] * corr_q[d][j][o])
                      + own_power * gram_i[d][o][o];
          evm_percent[j] = 100.0 * $sqrt((error_power > 0.0 ? error_power : 0.0) / (own_power * gram_i[d][o][o]));
        end
        if (best < 0.0) begin
          own[j] = -1;
          delay[j] = -1;
          gain[j] = 0.0;
          crosstalk_db[j] = 0.0;
          evm_percent[j] = 100.0;
        end
      end
    endfunction

    function real worst_crosstalk();
      return crosstalk_db[0] > crosstalk_db[1] ? crosstalk_db[0] : crosstalk_db[1];
    endfunction

    function real worst_evm();
      return evm_percent[0] > evm_percent[1] ? evm_percent[0] : evm_percent[1];
    endfunction

    function bit separated(real bound_db);
      return own[0] >= 0 && own[1] >= 0 && own[0] != own[1] && worst_crosstalk() <= bound_db;
    endfunction

    function string text();
      return $sformatf("xt_x %0.1f xt_y %0.1f evm_x %0.1f evm_y %0.1f own %0d%0d delay %0d %0d gain %0.3f %0.3f",
                       crosstalk_db[0], crosstalk_db[1], evm_percent[0], evm_percent[1], own[0], own[1],
                       delay[0], delay[1], gain[0], gain[1]);
    endfunction

  endclass

endpackage
