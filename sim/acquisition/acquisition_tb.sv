// Reference model from reset through one channel of the acquisition list, judged against the transmitted symbols.
package acquisition_pkg;

  import aeq_channel_pkg::*;

  localparam real PI = 3.14159265358979;

  // Jones matrix of the channel, symbol n:
  // e^(j theta) [cos(phi) e^(j xi), -sin(phi) e^(j eta); sin(phi) e^(-j eta), cos(phi) e^(-j xi)],
  // phi = phi0 + rate * n
  class jones_channel extends aeq_channel;

    real phi0;
    real xi;
    real eta;
    real theta;
    real rate;                            // radians per symbol
    bit on_symbol;                        // sample 2n+1 of a beat on the symbol
    longint symbol_index;
    logic [11:0] held_sample[2];

    function new(int unsigned seed, real phi_degrees, real xi_degrees, real eta_degrees, real theta_degrees,
                 real rate_per_symbol, real dispersion_tap, real noise_sigma, bit symbol_aligned);
      super.new(seed, 0.0, 0.0, dispersion_tap, noise_sigma);
      phi0 = phi_degrees * PI / 180.0;
      xi = xi_degrees * PI / 180.0;
      eta = eta_degrees * PI / 180.0;
      theta = theta_degrees * PI / 180.0;
      rate = rate_per_symbol;
      on_symbol = symbol_aligned;
      symbol_index = 0;
      held_sample[0] = '0;
      held_sample[1] = '0;
    endfunction

    // One T/2 sample through dispersion, the Jones matrix and noise, as in the bench's channel
    function logic [23:0] jones_sample(real in_i[2], real in_q[2]);
      real dispersed_i[2];
      real dispersed_q[2];
      real entry_i[2][2];
      real entry_q[2][2];
      real phi;
      logic [11:0] sample[2];

      for (int p = 0; p < 2; p++) begin
        line_i[p][2] = line_i[p][1];
        line_q[p][2] = line_q[p][1];
        line_i[p][1] = line_i[p][0];
        line_q[p][1] = line_q[p][0];
        line_i[p][0] = in_i[p];
        line_q[p][0] = in_q[p];
        dispersed_i[p] = line_i[p][1] - dispersion * (line_q[p][0] + line_q[p][2]);
        dispersed_q[p] = line_q[p][1] + dispersion * (line_i[p][0] + line_i[p][2]);
      end

      phi = phi0 + rate * real'(symbol_index);
      entry_i[0][0] = $cos(phi) * $cos(theta + xi);
      entry_q[0][0] = $cos(phi) * $sin(theta + xi);
      entry_i[0][1] = -$sin(phi) * $cos(theta + eta);
      entry_q[0][1] = -$sin(phi) * $sin(theta + eta);
      entry_i[1][0] = $sin(phi) * $cos(theta - eta);
      entry_q[1][0] = $sin(phi) * $sin(theta - eta);
      entry_i[1][1] = $cos(phi) * $cos(theta - xi);
      entry_q[1][1] = $cos(phi) * $sin(theta - xi);

      for (int row = 0; row < 2; row++) begin
        real out_i;
        real out_q;
        out_i = 0.0;
        out_q = 0.0;
        for (int column = 0; column < 2; column++) begin
          out_i += entry_i[row][column] * dispersed_i[column] - entry_q[row][column] * dispersed_q[column];
          out_q += entry_i[row][column] * dispersed_q[column] + entry_q[row][column] * dispersed_i[column];
        end
        out_i += noise * gaussian();
        out_q += noise * gaussian();
        sample[row] = {quantize(out_q), quantize(out_i)};
      end
      return {sample[1], sample[0]};
    endfunction

    // The bench's channel leaves sample 2n+1 halfway between symbols, one T/2 later than its comment says. With
    // on_symbol the stream is taken one T/2 sample later, so the centre tap starts on a symbol.
    function logic [47:0] next_beat();
      real half_i[2];
      real half_q[2];
      logic [23:0] early;
      logic [23:0] late;
      logic [23:0] first;
      for (int p = 0; p < 2; p++) begin
        int unsigned draw;
        previous_i[p] = symbol_i[p];
        previous_q[p] = symbol_q[p];
        draw = next_random();
        symbol_i[p] = draw[20] ? amplitude : -amplitude;
        symbol_q[p] = draw[21] ? amplitude : -amplitude;
        half_i[p] = 0.5 * (previous_i[p] + symbol_i[p]);
        half_q[p] = 0.5 * (previous_q[p] + symbol_q[p]);
      end
      early = jones_sample(half_i, half_q);
      late = jones_sample(symbol_i, symbol_q);
      symbol_index++;
      if (on_symbol) begin
        first = {held_sample[1], held_sample[0]};
        held_sample[0] = late[11:0];
        held_sample[1] = late[23:12];
        return {early[23:12], first[23:12], early[11:0], first[11:0]};
      end
      return {late[23:12], early[23:12], late[11:0], early[11:0]};
    endfunction

  endclass

