// Self-checking top-level testbench of aeq_top against the reference model, one run per +test.
module aeq_tb;

  import aeq_pkg::*;
  import aeq_model_pkg::*;
  import aeq_channel_pkg::*;
  import aeq_crosstalk_pkg::*;

  localparam int DEPTH = 65536;           // recorded clk_core edges
  localparam int ERROR_LIMIT = 40;
  localparam int QUIET_BEATS = 64;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PERIOD = 2.0 * RING_HALF_PERIOD;
  localparam longint RING_PS = longint'(RING_PERIOD * 1000.0);
  localparam int RELEASE_DELAY = 19;      // clk_core edges from the rise of rst_core_n to D
  localparam int CLAMP_BEATS = 12;
  localparam real WATCHDOG_NS = 200000.0;

  // REGISTER ADDRESSES
  localparam int BLOCK_ID_ADDRESS = 'h00;
  localparam int COMMAND_ADDRESS = 'h01;
  localparam int STATUS_ADDRESS = 'h02;
  localparam int MU_SHIFT_ADDRESS = 'h03;
  localparam int LAMBDA_SHIFT_ADDRESS = 'h04;
  localparam int UPDATE_INTERVAL_ADDRESS = 'h05;
  localparam int LOCK_THRESHOLD_ADDRESS = 'h06;
  localparam int CAPTURE_CONTROL_ADDRESS = 'h07;
  localparam int CAPTURE_POINTER_ADDRESS = 'h08;
  localparam int CAPTURE_ADDRESS_ADDRESS = 'h09;
  localparam int SNAPSHOT_POINTER_ADDRESS = 'h0A;
  localparam int SNAPSHOT_INDEX_ADDRESS = 'h0B;
  localparam int CAPTURE_DATA_ADDRESS = 'h10;
  localparam int TAP_SNAPSHOT_ADDRESS = 'h30;
  localparam int MATRIX_SNAPSHOT_ADDRESS = 'h40;
  localparam int TAP_VALUE_ADDRESS = 'h50;
  localparam int MATRIX_VALUE_ADDRESS = 'h60;
  localparam int LANE_ID_ADDRESS = 'h00;
  localparam int SYMBOL_COUNT_ADDRESS = 'h01;
  localparam int SATURATION_COUNT_ADDRESS = 'h02;

  localparam int COMMAND_SNAPSHOT = 1;
  localparam int COMMAND_RESTORE = 2;
  localparam int COMMAND_ACQUIRE = 4;

  // TRAFFIC KINDS
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_CHANNEL = 1;
  localparam int TRAFFIC_SIGNS = 2;       // every component at +-16, valid
  localparam int TRAFFIC_FIXED = 3;       // fixed beat, valid only on pulse edges
  localparam int TRAFFIC_ZERO = 4;        // valid zero samples
  localparam int TRAFFIC_SMALL = 5;       // valid, components within +-4
  localparam int TRAFFIC_RANDOM = 6;      // valid, full-range components
  localparam int TRAFFIC_CLAMP = 7;       // one burst of symbols near the lower clamp of epsilon

  // PORTS
  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic [191:0] smp_data = '0;
  logic smp_valid = 0;
  logic [127:0] sym_data;
  logic sym_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_in_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic ring_out_valid;
  logic [31:0] scan_out;

  aeq_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  aeq_ring_host u_host (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // RUN STATE
  string test_name;
  real period_ns;
  int errors = 0;
  aeq_model model;
  aeq_channel channel[LANES];
  aeq_channel channel_start[LANES];       // channel state at D

  int core_edge = 0;                      // clk_core rising edges since time 0
  longint edge_ps[DEPTH];                 // time of each clk_core rising edge
  longint ring_edge_ps = 0;               // time of the last clk_ring rising edge
  bit synced = 0;
  int release_edge = 0;                   // absolute edge of D
  bit awaiting_release = 0;
  int reset_fall_edge = 0;
  int reset_rise_edge = 0;
  bit reset_seen = 0;

  logic [191:0] driven_data[DEPTH];
  bit driven_valid[DEPTH];
  logic [127:0] seen_data[DEPTH];
  logic seen_valid[DEPTH];
  int lock_trace[DEPTH];

  int traffic = TRAFFIC_IDLE;
  int valid_percent = 100;
  logic [191:0] fixed_beat = '0;
  int pulse_edges[$];                     // model edges of valid beats in TRAFFIC_FIXED
  int idle_run = 0;
  int unsigned random_state = 32'h1234_5678;

  int clamp_start = 0;                    // model edge of the first beat of a clamp burst, odd
  int clamp_lane = 0;                     // lane whose symbols lie inside the clamp
  int clamp_probe[4];                     // its centre sample, X I, X Q, Y I, Y Q
  int clamp_partner[4];                   // centre sample of the two partner lanes, past the clamp

  bit trace_broadcast = 0;                // record the model's broadcast taps and W at every edge
  logic [TAP_BUS_BITS-1:0] tap_trace[DEPTH];
  logic [MTX_BUS_BITS-1:0] matrix_trace[DEPTH];

  int taps_moved = -1;                    // RLS updates after the release edge when the taps first moved
  int matrix_moved = -1;

  bit mask_data = 0;
  int mask_until = 0;
  aeq_model phase_candidates[$];          // copies of the model, one for each slot phase after a change of U
  bit phase_search = 0;
  int snapshot_index = 0;
  longint symbols_out = 0;

  // CLOCKS
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk_core = 1;
      #(period_ns - high) clk_core = 0;
    end
  end

  initial begin
    #(3.37);
    forever begin
      #(RING_HALF_PERIOD) clk_ring = 1;
      #(RING_HALF_PERIOD) clk_ring = 0;
    end
  end

  // The error window run moves the watchdog further out
  real watchdog_ns = WATCHDOG_NS;

  initial begin
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime);
    end
    $display("ERROR %s: watchdog at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_core) begin
    core_edge++;
    edge_ps[core_edge % DEPTH] = now_ps();
  end

  always @(posedge clk_ring) begin
    ring_edge_ps = now_ps();
  end

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  function automatic longint now_ps();
    return to_ps($realtime);
  endfunction

  function automatic longint period_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  // RANDOM DATA
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // codes from -span to span - 1
  function automatic logic [191:0] random_beat(int span);
    logic [191:0] beat;
    for (int k = 0; k < 32; k++) begin
      int code;
      code = int'(next_random() % (2 * span)) - span;
      beat[6 * k +: 6] = 6'(code);
    end
    return beat;
  endfunction

  function automatic logic [191:0] signs_beat();
    logic [191:0] beat;
    int unsigned draw;
    draw = next_random();
    for (int k = 0; k < 32; k++) begin
      beat[6 * k +: 6] = draw[k] ? 6'(-16) : 6'(16);
    end
    return beat;
  endfunction

  // Beat k of a clamp burst. With the taps at their reset values, E_mid is four times the centre sample x(2n-1).
  // The probe lane carries a symbol inside the clamp on every edge from the third beat on, with every other sample
  // at +16. The two partner lanes carry a symbol past the clamp on every other edge, with every other sample at -16,
  // so their sign-data terms cancel most of the probe's on the outer taps and MU_SHIFT 0 does not saturate them.
  // Every other symbol has all four components at +-16, so its epsilon is 0. Pairs start on odd edges, which keeps
  // two probe and two partner symbols in each pair sum.
  function automatic logic [191:0] clamp_beat(int k);
    logic [191:0] beat;
    logic [11:0] plus;
    logic [11:0] minus;
    plus = {6'(16), 6'(16)};
    minus = {6'(-16), 6'(-16)};
    for (int l = 0; l < LANES; l++) begin
      int role;
      logic [11:0] early;
      logic [11:0] late[2];
      role = (l - clamp_lane + LANES) % LANES;
      early = plus;
      late = '{plus, plus};
      if (role == 0 && k >= 1 && k <= CLAMP_BEATS - 2) begin
        late = '{{6'(clamp_probe[1]), 6'(clamp_probe[0])}, {6'(clamp_probe[3]), 6'(clamp_probe[2])}};
      end
      if (role >= 2) begin
        early = minus;
        late = '{minus, minus};
        if (k % 2 == 1 && k <= CLAMP_BEATS - 3) begin
          late = '{{6'(clamp_partner[1]), 6'(clamp_partner[0])}, {6'(clamp_partner[3]), 6'(clamp_partner[2])}};
        end
      end
      beat[48 * l +: 48] = {late[1], early, late[0], early};
    end
    return beat;
  endfunction

  function automatic int model_edge();
    return synced ? core_edge - release_edge : -1;
  endfunction

  // ERRORS
  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s: %s (model edge %0d, time %0t)", test_name, message, model_edge(), $realtime);
    end
    if (errors == ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_host.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // MODEL SYNC AFTER A CORE RESET
  // D is found from the ports. Every beat from the release of rst_core_n to the sync is driven valid. The beat six
  // edges before the first sym_valid was then valid but not taken, and the next one was taken, so that edge is D.
  // Every core reset, whatever its length, ends with the same sequence counted from the rise of the pin. The
  // synchronizer releases on the 2nd edge, the release count reads 2 on the 4th and the divider loads 0 on the 7th.
  // The count reaches 14 on the 16th, the divider copy next reads 2 on the 17th, the level rises on the 18th and D is
  // the 19th.
  task automatic sync_model(int edge_index);
    int release_delay;
    release_edge = edge_index - 6;
    release_delay = release_edge - reset_rise_edge;
    if (!driven_valid[release_edge % DEPTH]) begin
      fail($sformatf("beat at edge %0d before the first sym_valid was not driven valid, so D is not known", release_edge));
    end
    if (release_delay != RELEASE_DELAY) begin
      fail($sformatf("release edge D lies %0d clk_core edges after rst_core_n rises, expected %0d", release_delay,
                     RELEASE_DELAY));
    end
    model.reset();

    // The channels and the generator restart at D, so the traffic after every reset starts from the same state
    foreach (channel[l]) begin
      if (channel_start[l] != null) begin
        channel[l] = new channel_start[l];
      end
    end
    random_state = 32'h1234_5678;
    mask_data = 0;
    mask_until = 0;
    for (int e = release_edge + 1; e <= edge_index; e++) begin
      model.step(driven_data[e % DEPTH], driven_valid[e % DEPTH]);
      lock_trace[e % DEPTH] = model.lock_state;
      check_output(e);
    end
    synced = 1;
    awaiting_release = 0;
    snapshot_index = 0;
    taps_moved = -1;
    matrix_moved = -1;
  endtask

  task automatic check_output(int edge_index);
    logic [127:0] expected;
    expected = model.sym_data();
    if (seen_valid[edge_index % DEPTH] !== model.sym_valid()) begin
      fail($sformatf("sym_valid %b, model %b at model edge %0d", seen_valid[edge_index % DEPTH], model.sym_valid(),
                     model.edge_count));
    end
    if (!mask_data && model.edge_count > mask_until && seen_data[edge_index % DEPTH] !== expected) begin
      fail($sformatf("sym_data %h, model %h at model edge %0d", seen_data[edge_index % DEPTH], expected, model.edge_count));
    end
  endtask

  // OUTPUT CHECK AND INPUT DRIVE, between clk_core edges
  always @(negedge clk_core) begin
    int e;
    e = core_edge;
    seen_data[e % DEPTH] = sym_data;
    seen_valid[e % DEPTH] = sym_valid;
    if (sym_valid === 1'b1) begin
      symbols_out += 4;
    end

    if (synced) begin
      model.step(driven_data[e % DEPTH], driven_valid[e % DEPTH]);
      lock_trace[e % DEPTH] = model.lock_state;
      if (trace_broadcast) begin
        tap_trace[e % DEPTH] = model_tap_bus();
        matrix_trace[e % DEPTH] = model_matrix_bus();
      end
      check_output(e);
      if (phase_search) begin
        follow_phases(e);
      end
      if (taps_moved < 0 && !model_taps_at_reset()) begin
        taps_moved = model.update_count;
      end
      if (matrix_moved < 0 && !model_matrix_at_reset()) begin
        matrix_moved = model.update_count;
      end
    end else if (reset_seen && e > reset_fall_edge + 6) begin
      if (awaiting_release && rst_core_n === 1'b1 && sym_valid === 1'b1) begin
        sync_model(e);
      end else if (sym_valid !== 1'b0) begin
        fail($sformatf("sym_valid %b during or just after a core reset", sym_valid));
      end
    end

    drive_beat(e + 1);
  end

  task automatic drive_beat(int edge_index);
    logic [191:0] beat;
    bit valid;
    int next_model_edge;
    next_model_edge = synced ? edge_index - release_edge : -1;
    case (traffic)
      TRAFFIC_CHANNEL: begin
        valid = valid_percent >= 100 || int'(next_random() % 100) < valid_percent || awaiting_release;
        if (valid) begin
          for (int l = 0; l < LANES; l++) begin
            beat[48 * l +: 48] = channel[l].next_beat();
          end
        end else begin
          beat = random_beat(32);
        end
      end
      TRAFFIC_SIGNS: begin
        valid = 1;
        beat = signs_beat();
      end
      TRAFFIC_FIXED: begin
        valid = 0;
        foreach (pulse_edges[k]) begin
          if (pulse_edges[k] == next_model_edge) begin
            valid = 1;
          end
        end
        beat = fixed_beat;
      end
      TRAFFIC_ZERO: begin
        valid = 1;
        beat = '0;
      end
      TRAFFIC_SMALL: begin
        valid = 1;
        beat = random_beat(4);
      end
      TRAFFIC_RANDOM: begin
        valid = 1;
        beat = random_beat(32);
      end
      TRAFFIC_CLAMP: begin
        // The idle beats after the burst are small, so that a tap one code off shows on sym_data unsaturated.
        valid = next_model_edge >= clamp_start && next_model_edge < clamp_start + CLAMP_BEATS;
        beat = valid ? clamp_beat(next_model_edge - clamp_start) : random_beat(8);
      end
      default: begin
        valid = 0;
        beat = random_beat(32);
      end
    endcase
    // The sync window's beats reach the model from D on, so they are fixed
    if (awaiting_release) begin
      beat = '0;
    end
    valid |= awaiting_release;          // model sync window
    smp_data <= beat;
    smp_valid <= valid;
    driven_data[edge_index % DEPTH] = beat;
    driven_valid[edge_index % DEPTH] = valid;
    idle_run = valid ? 0 : idle_run + 1;
  endtask

  // WAITING
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_model_edge(int target);
    while (!synced || model.edge_count < target) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_synced();
    int waited;
    waited = 0;
    while (!synced) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("no sym_valid after the core reset");
        finish_run();
      end
    end
  endtask

  // The ring does not fix the cycle at which a write acts, so configuration and commands change only after 64 idle
  // beats and the model applies them when the response returns. Results that depend on that cycle are not compared.
  task automatic quiesce();
    if (traffic != TRAFFIC_IDLE && traffic != TRAFFIC_FIXED) begin
      traffic = TRAFFIC_IDLE;
    end
    while (idle_run < QUIET_BEATS) begin
      @(negedge clk_core);
    end
  endtask

  // RESETS
  task automatic core_reset_assert();
    rst_core_n = 0;
    synced = 0;
    awaiting_release = 0;
    reset_seen = 1;
    reset_fall_edge = core_edge;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    reset_rise_edge = core_edge;
    awaiting_release = 1;
  endtask

  task automatic power_on(int traffic_kind);
    traffic = traffic_kind;
    core_reset_assert();
    #(24.0);
    @(negedge clk_ring);
    rst_ring_n = 1;
    wait_edges(40);
    #(0.2);
    core_reset_release();
    wait_synced();
  endtask

  // RING ACCESS
  function automatic logic [15:0] header(int kind, int node, int address);
    return {2'(kind), 3'(node), 3'b000, 8'(address)};
  endfunction

  task automatic ring_request(int kind, int node, int address, int data,
                              output logic [15:0] answer_header, output logic [15:0] answer_data);
    bit answered;
    u_host.transfer(header(kind, node, address), 16'(data), answer_header, answer_data, answered);
    if (!answered) begin
      fail($sformatf("no answer to %h %h", header(kind, node, address), 16'(data)));
      answer_header = 'x;
      answer_data = 'x;
    end
    if (answered && u_host.answer_cycles > 40 + 5) begin
      fail($sformatf("answer to %h after %0d clk_ring cycles", header(kind, node, address), u_host.answer_cycles));
    end
  endtask

  task automatic read_register(int node, int address, output logic [15:0] value);
    logic [15:0] answer;
    ring_request(int'(FRAME_READ), node, address, 0, answer, value);
    if (answer !== header(int'(FRAME_RESPONSE), node, address)) begin
      fail($sformatf("read of node %0d address %h answered %h %h", node, address, answer, value));
    end
  endtask

  task automatic expect_register(int node, int address, logic [15:0] expected, string name);
    logic [15:0] value;
    read_register(node, address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic write_register(int node, int address, int value);
    logic [15:0] answer;
    logic [15:0] data;
    ring_request(int'(FRAME_WRITE), node, address, value, answer, data);
    if (answer !== header(int'(FRAME_RESPONSE), node, address) || data !== 16'(value)) begin
      fail($sformatf("write of %h to node %0d address %h answered %h %h", 16'(value), node, address, answer, data));
    end
  endtask

  task automatic expect_error(int kind, int node, int address, int data, string reason);
    logic [15:0] answer;
    logic [15:0] value;
    ring_request(kind, node, address, data, answer, value);
    if (answer !== header(int'(FRAME_ERROR), node, address) || value !== 16'd0) begin
      fail($sformatf("%s: request %h answered %h %h, expected an error response", reason,
                     header(kind, node, address), answer, value));
    end
  endtask

  // Access in the first clk_ring cycle after a ring reset. It is retried once when dropped, so that the rest of the
  // run still checks something.
  task automatic read_after_ring_reset(int node, int address, output logic [15:0] value);
    logic [15:0] answer;
    bit answered;
    // The ring reset ends on the third clk_ring edge after the pin rises, so the header lands on the fourth.
    repeat (3) @(posedge clk_ring);
    u_host.transfer(header(int'(FRAME_READ), node, address), 16'd0, answer, value, answered);
    if (!answered) begin
      fail($sformatf("no answer to a read of node %0d address %h in the first clk_ring cycle after the ring reset", node,
                     address));
      repeat (8) @(posedge clk_ring);
      read_register(node, address, value);
    end else if (answer !== header(int'(FRAME_RESPONSE), node, address)) begin
      fail($sformatf("read of node %0d address %h in the first clk_ring cycle after the ring reset answered %h %h", node,
                     address, answer, value));
    end
  endtask

  // Writes a configuration register between valid beats and applies it to the model.
  task automatic configure(int address, int value);
    quiesce();
    write_register(0, address, value);
    case (address)
      MU_SHIFT_ADDRESS: model.write_mu_shift(value);
      LAMBDA_SHIFT_ADDRESS: model.write_lambda_shift(value);
      UPDATE_INTERVAL_ADDRESS: model.write_update_interval(value);
      LOCK_THRESHOLD_ADDRESS: model.write_lock_threshold(value);
      SNAPSHOT_INDEX_ADDRESS: snapshot_index = value & 63;
      default: begin
      end
    endcase
  endtask

  // A restore changes the result of idle beats at a cycle the ring does not fix, so those beats are not compared.
  task automatic command(int value);
    quiesce();
    mask_data = 1;
    write_register(0, COMMAND_ADDRESS, value);
    model.command(value, snapshot_index);
    mask_until = model.edge_count + 32;
    mask_data = 0;
  endtask

  // SLOT PHASE AFTER A CHANGE OF U
  // The design takes a new U on a clk_core edge that the ring does not fix, and the slot phase and slot lane follow
  // from that edge. The model is copied once for each phase and lane it may hold, and the one copy that matches the
  // ports on every edge carries on.
  task automatic change_interval(int value);
    localparam int SEARCH_EDGES = 4000;
    int waited;
    quiesce();
    mask_data = 1;
    write_register(0, UPDATE_INTERVAL_ADDRESS, value);
    model.write_update_interval(value);
    phase_candidates = {};
    for (int count = 0; count < model.update_interval; count++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        aeq_model candidate;
        candidate = new model;
        candidate.slot_count = count;
        candidate.slot_number = model.slot_number + LANES + shift;
        phase_candidates.push_back(candidate);
      end
    end
    phase_search = 1;
    traffic = TRAFFIC_CHANNEL;
    waited = 0;
    while (phase_candidates.size() > 1 && waited < SEARCH_EDGES) begin
      @(negedge clk_core);
      waited++;
    end
    phase_search = 0;
    if (phase_candidates.size() != 1) begin
      fail($sformatf("%0d slot phases match the ports %0d edges after U was set to %0d", phase_candidates.size(),
                     waited, value));
    end else begin
      model = phase_candidates[0];
      $display("NOTE %s: U set to %0d, slot phase %0d found after %0d edges", test_name, value, model.slot_count,
               waited);
    end
    phase_candidates = {};
    mask_data = 0;
  endtask

  function automatic void follow_phases(int edge_index);
    aeq_model kept[$];
    foreach (phase_candidates[k]) begin
      phase_candidates[k].step(driven_data[edge_index % DEPTH], driven_valid[edge_index % DEPTH]);
      if (seen_valid[edge_index % DEPTH] === phase_candidates[k].sym_valid()
          && seen_data[edge_index % DEPTH] === phase_candidates[k].sym_data()) begin
        kept.push_back(phase_candidates[k]);
      end
    end
    phase_candidates = kept;
  endfunction

  // STATUS, TAPS AND MATRIX
  function automatic logic [15:0] model_status();
    return {8'(model.loss_count), 5'd0, 1'b0, 2'(model.lock_state)};
  endfunction

  task automatic expect_status(logic [15:0] expected);
    expect_register(0, STATUS_ADDRESS, expected, "STATUS");
  endtask

  task automatic check_taps_and_matrix(output logic [15:0] taps[2 * TAPS], output logic [15:0] weights[4]);
    for (int k = 0; k < 2 * TAPS; k++) begin
      read_register(0, TAP_VALUE_ADDRESS + k, taps[k]);
    end
    for (int k = 0; k < 4; k++) begin
      read_register(0, MATRIX_VALUE_ADDRESS + k, weights[k]);
    end
    for (int k = 0; k < 2 * TAPS; k++) begin
      if (taps[k] !== model.tap_word(k / 2, k % 2)) begin
        fail($sformatf("TAP_VALUE word %0d reads %h, model %h", k, taps[k], model.tap_word(k / 2, k % 2)));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (weights[k] !== model.matrix_word(k)) begin
        fail($sformatf("MATRIX_VALUE word %0d reads %h, model %h", k, weights[k], model.matrix_word(k)));
      end
    end
  endtask

  function automatic bit taps_at_reset(logic [15:0] taps[2 * TAPS]);
    for (int k = 0; k < 2 * TAPS; k++) begin
      if (taps[k] !== ((k / 2 == CENTRE_TAP) ? 16'h0040 : 16'h0000)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit matrix_at_reset(logic [15:0] weights[4]);
    return weights[0] === 16'h0040 && weights[1] === 16'h0000 && weights[2] === 16'h0000 && weights[3] === 16'h0040;
  endfunction

  function automatic bit model_taps_at_reset();
    for (int k = 0; k < 2 * TAPS; k++) begin
      if (model.tap_word(k / 2, k % 2) != ((k / 2 == CENTRE_TAP) ? 16'h0040 : 16'h0000)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit model_matrix_at_reset();
    return model.matrix_word(0) == 16'h0040 && model.matrix_word(1) == 16'h0000 && model.matrix_word(2) == 16'h0000
        && model.matrix_word(3) == 16'h0040;
  endfunction

  // tap_data and mtx_data as the model has them after the current edge
  function automatic logic [TAP_BUS_BITS-1:0] model_tap_bus();
    logic [TAP_BUS_BITS-1:0] bus;
    for (int i = 0; i < TAPS; i++) begin
      for (int p = 0; p < 2; p++) begin
        bus[32 * i + 16 * p +: 16] = model.tap_word(i, p);
      end
    end
    return bus;
  endfunction

  function automatic logic [MTX_BUS_BITS-1:0] model_matrix_bus();
    logic [MTX_BUS_BITS-1:0] bus;
    for (int k = 0; k < 4; k++) begin
      bus[16 * k +: 16] = model.matrix_word(k);
    end
    return bus;
  endfunction

  task automatic read_snapshot(output logic [15:0] tap_words[16], output logic [15:0] matrix_words[8]);
    for (int k = 0; k < 16; k++) begin
      read_register(0, TAP_SNAPSHOT_ADDRESS + k, tap_words[k]);
    end
    for (int k = 0; k < 8; k++) begin
      read_register(0, MATRIX_SNAPSHOT_ADDRESS + k, matrix_words[k]);
    end
  endtask

  task automatic check_snapshot_words(int index, logic [15:0] tap_words[16], logic [15:0] matrix_words[8]);
    for (int i = 0; i < TAPS; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic [15:0] expected;
        expected = {8'(model.snapshot_tap[index][i][p][1]), 8'(model.snapshot_tap[index][i][p][0])};
        if (tap_words[2 * i + p] !== expected) begin
          fail($sformatf("TAP_SNAPSHOT word %0d reads %h, model %h", 2 * i + p, tap_words[2 * i + p], expected));
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      logic [15:0] expected;
      expected = {8'(model.snapshot_matrix[index][k][1]), 8'(model.snapshot_matrix[index][k][0])};
      if (matrix_words[k] !== expected) begin
        fail($sformatf("MATRIX_SNAPSHOT word %0d reads %h, model %h", k, matrix_words[k], expected));
      end
    end
    check_snapshot_layout(tap_words, matrix_words);
  endtask

  // Words that hold neither taps, W nor the stamp read 0, and both SRAMs hold the same stamp.
  task automatic check_snapshot_layout(logic [15:0] tap_words[16], logic [15:0] matrix_words[8]);
    for (int k = 2 * TAPS; k < 14; k++) begin
      if (tap_words[k] !== 16'd0) begin
        fail($sformatf("TAP_SNAPSHOT word %0d, between the taps and the stamp, reads %h", k, tap_words[k]));
      end
    end
    if (matrix_words[6] !== 16'd0 || matrix_words[7] !== 16'd0) begin
      fail($sformatf("MATRIX_SNAPSHOT words 6 and 7 read %h %h", matrix_words[6], matrix_words[7]));
    end
    if (tap_words[14] !== matrix_words[4] || tap_words[15] !== matrix_words[5]) begin
      fail($sformatf("tap snapshot stamp %h%h, matrix snapshot stamp %h%h", tap_words[15], tap_words[14],
                     matrix_words[5], matrix_words[4]));
    end
  endtask

  // CHANNELS
  task automatic make_channels(real rotation_degrees, real phase_degrees, real dispersion, real noise);
    for (int l = 0; l < LANES; l++) begin
      channel[l] = new(32'h9E37_79B9 * (l + 1), rotation_degrees, phase_degrees, dispersion, noise);
      channel_start[l] = new channel[l];
    end
  endtask

  // RUNS
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    make_channels(25.0, 30.0, 0.1, 0.02);
    case (test_name)
      "workload": run_workload();
      "tap_loop": run_tap_loop();
      "matrix_loop": run_matrix_loop();
      "core_reset": run_core_reset();
      "error_window": run_error_window();
      "ring_reset": run_ring_reset();
      "ring_nodes": run_ring_nodes();
      "capture": run_capture();
      "snapshot_restore": run_snapshot_restore();
      "valid_gap": run_valid_gap();
      "acquire_rotated": run_acquire_rotated();
      "limits": run_limits();
      "lock_control": run_lock_control();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Workload, R8
  task automatic run_workload();
    longint first_symbols;
    int first_edge;
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    power_on(TRAFFIC_CHANNEL);
    wait_edges(1000);
    first_symbols = symbols_out;
    first_edge = core_edge;
    wait_edges(4000);
    $display("FIGURE symbols_per_cycle %0.2f", real'(symbols_out - first_symbols) / real'(core_edge - first_edge));
    if (symbols_out - first_symbols != 4 * longint'(core_edge) - 4 * longint'(first_edge)) begin
      fail("fewer than 4 symbols per clk_core cycle at full rate");
    end
    quiesce();
    check_taps_and_matrix(taps, weights);
    if (taps_at_reset(taps) || matrix_at_reset(weights)) begin
      fail("taps or W did not adapt");
    end
    $display("NOTE workload: %0d RLS updates, lock state %0d", model.update_count, model.lock_state);
  endtask

  // Tap loop from the ports
  task automatic run_tap_loop();
    int worst;
    worst = 0;
    power_on(TRAFFIC_SIGNS);
    wait_edges(200);
    fixed_beat = random_beat(4);
    traffic = TRAFFIC_FIXED;
    configure(MU_SHIFT_ADDRESS, 4);
    for (int phase = 0; phase < 2; phase++) begin
      int start;
      int measured;
      int changed;
      start = model.edge_count + 8;
      start += (4 - start % 4) % 4 + 1;   // history beats off the npca sampling phase
      measured = start + 47 + phase;      // c + 7 odd for phase 0, even for phase 1
      if (measured % 4 == 2) begin
        measured += 2;
      end
      pulse_edges = '{start, start + 4, measured};
      wait_model_edge(measured + 80);
      changed = 0;
      for (int e = measured + 6; e <= measured + 80 && changed == 0; e++) begin
        if (seen_data[(release_edge + e) % DEPTH] !== seen_data[(release_edge + e - 1) % DEPTH]) begin
          changed = e;
        end
      end
      if (changed == 0) begin
        fail($sformatf("no tap change on sym_data after the beat at edge %0d", measured));
      end else begin
        int loop;
        loop = (changed - 4) - (measured + 3);
        $display("NOTE tap_loop: beat at edge %0d, sym_data changes after edge %0d, loop %0d", measured, changed, loop);
        worst = loop > worst ? loop : worst;
      end
    end
    $display("FIGURE tap_loop_cycles %0d", worst);
    if (worst > 18) begin
      fail($sformatf("tap loop of %0d clk_core cycles", worst));
    end
  endtask

  // Matrix loop from the ports, taps held by inputs at +-16
  task automatic run_matrix_loop();
    real loop;
    bit measured_once;
    measured_once = 0;
    power_on(TRAFFIC_SIGNS);
    wait_edges(150);
    for (int attempt = 0; attempt < 8 && !measured_once; attempt++) begin
      int history_edge;
      int slot;
      int measured;
      int changed;
      fixed_beat = signs_beat();
      traffic = TRAFFIC_FIXED;
      pulse_edges = '{};
      quiesce();
      history_edge = model.edge_count + 3;
      if (history_edge % 4 == 2) begin
        history_edge++;
      end
      pulse_edges = '{history_edge};
      wait_model_edge(history_edge + 24);

      // next slot whose sampled beat still lies ahead
      // The beat's E_out is registered on edge c + 5, the lane's npca_ register takes it on the next clk_div4 edge
      // and the top's npca_ register on the one after, which the slot reads, so c lies 14 edges before the slot.
      slot = model.edge_count - model.edge_count % 4;
      slot += 4 * ((model.update_interval - model.slot_count) % model.update_interval + 1);
      while (slot - 14 < model.edge_count + 8) begin
        slot += 4 * model.update_interval;
      end
      measured = slot - 14;
      pulse_edges = '{history_edge, measured};
      wait_model_edge(measured + 60);
      changed = 0;
      for (int e = measured + 6; e <= measured + 60 && changed == 0; e++) begin
        if (seen_data[(release_edge + e) % DEPTH] !== seen_data[(release_edge + e - 1) % DEPTH]) begin
          changed = e;
        end
      end
      if (changed != 0) begin
        loop = real'((changed - 1) - (measured + 5)) / 4.0;
        $display("NOTE matrix_loop: beat at edge %0d, sym_data changes after edge %0d", measured, changed);
        measured_once = 1;
      end
    end
    if (!measured_once) begin
      fail("no matrix change on sym_data after eight single beats");
    end else begin
      $display("FIGURE matrix_loop_cycles %0.2f", loop);
      if (loop > 10.0) begin
        fail($sformatf("matrix loop of %0.2f clk_div4 cycles", loop));
      end
    end
  endtask

  // Core reset, R1 R4 R5 R6 R14
  task automatic run_core_reset();
    logic [15:0] snapshot_taps[16];
    logic [15:0] snapshot_matrix[8];
    logic [15:0] after_taps[16];
    logic [15:0] after_matrix[8];
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    logic [15:0] answer;
    logic [15:0] value;
    int errors_seen;
    bit normal;
    int short_delays[5];
    int single_lengths[7];
    int second_lengths[3];
    int late_nodes[3];
    real late_offsets[8];
    int late_lengths[8];
    short_delays = '{1, 2, 3, 4, 6};
    late_nodes = '{0, 1, 4};
    late_offsets = '{0.3, 1.2, 0.3, 1.2, 0.3, 1.2, 0.3, 1.2};
    late_lengths = '{1, 1, 2, 2, 1, 1, 2, 2};
    single_lengths = '{1, 3, 5, 6, 7, 8, 9};
    second_lengths = '{1, 3, 5};

    make_channels(20.0, 20.0, 0.08, 0.02);
    power_on(TRAFFIC_CHANNEL);
    wait_edges(600);
    command(COMMAND_SNAPSHOT);
    read_snapshot(snapshot_taps, snapshot_matrix);
    check_snapshot_words(0, snapshot_taps, snapshot_matrix);

    // configuration away from its defaults
    configure(MU_SHIFT_ADDRESS, 7);
    configure(LAMBDA_SHIFT_ADDRESS, 4);
    configure(LOCK_THRESHOLD_ADDRESS, 300);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
    quiesce();

    // The slot phase after a change of U depends on the exact cycle of the write, so sym_data is not compared
    // again until the model restarts at the next release edge.
    mask_data = 1;
    write_register(0, UPDATE_INTERVAL_ADDRESS, 12);
    write_register(0, CAPTURE_CONTROL_ADDRESS, 1);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(200);

    // snapshot request in flight when the reset asserts
    fork
      begin
        ring_request(int'(FRAME_WRITE), 0, COMMAND_ADDRESS, COMMAND_SNAPSHOT, answer, value);
        if (answer !== header(int'(FRAME_ERROR), 0, COMMAND_ADDRESS)
            && answer !== header(int'(FRAME_RESPONSE), 0, COMMAND_ADDRESS)) begin
          fail($sformatf("request in flight over a core reset answered %h %h", answer, value));
        end
        $display("NOTE core_reset: request in flight answered %h %h", answer, value);
      end
      begin
        repeat (3) @(posedge clk_ring);
        #(1.3);
        core_reset_assert();
      end
    join
    wait_edges(30);

    // access in the first clk_ring cycle after the reset ends
    @(posedge clk_ring);
    #(1.0);
    core_reset_release();
    errors_seen = 0;
    normal = 0;
    for (int attempt = 0; attempt < 16 && !normal; attempt++) begin
      ring_request(int'(FRAME_READ), 0, MU_SHIFT_ADDRESS, 0, answer, value);
      if (answer === header(int'(FRAME_ERROR), 0, MU_SHIFT_ADDRESS) && value === 16'd0) begin
        errors_seen++;
      end else if (answer === header(int'(FRAME_RESPONSE), 0, MU_SHIFT_ADDRESS)) begin
        normal = 1;
        if (value !== 16'(MU_SHIFT_DEFAULT)) begin
          fail($sformatf("MU_SHIFT reads %h after the core reset", value));
        end
      end else begin
        fail($sformatf("read after the core reset answered %h %h", answer, value));
      end
    end
    $display("NOTE core_reset: %0d error answers after the reset before a normal one", errors_seen);
    if (errors_seen == 0) begin
      fail("no error answer to an access in the first clk_ring cycle after the core reset");
    end
    if (!normal) begin
      fail("no normal answer after the core reset");
    end
    wait_synced();

    // R5: defaults after the reset
    expect_register(0, LAMBDA_SHIFT_ADDRESS, 16'(LAMBDA_SHIFT_DEFAULT), "LAMBDA_SHIFT");
    expect_register(0, UPDATE_INTERVAL_ADDRESS, 16'(UPDATE_INTERVAL_DEFAULT), "UPDATE_INTERVAL");
    expect_register(0, LOCK_THRESHOLD_ADDRESS, LOCK_THRESHOLD_DEFAULT, "LOCK_THRESHOLD");
    expect_register(0, CAPTURE_CONTROL_ADDRESS, 16'd0, "CAPTURE_CONTROL");
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd0, "SNAPSHOT_POINTER");
    expect_register(0, SNAPSHOT_INDEX_ADDRESS, 16'd0, "SNAPSHOT_INDEX");

    // R1: taps and W leave their reset values within a few updates
    for (int k = 0; k < 64 && (taps_moved < 0 || matrix_moved < 0); k++) begin
      wait_edges(32);
    end
    quiesce();
    $display("NOTE core_reset: taps moved by update %0d, W by update %0d, read after %0d", taps_moved, matrix_moved,
             model.update_count);
    if (taps_moved < 0 || taps_moved > 8 || matrix_moved < 0 || matrix_moved > 8) begin
      fail("taps or W did not leave their reset values within 8 RLS updates");
    end
    check_taps_and_matrix(taps, weights);
    if (taps_at_reset(taps) || matrix_at_reset(weights)) begin
      fail("taps or W still at their reset values after the core reset");
    end

    // R4: the snapshot taken before the reset is unchanged
    read_snapshot(after_taps, after_matrix);
    for (int k = 0; k < 16; k++) begin
      if (after_taps[k] !== snapshot_taps[k]) begin
        fail($sformatf("TAP_SNAPSHOT word %0d changed over the core reset: %h, was %h", k, after_taps[k], snapshot_taps[k]));
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (after_matrix[k] !== snapshot_matrix[k]) begin
        fail($sformatf("MATRIX_SNAPSHOT word %0d changed over the core reset: %h, was %h", k, after_matrix[k],
                       snapshot_matrix[k]));
      end
    end

    // Short core resets with a write in flight. An error answer must leave the register at its reset value.
    for (int k = 0; k < 5; k++) begin
      logic [15:0] address_after;
      traffic = TRAFFIC_CHANNEL;
      wait_edges(200);
      fork
        ring_request(int'(FRAME_WRITE), 0, CAPTURE_ADDRESS_ADDRESS, 'h5A, answer, value);
        begin
          repeat (short_delays[k]) @(posedge clk_ring);
          #(1.3);
          core_reset_assert();
          wait_edges(3);
          core_reset_release();
        end
      join
      wait_synced();
      repeat (8) @(posedge clk_ring);
      read_register(0, CAPTURE_ADDRESS_ADDRESS, address_after);
      if (answer === header(int'(FRAME_ERROR), 0, CAPTURE_ADDRESS_ADDRESS) && address_after !== 16'd0) begin
        fail($sformatf("CAPTURE_ADDRESS reads %h after an error answer over a short core reset", address_after));
      end else if (answer === header(int'(FRAME_RESPONSE), 0, CAPTURE_ADDRESS_ADDRESS) && address_after !== 16'd0
                   && address_after !== 16'h005A) begin
        fail($sformatf("CAPTURE_ADDRESS reads %h after a short core reset", address_after));
      end else if (answer !== header(int'(FRAME_ERROR), 0, CAPTURE_ADDRESS_ADDRESS)
                   && answer !== header(int'(FRAME_RESPONSE), 0, CAPTURE_ADDRESS_ADDRESS)) begin
        fail($sformatf("write over a short core reset answered %h %h", answer, value));
      end
      $display("NOTE core_reset: short reset %0d clk_ring cycles into a write, answer %h, CAPTURE_ADDRESS %h",
               short_delays[k], answer, address_after);
    end

    // requests issued just before a short core reset is seen
    foreach (late_nodes[n]) begin
      foreach (late_offsets[k]) begin
        request_before_reset_seen(late_nodes[n], late_offsets[k], late_lengths[k], k >= 4);
      end
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(600);

    // D over single and split resets from every clk_div4 phase
    for (int phase = 0; phase < 4; phase++) begin
      foreach (single_lengths[k]) begin
        reset_pulses(single_lengths[k], 0, 0, phase);
      end
      foreach (second_lengths[k]) begin
        reset_pulses(2, 3, second_lengths[k], phase);
      end
    end

    // requests to every node just before and after the end of the error window
    for (int node = 0; node < 5; node++) begin
      access_near_release(node, 1);
      access_near_release(node, 0);
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
  endtask

  // A request with the core reset pin falling the given time after the node takes the header, after one read or none,
  // so that the request toggle rises or falls. The node issues the request two clk_ring edges later, before its ring
  // half sees the reset, and D comes before the ring half's hold reaches the core half. The core half must stay on
  // hold until it has seen that hold, so the request is answered with an error and does not act after the reset, and
  // the next read is served. Node 0 gets a write of CAPTURE_ADDRESS, and a lane node, which refuses writes, a read of
  // LANE_ID.
  task automatic request_before_reset_seen(int node, real offset_ns, int pin_edges, bit read_first);
    int kind;
    int address;
    logic [15:0] expected;
    logic [15:0] answer;
    logic [15:0] value;
    logic [15:0] value_after;
    kind = node == 0 ? int'(FRAME_WRITE) : int'(FRAME_READ);
    address = node == 0 ? CAPTURE_ADDRESS_ADDRESS : LANE_ID_ADDRESS;
    expected = node == 0 ? 16'd0 : LANE_ID_BASE + 16'(node - 1);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(200);
    if (read_first) begin
      read_register(node, address, value);
    end
    fork
      ring_request(kind, node, address, 'h5A, answer, value);
      begin
        @(negedge clk_ring);
        repeat (node + 1) @(posedge clk_ring);
        #(offset_ns);
        core_reset_assert();
        repeat (pin_edges) @(posedge clk_core);
        @(negedge clk_core);
        core_reset_release();
      end
    join
    wait_synced();
    repeat (8) @(posedge clk_ring);
    read_register(node, address, value_after);
    if (answer !== header(int'(FRAME_ERROR), node, address) || value !== 16'd0) begin
      fail($sformatf("request to node %0d with a core reset of %0d edges %0.1f ns after its header answered %h %h", node,
                     pin_edges, offset_ns, answer, value));
    end
    if (value_after !== expected) begin
      fail($sformatf("node %0d address %h reads %h after a core reset of %0d edges %0.1f ns after a request's header",
                     node, address, value_after, pin_edges, offset_ns));
    end
    $display("NOTE core_reset: node %0d, core reset of %0d edges %0.1f ns after a request's header, answer %h, read %h",
             node, pin_edges, offset_ns, answer, value_after);
  endtask

  // Core reset of the given clk_core edges at the pin, or two of them with a gap, starting the given number of edges
  // after a clk_div4 edge. A reset shorter than six edges misses the clear on its 6th edge, and the clear at a lead
  // count of 3 depends on the start, so only the clear at a release count of 2 puts D on the same edge for all of them.
  // The second reset of a pair starts first + gap edges after the first.
  task automatic reset_pulses(int first, int gap, int second, int phase);
    int delay;
    traffic = TRAFFIC_CHANNEL;
    wait_edges(40);
    while ((core_edge - release_edge) % 4 != phase) begin
      @(negedge clk_core);
    end
    core_reset_assert();
    wait_edges(first);
    if (gap > 0) begin
      core_reset_release();
      wait_edges(gap);
      core_reset_assert();
      wait_edges(second);
    end
    core_reset_release();
    wait_synced();

    delay = release_edge - reset_rise_edge;
    if (delay != RELEASE_DELAY) begin
      fail($sformatf("D lies %0d edges after rst_core_n rises over a reset of %0d edges, gap %0d, then %0d, from %0d",
                     delay, first, gap, second, phase));
    end
    $display("NOTE core_reset: reset of %0d edges, gap %0d, then %0d edges, from %0d: D %0d edges after the pin", first,
             gap, second, phase, delay);
  endtask

  // Releases the core reset after the clk_core edge rise and sends a request whose header reaches the node on the
  // clk_ring edge at arrival. The host drives the header on the falling edge before node 0 takes it, so for the far
  // nodes and short delays the header leaves while the core side is still in reset.
  task automatic request_near_release(int kind, int node, int address, int data, int rise, longint arrival,
                                      output logic [15:0] answer, output logic [15:0] value);
    longint start;
    start = arrival - RING_PS * longint'(node) - RING_PS * 3 / 4;
    if (start <= now_ps()) begin
      fail($sformatf("header for node %0d at %0d ps cannot be sent in time", node, arrival));
      start = now_ps() + 1;
    end
    fork
      begin
        while (core_edge < rise) begin
          @(negedge clk_core);
        end
        core_reset_release();
      end
      begin
        #(real'(start - now_ps()) / 1000.0);
        ring_request(kind, node, address, data, answer, value);
      end
    join
  endtask

  // A core reset of 16 edges, then a request whose header reaches the node either on its last clk_ring edge less
  // than three cycles after D, which must be refused, or on its first edge more than five cycles after D, which must
  // be served. D is predicted from the pin, because for the far nodes the header leaves before D.
  task automatic access_near_release(int node, bit in_window);
    int rise;
    longint release_time;
    longint first_ring;
    longint target;
    longint arrival;
    logic [15:0] answer;
    logic [15:0] value;
    traffic = TRAFFIC_CHANNEL;
    wait_edges(40);
    core_reset_assert();
    rise = core_edge + 16;
    release_time = edge_ps[core_edge % DEPTH] + longint'(16 + RELEASE_DELAY) * period_ps();
    first_ring = ring_edge_ps;
    if (in_window) begin
      target = first_ring + RING_PS * ((release_time + 3 * RING_PS - first_ring - 1) / RING_PS);
    end else begin
      target = first_ring + RING_PS * ((release_time + 5 * RING_PS - first_ring) / RING_PS + 1);
    end

    if (in_window && node == 0) begin
      request_near_release(int'(FRAME_WRITE), 0, CAPTURE_ADDRESS_ADDRESS, 'h33, rise, target, answer, value);
      if (answer !== header(int'(FRAME_ERROR), 0, CAPTURE_ADDRESS_ADDRESS) || value !== 16'd0) begin
        fail($sformatf("write less than three clk_ring cycles after D answered %h %h", answer, value));
      end
    end else if (in_window) begin
      request_near_release(int'(FRAME_READ), node, LANE_ID_ADDRESS, 0, rise, target, answer, value);
      if (answer !== header(int'(FRAME_ERROR), node, LANE_ID_ADDRESS) || value !== 16'd0) begin
        fail($sformatf("read of node %0d less than three clk_ring cycles after D answered %h %h", node, answer, value));
      end
    end else if (node == 0) begin
      request_near_release(int'(FRAME_READ), 0, BLOCK_ID_ADDRESS, 0, rise, target, answer, value);
      if (answer !== header(int'(FRAME_RESPONSE), 0, BLOCK_ID_ADDRESS) || value !== BLOCK_ID) begin
        fail($sformatf("read of BLOCK_ID more than five clk_ring cycles after D answered %h %h", answer, value));
      end
    end else begin
      request_near_release(int'(FRAME_READ), node, LANE_ID_ADDRESS, 0, rise, target, answer, value);
      if (answer !== header(int'(FRAME_RESPONSE), node, LANE_ID_ADDRESS)
          || value !== LANE_ID_BASE + 16'(node - 1)) begin
        fail($sformatf("read of LANE_ID of node %0d more than five clk_ring cycles after D answered %h %h", node,
                       answer, value));
      end
    end
    arrival = to_ps(u_host.header_time) + RING_PS / 2 + RING_PS * longint'(node);
    wait_synced();
    if (release_edge != rise + RELEASE_DELAY) begin
      fail($sformatf("D on edge %0d, predicted %0d", release_edge, rise + RELEASE_DELAY));
    end
    if (arrival != target) begin
      fail($sformatf("header reached node %0d at %0d ps, intended %0d ps", node, arrival, target));
    end
    if (in_window && node == 0) begin
      expect_register(0, CAPTURE_ADDRESS_ADDRESS, 16'd0, "CAPTURE_ADDRESS after a refused write");
    end
    $display("NOTE core_reset: header at node %0d %0.2f ns after D, answer %h", node,
             real'(arrival - edge_ps[release_edge % DEPTH]) / 1000.0, answer);
  endtask

  // Error window after a core reset, measured. For each node and each delay from D to the header's arrival, in steps
  // of 250 ps over seven clk_ring cycles, the reset is released on the clk_core edge that puts the arrival closest
  // after that delay, so the clk_ring edge falls at a different point of the clk_core cycle from one request to the
  // next. Not in the sign-off runs, because it takes some 1,400 resets.
  task automatic run_error_window();
    localparam longint STEP_PS = 250;
    localparam longint SPAN_PS = 7 * RING_PS;
    watchdog_ns = 5.0 * WATCHDOG_NS;
    power_on(TRAFFIC_IDLE);
    for (int node = 0; node < 5; node++) begin
      longint longest_error;
      longint shortest_served;
      longint early_phase;
      longint late_phase;
      int served;
      longest_error = -1;
      shortest_served = SPAN_PS + RING_PS;
      early_phase = period_ps();
      late_phase = -1;
      served = 0;
      for (longint delay = 0; delay <= SPAN_PS; delay += STEP_PS) begin
        int address;
        int rise_offset;
        longint closest;
        longint chosen_arrival;
        longint release_time;
        longint arrival;
        longint measured;
        logic [15:0] expected;
        logic [15:0] answer;
        logic [15:0] value;
        address = node == 0 ? BLOCK_ID_ADDRESS : LANE_ID_ADDRESS;
        expected = node == 0 ? BLOCK_ID : LANE_ID_BASE + 16'(node - 1);
        wait_edges(20);
        core_reset_assert();

        // rise edge whose D puts a clk_ring edge just after the delay, among the next 240
        closest = RING_PS;
        rise_offset = -1;
        chosen_arrival = 0;
        for (int k = 4; k < 244 && closest > 50; k++) begin
          release_time = edge_ps[core_edge % DEPTH] + longint'(k + RELEASE_DELAY) * period_ps();
          arrival = ring_edge_ps + RING_PS * ((release_time + delay - ring_edge_ps + RING_PS - 1) / RING_PS);
          if (arrival - RING_PS * longint'(node) - RING_PS > now_ps() && arrival - release_time - delay < closest) begin
            closest = arrival - release_time - delay;
            rise_offset = k;
            chosen_arrival = arrival;
          end
        end
        if (rise_offset < 0) begin
          fail($sformatf("no release edge for a delay of %0d ps at node %0d", delay, node));
          finish_run();
        end

        request_near_release(int'(FRAME_READ), node, address, 0, core_edge + rise_offset, chosen_arrival, answer,
                             value);
        wait_synced();
        measured = chosen_arrival - edge_ps[release_edge % DEPTH];
        if (answer === header(int'(FRAME_ERROR), node, address) && value === 16'd0) begin
          longest_error = measured > longest_error ? measured : longest_error;
          if (measured > 5 * RING_PS) begin
            fail($sformatf("error answer from node %0d to a header %0d ps after D", node, measured));
          end
        end else if (answer === header(int'(FRAME_RESPONSE), node, address) && value === expected) begin
          served++;
          shortest_served = measured < shortest_served ? measured : shortest_served;
          if (measured < 3 * RING_PS) begin
            fail($sformatf("node %0d served a header %0d ps after D", node, measured));
          end
        end else begin
          fail($sformatf("read of node %0d %0d ps after D answered %h %h", node, measured, answer, value));
        end
        early_phase = measured % period_ps() < early_phase ? measured % period_ps() : early_phase;
        late_phase = measured % period_ps() > late_phase ? measured % period_ps() : late_phase;
      end
      $display("NOTE error_window: node %0d, %0d of %0d served, longest error %0.3f ns, shortest served %0.3f ns",
               node, served, SPAN_PS / STEP_PS + 1, real'(longest_error) / 1000.0, real'(shortest_served) / 1000.0);
      $display("NOTE error_window: node %0d, clk_ring edges %0d to %0d ps into the clk_core cycle of D", node,
               early_phase, late_phase);
    end
  endtask

  // Ring reset, R6 R14
  task automatic run_ring_reset();
    logic [15:0] pointer_before;
    logic [15:0] pointer_after;
    logic [15:0] pointer_again;
    logic [15:0] value;
    int delays[5];
    int mu_values[2];
    string outcome;
    delays = '{0, 2, 4, 7, 11};
    mu_values = '{5, 8};

    power_on(TRAFFIC_CHANNEL);
    wait_edges(300);

    // snapshot command in flight, datapath compared throughout
    for (int k = 0; k < 5; k++) begin
      read_register(0, SNAPSHOT_POINTER_ADDRESS, pointer_before);
      u_host.send_only(header(int'(FRAME_WRITE), 0, COMMAND_ADDRESS), 16'(COMMAND_SNAPSHOT));
      repeat (delays[k]) @(posedge clk_ring);
      #(1.0);
      rst_ring_n = 0;
      repeat (4) @(posedge clk_ring);
      u_host.abandon();
      #(1.0);
      rst_ring_n = 1;
      read_after_ring_reset(0, SNAPSHOT_POINTER_ADDRESS, pointer_after);
      repeat (20) @(posedge clk_ring);
      read_register(0, SNAPSHOT_POINTER_ADDRESS, pointer_again);
      if (((pointer_after - pointer_before) & 16'h3F) > 1) begin
        fail($sformatf("SNAPSHOT_POINTER went from %0d to %0d over a ring reset", pointer_before, pointer_after));
      end
      if (pointer_again !== pointer_after) begin
        fail($sformatf("SNAPSHOT_POINTER moved from %0d to %0d after the ring reset", pointer_after, pointer_again));
      end
      outcome = pointer_after == pointer_before ? "dropped" : "taken once";
      $display("NOTE ring_reset: reset %0d cycles after the request, snapshot %s", delays[k], outcome);
    end

    // MU_SHIFT write in flight, between valid beats
    for (int k = 0; k < 2; k++) begin
      quiesce();
      u_host.send_only(header(int'(FRAME_WRITE), 0, MU_SHIFT_ADDRESS), 16'(mu_values[k]));
      repeat (1 + 4 * k) @(posedge clk_ring);
      #(1.0);
      rst_ring_n = 0;
      repeat (3) @(posedge clk_ring);
      u_host.abandon();
      #(1.0);
      rst_ring_n = 1;
      read_after_ring_reset(0, MU_SHIFT_ADDRESS, value);
      if (value !== 16'(model.mu_shift) && value !== 16'(mu_values[k])) begin
        fail($sformatf("MU_SHIFT reads %0d after a ring reset, neither %0d nor %0d", value, model.mu_shift, mu_values[k]));
      end
      outcome = value == 16'(mu_values[k]) ? "applied" : "dropped";
      $display("NOTE ring_reset: MU_SHIFT write %s", outcome);
      model.write_mu_shift(int'(value));
      traffic = TRAFFIC_CHANNEL;
      wait_edges(400);
    end

    // both resets overlapping, in each order of assertion and release
    for (int order = 0; order < 4; order++) begin
      overlapping_resets(order[0], order[1]);
    end

    lane_core_holds(1);
    lane_core_holds(LANES);
  endtask

  // One ring reset, then two core resets with no ring reset between them, each with a read of a lane node in flight
  // when it asserts and a read of the same node in the first clk_ring cycle after the pin rises. Every request is
  // answered once. Reads get error answers until the core side is out of reset and four clk_ring cycles more, and
  // then normal ones, after each of the two core resets.
  task automatic lane_core_holds(int node);
    logic [15:0] answer;
    logic [15:0] value;
    int refused;
    bit normal;

    // ring reset alone, lane node read in its first cycle
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
    @(posedge clk_ring);
    #(1.0);
    rst_ring_n = 0;
    repeat (3) @(posedge clk_ring);
    #(1.0);
    rst_ring_n = 1;
    read_after_ring_reset(node, LANE_ID_ADDRESS, value);
    if (value !== LANE_ID_BASE + 16'(node - 1)) begin
      fail($sformatf("LANE_ID of node %0d reads %h in the first cycle after the ring reset", node, value));
    end

    for (int hold = 0; hold < 2; hold++) begin
      traffic = TRAFFIC_CHANNEL;
      wait_edges(300);

      // read in flight, refused while queued or dropped while handed over
      fork
        begin
          ring_request(int'(FRAME_READ), node, SYMBOL_COUNT_ADDRESS, 0, answer, value);
          if (answer !== header(int'(FRAME_ERROR), node, SYMBOL_COUNT_ADDRESS)
              && answer !== header(int'(FRAME_RESPONSE), node, SYMBOL_COUNT_ADDRESS)) begin
            fail($sformatf("read of node %0d in flight over core reset %0d answered %h %h", node, hold + 1, answer,
                           value));
          end
          $display("NOTE ring_reset: node %0d, read in flight over core reset %0d answered %h %h", node, hold + 1, answer,
                   value);
        end
        begin
          repeat (2 + 2 * hold + node) @(posedge clk_ring);
          #(1.3);
          core_reset_assert();
        end
      join
      wait_edges(30);

      @(posedge clk_ring);
      #(1.0);
      core_reset_release();
      refused = 0;
      normal = 0;
      for (int attempt = 0; attempt < 16 && !normal; attempt++) begin
        ring_request(int'(FRAME_READ), node, LANE_ID_ADDRESS, 0, answer, value);
        if (answer === header(int'(FRAME_ERROR), node, LANE_ID_ADDRESS) && value === 16'd0) begin
          refused++;
        end else if (answer === header(int'(FRAME_RESPONSE), node, LANE_ID_ADDRESS)) begin
          normal = 1;
          if (value !== LANE_ID_BASE + 16'(node - 1)) begin
            fail($sformatf("LANE_ID of node %0d reads %h after core reset %0d", node, value, hold + 1));
          end
        end else begin
          fail($sformatf("read of node %0d after core reset %0d answered %h %h", node, hold + 1, answer, value));
        end
      end
      if (refused == 0) begin
        fail($sformatf("no error answer from node %0d in the first clk_ring cycle after core reset %0d", node, hold + 1));
      end
      if (!normal) begin
        fail($sformatf("no normal answer from node %0d after core reset %0d", node, hold + 1));
      end
      wait_synced();
      traffic = TRAFFIC_CHANNEL;
      wait_edges(200);
      quiesce();
      expect_register(node, SYMBOL_COUNT_ADDRESS, 16'(model.symbol_count[node - 1]),
                      $sformatf("SYMBOL_COUNT of node %0d after core reset %0d", node, hold + 1));
      $display("NOTE ring_reset: node %0d, core reset %0d in one ring reset, %0d error answers before a normal one", node,
               hold + 1, refused);
    end
  endtask

  // A snapshot command is in flight when the first reset asserts. The core reset clears SNAPSHOT_POINTER, so it
  // reads 0 afterwards unless the command ran again after the reset. The first request after the later release is
  // sent as early as the ring takes words, and must be answered, with an error while the core side recovers.
  task automatic overlapping_resets(bit core_first, bit core_last);
    logic [15:0] answer;
    logic [15:0] value;
    int refused;
    bit normal;
    bit answered;
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
    u_host.send_only(header(int'(FRAME_WRITE), 0, COMMAND_ADDRESS), 16'(COMMAND_SNAPSHOT));
    @(posedge clk_ring);
    #(1.0);
    if (core_first) begin
      core_reset_assert();
    end else begin
      rst_ring_n = 0;
    end
    repeat (2) @(posedge clk_ring);
    #(1.0);
    if (core_first) begin
      rst_ring_n = 0;
    end else begin
      core_reset_assert();
    end
    repeat (3) @(posedge clk_ring);
    u_host.abandon();
    #(1.0);
    if (core_last) begin
      rst_ring_n = 1;
    end else begin
      core_reset_release();
    end
    // The ring takes words from the fourth clk_ring edge after its pin rises, which is where the first header lands
    // in either order.
    repeat (3) @(posedge clk_ring);
    #(1.0);
    if (core_last) begin
      core_reset_release();
    end else begin
      rst_ring_n = 1;
      repeat (3) @(posedge clk_ring);
    end

    refused = 0;
    normal = 0;
    for (int attempt = 0; attempt < 16 && !normal; attempt++) begin
      u_host.transfer(header(int'(FRAME_READ), 0, SNAPSHOT_POINTER_ADDRESS), 16'd0, answer, value, answered);
      if (!answered) begin
        fail($sformatf("no answer to read %0d after overlapping resets", attempt));
      end else if (answer === header(int'(FRAME_ERROR), 0, SNAPSHOT_POINTER_ADDRESS) && value === 16'd0) begin
        refused++;
      end else if (answer === header(int'(FRAME_RESPONSE), 0, SNAPSHOT_POINTER_ADDRESS)) begin
        normal = 1;
      end else begin
        fail($sformatf("read after overlapping resets answered %h %h", answer, value));
      end
    end
    wait_synced();
    if (!normal) begin
      fail("no normal answer after overlapping resets");
    end else if (value !== 16'd0) begin
      fail($sformatf("SNAPSHOT_POINTER reads %0d after overlapping resets, so the command in flight ran after them",
                     value));
    end
    command(COMMAND_SNAPSHOT);
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd1, "SNAPSHOT_POINTER after one command");
    $display("NOTE ring_reset: %s reset first, %s reset released last, %0d error answers before a normal one",
             core_first ? "core" : "ring", core_last ? "core" : "ring", refused);
  endtask

  // Ring nodes, R9
  task automatic run_ring_nodes();
    logic [15:0] answer;
    logic [15:0] value;
    int unmapped_top[11];
    int read_only_top[9];
    logic [LANES-1:0] odd_seen;
    logic [LANES-1:0] even_seen;
    unmapped_top = '{'h0C, 'h0F, 'h28, 'h2F, 'h48, 'h4F, 'h50 + 2 * TAPS, 'h5F, 'h64, 'h80, 'hFF};
    read_only_top = '{BLOCK_ID_ADDRESS, STATUS_ADDRESS, CAPTURE_POINTER_ADDRESS, SNAPSHOT_POINTER_ADDRESS,
                      CAPTURE_DATA_ADDRESS, TAP_SNAPSHOT_ADDRESS, MATRIX_SNAPSHOT_ADDRESS, TAP_VALUE_ADDRESS,
                      MATRIX_VALUE_ADDRESS};

    valid_percent = 60;
    power_on(TRAFFIC_CHANNEL);
    wait_edges(400);

    // saturation with a large step, so that the counters are not all zero
    configure(MU_SHIFT_ADDRESS, 0);
    traffic = TRAFFIC_SMALL;
    wait_edges(100);
    traffic = TRAFFIC_RANDOM;
    wait_edges(200);
    quiesce();

    // node 0
    expect_register(0, BLOCK_ID_ADDRESS, BLOCK_ID, "BLOCK_ID");
    expect_register(0, COMMAND_ADDRESS, 16'd0, "COMMAND");
    expect_status(model_status());
    expect_register(0, MU_SHIFT_ADDRESS, 16'd0, "MU_SHIFT");
    expect_register(0, LAMBDA_SHIFT_ADDRESS, 16'(LAMBDA_SHIFT_DEFAULT), "LAMBDA_SHIFT");
    expect_register(0, UPDATE_INTERVAL_ADDRESS, 16'(UPDATE_INTERVAL_DEFAULT), "UPDATE_INTERVAL");
    expect_register(0, LOCK_THRESHOLD_ADDRESS, LOCK_THRESHOLD_DEFAULT, "LOCK_THRESHOLD");
    expect_register(0, CAPTURE_CONTROL_ADDRESS, 16'd0, "CAPTURE_CONTROL");
    expect_register(0, CAPTURE_ADDRESS_ADDRESS, 16'd0, "CAPTURE_ADDRESS");
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd0, "SNAPSHOT_POINTER");
    expect_register(0, SNAPSHOT_INDEX_ADDRESS, 16'd0, "SNAPSHOT_INDEX");

    // lane nodes 1 to 4
    for (int l = 0; l < LANES; l++) begin
      expect_register(l + 1, LANE_ID_ADDRESS, LANE_ID_BASE + 16'(l), $sformatf("LANE_ID of node %0d", l + 1));
      expect_register(l + 1, SYMBOL_COUNT_ADDRESS, 16'(model.symbol_count[l]), $sformatf("SYMBOL_COUNT of node %0d", l + 1));
      expect_register(l + 1, SATURATION_COUNT_ADDRESS, 16'(model.saturation_count[l]),
                      $sformatf("SATURATION_COUNT of node %0d", l + 1));
    end
    $display("NOTE ring_nodes: saturation counts %0d %0d %0d %0d", model.saturation_count[0], model.saturation_count[1],
             model.saturation_count[2], model.saturation_count[3]);

    // counters read again after a few more symbols each time, until every lane has shown an odd and an even count
    odd_seen = '0;
    even_seen = '0;
    for (int round = 0; round < 8 && !(&odd_seen && &even_seen); round++) begin
      traffic = TRAFFIC_RANDOM;
      wait_edges(1 + round);
      quiesce();
      for (int l = 0; l < LANES; l++) begin
        expect_register(l + 1, SATURATION_COUNT_ADDRESS, 16'(model.saturation_count[l]),
                        $sformatf("SATURATION_COUNT of node %0d", l + 1));
        odd_seen[l] |= model.saturation_count[l] % 2 == 1;
        even_seen[l] |= model.saturation_count[l] % 2 == 0;
      end
    end
    if (!(&odd_seen && &even_seen)) begin
      fail("SATURATION_COUNT was not read at both an odd and an even count in every lane");
    end

    // nodes that do not exist
    for (int node = 5; node < 8; node++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ring_request(kind, node, 'h21 + node, 'hC0DE + node, answer, value);
        if (answer !== header(kind, node, 'h21 + node) || value !== 16'('hC0DE + node)) begin
          fail($sformatf("request to node %0d came back as %h %h", node, answer, value));
        end
      end
    end

    // unmapped addresses and read-only registers
    foreach (unmapped_top[k]) begin
      expect_error(int'(FRAME_READ), 0, unmapped_top[k], 0, "unmapped read");
      expect_error(int'(FRAME_WRITE), 0, unmapped_top[k], 'h0005, "unmapped write");
    end
    foreach (read_only_top[k]) begin
      expect_error(int'(FRAME_WRITE), 0, read_only_top[k], 'h0003, "write to a read-only register");
    end
    for (int l = 0; l < LANES; l++) begin
      expect_error(int'(FRAME_READ), l + 1, 'h03, 0, "unmapped lane read");
      expect_error(int'(FRAME_READ), l + 1, 'hFF, 0, "unmapped lane read");
      for (int address = 0; address < 3; address++) begin
        expect_error(int'(FRAME_WRITE), l + 1, address, 'h0001, "write to a read-only lane register");
      end
    end
    expect_register(0, BLOCK_ID_ADDRESS, BLOCK_ID, "BLOCK_ID after writes");
    expect_status(model_status());
    expect_register(0, MU_SHIFT_ADDRESS, 16'd0, "MU_SHIFT after unmapped writes");
    for (int l = 0; l < LANES; l++) begin
      expect_register(l + 1, LANE_ID_ADDRESS, LANE_ID_BASE + 16'(l), "LANE_ID after writes");
      expect_register(l + 1, SYMBOL_COUNT_ADDRESS, 16'(model.symbol_count[l]), "SYMBOL_COUNT after writes");
    end

    // every node while the core is in reset
    traffic = TRAFFIC_CHANNEL;
    valid_percent = 100;
    core_reset_assert();
    repeat (4) @(posedge clk_ring);
    for (int node = 0; node < 5; node++) begin
      expect_error(int'(FRAME_READ), node, 0, 0, $sformatf("read of node %0d in core reset", node));
    end
    expect_error(int'(FRAME_WRITE), 0, MU_SHIFT_ADDRESS, 3, "write in core reset");
    expect_error(int'(FRAME_WRITE), 0, COMMAND_ADDRESS, COMMAND_SNAPSHOT, "command in core reset");
    ring_request(int'(FRAME_READ), 5, 'h01, 'h1234, answer, value);
    if (answer !== header(int'(FRAME_READ), 5, 'h01) || value !== 'h1234) begin
      fail($sformatf("request to node 5 in core reset came back as %h %h", answer, value));
    end
    @(posedge clk_ring);
    #(1.0);
    core_reset_release();
    expect_error(int'(FRAME_READ), 1, LANE_ID_ADDRESS, 0, "read of node 1 in the first cycle after the core reset");
    wait_synced();
    repeat (10) @(posedge clk_ring);
    expect_register(0, MU_SHIFT_ADDRESS, 16'(MU_SHIFT_DEFAULT), "MU_SHIFT after the core reset");
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd0, "SNAPSHOT_POINTER after a command in core reset");
    wait_edges(300);
    quiesce();
    for (int l = 0; l < LANES; l++) begin
      expect_register(l + 1, SYMBOL_COUNT_ADDRESS, 16'(model.symbol_count[l]), "SYMBOL_COUNT after the core reset");
    end
  endtask

  // Capture freeze and readback
  task automatic run_capture();
    logic [15:0] value;
    logic [15:0] pointer;
    int freeze_start;
    int freeze_end;
    int newest;
    int addresses[4];

    valid_percent = 80;
    power_on(TRAFFIC_CHANNEL);
    wait_edges(400);
    expect_error(int'(FRAME_READ), 0, CAPTURE_DATA_ADDRESS, 0, "capture read while not frozen");
    expect_error(int'(FRAME_READ), 0, CAPTURE_DATA_ADDRESS + 23, 0, "capture read while not frozen");

    freeze_start = model.edge_count;
    write_register(0, CAPTURE_CONTROL_ADDRESS, 1);
    freeze_end = model.edge_count;
    read_register(0, STATUS_ADDRESS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("STATUS %h does not show capture frozen", value));
    end
    read_register(0, CAPTURE_POINTER_ADDRESS, pointer);

    // newest, oldest and two words between
    addresses = '{(int'(pointer) + 255) % 256, int'(pointer) % 256, (int'(pointer) + 77) % 256, (int'(pointer) + 128) % 256};
    newest = -1;
    foreach (addresses[k]) begin
      logic [383:0] word;
      int stamp;
      read_capture_word(addresses[k], word);
      stamp = int'(word[383:352]);
      if (k == 0) begin
        newest = stamp;
        if (stamp < freeze_start || stamp > freeze_end) begin
          fail($sformatf("newest capture stamp %0d outside the freeze write, edges %0d to %0d", stamp, freeze_start,
                         freeze_end));
        end
        if (pointer !== 16'(stamp % 256)) begin
          fail($sformatf("CAPTURE_POINTER %0d after a newest stamp of %0d", pointer, stamp));
        end
      end
      if (k == 1 && stamp != newest - 255) begin
        fail($sformatf("oldest capture stamp %0d, newest %0d", stamp, newest));
      end
      if ((stamp - 1) % 256 != addresses[k]) begin
        fail($sformatf("capture word at %0d has stamp %0d", addresses[k], stamp));
      end
      check_capture_beats(word, release_edge, core_edge);
      $display("NOTE capture: address %0d stamp %0d checked", addresses[k], stamp);
    end

    write_register(0, CAPTURE_CONTROL_ADDRESS, 0);
    read_register(0, STATUS_ADDRESS, value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("STATUS %h still shows capture frozen", value));
    end
    expect_error(int'(FRAME_READ), 0, CAPTURE_DATA_ADDRESS + 5, 0, "capture read after the buffer was released");

    // stamp past edge 8,192, so that the upper bits of the time counter's low word are seen
    wait_model_edge(8400);
    freeze_start = model.edge_count;
    write_register(0, CAPTURE_CONTROL_ADDRESS, 1);
    freeze_end = model.edge_count;
    read_register(0, CAPTURE_POINTER_ADDRESS, pointer);
    write_register(0, CAPTURE_ADDRESS_ADDRESS, (int'(pointer) + 255) % 256);
    begin
      logic [15:0] low_word;
      logic [15:0] high_word;
      int stamp;
      read_register(0, CAPTURE_DATA_ADDRESS + 22, low_word);
      read_register(0, CAPTURE_DATA_ADDRESS + 23, high_word);
      stamp = int'({high_word, low_word});
      if (stamp < freeze_start || stamp > freeze_end) begin
        fail($sformatf("late capture stamp %0d outside the freeze write, edges %0d to %0d", stamp, freeze_start,
                       freeze_end));
      end
      $display("NOTE capture: late stamp %0d checked", stamp);
    end
    write_register(0, CAPTURE_CONTROL_ADDRESS, 0);
    wait_edges(200);

    // words kept over a core reset, with rst_core_n falling in each quarter of the clk_core cycle
    for (int quarter = 0; quarter < 4; quarter++) begin
      longint offset;
      offset = 10 + longint'(quarter) * period_ps() / 4 + longint'($urandom_range(0, int'(period_ps() / 4) - 20));
      capture_over_reset(offset, int'($urandom_range(160, 250)));
    end
  endtask

  task automatic read_capture_word(int address, output logic [383:0] word);
    logic [15:0] value;
    write_register(0, CAPTURE_ADDRESS_ADDRESS, address);
    for (int w = 0; w < 24; w++) begin
      read_register(0, CAPTURE_DATA_ADDRESS + w, value);
      word[16 * w +: 16] = value;
    end
  endtask

  // The stamp counts from the release edge first. Lock states are compared only up to edge traced, the last one that
  // the model stepped before a core reset.
  task automatic check_capture_beats(logic [383:0] word, int first, int traced);
    int stamp;
    int absolute;
    bit lock_matches;
    stamp = int'(word[383:352]);
    absolute = first + stamp;
    if (stamp < 1 || absolute > traced || core_edge - absolute >= DEPTH - 8) begin
      fail($sformatf("capture stamp %0d out of the recorded range", stamp));
      return;
    end
    if (word[191:0] !== driven_data[absolute % DEPTH] || word[320] !== driven_valid[absolute % DEPTH]) begin
      fail($sformatf("capture word %0d input beat %h valid %b, sent %h valid %b", stamp, word[191:0], word[320],
                     driven_data[absolute % DEPTH], driven_valid[absolute % DEPTH]));
    end
    if (word[319:192] !== seen_data[absolute % DEPTH] || word[321] !== seen_valid[absolute % DEPTH]) begin
      fail($sformatf("capture word %0d output beat %h valid %b, sym_data %h valid %b", stamp, word[319:192], word[321],
                     seen_data[absolute % DEPTH], seen_valid[absolute % DEPTH]));
    end
    if (word[351:324] !== '0) begin
      fail($sformatf("capture word %0d bits 351..324 read %h", stamp, word[351:324]));
    end
    lock_matches = 0;
    for (int d = -4; d <= 4 && absolute + d <= traced; d++) begin
      if (int'(word[323:322]) == lock_trace[(absolute + d) % DEPTH]) begin
        lock_matches = 1;
      end
    end
    if (!lock_matches) begin
      fail($sformatf("capture word %0d lock state %0d, model %0d", stamp, word[323:322], lock_trace[absolute % DEPTH]));
    end
  endtask

  // Core reset with rst_core_n falling offset ps after edge P - 1, so that P is the first clk_core edge of the reset,
  // and the pointer at pointer_at_reset after the write on P. The word of edge P - 3 is the newest kept, and the two
  // addresses above it still hold the words written 256 edges before P - 2 and P - 1.
  task automatic capture_over_reset(longint offset, int pointer_at_reset);
    int traffic_release;
    int reset_edge;
    int newest;
    int first_address;
    int stamps[4];
    int expected[4];
    int freeze_start;
    int freeze_end;
    int stamp;
    longint target;
    longint arrival;
    logic [15:0] pointer;
    logic [15:0] low_word;
    logic [15:0] high_word;
    logic [383:0] word;

    // A short reset first, so that the pointer and the stamps start together and no freeze lies between
    traffic = TRAFFIC_CHANNEL;
    core_reset_assert();
    wait_edges(4);
    core_reset_release();
    wait_synced();
    traffic_release = release_edge;

    // P after 256 + pointer_at_reset words, so that the addresses above the pointer hold words of this traffic
    reset_edge = traffic_release + pointer_at_reset + 259;
    newest = reset_edge - 3 - traffic_release;
    while (core_edge < reset_edge - 2) begin
      @(negedge clk_core);
    end
    #(real'(edge_ps[(reset_edge - 2) % DEPTH] + period_ps() + offset - now_ps()) / 1000.0);
    core_reset_assert();
    if (reset_fall_edge != reset_edge - 1) begin
      fail($sformatf("rst_core_n fell after edge %0d, intended after edge %0d", reset_fall_edge, reset_edge - 1));
    end
    wait_edges(12);
    core_reset_release();
    wait_synced();

    // freeze on the first clk_ring edge more than five cycles after D
    target = edge_ps[release_edge % DEPTH] + 5 * RING_PS - RING_PS / 2 + 1;
    if (target > now_ps()) begin
      #(real'(target - now_ps()) / 1000.0);
    end
    freeze_start = model.edge_count;
    write_register(0, CAPTURE_CONTROL_ADDRESS, 1);
    freeze_end = model.edge_count;
    arrival = to_ps(u_host.header_time) + RING_PS / 2 - edge_ps[release_edge % DEPTH];
    if (arrival <= 5 * RING_PS || arrival > 6 * RING_PS) begin
      fail($sformatf("freeze header reached node 0 %0d ps after D", arrival));
    end

    // The writes after the reset restart at address 0 and must stop below the words read next.
    read_register(0, CAPTURE_POINTER_ADDRESS, pointer);
    first_address = pointer_at_reset - 2;
    if (pointer < 16'd1 || pointer > 16'(first_address)) begin
      fail($sformatf("CAPTURE_POINTER %0d after the reset, the words kept start at %0d", pointer, first_address));
    end else begin
      write_register(0, CAPTURE_ADDRESS_ADDRESS, int'(pointer) - 1);
      read_register(0, CAPTURE_DATA_ADDRESS + 22, low_word);
      read_register(0, CAPTURE_DATA_ADDRESS + 23, high_word);
      stamp = int'({high_word, low_word});
      if (stamp != int'(pointer) || stamp < freeze_start || stamp > freeze_end) begin
        fail($sformatf("newest stamp %0d at address %0d after the reset, freeze write from edge %0d to %0d", stamp,
                       pointer - 1, freeze_start, freeze_end));
      end
    end

    // words of P - 4 and P - 3, then the two of 256 writes before P - 2 and P - 1
    expected = '{newest - 1, newest, newest - 255, newest - 254};
    for (int k = 0; k < 4; k++) begin
      read_capture_word(first_address + k, word);
      stamps[k] = int'(word[383:352]);
      if (k >= 2 && stamps[k] == newest + k - 1) begin
        fail($sformatf("capture word of edge P - %0d (stamp %0d) was written after rst_core_n fell", 4 - k, stamps[k]));
      end else if (stamps[k] != expected[k]) begin
        fail($sformatf("capture address %0d holds stamp %0d, expected %0d with P at stamp %0d", first_address + k,
                       stamps[k], expected[k], newest + 3));
      end
      check_capture_beats(word, traffic_release, reset_edge - 2);
    end
    $display("NOTE capture: rst_core_n fell %0d ps after edge P - 1, P at stamp %0d, freeze header %0.2f ns after D",
             offset, newest + 3, real'(arrival) / 1000.0);
    $display("NOTE capture: addresses %0d to %0d hold stamps %0d %0d %0d %0d, %0d words written after the reset",
             first_address, first_address + 3, stamps[0], stamps[1], stamps[2], stamps[3], pointer);

    write_register(0, CAPTURE_CONTROL_ADDRESS, 0);
  endtask

  // Snapshot and restore, R7 R11 R13
  task automatic run_snapshot_restore();
    logic [15:0] snapshot_taps[16];
    logic [15:0] snapshot_matrix[8];
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    logic [15:0] held_taps[2 * TAPS];
    logic [15:0] held_weights[4];
    logic [15:0] second_taps[16];
    logic [15:0] second_matrix[8];
    logic [15:0] third_taps[16];
    logic [15:0] third_matrix[8];
    int snapshot_start;
    int snapshot_end;
    int stamp;
    int loss_limit;

    power_on(TRAFFIC_CHANNEL);
    wait_edges(200);
    configure(LOCK_THRESHOLD_ADDRESS, 'hFFFF);
    traffic = TRAFFIC_CHANNEL;
    while (model.lock_state != int'(LOCK_LOCKED) && model.edge_count < 8000) begin
      wait_edges(32);
    end
    if (model.lock_state != int'(LOCK_LOCKED)) begin
      fail("the model did not reach lock with LOCK_THRESHOLD at 0xFFFF");
    end
    wait_edges(100);
    quiesce();
    expect_status(model_status());

    // snapshot and readback
    snapshot_start = model.edge_count;
    command(COMMAND_SNAPSHOT);
    snapshot_end = model.edge_count;
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd1, "SNAPSHOT_POINTER");
    configure(SNAPSHOT_INDEX_ADDRESS, 0);
    read_snapshot(snapshot_taps, snapshot_matrix);
    check_snapshot_words(0, snapshot_taps, snapshot_matrix);
    stamp = int'({snapshot_taps[15], snapshot_taps[14]});
    if (stamp < snapshot_start || stamp > snapshot_end) begin
      fail($sformatf("tap snapshot stamp %0d outside the command, edges %0d to %0d", stamp, snapshot_start, snapshot_end));
    end
    stamp = int'({snapshot_matrix[5], snapshot_matrix[4]});
    if (stamp < snapshot_start || stamp > snapshot_end) begin
      fail($sformatf("matrix snapshot stamp %0d outside the command, edges %0d to %0d", stamp, snapshot_start,
                     snapshot_end));
    end

    // second snapshot, read through SNAPSHOT_INDEX 1
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
    command(COMMAND_SNAPSHOT);
    configure(SNAPSHOT_INDEX_ADDRESS, 1);
    read_snapshot(second_taps, second_matrix);
    check_snapshot_words(1, second_taps, second_matrix);
    configure(SNAPSHOT_INDEX_ADDRESS, 0);

    // forced loss of lock, within 2,048 edges of the threshold write
    configure(LOCK_THRESHOLD_ADDRESS, 0);
    traffic = TRAFFIC_CHANNEL;
    loss_limit = model.edge_count + 2048;
    while (model.lock_state != int'(LOCK_LOST) && model.edge_count < loss_limit) begin
      wait_edges(32);
    end
    if (model.lock_state != int'(LOCK_LOST)) begin
      fail("the model did not lose lock with LOCK_THRESHOLD at 0");
    end
    wait_edges(100);
    quiesce();
    expect_status(model_status());
    check_taps_and_matrix(held_taps, held_weights);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(400);
    quiesce();
    check_taps_and_matrix(taps, weights);
    if (taps != held_taps || weights != held_weights) begin
      fail("taps or W moved while the lock was lost");
    end

    // acquire command leaves lost and adaptation resumes
    command(COMMAND_ACQUIRE);
    expect_status(model_status());
    if (model.lock_state != int'(LOCK_ACQUIRE)) begin
      fail("the model is not in acquire after the acquire command");
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(400);
    quiesce();
    check_taps_and_matrix(taps, weights);
    if (taps == held_taps && weights == held_weights) begin
      fail("taps and W did not move after the acquire command");
    end

    // restore
    command(COMMAND_RESTORE);
    for (int k = 0; k < 2 * TAPS; k++) begin
      expect_register(0, TAP_VALUE_ADDRESS + k, snapshot_taps[k], $sformatf("TAP_VALUE word %0d after restore", k));
    end
    for (int k = 0; k < 4; k++) begin
      expect_register(0, MATRIX_VALUE_ADDRESS + k, snapshot_matrix[k], $sformatf("MATRIX_VALUE word %0d after restore", k));
    end
    expect_status(model_status());
    if (model.lock_state != int'(LOCK_ACQUIRE)) begin
      fail("the model is not in acquire after the restore");
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(800);

    // restore of index 1 and snapshot in one command: the new snapshot holds the restored values
    configure(SNAPSHOT_INDEX_ADDRESS, 1);
    command(COMMAND_RESTORE | COMMAND_SNAPSHOT);
    expect_register(0, SNAPSHOT_POINTER_ADDRESS, 16'd3, "SNAPSHOT_POINTER after three snapshots");
    for (int k = 0; k < 2 * TAPS; k++) begin
      expect_register(0, TAP_VALUE_ADDRESS + k, second_taps[k], $sformatf("TAP_VALUE word %0d after restore of index 1", k));
    end
    configure(SNAPSHOT_INDEX_ADDRESS, 2);
    read_snapshot(third_taps, third_matrix);
    check_snapshot_words(2, third_taps, third_matrix);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(800);

    check_snapshot_stamps();
  endtask

  // Snapshots taken while the taps move, each read back and held to its own stamp T. Node 0 acts on the command on
  // edge T + 1, the tap snapshot stores tap_data as it stands before the first clk_div2 edge after that, and the
  // matrix snapshot mtx_data before the first clk_div4 edge after it. A step of 2^-2 moves the broadcast taps on
  // most clk_div2 edges, so a stamp taken on another edge would name other taps.
  task automatic check_snapshot_stamps();
    localparam int COUNT = 6;
    logic [15:0] tap_words[16];
    logic [15:0] matrix_words[8];
    int first_index;
    int window_start[COUNT];
    int window_end[COUNT];
    int telling;

    configure(MU_SHIFT_ADDRESS, 2);
    trace_broadcast = 1;
    traffic = TRAFFIC_CHANNEL;
    wait_edges(200);
    first_index = model.snapshot_pointer;
    for (int k = 0; k < COUNT; k++) begin
      window_start[k] = model.edge_count;
      write_register(0, COMMAND_ADDRESS, COMMAND_SNAPSHOT);
      window_end[k] = model.edge_count;
      // the model's copy keeps the pointer in step; the contents are checked against the trace
      model.take_snapshot();
      wait_edges(7 * k + 3);
    end
    quiesce();

    telling = 0;
    for (int k = 0; k < COUNT; k++) begin
      int index;
      int stamp;
      int tap_edge;
      int matrix_edge;
      logic [TAP_BUS_BITS-1:0] taps;
      logic [MTX_BUS_BITS-1:0] weights;
      index = (first_index + k) % 64;
      configure(SNAPSHOT_INDEX_ADDRESS, index);
      read_snapshot(tap_words, matrix_words);
      stamp = int'({tap_words[15], tap_words[14]});
      if (stamp < window_start[k] || stamp > window_end[k]) begin
        fail($sformatf("snapshot %0d stamp %0d outside its command, edges %0d to %0d", index, stamp, window_start[k],
                       window_end[k]));
        continue;
      end
      tap_edge = stamp + 2 + stamp % 2;
      matrix_edge = 4 * ((stamp + 1) / 4 + 1);
      for (int w = 0; w < 2 * TAPS; w++) begin
        taps[16 * w +: 16] = tap_words[w];
      end
      for (int w = 0; w < 4; w++) begin
        weights[16 * w +: 16] = matrix_words[w];
      end
      if (taps !== tap_trace[(release_edge + tap_edge - 1) % DEPTH]) begin
        fail($sformatf("snapshot %0d with stamp %0d holds taps %h, tap_data before edge %0d was %h", index, stamp, taps,
                       tap_edge, tap_trace[(release_edge + tap_edge - 1) % DEPTH]));
      end
      if (weights !== matrix_trace[(release_edge + matrix_edge - 1) % DEPTH]) begin
        fail($sformatf("snapshot %0d with stamp %0d holds W %h, mtx_data before edge %0d was %h", index, stamp, weights,
                       matrix_edge, matrix_trace[(release_edge + matrix_edge - 1) % DEPTH]));
      end
      check_snapshot_layout(tap_words, matrix_words);
      if (tap_trace[(release_edge + tap_edge - 1) % DEPTH] !== tap_trace[(release_edge + tap_edge - 3) % DEPTH]
          && tap_trace[(release_edge + tap_edge - 1) % DEPTH] !== tap_trace[(release_edge + tap_edge + 1) % DEPTH]) begin
        telling++;
      end
      $display("NOTE snapshot_restore: snapshot %0d stamp %0d, taps of edge %0d, W of edge %0d", index, stamp,
               tap_edge, matrix_edge);
    end
    trace_broadcast = 0;
    $display("NOTE snapshot_restore: %0d of %0d snapshots fell where the taps moved on the clk_div2 edges on both sides",
             telling, COUNT);
    if (telling < COUNT / 2) begin
      fail($sformatf("only %0d of %0d snapshots fell on moving taps, so the stamp edge was not tested", telling, COUNT));
    end
  endtask

  // Valid gap, R7
  task automatic run_valid_gap();
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    logic [15:0] later_taps[2 * TAPS];
    logic [15:0] later_weights[4];
    power_on(TRAFFIC_CHANNEL);
    wait_edges(1200);
    quiesce();
    check_taps_and_matrix(taps, weights);
    while (idle_run < 3000) begin
      @(negedge clk_core);
    end
    check_taps_and_matrix(later_taps, later_weights);
    if (taps != later_taps || weights != later_weights) begin
      fail("taps or W moved during the gap");
    end
    $display("NOTE valid_gap: %0d invalid beats", idle_run);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(1500);
  endtask

  // ACQUISITION, R13
  // The channels of the specification's acquisition list that the bench's channel model can form (no xi or theta).
  // The 90 degree phase of that model is eta = -90 in the list.
  task automatic run_acquire_rotated();
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    acquire_channel("rotation_45", 45.0, 0.0, 0.0, 1, 0, UPDATE_INTERVAL_DEFAULT);
    check_taps_and_matrix(taps, weights);
    if (taps_at_reset(taps) || matrix_at_reset(weights)) begin
      fail("taps or W still at their reset values at lock");
    end
    acquire_channel("rotation_45_quadrature", 45.0, 90.0, 0.0, 2, 0, UPDATE_INTERVAL_DEFAULT);
    acquire_channel("rotating", 0.0, 0.0, 1.59e-4, 3, 1, UPDATE_INTERVAL_DEFAULT);

    // An odd U puts an odd number of clk_div4 edges between updates. With an even U, a fault that inverts the lowest
    // bit of the lock state's block counter is undone between updates and no port shows it.
    acquire_channel("rotation_45_interval_9", 45.0, 0.0, 0.0, 4, 1, 9);
    traffic = TRAFFIC_IDLE;
  endtask

  localparam int WINDOW_EDGES = 1024;
  logic [4 * LANES - 1:0] sent_signs[DEPTH];  // by clk_core edge: sign bits of Q and I, by polarization and lane
  bit recording = 0;
  bit shared = 0;                         // tributary x on both polarizations
  bit held = 0;                           // channel stopped for the shared tributary
  int model_lock;                         // model edges
  int model_loss;
  int lock_updates;
  int loss_updates;
  int peak_run;                           // longest run of good updates seen in acquire

  // Each posedge records the symbols of the beat taken on it and turns the channel for the next beat. A shared
  // tributary is driven as fixed beats, one for each edge, on a channel that stops at its first beat. It stays
  // stopped while shared is cleared for the acquire command, because the probe after that command needs the held W.
  task automatic record_symbols(real rotation_degrees, real rate);
    int absolute;
    @(negedge clk_core);
    absolute = core_edge;
    while (recording) begin
      @(posedge clk_core);
      absolute++;
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          sent_signs[absolute % DEPTH][4 * l + 2 * p] = channel[l].symbol_i[p] > 0.0;
          sent_signs[absolute % DEPTH][4 * l + 2 * p + 1] = channel[l].symbol_q[p] > 0.0;
        end
        if (!held) begin
          channel[l].rotation = rotation_degrees * 3.14159265358979 / 180.0 + rate * real'(synced ? absolute - release_edge : 0);
        end
      end
      if (shared) begin
        fixed_beat = shared_beat();
        pulse_edges = '{};
        if (synced) begin
          pulse_edges.push_back(absolute + 1 - release_edge);
        end
        traffic = TRAFFIC_FIXED;
      end
      if (synced) begin
        if (model_lock < 0 && model.lock_state == int'(LOCK_LOCKED)) begin
          model_lock = model.edge_count;
          lock_updates = model.update_count;
        end
        if (model_loss < 0 && model.lock_state == int'(LOCK_LOST)) begin
          model_loss = model.edge_count;
          loss_updates = model.update_count;
        end
        if (model.lock_state == int'(LOCK_ACQUIRE) && model.good_run > peak_run) begin
          peak_run = model.good_run;
        end
      end
    end
  endtask

  // Next beat of the channels with the tributary of polarization x sent on both polarizations
  function automatic logic [191:0] shared_beat();
    logic [191:0] beat;
    for (int l = 0; l < LANES; l++) begin
      int unsigned draw;
      real half_i[2];
      real half_q[2];
      logic [11:0] early[2];
      logic [11:0] late[2];
      draw = channel[l].next_random();
      for (int p = 0; p < 2; p++) begin
        channel[l].previous_i[p] = channel[l].symbol_i[p];
        channel[l].previous_q[p] = channel[l].symbol_q[p];
        channel[l].symbol_i[p] = draw[20] ? channel[l].amplitude : -channel[l].amplitude;
        channel[l].symbol_q[p] = draw[21] ? channel[l].amplitude : -channel[l].amplitude;
        half_i[p] = 0.5 * (channel[l].previous_i[p] + channel[l].symbol_i[p]);
        half_q[p] = 0.5 * (channel[l].previous_q[p] + channel[l].symbol_q[p]);
      end
      channel[l].push_sample(half_i, half_q, early);
      channel[l].push_sample(channel[l].symbol_i, channel[l].symbol_q, late);
      beat[48 * l +: 48] = {late[1], early[1], late[0], early[0]};
    end
    return beat;
  endfunction

  // From a core reset with every beat valid, or with idle beats until a U other than the default is set. Lock is read
  // from STATUS over the ring while the symbols flow, and the model must lock between the last read of acquire and the
  // first read of locked. The windows that start at lock, and with tracking 20,000 cycles later, are judged on
  // sym_data. Tracking ends on a shared tributary.
  task automatic acquire_channel(string name, real rotation_degrees, real phase_degrees, real rate, int seed,
                                 bit tracking, int interval);
    localparam int LOCK_BOUND = 16384;    // clk_core cycles from the release edge
    localparam int LATER = 20000;
    int status_lock;
    int last_acquire;
    int lock_edge;
    logic [15:0] status;
    crosstalk_window window;

    for (int l = 0; l < LANES; l++) begin
      channel[l] = new(seed * (l + 1), rotation_degrees, phase_degrees, 0.05, 0.02);
      channel_start[l] = new channel[l];
    end
    recording = 1;
    shared = 0;
    held = 0;
    model_lock = -1;
    model_loss = -1;
    lock_updates = 0;
    loss_updates = 0;
    peak_run = 0;
    status_lock = -1;
    last_acquire = -1;
    lock_edge = -1;
    fork
      record_symbols(rotation_degrees, rate);

      begin
        // Lock takes at least 64 RLS updates, 2,048 cycles, and reads in the first cycles after the reset are refused.
        power_on(interval == UPDATE_INTERVAL_DEFAULT ? TRAFFIC_CHANNEL : TRAFFIC_IDLE);
        wait_edges(1000);
        if (interval != UPDATE_INTERVAL_DEFAULT) begin
          change_interval(interval);
        end
        while (status_lock < 0 && model.edge_count <= LOCK_BOUND) begin
          int start;
          start = model.edge_count;
          read_register(0, STATUS_ADDRESS, status);
          if (status[1:0] == LOCK_LOCKED) begin
            status_lock = model.edge_count;
          end else if (status[1:0] == LOCK_ACQUIRE) begin
            last_acquire = start;
          end else begin
            fail($sformatf("%s: STATUS reads %h during acquisition", name, status));
          end
        end

        if (status_lock >= 0 && (model_lock < 0 || model_lock > status_lock)) begin
          fail($sformatf("%s: STATUS reads locked by edge %0d, the model is not locked then", name, status_lock));
        end
        if (model_lock >= 0 && model_lock < last_acquire) begin
          fail($sformatf("%s: STATUS reads acquire from edge %0d, the model locked on edge %0d", name, last_acquire,
                         model_lock));
        end
        lock_edge = model_lock;
        if (status_lock >= 0 && (lock_edge < 0 || status_lock < lock_edge)) begin
          lock_edge = status_lock;
        end

        if (lock_edge < 0 || lock_edge > LOCK_BOUND) begin
          fail($sformatf("%s: no lock within %0d clk_core cycles", name, LOCK_BOUND));
        end else begin
          wait_model_edge(lock_edge + WINDOW_EDGES + 8);
          window = judge_window(lock_edge);
          $display("NOTE acquire_rotated: %s seed %0d, model locked on edge %0d (%0d RLS updates), STATUS by %0d",
                   name, seed, model_lock, lock_updates, status_lock);
          $display("NOTE acquire_rotated: %s at lock, %s", name, window.text());
          if (!judged(window, -15.0, 20.0)) begin
            fail($sformatf("%s: outputs at lock not separated to -15 dB with EVM under 20%%", name));
          end
          if (tracking) begin
            wait_model_edge(lock_edge + LATER + WINDOW_EDGES + 8);
            window = judge_window(lock_edge + LATER);
            $display("NOTE acquire_rotated: %s %0d cycles after lock, %s", name, LATER, window.text());
            if (!judged(window, -20.0, 15.0)) begin
              fail($sformatf("%s: outputs %0d cycles after lock not separated to -20 dB with EVM under 15%%", name,
                             LATER));
            end
            if (model.loss_count != 0) begin
              fail($sformatf("%s: lock lost while tracking", name));
            end
            shared_tributary(name);
          end
        end
        recording = 0;
      end
    join

    quiesce();
    expect_status(model_status());
  endtask

  // One tributary on both outputs. It starts 200 updates into a block, so the next block is the first to hold it
  // alone and must end the lock. The capture buffer, frozen once the model has lost lock, must show the loss on the
  // model's edge, so a block one update longer or shorter fails. The acquire command then starts from the held W and
  // P, and once both outputs are good only the decision sum keeps the lock away.
  task automatic shared_tributary(string name);
    int target;
    int first_update;
    int reached;
    int newest;
    logic [15:0] status;
    logic [15:0] pointer;
    logic [15:0] low_word;
    logic [15:0] high_word;
    int probes[2];

    // loss at the end of a block
    while (model.block_count != 200 && model.lock_state == int'(LOCK_LOCKED)) begin
      wait_edges(8);
    end
    shared = 1;
    held = 1;
    target = model.update_count + 3 * 256;
    while (model_loss < 0 && model.update_count < target) begin
      wait_edges(8);
    end
    $display("NOTE acquire_rotated: %s, shared tributary from update %0d, model lost lock on edge %0d (update %0d)",
             name, target - 3 * 256, model_loss, loss_updates);
    if (model_loss < 0) begin
      fail($sformatf("%s: the model did not lose lock on a shared tributary", name));
      return;
    end
    if ((loss_updates - lock_updates) % 256 != 0) begin
      fail($sformatf("%s: the model lost lock %0d updates after lock, inside a block", name,
                     loss_updates - lock_updates));
    end

    // captured lock state 16 edges before and 8 after the loss
    write_register(0, CAPTURE_CONTROL_ADDRESS, 1);
    read_register(0, CAPTURE_POINTER_ADDRESS, pointer);
    write_register(0, CAPTURE_ADDRESS_ADDRESS, (int'(pointer) + 255) % 256);
    read_register(0, CAPTURE_DATA_ADDRESS + 22, low_word);
    read_register(0, CAPTURE_DATA_ADDRESS + 23, high_word);
    newest = int'({high_word, low_word});
    probes = '{model_loss - 16, model_loss + 8};
    foreach (probes[k]) begin
      logic [15:0] flags;
      bit agrees;
      if (probes[k] < newest - 255 || probes[k] > newest) begin
        fail($sformatf("%s: the capture buffer holds edges %0d to %0d, not %0d", name, newest - 255, newest,
                       probes[k]));
        continue;
      end
      write_register(0, CAPTURE_ADDRESS_ADDRESS, (probes[k] - 1) % 256);
      read_register(0, CAPTURE_DATA_ADDRESS + 20, flags);
      read_register(0, CAPTURE_DATA_ADDRESS + 22, low_word);
      agrees = 0;
      for (int d = -4; d <= 4; d++) begin
        if (int'(flags[3:2]) == lock_trace[(release_edge + probes[k] + d) % DEPTH]) begin
          agrees = 1;
        end
      end
      $display("NOTE acquire_rotated: %s, captured lock state %0d on edge %0d", name, flags[3:2], probes[k]);
      if (low_word !== 16'(probes[k]) || !agrees) begin
        fail($sformatf("%s: capture word %0d holds lock state %0d, the model %0d", name, low_word, flags[3:2],
                       lock_trace[(release_edge + probes[k]) % DEPTH]));
      end
    end
    write_register(0, CAPTURE_CONTROL_ADDRESS, 0);
    read_register(0, STATUS_ADDRESS, status);
    if (status[1:0] != LOCK_LOST) begin
      fail($sformatf("%s: STATUS reads %h after the loss of lock", name, status));
    end

    // no lock after the acquire command
    // The held W does not always make both outputs good at once, and the loops can take a few hundred updates to get
    // there. The probe therefore runs on until 64 updates after a run first reached 63, for at most 1,024 updates.
    shared = 0;
    command(COMMAND_ACQUIRE);
    shared = 1;
    peak_run = 0;
    reached = -1;
    first_update = model.update_count;
    target = model.update_count + 1024;
    while (model.update_count < target && (reached < 0 || model.update_count < reached + 64)) begin
      if (reached < 0 && peak_run >= 63) begin
        reached = model.update_count;
      end
      read_register(0, STATUS_ADDRESS, status);
      if (status[1:0] != LOCK_ACQUIRE || model.lock_state != int'(LOCK_ACQUIRE)) begin
        fail($sformatf("%s: STATUS reads %h and the model shows lock state %0d on a shared tributary", name, status,
                       model.lock_state));
        break;
      end
    end
    shared = 0;
    $display("NOTE acquire_rotated: %s, longest run of good updates after the acquire command %0d (63 after %0d)", name,
             peak_run, reached < 0 ? -1 : reached - first_update);
    if (peak_run < 63) begin
      fail($sformatf("%s: no run of 63 good updates on the shared tributary, so the decision sum was not reached",
                     name));
    end
  endtask

  // A window of fewer symbols than its length fails.
  function automatic bit judged(crosstalk_window window, real crosstalk_db, real evm_percent);
    return window.count == WINDOW_EDGES * LANES && window.separated(crosstalk_db) && window.worst_evm() <= evm_percent;
  endfunction

  // Least-squares fit of sym_data over the window from edge first + 1, model edges, on the recorded symbols
  function automatic crosstalk_window judge_window(int first);
    crosstalk_window window;
    window = new(first + 1);
    for (int m = first + 1; m <= first + WINDOW_EDGES; m++) begin
      int absolute;
      real y_i[2];
      real y_q[2];
      real symbol_i[crosstalk_window::DELAYS][2];
      real symbol_q[crosstalk_window::DELAYS][2];
      absolute = release_edge + m;
      if (seen_valid[absolute % DEPTH] !== 1'b1) begin
        continue;
      end
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          y_i[p] = real'($signed(seen_data[absolute % DEPTH][32 * l + 16 * p +: 8])) / 64.0;
          y_q[p] = real'($signed(seen_data[absolute % DEPTH][32 * l + 16 * p + 8 +: 8])) / 64.0;
          for (int d = 0; d < crosstalk_window::DELAYS; d++) begin
            logic [4 * LANES - 1:0] signs;
            signs = sent_signs[(absolute - d) % DEPTH];
            symbol_i[d][p] = signs[4 * l + 2 * p] ? 0.5 : -0.5;
            symbol_q[d][p] = signs[4 * l + 2 * p + 1] ? 0.5 : -0.5;
          end
        end
        window.add(y_i, y_q, symbol_i, symbol_q);
      end
    end
    window.finish();
    return window;
  endfunction

  // LOCK STATE
  task automatic adapt_updates(int count);
    int target;
    target = model.update_count + count;
    traffic = TRAFFIC_CHANNEL;
    while (model.update_count < target) begin
      wait_edges(8);
    end
    quiesce();
  endtask

  task automatic adapt_until(int state, string name);
    traffic = TRAFFIC_CHANNEL;
    for (int k = 0; k < 400 && model.lock_state != state; k++) begin
      wait_edges(32);
    end
    if (model.lock_state != state) begin
      fail($sformatf("the model did not reach %s", name));
    end
    quiesce();
  endtask

  // Lock after a good run broken once, then two losses of lock, each left by the acquire command
  task automatic run_lock_control();
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    logic [15:0] held_taps[2 * TAPS];
    logic [15:0] held_weights[4];

    power_on(TRAFFIC_CHANNEL);
    wait_edges(200);

    // 40 good updates, one bad, 40 good: still acquiring, since lock needs 64 in a row
    configure(LOCK_THRESHOLD_ADDRESS, 'hFFFF);
    adapt_updates(40);
    configure(LOCK_THRESHOLD_ADDRESS, 0);
    adapt_updates(1);
    configure(LOCK_THRESHOLD_ADDRESS, 'hFFFF);
    adapt_updates(40);
    expect_status(model_status());
    if (model.lock_state != int'(LOCK_ACQUIRE)) begin
      fail("the model locked on a broken run of good updates");
    end
    adapt_until(int'(LOCK_LOCKED), "lock");
    expect_status(model_status());

    // first loss and acquire command
    configure(LOCK_THRESHOLD_ADDRESS, 0);
    adapt_until(int'(LOCK_LOST), "loss of lock");
    expect_status(model_status());
    command(COMMAND_ACQUIRE);
    expect_status(model_status());

    // second loss, held adaptation, and a second acquire command
    configure(LOCK_THRESHOLD_ADDRESS, 'hFFFF);
    adapt_until(int'(LOCK_LOCKED), "lock after the first acquire command");
    configure(LOCK_THRESHOLD_ADDRESS, 0);
    adapt_until(int'(LOCK_LOST), "the second loss of lock");
    expect_status(model_status());
    check_taps_and_matrix(held_taps, held_weights);
    traffic = TRAFFIC_CHANNEL;
    wait_edges(300);
    quiesce();
    check_taps_and_matrix(taps, weights);
    if (taps != held_taps || weights != held_weights) begin
      fail("taps or W moved while the lock was lost");
    end
    command(COMMAND_ACQUIRE);
    expect_status(model_status());
    if (model.lock_state != int'(LOCK_ACQUIRE) || model.loss_count != 2) begin
      fail($sformatf("the model shows lock state %0d after %0d losses", model.lock_state, model.loss_count));
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(400);
    quiesce();
    check_taps_and_matrix(taps, weights);
    if (taps == held_taps && weights == held_weights) begin
      fail("taps and W did not move after the second acquire command");
    end
    expect_status(model_status());
  endtask

  // Limits and fade, R7 R16 R17
  task automatic run_limits();
    logic [15:0] answer;
    logic [15:0] value;
    int intervals[4];
    int lambda_values[2];
    int reloads;
    int updates;
    intervals = '{0, 1, 7, 'hFFF8};
    lambda_values = '{0, 'h0010};

    power_on(TRAFFIC_CHANNEL);
    wait_edges(500);
    quiesce();
    // A write is answered with the data sent, also where the register stores another value.
    foreach (intervals[k]) begin
      ring_request(int'(FRAME_WRITE), 0, UPDATE_INTERVAL_ADDRESS, intervals[k], answer, value);
      if (answer !== header(int'(FRAME_RESPONSE), 0, UPDATE_INTERVAL_ADDRESS) || value !== 16'(intervals[k])) begin
        fail($sformatf("write of %h to UPDATE_INTERVAL answered %h %h", 16'(intervals[k]), answer, value));
      end
      model.write_update_interval(intervals[k]);
      expect_register(0, UPDATE_INTERVAL_ADDRESS, 16'd8, $sformatf("UPDATE_INTERVAL after a write of %h",
                                                                    16'(intervals[k])));
    end
    foreach (lambda_values[k]) begin
      ring_request(int'(FRAME_WRITE), 0, LAMBDA_SHIFT_ADDRESS, lambda_values[k], answer, value);
      if (answer !== header(int'(FRAME_RESPONSE), 0, LAMBDA_SHIFT_ADDRESS) || value !== 16'(lambda_values[k])) begin
        fail($sformatf("write of %h to LAMBDA_SHIFT answered %h %h", 16'(lambda_values[k]), answer, value));
      end
      model.write_lambda_shift(lambda_values[k]);
      expect_register(0, LAMBDA_SHIFT_ADDRESS, 16'd1, $sformatf("LAMBDA_SHIFT after a write of %h",
                                                                 16'(lambda_values[k])));
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(600);

    // P grows by 1/lambda through the fade until it is reloaded with delta I
    configure(LAMBDA_SHIFT_ADDRESS, 4);
    traffic = TRAFFIC_ZERO;
    reloads = model.reload_count;
    updates = model.update_count;
    while (model.update_count < updates + 200) begin
      wait_edges(32);
    end
    reloads = model.reload_count - reloads;
    $display("NOTE limits: %0d reloads of P in the fade", reloads);
    if (reloads == 0) begin
      fail("the fade did not reach the reload of P");
    end
    traffic = TRAFFIC_CHANNEL;
    wait_edges(1200);

    check_error_clamp();
  endtask

  // Lower clamp of epsilon. Each burst starts from the reset taps, restored from a snapshot, and puts symbols whose
  // power lies a few codes inside the clamp (epsilon -2046 or -2044) against symbols past it (-2050 and -2052, both
  // -2048). Compared on sym_data and on the taps at the end.
  task automatic check_error_clamp();
    logic [15:0] taps[2 * TAPS];
    logic [15:0] weights[4];
    int probe_2046[4];
    int probe_2044[4];
    int past_2050[4];
    int past_2052[4];
    probe_2046 = '{22, 28, 29, 31};       // sum of squares 3070
    probe_2044 = '{22, 28, 30, 30};       // 3068
    past_2050 = '{22, 27, 30, 31};        // 3074
    past_2052 = '{23, 25, 31, 31};        // 3076

    // reset taps, held by symbols of epsilon 0
    core_reset_assert();
    traffic = TRAFFIC_SIGNS;
    wait_edges(30);
    core_reset_release();
    wait_synced();
    wait_edges(100);
    command(COMMAND_SNAPSHOT);
    configure(MU_SHIFT_ADDRESS, 0);

    for (int burst = 0; burst < 6; burst++) begin
      command(COMMAND_RESTORE);
      clamp_lane = burst % LANES;
      clamp_probe = burst < 4 ? probe_2046 : (burst == 4 ? probe_2044 : past_2052);
      clamp_partner = past_2050;
      clamp_start = model.edge_count + 40;
      clamp_start += 1 - clamp_start % 2;
      traffic = TRAFFIC_CLAMP;
      wait_model_edge(clamp_start + 120);
    end
    quiesce();
    check_taps_and_matrix(taps, weights);
  endtask

endmodule
