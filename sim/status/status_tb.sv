`timescale 1ns/1ps

module status_tb;
  import aeq_pkg::*;

  localparam real CORE_PERIOD = 0.941;
  localparam int  GOOD_RUN = 64;            // good updates in a row that lock
  localparam int  BAD_RUN = 16;             // updates in a row, not good, that lose the lock
  localparam int  UPDATE_INTERVAL = 8;      // clk_div4 cycles between updates, the reset value of U
  localparam int  LOSSES = 16;              // the last one carries the count from 0x0F to 0x10
  localparam int  FIRST_OFFSET = -3;        // read edges around a loss, from the edge that writes the lock state
  localparam int  LAST_OFFSET = 4;
  localparam int  OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int  STATUS_ADDRESS = 8'h02;
  localparam int  WATCHDOG_EDGES = 100000;

  // CLOCKS
  logic clk_core = 1'b0;
  logic counter_clear = 1'b1;
  wire  core_clock;
  wire  div2_clock;
  wire  div4_clock;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  aeq_clock_hub u_hub (
    .clk_core      (clk_core),
    .test_mode     (1'b0),
    .counter_clear (counter_clear),
    .core_clock    (core_clock),
    .div2_clock    (div2_clock),
    .div4_clock    (div4_clock)
  );

  // DOMAIN RESETS
  logic reset_level_n = 1'b0;
  logic core_reset_n;
  logic div4_reset_n;

  always_ff @(posedge core_clock) begin
    core_reset_n <= reset_level_n;
  end

  always_ff @(posedge div4_clock) begin
    div4_reset_n <= reset_level_n;
  end

  // LOCK STATE
  logic              evaluate = 1'b0;
  logic              good = 1'b0;
  logic signed [2:0] cross_real = '0;
  logic signed [2:0] cross_imag = '0;
  logic              enter_acquire = 1'b0;
  wire [1:0]         lock_state;
  wire               loss_of_lock;

  aeq_lock_state u_lock_state (
    .clk_div4      (div4_clock),
    .rst_div4_n    (div4_reset_n),
    .evaluate      (evaluate),
    .good          (good),
    .cross_real    (cross_real),
    .cross_imag    (cross_imag),
    .enter_acquire (enter_acquire),
    .lock_state    (lock_state),
    .loss_of_lock  (loss_of_lock)
  );

  // NODE 0 REGISTERS
  logic        core_request = 1'b0;
  logic [7:0]  core_address = 8'(STATUS_ADDRESS);
  wire         core_done;
  wire         core_error;
  wire  [15:0] core_read_data;
  wire  [3:0]  mu_shift;
  wire  [3:0]  lambda_shift;
  wire  [3:0]  update_interval;
  wire  [15:0] lock_threshold;
  wire         capture_freeze;
  wire  [7:0]  capture_address;
  wire         capture_read_strobe;
  wire  [4:0]  capture_read_word;
  wire  [5:0]  snapshot_index;
  wire         restore_start;
  wire         acquire_start;
  wire         snapshot_start;
  wire         snapshot_read_start;
  wire         snapshot_read_matrix;
  wire  [3:0]  snapshot_read_word;

  aeq_top_registers u_registers (
    .clk_core             (core_clock),
    .rst_core_n           (core_reset_n),
    .core_request         (core_request),
    .core_write           (1'b0),
    .core_address         (core_address),
    .core_write_data      (16'd0),
    .core_done            (core_done),
    .core_error           (core_error),
    .core_read_data       (core_read_data),
    .mu_shift             (mu_shift),
    .lambda_shift         (lambda_shift),
    .update_interval      (update_interval),
    .lock_threshold       (lock_threshold),
    .capture_freeze       (capture_freeze),
    .lock_state           (lock_state),
    .loss_of_lock         (loss_of_lock),
    .tap_data             ('0),
    .mtx_data             ('0),
    .capture_pointer      (8'd0),
    .capture_address      (capture_address),
    .capture_read_strobe  (capture_read_strobe),
    .capture_read_word    (capture_read_word),
    .capture_read_data    (16'd0),
    .snapshot_pointer     (6'd0),
    .snapshot_index       (snapshot_index),
    .restore_start        (restore_start),
    .acquire_start        (acquire_start),
    .snapshot_start       (snapshot_start),
    .snapshot_read_start  (snapshot_read_start),
    .snapshot_read_matrix (snapshot_read_matrix),
    .snapshot_read_word   (snapshot_read_word),
    .snapshot_busy        (1'b0),
    .snapshot_read_data   (16'd0)
  );

  // HISTORY AND READS
  int         errors = 0;
  int         core_edge = 0;             // clk_core rising edges so far
  int         losses = 0;
  int         loss_edge [$];             // edge that wrote each lost state
  int         read_edge [$];             // edge that sampled each STATUS read
  int         last_write_edge = 0;
  logic [1:0] state_after [WATCHDOG_EDGES + 1];   // lock state and loss count as they stand after each edge
  int         losses_after [WATCHDOG_EDGES + 1];
  bit         reading = 1'b0;
  bit         read_pending = 1'b0;
  int         request_edge = 0;
  bit         skip_cycle = 1'b0;

  task automatic check_read(input int edge_number, input logic [15:0] status, input logic error);
    logic [15:0] two_before;
    logic [15:0] one_before;
    logic [7:0]  count;
    logic [1:0]  state;
    string       kind;

    read_edge.push_back(edge_number);
    count = status[15:8];
    state = status[1:0];

    two_before = {8'(losses_after[edge_number - 2]), 6'b0, state_after[edge_number - 2]};
    one_before = {8'(losses_after[edge_number - 1]), 6'b0, state_after[edge_number - 1]};

    if (error !== 1'b0) begin
      $display("FAIL read sampled on edge %0d: error response", edge_number);
      errors++;
    end else if (status !== two_before && status !== one_before) begin
      if (state === LOCK_LOST && count === 8'(losses_after[edge_number - 1] - 1)) begin
        kind = "lost with the old count";
      end else if (state !== LOCK_LOST && count === 8'(losses_after[edge_number - 1])
                   && losses_after[edge_number - 1] != losses_after[edge_number - 2]) begin
        kind = "not lost with the new count";
      end else begin
        kind = "neither state and count of the two edges before";
      end
      $display("FAIL read sampled on edge %0d, lock state written on edge %0d: STATUS 0x%04h, %s, expected 0x%04h or 0x%04h",
               edge_number, last_write_edge, status, kind, two_before, one_before);
      errors++;
    end
  endtask

  // Requests are raised after a falling edge and answered on the second rising edge after them. Back-to-back reads
  // therefore sample STATUS on every other edge, and a skipped cycle moves them to the other edges. A read sampled on
  // edge r must return the lock state and count of edge r - 2 or r - 1, the pair of one edge and never a mix.
  always @(negedge core_clock) begin
    core_edge++;
    if (core_edge > WATCHDOG_EDGES) begin
      $display("FAIL watchdog at edge %0d, %0d losses", core_edge, losses);
      $display("STATUS FAIL watchdog");
      $finish;
    end

    state_after[core_edge] = lock_state;
    if (lock_state === LOCK_LOST && state_after[core_edge - 1] !== LOCK_LOST) begin
      losses++;
      loss_edge.push_back(core_edge);
    end
    if (lock_state !== state_after[core_edge - 1]) begin
      last_write_edge = core_edge;
    end
    losses_after[core_edge] = losses;

    if (read_pending && core_done === 1'b1) begin
      check_read(core_edge, core_read_data, core_error);
      read_pending = 1'b0;
    end else if (reading && core_done !== 1'b0) begin
      $display("FAIL edge %0d: core_done %b without a request", core_edge, core_done);
      errors++;
    end else if (read_pending && core_edge > request_edge + 2) begin
      $display("FAIL edge %0d: no response to the read requested after edge %0d", core_edge, request_edge);
      errors++;
      read_pending = 1'b0;
    end

    if (core_request) begin
      core_request = 1'b0;
    end else if (reading && !read_pending) begin
      if (skip_cycle) begin
        skip_cycle = 1'b0;
      end else begin
        core_request = 1'b1;
        read_pending = 1'b1;
        request_edge = core_edge;
      end
    end
  end

  // UPDATES
  // Each update is a one-cycle evaluate on clk_div4, as the RLS pipeline gives at edge s+5, one every U cycles.
  // z turns by a half from one update to the next, so S stays within 2.
  task automatic update(input bit is_good, input bit turn);
    @(negedge div4_clock);
    evaluate = 1'b1;
    good = is_good;
    cross_real = 3'sd0;
    cross_imag = turn ? 3'sd2 : -3'sd2;
    @(negedge div4_clock);
    evaluate = 1'b0;
    good = 1'b0;
    cross_imag = 3'sd0;
    repeat (UPDATE_INTERVAL - 2) @(negedge div4_clock);
  endtask

  task automatic acquire_command();
    @(negedge div4_clock);
    enter_acquire = 1'b1;
    @(negedge div4_clock);
    enter_acquire = 1'b0;
    repeat (2) @(negedge div4_clock);
  endtask

  task automatic lock_now();
    for (int n = 0; n < GOOD_RUN; n++) begin
      update(1'b1, n[0]);
    end
    if (lock_state !== LOCK_LOCKED) begin
      $display("FAIL no lock after %0d good updates, lock state %0d", GOOD_RUN, lock_state);
      errors++;
    end
  endtask

  task automatic lose_lock(input int number);
    for (int n = 0; n < BAD_RUN; n++) begin
      update(1'b0, n[0]);
    end
    if (lock_state !== LOCK_LOST || losses != number + 1) begin
      $display("FAIL loss %0d: lock state %0d and %0d losses after %0d bad updates", number, lock_state, losses, BAD_RUN);
      errors++;
    end
  endtask

  // RESULT
  task automatic report();
    int    around [LOSSES];
    int    by_offset [OFFSETS];
    string around_text = "";
    string offset_text = "";
    bit    covered = 1'b1;

    foreach (read_edge[i]) begin
      foreach (loss_edge[k]) begin
        if (k < LOSSES && read_edge[i] - loss_edge[k] >= FIRST_OFFSET && read_edge[i] - loss_edge[k] <= LAST_OFFSET) begin
          around[k]++;
          by_offset[read_edge[i] - loss_edge[k] - FIRST_OFFSET]++;
        end
      end
    end

    foreach (around[k]) begin
      around_text = {around_text, $sformatf(" %0d", around[k])};
      covered &= around[k] >= OFFSETS / 2;
    end
    foreach (by_offset[k]) begin
      offset_text = {offset_text, $sformatf(" %0d", by_offset[k])};
      covered &= by_offset[k] > 0;
    end

    if (loss_edge.size() != LOSSES) begin
      $display("FAIL %0d losses of lock, expected %0d", loss_edge.size(), LOSSES);
      errors++;
    end
    if (!covered) begin
      $display("FAIL the reads do not cover every edge from %0d to %0d around the losses", FIRST_OFFSET, LAST_OFFSET);
      errors++;
    end

    $display("STATUS reads %0d, around each loss%s, by edge from the lock state write (%0d to %0d)%s",
             read_edge.size(), around_text, FIRST_OFFSET, LAST_OFFSET, offset_text);
    if (errors == 0) begin
      $display("STATUS PASS");
    end else begin
      $display("STATUS FAIL %0d errors", errors);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk_core);
    counter_clear = 1'b0;

    // The level rises in the cycle before a clk_div4 edge, so both domains leave reset on that edge, as on edge D.
    repeat (3) @(posedge div4_clock);
    repeat (3) @(posedge core_clock);
    @(negedge clk_core);
    reset_level_n = 1'b1;
    repeat (2) @(posedge div4_clock);
    @(posedge core_clock);
    reading = 1'b1;

    for (int number = 0; number < LOSSES; number++) begin
      lock_now();
      lose_lock(number);
      repeat (4) @(negedge div4_clock);

      // Move the reads by one edge for the next loss
      @(posedge core_clock);
      skip_cycle = 1'b1;
      acquire_command();
    end

    lock_now();
    @(posedge core_clock);
    reading = 1'b0;
    repeat (8) @(posedge core_clock);
    report();
    $finish;
  end

endmodule