endpackage

module acquisition_tb;

  import aeq_pkg::*;
  import aeq_model_pkg::*;
  import aeq_crosstalk_pkg::*;
  import acquisition_pkg::*;

  localparam int DELAYS = crosstalk_window::DELAYS;

  aeq_model model;
  jones_channel channel[LANES];

  // CASE
  string case_name;
  real phi_degrees;
  real xi_degrees;
  real eta_degrees;
  real theta_degrees;
  real rate;
  real noise;
  real dispersion;
  int unsigned seed;
  int unsigned jones_seed;
  bit on_symbol;

  // LIMITS OF THE JUDGEMENT
  int lock_bound;                         // clk_core cycles from the release edge
  int after_lock;                         // cycles from lock to the later window
  int window_edges;
  real lock_crosstalk_db;
  real later_crosstalk_db;
  real lock_evm_percent;
  real later_evm_percent;
  int max_edges;

  // SENT SYMBOLS, newest first
  real sent_i[LANES][DELAYS][2];
  real sent_q[LANES][DELAYS][2];

  int unsigned jones_state;

  function real jones_uniform();
    jones_state ^= jones_state << 13;
    jones_state ^= jones_state >> 17;
    jones_state ^= jones_state << 5;
    return (real'(jones_state >> 8) + 0.5) / 16777216.0;
  endfunction

  function real jones_gaussian();
    return $sqrt(-2.0 * $ln(jones_uniform())) * $cos(2.0 * PI * jones_uniform());
  endfunction

  // Random unitary Jones matrix of Yi et al., Section 2, [a + jb, c + jd; -c + jd, a - jb] with (a, b, c, d) uniform
  // on the unit sphere, times a uniform common phase
  task automatic draw_jones();
    real a;
    real b;
    real c;
    real d;
    real norm;
    jones_state = jones_seed | 1;
    a = jones_gaussian();
    b = jones_gaussian();
    c = jones_gaussian();
    d = jones_gaussian();
    norm = $sqrt(a * a + b * b + c * c + d * d);
    a /= norm;
    b /= norm;
    c /= norm;
    d /= norm;
    phi_degrees = $atan2($sqrt(c * c + d * d), $sqrt(a * a + b * b)) * 180.0 / PI;
    xi_degrees = $atan2(b, a) * 180.0 / PI;
    eta_degrees = $atan2(-d, -c) * 180.0 / PI;
    theta_degrees = 360.0 * jones_uniform() - 180.0;
  endtask

  // MODEL CONFIGURATION
  task automatic configure_model();
    int value;
    real tanh_scale;
    real tanh_gain;
    bit table_given;
    if ($value$plusargs("lambda_shift=%d", value)) begin
      model.write_lambda_shift(value);
    end
    if ($value$plusargs("mu_shift=%d", value)) begin
      model.write_mu_shift(value);
    end
    if ($value$plusargs("update_interval=%d", value)) begin
      model.write_update_interval(value);
    end
    if ($value$plusargs("lock_threshold=%d", value)) begin
      model.write_lock_threshold(value);
    end

    // Initial P = delta I in codes of 1/4096; a reload still takes the specification's delta
    if ($value$plusargs("p_delta=%d", value)) begin
      model.p11 = value;
      model.p22 = value;
    end

    // Table 128 gain tanh(scale v / 64) in place of the specification's 64 tanh(v / 16), for studies
    tanh_scale = 1.0;
    tanh_gain = 1.0;
    table_given = $value$plusargs("tanh_scale=%f", tanh_scale);
    table_given |= $value$plusargs("tanh_gain=%f", tanh_gain);
    if (table_given) begin
      for (int code = -128; code < 128; code++) begin
        int entry;
        entry = int'($floor(128.0 * tanh_gain * $tanh(tanh_scale * real'(code) / 64.0) + 0.5));
        if (entry > 127) begin
          entry = 127;
        end
        if (entry < -128) begin
          entry = -128;
        end
        model.tanh_table[code & 255] = entry;
      end
    end
    $display("CONFIG lambda_shift %0d mu_shift %0d update_interval %0d lock_threshold %0d p_delta %0d %s",
             model.lambda_shift, model.mu_shift, model.update_interval, model.lock_threshold, model.p11,
             table_given ? $sformatf("tanh_scale %0.3f tanh_gain %0.3f", tanh_scale, tanh_gain) : "tanh specified");
  endtask

  function automatic crosstalk_window open_window(int edge_index);
    crosstalk_window window;
    window = new(edge_index);
    return window;
  endfunction

  task automatic add_outputs(crosstalk_window window);
    for (int l = 0; l < LANES; l++) begin
      real y_i[2];
      real y_q[2];
      for (int j = 0; j < 2; j++) begin
        y_i[j] = real'(model.eout[l][j][0]) / 64.0;
        y_q[j] = real'(model.eout[l][j][1]) / 64.0;
      end
      window.add(y_i, y_q, sent_i[l], sent_q[l]);
    end
  endtask

  initial begin
    crosstalk_window trace;
    crosstalk_window at_lock;
    crosstalk_window later;
    int lock_edge;
    int lock_updates;
    int losses;
    int later_edge;
    int separated_edge;
    bit done;
    bit failed;
    bit hold_singular;
    bit expect_no_lock;
    string reason;
    string options;
    logic [191:0] beat;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unnamed";
    end
    phi_degrees = 0.0;
    xi_degrees = 0.0;
    eta_degrees = 0.0;
    theta_degrees = 0.0;
    rate = 0.0;
    noise = 0.02;
    dispersion = 0.05;
    seed = 32'h9E37_79B9;
    jones_seed = 0;
    lock_bound = 20000;
    after_lock = 20000;
    window_edges = 1024;
    lock_crosstalk_db = -15.0;
    later_crosstalk_db = -20.0;
    lock_evm_percent = 20.0;
    later_evm_percent = 15.0;
    max_edges = 0;
    void'($value$plusargs("phi=%f", phi_degrees));
    void'($value$plusargs("xi=%f", xi_degrees));
    void'($value$plusargs("eta=%f", eta_degrees));
    void'($value$plusargs("theta=%f", theta_degrees));
    void'($value$plusargs("rate=%f", rate));
    void'($value$plusargs("noise=%f", noise));
    void'($value$plusargs("dispersion=%f", dispersion));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lock_bound=%d", lock_bound));
    void'($value$plusargs("after_lock=%d", after_lock));
    void'($value$plusargs("window=%d", window_edges));
    void'($value$plusargs("lock_crosstalk=%f", lock_crosstalk_db));
    void'($value$plusargs("later_crosstalk=%f", later_crosstalk_db));
    void'($value$plusargs("lock_evm=%f", lock_evm_percent));
    void'($value$plusargs("later_evm=%f", later_evm_percent));
    void'($value$plusargs("max_edges=%d", max_edges));
    on_symbol = $test$plusargs("on_symbol");
    hold_singular = $test$plusargs("hold_singular");
    expect_no_lock = $test$plusargs("expect_no_lock");
    if ($value$plusargs("jones_seed=%d", jones_seed)) begin
      draw_jones();
    end
    if (max_edges == 0) begin
      max_edges = lock_bound + after_lock + 2 * window_edges;
    end

    options = "";
    if (on_symbol) begin
      options = {options, " on_symbol"};
    end
    if (hold_singular) begin
      options = {options, " hold_singular"};
    end
    $display("CASE %s phi %0.2f xi %0.2f eta %0.2f theta %0.2f rate %0.3e noise %0.3f dispersion %0.3f seed %0d%s",
             case_name, phi_degrees, xi_degrees, eta_degrees, theta_degrees, rate, noise, dispersion, seed, options);

    model = new();
    configure_model();
    for (int l = 0; l < LANES; l++) begin
      channel[l] = new(seed * (l + 1), phi_degrees, xi_degrees, eta_degrees, theta_degrees, rate, dispersion, noise,
                       on_symbol);
      for (int d = 0; d < DELAYS; d++) begin
        for (int p = 0; p < 2; p++) begin
          sent_i[l][d][p] = 0.0;
          sent_q[l][d][p] = 0.0;
        end
      end
    end

    lock_edge = -1;
    lock_updates = 0;
    losses = 0;
    later_edge = -1;
    separated_edge = -1;
    done = 0;
    trace = open_window(1);
    at_lock = null;
    later = null;

    // CYCLES FROM THE RELEASE EDGE
    for (int edge_index = 1; edge_index <= max_edges && !done; edge_index++) begin
      int state_before;
      for (int l = 0; l < LANES; l++) begin
        beat[48 * l +: 48] = channel[l].next_beat();
        for (int d = DELAYS - 1; d > 0; d--) begin
          sent_i[l][d] = sent_i[l][d - 1];
          sent_q[l][d] = sent_q[l][d - 1];
        end
        sent_i[l][0] = channel[l].symbol_i;
        sent_q[l][0] = channel[l].symbol_q;
      end

      state_before = model.lock_state;
      model.step(beat, 1'b1);

      // W held at rows (1, 0) and (1, 0), so both outputs carry tributary x of an unrotated channel
      if (hold_singular) begin
        for (int k = 0; k < 4; k++) begin
          model.matrix[k][0] = k % 2 == 0 ? 16384 : 0;
          model.matrix[k][1] = 0;
        end
      end

      if (state_before != int'(LOCK_LOCKED) && model.lock_state == int'(LOCK_LOCKED)) begin
        if (lock_edge < 0) begin
          lock_edge = edge_index;
          lock_updates = model.update_count;
          at_lock = open_window(edge_index);
          later_edge = edge_index + after_lock;
        end
      end
      if (state_before == int'(LOCK_LOCKED) && model.lock_state == int'(LOCK_LOST)) begin
        losses++;
        $display("LOSS edge %0d", edge_index);
      end

      // WINDOWS
      if (model.valid_out) begin
        add_outputs(trace);
        if (at_lock != null && at_lock.count < window_edges * LANES) begin
          add_outputs(at_lock);
        end
        if (later_edge > 0 && edge_index >= later_edge) begin
          if (later == null) begin
            later = open_window(edge_index);
          end
          add_outputs(later);
          if (later.count >= window_edges * LANES) begin
            done = 1;
          end
        end
      end
      if (edge_index % window_edges == 0) begin
        trace.finish();
        $display("TRACE %s edge %0d lock %0d updates %0d %s", case_name, edge_index, model.lock_state,
                 model.update_count, trace.text());
        if (trace.separated(lock_crosstalk_db)) begin
          if (separated_edge < 0) begin
            separated_edge = trace.start_edge;
          end
        end else begin
          separated_edge = -1;
        end
        trace = open_window(edge_index + 1);
      end
    end

    // JUDGEMENT
    failed = 0;
    reason = "";
    if (expect_no_lock) begin
      if (lock_edge >= 0) begin
        failed = 1;
        reason = " locked";
        at_lock.finish();
        $display("LOCK %s edge %0d updates %0d symbols_per_lane %0d", case_name, lock_edge, lock_updates, lock_edge);
        $display("AT_LOCK %s %s", case_name, at_lock.text());
      end else begin
        $display("LOCK %s none within %0d cycles", case_name, max_edges);
      end
    end else if (lock_edge < 0) begin
      failed = 1;
      reason = {reason, " no_lock"};
      $display("LOCK %s none within %0d cycles", case_name, max_edges);
    end else begin
      at_lock.finish();
      $display("LOCK %s edge %0d updates %0d symbols_per_lane %0d", case_name, lock_edge, lock_updates, lock_edge);
      $display("AT_LOCK %s %s", case_name, at_lock.text());
      if (lock_edge > lock_bound) begin
        failed = 1;
        reason = {reason, " late_lock"};
      end
      if (!at_lock.separated(lock_crosstalk_db)) begin
        failed = 1;
        reason = {reason, " mixed_at_lock"};
      end
      if (at_lock.worst_evm() > lock_evm_percent) begin
        failed = 1;
        reason = {reason, " evm_at_lock"};
      end
      if (later == null || later.count < window_edges * LANES) begin
        failed = 1;
        reason = {reason, " no_later_window"};
      end else begin
        later.finish();
        $display("LATER %s edge %0d %s", case_name, later.start_edge, later.text());
        if (!later.separated(later_crosstalk_db)) begin
          failed = 1;
          reason = {reason, " mixed_later"};
        end
        if (later.worst_evm() > later_evm_percent) begin
          failed = 1;
          reason = {reason, " evm_later"};
        end
      end
      if (losses > 0) begin
        failed = 1;
        reason = {reason, " lost_lock"};
      end
    end
    $display("SEPARATED %s from_edge %0d", case_name, separated_edge);
    $display("W %s xx %0d %0d xy %0d %0d yx %0d %0d yy %0d %0d reloads %0d", case_name,
             model.matrix[0][0], model.matrix[0][1], model.matrix[1][0], model.matrix[1][1],
             model.matrix[2][0], model.matrix[2][1], model.matrix[3][0], model.matrix[3][1], model.reload_count);
    if (failed) begin
      $display("RESULT %s FAIL%s", case_name, reason);
    end else begin
      $display("RESULT %s PASS", case_name);
    end
    $finish;
  end

endmodule
