// Unit testbench of the lock state: runs, decision sums and blocks.
`timescale 1ns/1ps
module lock_state_tb;
  import aeq_pkg::*;

  logic clk_div4 = 1'b0;
  logic rst_div4_n = 1'b0;
  logic evaluate = 1'b0;
  logic good = 1'b0;
  logic signed [2:0] cross_real = '0;
  logic signed [2:0] cross_imag = '0;
  logic enter_acquire = 1'b0;
  wire [1:0] lock_state;
  wire loss_of_lock;

  int errors = 0;
  int losses = 0;
  int seed = 1;

  aeq_lock_state dut (
    .clk_div4(clk_div4),
    .rst_div4_n(rst_div4_n),
    .evaluate(evaluate),
    .good(good),
    .cross_real(cross_real),
    .cross_imag(cross_imag),
    .enter_acquire(enter_acquire),
    .lock_state(lock_state),
    .loss_of_lock(loss_of_lock)
  );

  always #1.882 clk_div4 = ~clk_div4;

  always @(posedge loss_of_lock) begin
    losses++;
  end

  // STIMULUS
  // Inputs change on the falling edge. Between updates the inputs carry noise that the lock state must ignore.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_div4);
      evaluate = 1'b0;
      good = 1'($random(seed));
      cross_real = 3'sd2;
      cross_imag = -3'sd2;
    end
  endtask

  // z is given as a quarter turn: 0 for +2, 1 for +2j, 2 for -2, 3 for -2j.
  task automatic update(input bit is_good, input int turn);
    @(negedge clk_div4);
    evaluate = 1'b1;
    good = is_good;
    cross_real = turn == 0 ? 3'sd2 : turn == 2 ? -3'sd2 : 3'sd0;
    cross_imag = turn == 1 ? 3'sd2 : turn == 3 ? -3'sd2 : 3'sd0;
    idle(1 + {$random(seed)} % 7);
  endtask

  // Updates whose z turn by a half each time, so S stays within 2.
  task automatic balanced(input int count, input bit is_good);
    for (int n = 0; n < count; n++) begin
      update(is_good, n % 2 == 0 ? 1 : 3);
    end
  endtask

  task automatic aligned(input int count, input bit is_good);
    for (int n = 0; n < count; n++) begin
      update(is_good, 0);
    end
  endtask

  task automatic acquire_command();
    @(negedge clk_div4);
    enter_acquire = 1'b1;
    evaluate = 1'b1;
    good = 1'b1;
    @(negedge clk_div4);
    enter_acquire = 1'b0;
    evaluate = 1'b0;
    idle(2);
  endtask

  task automatic expect_state(input logic [1:0] state, input string when);
    if (lock_state !== state) begin
      $display("FAIL %s: lock state %0d, expected %0d", when, lock_state, state);
      errors++;
    end
  endtask

  task automatic expect_losses(input int count, input string when);
    if (losses != count) begin
      $display("FAIL %s: %0d loss-of-lock pulses, expected %0d", when, losses, count);
      errors++;
    end
  endtask

  task automatic reset();
    @(negedge clk_div4);
    rst_div4_n = 1'b0;
    idle(3);
    rst_div4_n = 1'b1;
    idle(2);
    losses = 0;
    expect_state(LOCK_ACQUIRE, "after reset");
  endtask

  // Lock from reset with S within the limit, 63 balanced updates and one aligned.
  task automatic lock_now();
    balanced(63, 1'b1);
    update(1'b1, 0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // LOCK AFTER 64 GOOD UPDATES
    reset();
    balanced(63, 1'b1);
    expect_state(LOCK_ACQUIRE, "after 63 good updates");
    update(1'b1, 0);
    expect_state(LOCK_LOCKED, "after 64 good updates with S = 2 + 2j");

    // A bad update restarts the run.
    reset();
    balanced(40, 1'b1);
    update(1'b0, 1);
    balanced(63, 1'b1);
    expect_state(LOCK_ACQUIRE, "after a bad update and 63 good ones");
    update(1'b1, 0);
    expect_state(LOCK_LOCKED, "after a bad update and 64 good ones");

    // Largest S that locks: 60 at the 64th update.
    reset();
    aligned(30, 1'b1);
    balanced(34, 1'b1);
    expect_state(LOCK_LOCKED, "after 64 good updates with S = 60");

    // RESTART WHEN S IS LARGE AT THE 64TH UPDATE
    // S = 64, the limit, and then 128, both outputs on one tributary.
    reset();
    aligned(32, 1'b1);
    balanced(32, 1'b1);
    expect_state(LOCK_ACQUIRE, "after 64 good updates with S = 64");
    aligned(64, 1'b1);
    expect_state(LOCK_ACQUIRE, "after 64 good updates with S = 128");

    // The run and S start again after the 64th, so 64 more balanced updates lock.
    balanced(63, 1'b1);
    expect_state(LOCK_ACQUIRE, "63 updates into the run after a restart");
    update(1'b1, 1);
    expect_state(LOCK_LOCKED, "64 updates into the run after a restart");
    expect_losses(0, "acquire");

    // LOSS BY 16 BAD UPDATES
    reset();
    lock_now();
    balanced(15, 1'b0);
    update(1'b1, 1);
    balanced(15, 1'b0);
    expect_state(LOCK_LOCKED, "after runs of 15 bad updates");
    expect_losses(0, "after runs of 15 bad updates");
    update(1'b0, 3);
    expect_state(LOCK_LOST, "after 16 bad updates");
    expect_losses(1, "after 16 bad updates");

    // Lost holds, whatever the updates, until the acquire command.
    balanced(80, 1'b1);
    expect_state(LOCK_LOST, "after good updates in lost");
    acquire_command();
    expect_state(LOCK_ACQUIRE, "after the acquire command in lost");
    lock_now();
    expect_state(LOCK_LOCKED, "64 good updates after the acquire command");
    expect_losses(1, "after the second lock");

    // LOSS AT A BLOCK END WITH LARGE S
    // Blocks count from the lock. S = 252 keeps the lock, S = 256 loses it on the block's last update.
    reset();
    lock_now();
    aligned(126, 1'b1);
    balanced(130, 1'b1);
    expect_state(LOCK_LOCKED, "end of a block with S = 252");
    aligned(128, 1'b1);
    balanced(127, 1'b1);
    expect_state(LOCK_LOCKED, "255 updates into a block with S = 256 + 2j");
    expect_losses(0, "255 updates into a block with S = 256 + 2j");
    update(1'b1, 3);
    expect_state(LOCK_LOST, "end of a block with S = 256");
    expect_losses(1, "end of a block with S = 256");

    // Bad updates count in S as well, and S is cleared at each block end.
    reset();
    lock_now();
    for (int block = 0; block < 3; block++) begin
      aligned(116, 1'b1);
      aligned(10, 1'b0);
      balanced(130, 1'b1);
    end
    expect_state(LOCK_LOCKED, "after three blocks with S = 252 each");
    expect_losses(0, "after three blocks with S = 252 each");
    aligned(118, 1'b1);
    aligned(10, 1'b0);
    balanced(128, 1'b1);
    expect_state(LOCK_LOST, "end of a block with S = 256 that holds bad updates");

    // SUMS CLEARED BY THE ACQUIRE COMMAND
    // Without the clear, S would reach 80 + 60 at the 64th update.
    reset();
    aligned(40, 1'b1);
    acquire_command();
    aligned(30, 1'b1);
    balanced(34, 1'b1);
    expect_state(LOCK_LOCKED, "64 updates after the acquire command in acquire");

    // The same in locked, 200 updates into a block with S = 400.
    reset();
    lock_now();
    aligned(200, 1'b1);
    acquire_command();
    expect_state(LOCK_ACQUIRE, "after the acquire command in locked");
    aligned(30, 1'b1);
    balanced(34, 1'b1);
    expect_state(LOCK_LOCKED, "64 updates after the acquire command in locked");

    // The block counts from the new lock, not from the first.
    aligned(128, 1'b1);
    balanced(127, 1'b1);
    expect_state(LOCK_LOCKED, "255 updates after a second lock with S = 256 + 2j");
    update(1'b1, 3);
    expect_state(LOCK_LOST, "256 updates after a second lock with S = 256");

    // A bad update in acquire also clears S.
    reset();
    aligned(40, 1'b1);
    update(1'b0, 0);
    aligned(30, 1'b1);
    balanced(34, 1'b1);
    expect_state(LOCK_LOCKED, "64 updates after a bad one with S = 80 before it");

    // RESET
    aligned(200, 1'b1);
    reset();
    aligned(30, 1'b1);
    balanced(34, 1'b1);
    expect_state(LOCK_LOCKED, "64 updates after a reset in locked");

    if (errors == 0) begin
      $display("LOCK STATE PASS");
    end else begin
      $display("LOCK STATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
