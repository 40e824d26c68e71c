`timescale 1ns/100fs

module divider_phase_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 0.2;       // after a clk_core rising edge
  localparam int  RELEASE_EDGE = 19;        // clk_core edges from the rst_core_n rise to D
  localparam int  HISTOGRAM_BINS = 64;
  localparam int  CLEAR_RUN = 6;            // synchronizer-low edge on which the lead count clears
  localparam int  CLEAR_RELEASE = 2;        // synchronizer-high edges after which the next edge clears the lead count
  localparam int  CLEAR_DELAY = 2;          // edges from a lead count clear to the divider's
  localparam int  SETTLE_EDGES = 6;         // edges after the pin fall before a power-up reset is checked
  localparam int  POWER_UP_LOADS = 8;
  localparam int  SETS = 5;                 // the hub's gates, then those of lanes 0 to 3
  localparam int  LONG_RUN = 4000;          // clk_core edges without a reset
  localparam int  CHAINS = aeq_pkg::TOP_SCAN_CHAINS;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;

  wire [127:0] sym_data;
  wire sym_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [CHAINS-1:0] scan_out;

  aeq_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // GATE OUTPUTS
  // Bit 0 is the clk_core gate, bit 1 clk_div2 and bit 2 clk_div4.
  wire [SETS-1:0][2:0] gate_clock;

  assign gate_clock[0] = {dut.u_clocking.u_hub.u_gate_div4.gated_clk,
                          dut.u_clocking.u_hub.u_gate_div2.gated_clk,
                          dut.u_clocking.u_hub.u_gate_core.gated_clk};
  assign gate_clock[1] = {dut.u_lane_0.u_clock_root.u_gate_div4.gated_clk,
                          dut.u_lane_0.u_clock_root.u_gate_div2.gated_clk,
                          dut.u_lane_0.u_clock_root.u_gate_core.gated_clk};
  assign gate_clock[2] = {dut.u_lane_1.u_clock_root.u_gate_div4.gated_clk,
                          dut.u_lane_1.u_clock_root.u_gate_div2.gated_clk,
                          dut.u_lane_1.u_clock_root.u_gate_core.gated_clk};
  assign gate_clock[3] = {dut.u_lane_2.u_clock_root.u_gate_div4.gated_clk,
                          dut.u_lane_2.u_clock_root.u_gate_div2.gated_clk,
                          dut.u_lane_2.u_clock_root.u_gate_core.gated_clk};
  assign gate_clock[4] = {dut.u_lane_3.u_clock_root.u_gate_div4.gated_clk,
                          dut.u_lane_3.u_clock_root.u_gate_div2.gated_clk,
                          dut.u_lane_3.u_clock_root.u_gate_core.gated_clk};

  // DOMAIN RESETS
  wire core_reset_n = dut.u_clocking.core_reset_n;
  wire div2_reset_n = dut.u_clocking.div2_reset_n;
  wire div4_reset_n = dut.u_clocking.div4_reset_n;
  wire ring_reset_n = dut.u_clocking.ring_reset_n;
  wire sram_enable = dut.u_clocking.sram_enable;

  int      errors = 0;
  int      seed = 1;
  realtime core_rise_time = -1.0;
  realtime core_fall_time = -1.0;
  realtime gated_rise_time [SETS][3];

  // CLOCKS
  // Each edge time is noted before the edge, so that checks made on a gated
  // clock edge in the same time step always see it.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_fall_time = $realtime;
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = !clk_ring;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic string set_name(input int set);
    if (set == 0) begin
      return "hub";
    end
    return $sformatf("lane %0d", set - 1);
  endfunction

  function automatic string gate_name(input int set, input int gate);
    string clock_names [3] = '{"clk_core", "clk_div2", "clk_div4"};
    return {set_name(set), " ", clock_names[gate]};
  endfunction

  // GATED CLOCK EDGES
  bit powered = 1'b0;                       // set once the first reset has released
  bit checking = 1'b0;                      // the gate sets hold a known phase

  task automatic check_rise(input int set, input int gate);
    if (powered && ($realtime != core_rise_time || clk_core !== 1'b1)) begin
      fail($sformatf("%s rose away from a clk_core rising edge", gate_name(set, gate)));
    end
    gated_rise_time[set][gate] = $realtime;
  endtask

  task automatic check_fall(input int set, input int gate);
    if (powered && ($realtime != core_fall_time || clk_core !== 1'b0)) begin
      fail($sformatf("%s fell away from a clk_core falling edge", gate_name(set, gate)));
    end
  endtask

  for (genvar s = 0; s < SETS; s++) begin : watch
    for (genvar g = 0; g < 3; g++) begin : gate
      always @(posedge gate_clock[s][g]) check_rise(s, g);
      always @(negedge gate_clock[s][g]) check_fall(s, g);
    end
  end

  // GRADIENT RETURNS
  // The top's constraints time grad_data from the lane's clk_div2 edge, so a lane's port may change only in the time
  // step of a rising edge of that lane's own clk_div2 gate. In test_mode every gate passes clk_core, which would hide
  // a register on clk_core, so those changes are counted but not checked.
  localparam int LANES = SETS - 1;

  wire [LANES-1:0][aeq_pkg::GRAD_BUS_BITS-1:0] lane_gradient;

  assign lane_gradient[0] = dut.u_lane_0.grad_data;
  assign lane_gradient[1] = dut.u_lane_1.grad_data;
  assign lane_gradient[2] = dut.u_lane_2.grad_data;
  assign lane_gradient[3] = dut.u_lane_3.grad_data;

  int      gradient_changes [LANES];        // time steps with a change, on clk_div2
  int      gradient_misplaced [LANES];
  int      gradient_bypassed = 0;
  realtime gradient_change_time [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      gradient_changes[lane] = 0;
      gradient_misplaced[lane] = 0;
      gradient_change_time[lane] = -1.0;
    end
  end

  // The register writes its pair sums one slice at a time, so a time step is counted once.
  task automatic check_gradient(input int lane);
    bit [2:0] gates;
    gates = gate_clock[lane + 1];
    if (!powered || $realtime == gradient_change_time[lane]) begin
      return;
    end
    gradient_change_time[lane] = $realtime;
    if (test_mode) begin
      gradient_bypassed++;
    end else if ($realtime != gated_rise_time[lane + 1][1] || gates[1] !== 1'b1) begin
      gradient_misplaced[lane]++;
      fail($sformatf("lane %0d grad_data changed away from a rising edge of its clk_div2", lane));
    end else begin
      gradient_changes[lane]++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : gradient
    always @(lane_gradient[lane]) check_gradient(lane);
  end

  // SRAM ENABLE
  // The enable is a register on the clk_core tree, so it may change only in the time step of a clk_core rising edge.
  int sram_changes = 0;
  int sram_misplaced = 0;

  always @(sram_enable) begin
    if (powered) begin
      if ($realtime != core_rise_time || clk_core !== 1'b1) begin
        sram_misplaced++;
        fail("sram_enable changed away from a clk_core rising edge");
      end else begin
        sram_changes++;
      end
    end
  end

  // RESET MODEL FROM THE PIN
  int  edge_count = 0;
  int  rise_edge = 0;                       // edge count when rst_core_n last rose
  int  fall_edge = -100;                    // edge count when rst_core_n last fell
  int  fall_rise_edge = 0;                  // rise_edge as it stood at that fall
  int  since_rise = 0;
  bit  sync_active = 1'b1;                  // the core synchronizer holds reset
  int  reset_edges = 0;                     // consecutive edges with the synchronizer low
  int  high_edges = 0;                      // consecutive edges with the synchronizer high
  int  last_run = 0;                        // length of the last run of such edges
  int  clear_schedule [$];                  // edges on which the counter clears
  int  episode_edges = 0;                   // edges since rst_core_n last fell
  bit  released = 1'b0;
  bit  load_window = 1'b0;                  // random state loaded, reset not yet settled
  bit [2:0] seen_reset = 3'b000;
  int  last_clear_edge = -100;
  int  clear_count = 0;
  int  reset_count = 0;

  always @(negedge rst_core_n) begin
    sync_active = 1'b1;
    since_rise = 0;
    episode_edges = 0;
    fall_edge = edge_count;
    fall_rise_edge = rise_edge;
    released = 1'b0;
    seen_reset = 3'b000;
    reset_count++;
  end

  always @(posedge rst_core_n) begin
    since_rise = 0;
    rise_edge = edge_count;
  end

  // PER-EDGE CHECKS
  bit  phase_valid = 1'b0;
  int  phase_edge = 0;                      // an edge that is a clk_div4 rising edge
  bit  bypass = 1'b0;                       // test_mode was high at this edge
  int  last_rise_edge [SETS][3];
  int  lengthened [SETS][3];
  int  release_histogram [HISTOGRAM_BINS];
  int  release_count = 0;
  int  stale_count = 0;
  int  checked_edges = 0;
  int  differing_edges = 0;                 // a lane's gates passed other pulses than the hub's
  int  bypass_edges = 0;
  int  scan_count = 0;
  bit [2:0] previous_reset = 3'b000;

  initial begin
    for (int s = 0; s < SETS; s++) begin
      for (int g = 0; g < 3; g++) begin
        gated_rise_time[s][g] = -1.0;
        last_rise_edge[s][g] = -1;
        lengthened[s][g] = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    bit clear_edge;
    bit release_clear;
    bit sync_low;
    edge_count++;
    episode_edges++;

    // test_mode takes the synchronizer out of the path
    if (!rst_core_n) begin
      sync_low = 1'b1;
    end else if (sync_active && !test_mode) begin
      since_rise++;
      sync_low = since_rise <= 2;
      sync_active = sync_low;
    end else begin
      sync_low = 1'b0;
      sync_active = 1'b0;
    end
    release_clear = high_edges == CLEAR_RELEASE;
    if (sync_low) begin
      reset_edges++;
      high_edges = 0;
      last_run = reset_edges;
    end else begin
      reset_edges = 0;
      high_edges++;
    end

    // Lead count clears
    // The 6th edge of a reset run clears the lead count, and so does the edge after the second one that sees the
    // synchronizer released, when the sequencer's release count reads 2. That clear comes even if a new reset has
    // already pulled the synchronizer low again. The divider follows two edges later.
    if (reset_edges == CLEAR_RUN || release_clear) begin
      clear_schedule.push_back(edge_count + CLEAR_DELAY);
    end
    clear_edge = 1'b0;
    while (clear_schedule.size() > 0 && clear_schedule[0] == edge_count) begin
      clear_edge = 1'b1;
      void'(clear_schedule.pop_front());
    end
    bypass = test_mode;

    #(SAMPLE_DELAY);
    check_edge(edge_count, clear_edge);
    if (clear_edge) begin
      last_clear_edge = edge_count;
      clear_count++;
      phase_edge = edge_count;
    end
  end

  task automatic check_edge(input int edge_number, input bit clear_edge);
    bit [2:0] rose [SETS];
    bit [2:0] expected;
    bit [2:0] now_reset;
    int interval;
    int after_rise;
    bit release_event;
    bit stale;

    for (int s = 0; s < SETS; s++) begin
      for (int g = 0; g < 3; g++) begin
        rose[s][g] = gated_rise_time[s][g] == core_rise_time;
      end
    end
    now_reset[0] = core_reset_n === 1'b0;
    now_reset[1] = div2_reset_n === 1'b0;
    now_reset[2] = div4_reset_n === 1'b0;
    checked_edges += checking;
    bypass_edges += bypass;

    // Edges of the five gate sets
    for (int s = 0; s < SETS; s++) begin
      if (checking && !rose[s][0]) begin
        fail($sformatf("%s missed a clk_core rising edge", gate_name(s, 0)));
      end
      if (checking && rose[s][2] && !(rose[s][1] && rose[s][0])) begin
        fail($sformatf("%s rose without clk_div2 and clk_core", gate_name(s, 2)));
      end
    end
    if (bypass) begin
      for (int s = 0; s < SETS; s++) begin
        if (powered && rose[s] != 3'b111) begin
          fail($sformatf("test_mode does not pass clk_core on all three %s gates", set_name(s)));
        end
        for (int g = 0; g < 3; g++) begin
          last_rise_edge[s][g] = -1;
        end
      end
    end else if (checking) begin
      bit differs;
      differs = 1'b0;
      for (int s = 1; s < SETS; s++) begin
        if (rose[s][2:1] != rose[0][2:1]) begin
          fail($sformatf("%s passed clk_div2 %0d clk_div4 %0d, the hub %0d %0d", set_name(s), rose[s][1], rose[s][2],
                         rose[0][1], rose[0][2]));
          differs = 1'b1;
        end
      end
      differing_edges += differs;
      if (phase_valid) begin
        expected[1] = ((edge_number - phase_edge) % 2) == 0;
        expected[2] = ((edge_number - phase_edge) % 4) == 0;
        for (int s = 0; s < SETS; s++) begin
          if (rose[s][1] != expected[1] || rose[s][2] != expected[2]) begin
            fail($sformatf("%s divided clock phase: div2 %0d div4 %0d, expected %0d %0d", set_name(s), rose[s][1],
                           rose[s][2], expected[1], expected[2]));
          end
        end
      end
    end

    // Divided clock periods
    if (checking && !bypass) begin
      for (int s = 0; s < SETS; s++) begin
        for (int i = 1; i < 3; i++) begin
          if (rose[s][i]) begin
            if (last_rise_edge[s][i] >= 0) begin
              interval = edge_number - last_rise_edge[s][i];
              if (interval < 2 * i) begin
                fail($sformatf("short %s cycle of %0d clk_core periods", gate_name(s, i), interval));
              end else if (interval != 2 * i) begin
                if (last_clear_edge > last_rise_edge[s][i] && last_clear_edge <= edge_number) begin
                  lengthened[s][i]++;
                end else begin
                  fail($sformatf("%s cycle of %0d clk_core periods away from a counter clear (last reset run %0d edges)",
                                 gate_name(s, i), interval, last_run));
                end
              end
            end
            last_rise_edge[s][i] = edge_number;
          end
        end
      end
    end

    // Reset release
    // While the scan state settles under the reset, the domain resets may still carry shifted values.
    release_event = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (previous_reset[i] && !now_reset[i]) begin
        release_event = !load_window;
      end
    end
    // A reset that starts after the level has released, but before the edge
    // D, lets D pass once. That release still belongs to the previous reset.
    stale = release_event && fall_edge == edge_number - 1;
    if (release_event) begin
      after_rise = edge_number - (stale ? fall_rise_edge : rise_edge);
      if (!(previous_reset[0] && previous_reset[1] && previous_reset[2]) || now_reset[0] || now_reset[1] || now_reset[2]) begin
        fail("the three domain resets did not release together");
      end
      for (int s = 0; s < SETS; s++) begin
        if (rose[s] != 3'b111) begin
          fail($sformatf("domain resets released away from a %s clk_div4 rising edge", set_name(s)));
        end
      end
      if ((!rst_core_n && !stale) || after_rise != RELEASE_EDGE) begin
        fail($sformatf("release edge D is %0d edges after rst_core_n rose", after_rise));
      end
      if (after_rise >= 0 && after_rise < HISTOGRAM_BINS) begin
        release_histogram[after_rise]++;
      end
      if (!stale && !(seen_reset[0] && seen_reset[1] && seen_reset[2])) begin
        fail("a domain was not reset during the reset");
      end
      if (!phase_valid) begin
        phase_valid = 1'b1;
        powered = 1'b1;
        checking = 1'b1;
        phase_edge = edge_number;
      end else if (((edge_number - phase_edge) % 4) != 0) begin
        fail("release phase differs from the previous resets");
      end
      released = !stale;
      release_count++;
      stale_count += stale;
    end

    // Reset entry
    for (int i = 0; i < 3; i++) begin
      if (now_reset[i] && !load_window) begin
        seen_reset[i] = 1'b1;
      end
    end
    if (phase_valid && !released) begin
      if (episode_edges >= 2 && !now_reset[0]) begin
        fail("core_reset_n not asserted on the second edge of a reset");
      end
      if (episode_edges >= 3 && !now_reset[1]) begin
        fail("div2_reset_n not asserted within three edges of a reset");
      end
      if (episode_edges >= 5 && !now_reset[2]) begin
        fail("div4_reset_n not asserted within five edges of a reset");
      end
    end
    if (clear_edge && phase_valid && !(now_reset[0] && now_reset[1] && now_reset[2])) begin
      fail("divider counter cleared while a domain is out of reset");
    end

    if (powered && !load_window
        && (core_reset_n === 1'bx || div2_reset_n === 1'bx || div4_reset_n === 1'bx || sram_enable === 1'bx)) begin
      fail("unknown reset or SRAM enable after the first release");
    end
    if (checking && sram_enable !== released) begin
      fail($sformatf("sram_enable is %b, expected %b", sram_enable, released));
    end
    previous_reset = now_reset;
  endtask

  // RING RESET CHECK
  bit ring_checking = 1'b0;
  bit ring_active = 1'b1;
  int ring_since = 0;

  always @(negedge rst_ring_n) begin
    ring_active = 1'b1;
    ring_since = 0;
  end

  always @(posedge rst_ring_n) begin
    ring_since = 0;
  end

  always @(posedge clk_ring) begin
    bit ring_low;
    if (!rst_ring_n) begin
      ring_low = 1'b1;
    end else if (ring_active) begin
      ring_since++;
      ring_low = ring_since <= 2;
      ring_active = ring_low;
    end else begin
      ring_low = 1'b0;
    end
    #1.0;
    if (ring_checking && ring_reset_n !== !ring_low) begin
      fail($sformatf("ring_reset_n is %b, expected %b", ring_reset_n, !ring_low));
    end
    if (!ring_low) begin
      ring_checking = 1'b1;
    end
  end

  // STIMULUS
  function automatic int random_range(input int low, input int high);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + value % (high - low + 1);
  endfunction

  // Pin edges land between 0.21 and 0.93 ns after a clk_core rising edge,
  // clear of the edge itself and of the check 0.2 ns after it
  function automatic real random_offset();
    return 0.21 + 0.72 * random_range(0, 1000) / 1000.0;
  endfunction

  // Seven beats in eight are valid, so that every reset lands in traffic.
  initial begin
    int traffic_seed;
    traffic_seed = 7919;
    forever begin
      @(posedge clk_core);
      #0.1;
      smp_valid = ($random(traffic_seed) & 7) != 0;
      for (int word = 0; word < 6; word++) begin
        smp_data[32 * word +: 32] = $random(traffic_seed);
      end
    end
  end

  task automatic core_reset(input int edges);
    @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b1;
  endtask

  task automatic short_core_reset();
    real start;
    start = 0.21 + 0.3 * random_range(0, 1000) / 1000.0;
    @(posedge clk_core);
    #(start);
    rst_core_n = 1'b0;
    #(0.05 + 0.35 * random_range(0, 1000) / 1000.0);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_release();
    int waited;
    waited = 0;
    while (!released && waited < 40) begin
      @(posedge clk_core);
      waited++;
    end
    #(SAMPLE_DELAY + 0.05);
    if (!released) begin
      fail("no release within 40 edges of the last rst_core_n rise");
    end
    repeat (random_range(1, 30)) @(posedge clk_core);
  endtask

  // SCAN STATE
  // A shift loads every register of the clock generation and the reset sequence with chain data, which this RTL has
  // no chain for, so random values are forced in. The divider phase is then unknown until the reset that follows.
  // A record of reset edges that is full of ones never shows the start of a reset, so the counters must then be
  // brought together by the clear at count 3 alone. A lane's root registers reload from its phase capture on every
  // edge, so the capture alone carries the lane's shifted state.
  logic [31:0] noise;

  task automatic load_random_state(input bit full_record);
    noise = $random(seed);
    if (full_record) begin
      noise[7:2] = 6'b111111;
    end
    force dut.u_clocking.u_hub.divider_count = noise[1:0];
    force dut.u_clocking.u_reset_control.entry_history = noise[7:2];
    force dut.u_clocking.u_reset_control.lane_phase = noise[9:8];
    force dut.u_clocking.u_reset_control.clear_delay = noise[11:10];
    force dut.u_clocking.u_reset_control.phase_count = noise[13:12];
    force dut.u_clocking.u_reset_control.release_count = noise[17:14];
    force dut.u_clocking.u_reset_control.reset_level_n = noise[18];
    force dut.u_clocking.core_reset_n = noise[19];
    force dut.u_clocking.div2_reset_n = noise[20];
    force dut.u_clocking.div4_reset_n = noise[21];
    release dut.u_clocking.u_hub.divider_count;
    release dut.u_clocking.u_reset_control.entry_history;
    release dut.u_clocking.u_reset_control.lane_phase;
    release dut.u_clocking.u_reset_control.clear_delay;
    release dut.u_clocking.u_reset_control.phase_count;
    release dut.u_clocking.u_reset_control.release_count;
    release dut.u_clocking.u_reset_control.reset_level_n;
    release dut.u_clocking.core_reset_n;
    release dut.u_clocking.div2_reset_n;
    release dut.u_clocking.div4_reset_n;

    noise = $random(seed);
    force dut.u_lane_0.u_clock_root.phase_capture = noise[1:0];
    force dut.u_lane_1.u_clock_root.phase_capture = noise[3:2];
    force dut.u_lane_2.u_clock_root.phase_capture = noise[5:4];
    force dut.u_lane_3.u_clock_root.phase_capture = noise[7:6];
    release dut.u_lane_0.u_clock_root.phase_capture;
    release dut.u_lane_1.u_clock_root.phase_capture;
    release dut.u_lane_2.u_clock_root.phase_capture;
    release dut.u_lane_3.u_clock_root.phase_capture;

    load_window = 1'b1;
    checking = 1'b0;
    phase_valid = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      for (int g = 0; g < 3; g++) begin
        last_rise_edge[s][g] = -1;
      end
    end
  endtask

  // test_mode changes only under a core reset, and a full reset follows, as the integration notes require.
  task automatic scan_shift(input bit full_record);
    @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b0;
    repeat (random_range(1, 4)) @(posedge clk_core);
    #(random_offset());
    test_mode = 1'b1;
    repeat (random_range(2, 6)) begin
      @(posedge clk_core);
      #0.3;
      load_random_state(full_record);
    end
    repeat (random_range(0, 3)) @(posedge clk_core);
    #(random_offset());
    test_mode = 1'b0;
    repeat (random_range(6, 30)) @(posedge clk_core);
    #(random_offset());
    load_window = 1'b0;
    seen_reset = 3'b000;
    rst_core_n = 1'b1;
    scan_count++;
    wait_release();
  endtask

  // POWER-UP STATES
  // A power-up state is loaded between two clk_core edges and a core reset of a few edges follows at once. The
  // clock-enable flops are library cells that keep their state in a primitive, so their outputs are forced instead
  // until the next rising edge has loaded the constant.
  int       power_up_count = 0;
  logic [4:0] enable_state;                 // the five clock-enable flops, hub first

  task automatic power_up(input int edges);
    @(posedge clk_core);
    #0.3;
    load_random_state(1'b0);
    noise = $random(seed);
    force dut.u_lane_0.u_clock_root.divider_count = noise[1:0];
    force dut.u_lane_1.u_clock_root.divider_count = noise[3:2];
    force dut.u_lane_2.u_clock_root.divider_count = noise[5:4];
    force dut.u_lane_3.u_clock_root.divider_count = noise[7:6];
    release dut.u_lane_0.u_clock_root.divider_count;
    release dut.u_lane_1.u_clock_root.divider_count;
    release dut.u_lane_2.u_clock_root.divider_count;
    release dut.u_lane_3.u_clock_root.divider_count;

    enable_state = noise[12:8];
    force dut.u_clocking.u_hub.u_core_enable.QN = enable_state[0];
    force dut.u_lane_0.u_clock_root.u_core_enable.QN = enable_state[1];
    force dut.u_lane_1.u_clock_root.u_core_enable.QN = enable_state[2];
    force dut.u_lane_2.u_clock_root.u_core_enable.QN = enable_state[3];
    force dut.u_lane_3.u_clock_root.u_core_enable.QN = enable_state[4];
    fork
      begin
        @(posedge clk_core);
        #0.1;
        release dut.u_clocking.u_hub.u_core_enable.QN;
        release dut.u_lane_0.u_clock_root.u_core_enable.QN;
        release dut.u_lane_1.u_clock_root.u_core_enable.QN;
        release dut.u_lane_2.u_clock_root.u_core_enable.QN;
        release dut.u_lane_3.u_clock_root.u_core_enable.QN;
      end
    join_none

    #(0.05 + 0.5 * random_range(0, 1000) / 1000.0);
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b1;

    // The loaded domain resets and the first clears play out before the reset is checked.
    repeat (SETTLE_EDGES - edges) @(posedge clk_core);
    #(SAMPLE_DELAY + 0.05);
    load_window = 1'b0;
    seen_reset = 3'b000;
    power_up_count++;
    wait_release();
  endtask

  // RUN
  initial begin
    string histogram;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Power-up reset from an unknown state
    repeat (10) @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b1;
    wait_release();

    // Every length from 1 to 40 clk_core edges
    for (int length = 1; length <= 40; length++) begin
      core_reset(length);
      wait_release();
    end

    // Pulses shorter than one clk_core period
    repeat (8) begin
      short_core_reset();
      wait_release();
    end

    // Resets in a row, most of them before the previous one has released
    repeat (40) begin
      if (random_range(0, 3) == 0) begin
        short_core_reset();
      end else begin
        core_reset(random_range(1, 12));
      end
      repeat (random_range(0, 25)) @(posedge clk_core);
    end
    wait_release();

    // Divider bypass with the clocks running
    repeat (3) begin
      @(posedge clk_core);
      #(random_offset());
      test_mode = 1'b1;
      repeat (random_range(5, 30)) @(posedge clk_core);
      #(random_offset());
      test_mode = 1'b0;
      repeat (random_range(20, 60)) @(posedge clk_core);
    end

    // Scan shift under reset
    scan_shift(1'b0);
    scan_shift(1'b1);
    scan_shift(1'b1);

    // Power-up states with first resets of one to four edges
    for (int load = 0; load < POWER_UP_LOADS; load++) begin
      power_up(1 + load % 4);
    end

    // Long run, then resets again
    repeat (LONG_RUN) @(posedge clk_core);
    repeat (4) begin
      core_reset(random_range(1, 12));
      wait_release();
    end
    #(SAMPLE_DELAY + 0.05);

    $display("core resets %0d, releases %0d (%0d cut short by a new reset), counter clears %0d, scan loads %0d, power-up loads %0d",
             reset_count, release_count, stale_count, clear_count, scan_count, power_up_count);
    histogram = "";
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      if (release_histogram[bin] != 0) begin
        histogram = {histogram, $sformatf(" %0d x%0d", bin, release_histogram[bin])};
      end
    end
    $display("D after the rst_core_n rise:%s", histogram);
    $display("gate sets %0d, clk_core edges checked %0d, in test_mode %0d, longest run without a reset %0d",
             SETS, checked_edges, bypass_edges, LONG_RUN);
    $display("edges on which a lane's gates differ from the hub's: %0d", differing_edges);
    $display("cycles lengthened by a counter clear, clk_div2 and clk_div4: hub %0d %0d, lanes %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             lengthened[0][1], lengthened[0][2], lengthened[1][1], lengthened[1][2], lengthened[2][1],
             lengthened[2][2], lengthened[3][1], lengthened[3][2], lengthened[4][1], lengthened[4][2]);
    $display("grad_data changes on each lane's clk_div2 rising edges: %0d %0d %0d %0d, elsewhere %0d %0d %0d %0d, in test_mode not checked %0d",
             gradient_changes[0], gradient_changes[1], gradient_changes[2], gradient_changes[3], gradient_misplaced[0],
             gradient_misplaced[1], gradient_misplaced[2], gradient_misplaced[3], gradient_bypassed);
    $display("sram_enable changes on clk_core rising edges: %0d, elsewhere %0d", sram_changes, sram_misplaced);
    if (release_count == 0) begin
      fail("no release seen");
    end
    if (sram_changes == 0) begin
      fail("no change of sram_enable seen");
    end
    for (int s = 0; s < SETS; s++) begin
      if (lengthened[s][2] == 0) begin
        fail($sformatf("no counter clear seen that moved the %s divider phase", set_name(s)));
      end
    end
    if (scan_count == 0 || power_up_count == 0) begin
      fail("no scan or power-up load seen");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (gradient_changes[lane] == 0) begin
        fail($sformatf("no change of lane %0d grad_data seen on its clk_div2", lane));
      end
    end
    $display("ERRORS %0d", errors);
    $finish;
  end

  initial begin
    #25.3;
    rst_ring_n = 1'b1;
    repeat (12) begin
      repeat (random_range(2, 20)) @(posedge clk_ring);
      #(1.5 + random_range(0, 70) / 10.0);
      rst_ring_n = 1'b0;
      if (random_range(0, 1) == 0) begin
        #(0.2 + random_range(0, 60) / 10.0);
      end else begin
        repeat (random_range(1, 4)) @(posedge clk_ring);
        #(1.5 + random_range(0, 70) / 10.0);
      end
      rst_ring_n = 1'b1;
    end
  end

  initial begin
    #30000;
    fail("watchdog");
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule

module divider_phase_power_up_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 0.2;       // after a clk_core rising edge
  localparam real LOAD_DELAY = 0.3;
  localparam int  RELEASE_EDGE = 19;        // clk_core edges from the rst_core_n rise to D
  localparam int  LEVEL_EDGES = 2;          // edges of the reset after which no loaded value can release a domain
  localparam int  RELEASE_WAIT = 40;
  localparam int  RUN_EDGES = 200;          // checked after D
  localparam int  LONGEST_RESET = 4;
  localparam int  EXHAUSTIVE_BITS = 9;
  localparam int  RANDOM_STATES = 512;
  localparam int  LANE_STATE = 29;          // first state bit of lane 0
  localparam int  SETS = 5;
  localparam int  LANES = SETS - 1;
  localparam int  HISTOGRAM_BINS = 64;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;

  wire       core_clock;
  wire       div2_clock;
  wire       div4_clock;
  wire [1:0] lane_phase;
  wire       core_reset_n;
  wire       div2_reset_n;
  wire       div4_reset_n;
  wire       ring_reset_n;
  wire       sram_enable;

  // CLOCK GENERATION
  // The top feeds every lane's root from its own clk_core port and drives div_phase from lane_phase with nothing
  // between, so the hub and four roots run here without the datapath, some twenty times faster than the whole top.
  aeq_clocking u_clocking (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (1'b1),
    .test_mode    (1'b0),
    .core_clock   (core_clock),
    .div2_clock   (div2_clock),
    .div4_clock   (div4_clock),
    .lane_phase   (lane_phase),
    .core_reset_n (core_reset_n),
    .div2_reset_n (div2_reset_n),
    .div4_reset_n (div4_reset_n),
    .ring_reset_n (ring_reset_n),
    .sram_enable  (sram_enable)
  );

  // Bit 0 is the clk_core gate, bit 1 clk_div2 and bit 2 clk_div4. Set 0 is the hub.
  wire [SETS-1:0][2:0] gate_clock;

  assign gate_clock[0] = {div4_clock, div2_clock, core_clock};

  logic [63:0] loaded_state;
  logic [SETS-1:0] enable_state;            // the loaded clock-enable flops, hub first
  event        load_lanes;
  event        release_enables;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    aeq_lane_clock_root u_clock_root (
      .clk_core   (clk_core),
      .test_mode  (1'b0),
      .div_phase  (lane_phase),
      .core_clock (gate_clock[lane + 1][0]),
      .div2_clock (gate_clock[lane + 1][1]),
      .div4_clock (gate_clock[lane + 1][2])
    );

    always @(load_lanes) begin
      force u_clock_root.phase_capture = loaded_state[LANE_STATE + 5 * lane +: 2];
      force u_clock_root.divider_count = loaded_state[LANE_STATE + 5 * lane + 2 +: 2];
      force u_clock_root.u_core_enable.QN = loaded_state[LANE_STATE + 5 * lane + 4];
      release u_clock_root.phase_capture;
      release u_clock_root.divider_count;
    end

    always @(release_enables) begin
      release u_clock_root.u_core_enable.QN;
    end
  end

  // CLOCKS
  realtime core_rise_time = -1.0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = !clk_ring;
    end
  end

  // RUN RECORD
  int  seed = 1;
  int  errors = 0;
  bit  run_active = 1'b0;
  int  run_length;
  int  run_wait;                            // edges with the pin high between the load and the reset
  int  run_edge;                            // clk_core edges since the state was loaded
  int  fall_edge;
  int  rise_edge;
  int  release_edge;                        // D, 0 until the release
  int  settle_edge;                         // last edge before D with a domain out of reset
  int  latest_settle = 0;                   // over all runs, counted from the first edge of the reset
  bit [2:0] previous_in_reset;
  bit  run_failed;
  bit  lanes_apart;
  bit  phase_wrong;
  bit  reset_wrong;
  int  failures [LONGEST_RESET + 1];
  int  apart_runs [LONGEST_RESET + 1];
  int  phase_runs = 0;
  int  reset_runs = 0;
  int  run_count = 0;
  int  release_histogram [HISTOGRAM_BINS];

  task automatic fault(input string message);
    run_failed = 1'b1;
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.3f ns: state %h, %0d edges, then a first reset of %0d: %s", $realtime, loaded_state, run_wait,
               run_length, message);
    end
  endtask

  function automatic string set_name(input int set);
    if (set == 0) begin
      return "hub";
    end
    return $sformatf("lane %0d", set - 1);
  endfunction

  // Gates that rose since the last edge check, three bits a set
  logic [3*SETS-1:0] rose = '0;

  for (genvar s = 0; s < SETS; s++) begin : watch
    for (genvar g = 0; g < 3; g++) begin : gate
      always @(posedge gate_clock[s][g]) begin
        if (run_active && $realtime != core_rise_time) begin
          phase_wrong = 1'b1;
          fault($sformatf("%s gate %0d rose away from a clk_core rising edge", set_name(s), g));
        end
        rose[3 * s + g] = 1'b1;
      end
    end
  end

  always @(negedge rst_core_n) begin
    fall_edge = run_edge;
  end

  always @(posedge rst_core_n) begin
    rise_edge = run_edge;
  end

  // EDGE CHECKS
  always @(posedge clk_core) begin
    #(SAMPLE_DELAY);
    if (run_active) begin
      check_edge();
    end
  end

  task automatic check_edge();
    logic [3*SETS-1:0] edge_rose;
    bit [2:0] in_reset;
    bit [2:0] expected;
    int after;

    run_edge++;
    edge_rose = rose;
    rose = '0;
    in_reset = {div4_reset_n === 1'b0, div2_reset_n === 1'b0, core_reset_n === 1'b0};

    // The loaded enables must show on the first edge, or the load did not reach the cells.
    if (run_edge == 1) begin
      for (int s = 0; s < SETS; s++) begin
        if (edge_rose[3 * s] != enable_state[s]) begin
          fault($sformatf("%s clk_core gate ignored its loaded enable", set_name(s)));
        end
      end
    end

    // Reset and release
    // Only the first edges of a reset can carry a loaded level into a domain. From then on the first domain to leave
    // reset marks D. clk_div4 can stand still for ten edges and more while power-up clears follow each other, so the
    // div4 domain may take its reset late.
    if (release_edge == 0) begin
      if (fall_edge >= 0 && run_edge > fall_edge + LEVEL_EDGES && (previous_in_reset & ~in_reset) != 3'b000) begin
        release_edge = run_edge;
        if (previous_in_reset != 3'b111 || in_reset != 3'b000) begin
          reset_wrong = 1'b1;
          fault($sformatf("domain resets went from %b to %b, not released together", ~previous_in_reset, ~in_reset));
        end
        after = run_edge - rise_edge;
        if (after != RELEASE_EDGE) begin
          reset_wrong = 1'b1;
          fault($sformatf("release edge D is %0d edges after rst_core_n rose", after));
        end
        if (after >= 0 && after < HISTOGRAM_BINS) begin
          release_histogram[after]++;
        end
        if (settle_edge - fall_edge > latest_settle) begin
          latest_settle = settle_edge - fall_edge;
        end
        for (int s = 0; s < SETS; s++) begin
          if (edge_rose[3 * s +: 3] != 3'b111) begin
            phase_wrong = 1'b1;
            fault($sformatf("release edge D away from a %s clk_div4 rising edge", set_name(s)));
          end
        end
      end else if (rise_edge > 0 && run_edge > rise_edge + RELEASE_WAIT) begin
        reset_wrong = 1'b1;
        fault("no release");
        end_run();
      end
      if (in_reset != 3'b111) begin
        settle_edge = run_edge;
      end
      previous_in_reset = in_reset;
      return;
    end

    // After the release
    after = run_edge - release_edge;
    if (in_reset != 3'b000) begin
      reset_wrong = 1'b1;
      fault("a domain reset asserted after the release");
    end
    expected = {after % 4 == 0, after % 2 == 0, 1'b1};
    if (edge_rose[2:0] != expected) begin
      phase_wrong = 1'b1;
      fault($sformatf("hub passed clk_core %0d clk_div2 %0d clk_div4 %0d on edge D+%0d", edge_rose[0], edge_rose[1],
                      edge_rose[2], after));
    end
    if (edge_rose[3*SETS-1:3] != {LANES{edge_rose[2:0]}}) begin
      lanes_apart = 1'b1;
      for (int s = 1; s < SETS; s++) begin
        if (edge_rose[3 * s +: 3] != edge_rose[2:0]) begin
          fault($sformatf("%s passed clk_div2 %0d clk_div4 %0d, the hub %0d %0d", set_name(s), edge_rose[3 * s + 1],
                          edge_rose[3 * s + 2], edge_rose[1], edge_rose[2]));
        end
      end
    end
    if (after == RUN_EDGES) begin
      end_run();
    end
  endtask

  task automatic end_run();
    run_active = 1'b0;
    run_count++;
    failures[run_length] += run_failed;
    apart_runs[run_length] += lanes_apart;
    phase_runs += phase_wrong;
    reset_runs += reset_wrong;
  endtask

  // STIMULUS
  function automatic int random_range(input int low, input int high);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + value % (high - low + 1);
  endfunction

  function automatic real random_offset();
    return 0.21 + 0.72 * random_range(0, 1000) / 1000.0;
  endfunction

  function automatic logic [63:0] random_state();
    return {$random(seed), $random(seed)};
  endfunction

  // POWER-UP RUN
  // The state is loaded between two clk_core edges. The clock-enable flops are library cells that keep their state in
  // a primitive, so their outputs are forced instead until the next rising edge has loaded the constant.
  task automatic load_state();
    force u_clocking.u_reset_control.lane_phase = loaded_state[1:0];
    force u_clocking.u_hub.divider_count = loaded_state[3:2];
    force u_clocking.u_reset_control.clear_delay = loaded_state[5:4];
    force u_clocking.u_reset_control.phase_count = loaded_state[7:6];
    force u_clocking.u_hub.u_core_enable.QN = loaded_state[8];
    force u_clocking.u_reset_control.entry_history = loaded_state[14:9];
    force u_clocking.u_reset_control.release_count = loaded_state[18:15];
    force u_clocking.u_reset_control.reset_level_n = loaded_state[19];
    force u_clocking.u_core_reset_sync.first_stage = loaded_state[20];
    force u_clocking.u_core_reset_sync.second_stage = loaded_state[21];
    force u_clocking.u_ring_reset_sync.first_stage = loaded_state[22];
    force u_clocking.u_ring_reset_sync.second_stage = loaded_state[23];
    force u_clocking.core_reset_n = loaded_state[24];
    force u_clocking.div2_reset_n = loaded_state[25];
    force u_clocking.div4_reset_n = loaded_state[26];
    force u_clocking.ring_reset_n = loaded_state[27];
    force u_clocking.sram_enable = loaded_state[28];
    -> load_lanes;
    release u_clocking.u_reset_control.lane_phase;
    release u_clocking.u_hub.divider_count;
    release u_clocking.u_reset_control.clear_delay;
    release u_clocking.u_reset_control.phase_count;
    release u_clocking.u_reset_control.entry_history;
    release u_clocking.u_reset_control.release_count;
    release u_clocking.u_reset_control.reset_level_n;
    release u_clocking.u_core_reset_sync.first_stage;
    release u_clocking.u_core_reset_sync.second_stage;
    release u_clocking.u_ring_reset_sync.first_stage;
    release u_clocking.u_ring_reset_sync.second_stage;
    release u_clocking.core_reset_n;
    release u_clocking.div2_reset_n;
    release u_clocking.div4_reset_n;
    release u_clocking.ring_reset_n;
    release u_clocking.sram_enable;
  endtask

  // A reset pin that is low through power-up clears the synchronizers at once, so with no edges ahead of the reset
  // their loaded state never shows. The random states therefore let the pin stay high for up to two edges.
  task automatic power_up(input logic [63:0] state, input int length, input int wait_edges);
    @(posedge clk_core);
    #(LOAD_DELAY);
    loaded_state = state;
    enable_state = {state[LANE_STATE + 19], state[LANE_STATE + 14], state[LANE_STATE + 9], state[LANE_STATE + 4],
                    state[8]};
    load_state();
    rose = '0;
    run_length = length;
    run_wait = wait_edges;
    run_edge = 0;
    fall_edge = -1;
    rise_edge = 0;
    release_edge = 0;
    settle_edge = 0;
    previous_in_reset = 3'b000;
    run_failed = 1'b0;
    lanes_apart = 1'b0;
    phase_wrong = 1'b0;
    reset_wrong = 1'b0;
    run_active = 1'b1;
    fork
      begin
        @(posedge clk_core);
        #0.1;
        release u_clocking.u_hub.u_core_enable.QN;
        -> release_enables;
      end
    join_none

    if (wait_edges == 0) begin
      #(0.05 + 0.5 * random_range(0, 1000) / 1000.0);
    end else begin
      repeat (wait_edges) @(posedge clk_core);
      #(random_offset());
    end
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(random_offset());
    rst_core_n = 1'b1;
    wait (!run_active);
  endtask

  // RUN
  initial begin
    logic [63:0] state;
    string histogram;
    int wait_edges;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    repeat (4) @(posedge clk_core);

    // Every state of the lead count, the divider, the clear pipeline, the sequencer's count copy and the hub's clock
    // enable, with the rest random
    for (int index = 0; index < (1 << EXHAUSTIVE_BITS); index++) begin
      state = random_state();
      state[EXHAUSTIVE_BITS-1:0] = index;
      for (int length = 1; length <= LONGEST_RESET; length++) begin
        power_up(state, length, 0);
      end
    end

    // Random states
    for (int index = 0; index < RANDOM_STATES; index++) begin
      state = random_state();
      wait_edges = random_range(0, 2);
      for (int length = 1; length <= LONGEST_RESET; length++) begin
        power_up(state, length, wait_edges);
      end
    end
    #(SAMPLE_DELAY + 0.05);

    histogram = "";
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      if (release_histogram[bin] != 0) begin
        histogram = {histogram, $sformatf(" %0d x%0d", bin, release_histogram[bin])};
      end
    end
    $display("power-up states %0d (%0d exhaustive, %0d random), runs %0d, %0d clk_core edges checked after D in each",
             (1 << EXHAUSTIVE_BITS) + RANDOM_STATES, 1 << EXHAUSTIVE_BITS, RANDOM_STATES, run_count, RUN_EDGES);
    $display("power-up failures by first reset length of 1, 2, 3 and 4 edges: %0d %0d %0d %0d", failures[1],
             failures[2], failures[3], failures[4]);
    $display("power-up runs with lanes out of step with the hub, by first reset length: %0d %0d %0d %0d",
             apart_runs[1], apart_runs[2], apart_runs[3], apart_runs[4]);
    $display("power-up runs with D or the hub's divided clocks off phase: %0d, with a domain reset fault: %0d",
             phase_runs, reset_runs);
    $display("power-up D after the rst_core_n rise:%s", histogram);
    $display("power-up resets held by every domain from edge %0d of the reset at the latest", latest_settle + 1);
    if (run_count != ((1 << EXHAUSTIVE_BITS) + RANDOM_STATES) * LONGEST_RESET) begin
      fault("not every power-up run finished");
    end
    $display("ERRORS %0d", errors);
    $finish;
  end

  initial begin
    #3000000;
    fault("watchdog");
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule
