`timescale 1ns/100fs

module divider_phase_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 0.2;       // after a clk_core rising edge
  localparam int  RELEASE_FIRST = 18;       // clk_core edges from the rst_core_n rise to D
  localparam int  RELEASE_LAST = 21;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;

  wire core_clock;
  wire div2_clock;
  wire div4_clock;
  wire core_reset_n;
  wire div2_reset_n;
  wire div4_reset_n;
  wire ring_reset_n;
  wire sram_enable;

  aeq_clocking dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .core_clock   (core_clock),
    .div2_clock   (div2_clock),
    .div4_clock   (div4_clock),
    .core_reset_n (core_reset_n),
    .div2_reset_n (div2_reset_n),
    .div4_reset_n (div4_reset_n),
    .ring_reset_n (ring_reset_n),
    .sram_enable  (sram_enable)
  );

  int      errors = 0;
  int      seed = 1;
  realtime core_rise_time = -1.0;
  realtime core_fall_time = -1.0;
  realtime gated_rise_time [3] = '{-1.0, -1.0, -1.0};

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

  // GATED CLOCK EDGES
  bit checking = 1'b0;                      // set once the first reset has released

  task automatic check_rise(input int index, input string name);
    if (checking && ($realtime != core_rise_time || clk_core !== 1'b1)) begin
      fail($sformatf("%s rose away from a clk_core rising edge", name));
    end
    gated_rise_time[index] = $realtime;
  endtask

  task automatic check_fall(input string name);
    if (checking && ($realtime != core_fall_time || clk_core !== 1'b0)) begin
      fail($sformatf("%s fell away from a clk_core falling edge", name));
    end
  endtask

  always @(posedge core_clock) check_rise(0, "core_clock");
  always @(posedge div2_clock) check_rise(1, "clk_div2");
  always @(posedge div4_clock) check_rise(2, "clk_div4");
  always @(negedge core_clock) check_fall("core_clock");
  always @(negedge div2_clock) check_fall("clk_div2");
  always @(negedge div4_clock) check_fall("clk_div4");

  // RESET MODEL FROM THE PIN
  int  edge_count = 0;
  int  rise_edge = 0;                       // edge count when rst_core_n last rose
  int  fall_edge = -100;                    // edge count when rst_core_n last fell
  int  fall_rise_edge = 0;                  // rise_edge as it stood at that fall
  int  since_rise = 0;
  bit  sync_active = 1'b1;                  // the core synchronizer holds reset
  int  reset_edges = 0;                     // consecutive edges with the synchronizer low
  int  episode_edges = 0;                   // edges since rst_core_n last fell
  bit  released = 1'b0;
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
    #0.01;
    if (sram_enable !== 1'b0) begin
      fail("sram_enable did not fall with rst_core_n");
    end
  end

  always @(posedge rst_core_n) begin
    since_rise = 0;
    rise_edge = edge_count;
  end

  // PER-EDGE CHECKS
  bit  phase_valid = 1'b0;
  int  phase_edge = 0;                      // an edge that is a clk_div4 rising edge
  bit  bypass = 1'b0;                       // test_mode was high at this edge
  int  last_rise_edge [3] = '{-1, -1, -1};
  int  lengthened [3] = '{0, 0, 0};
  int  release_histogram [RELEASE_LAST + 1];
  int  release_count = 0;
  int  stale_count = 0;
  bit [2:0] previous_reset = 3'b000;

  always @(posedge clk_core) begin
    bit clear_edge;
    bit sync_low;
    edge_count++;
    episode_edges++;

    if (!rst_core_n) begin
      sync_low = 1'b1;
    end else if (sync_active) begin
      since_rise++;
      sync_low = since_rise <= 2;
      sync_active = sync_low;
    end else begin
      sync_low = 1'b0;
    end
    reset_edges = sync_low ? reset_edges + 1 : 0;
    clear_edge = reset_edges == 8;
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
    bit [2:0] rose;
    bit [2:0] expected;
    bit [2:0] now_reset;
    int interval;
    int after_rise;
    bit release_event;
    bit stale;

    for (int i = 0; i < 3; i++) begin
      rose[i] = gated_rise_time[i] == core_rise_time;
    end
    now_reset[0] = core_reset_n === 1'b0;
    now_reset[1] = div2_reset_n === 1'b0;
    now_reset[2] = div4_reset_n === 1'b0;

    // Edges of the three clocks
    if (checking && !rose[0]) begin
      fail("core_clock missed a clk_core rising edge");
    end
    if (rose[2] && !(rose[1] && rose[0])) begin
      fail("clk_div4 rose without clk_div2 and clk_core");
    end
    if (bypass) begin
      if (!(rose[0] && rose[1] && rose[2])) begin
        fail("test_mode does not pass clk_core on all three gates");
      end
      last_rise_edge = '{-1, -1, -1};
    end else if (phase_valid) begin
      expected[0] = 1'b1;
      expected[1] = ((edge_number - phase_edge) % 2) == 0;
      expected[2] = ((edge_number - phase_edge) % 4) == 0;
      if (rose[1] != expected[1] || rose[2] != expected[2]) begin
        fail($sformatf("divided clock phase: div2 %0d div4 %0d, expected %0d %0d", rose[1], rose[2], expected[1], expected[2]));
      end
    end

    // Divided clock periods
    if (checking && !bypass) begin
      for (int i = 1; i < 3; i++) begin
        if (rose[i]) begin
          if (last_rise_edge[i] >= 0) begin
            interval = edge_number - last_rise_edge[i];
            if (interval < 2 * i) begin
              fail($sformatf("short clk_div%0d cycle of %0d clk_core periods", 2 * i, interval));
            end else if (interval != 2 * i) begin
              if (last_clear_edge > last_rise_edge[i] && last_clear_edge <= edge_number) begin
                lengthened[i]++;
              end else begin
                fail($sformatf("clk_div%0d cycle of %0d clk_core periods away from a counter clear", 2 * i, interval));
              end
            end
          end
          last_rise_edge[i] = edge_number;
        end
      end
    end

    // Reset release
    release_event = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (previous_reset[i] && !now_reset[i]) begin
        release_event = 1'b1;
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
      if (!(rose[0] && rose[1] && rose[2])) begin
        fail("domain resets released away from a clk_div4 rising edge");
      end
      if ((!rst_core_n && !stale) || after_rise < RELEASE_FIRST || after_rise > RELEASE_LAST) begin
        fail($sformatf("release edge D is %0d edges after rst_core_n rose", after_rise));
      end else begin
        release_histogram[after_rise]++;
      end
      if (!stale && !(seen_reset[0] && seen_reset[1] && seen_reset[2])) begin
        fail("a domain was not reset during the reset");
      end
      if (!phase_valid) begin
        phase_valid = 1'b1;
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
      if (now_reset[i]) begin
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

    if (checking && (core_reset_n === 1'bx || div2_reset_n === 1'bx || div4_reset_n === 1'bx || sram_enable === 1'bx)) begin
      fail("unknown reset or SRAM enable after the first release");
    end
    if (checking && sram_enable !== released) begin
      fail($sformatf("sram_enable is %b outside the released state", sram_enable));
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

  initial begin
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

    // Divider bypass
    @(posedge clk_core);
    #(random_offset());
    test_mode = 1'b1;
    repeat (30) @(posedge clk_core);
    #(random_offset());
    test_mode = 1'b0;
    repeat (40) @(posedge clk_core);
    #(SAMPLE_DELAY + 0.05);

    $display("core resets %0d, releases %0d (%0d cut short by a new reset), counter clears %0d", reset_count, release_count, stale_count, clear_count);
    $display("D after the rst_core_n rise: 18 x%0d, 19 x%0d, 20 x%0d, 21 x%0d",
             release_histogram[18], release_histogram[19], release_histogram[20], release_histogram[21]);
    $display("cycles lengthened by a counter clear: clk_div2 %0d, clk_div4 %0d", lengthened[1], lengthened[2]);
    for (int d = RELEASE_FIRST; d <= RELEASE_LAST; d++) begin
      if (release_histogram[d] == 0) begin
        fail($sformatf("no release seen %0d edges after the rise", d));
      end
    end
    if (clear_count == 0 || lengthened[2] == 0) begin
      fail("no counter clear seen that moved the divider phase");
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
    #20000;
    fail("watchdog");
    $display("ERRORS %0d", errors);
    $finish;
  end

endmodule
