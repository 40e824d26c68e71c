// Clock hub, core reset sequence and ring reset synchronizer of the block.
module aeq_clocking (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic core_clock,
  output logic div2_clock,
  output logic div4_clock,
  output logic [1:0] lane_phase,
  output logic core_reset_n,
  output logic div2_reset_n,
  output logic div4_reset_n,
  output logic ring_reset_n,
  output logic sram_enable
);

  logic core_sync_n;
  logic ring_sync_n;
  logic counter_clear;
  logic reset_level_n;

  // CORE RESET SEQUENCE
  // Only the hub's divider counter and clock enable take clk_core from the pin. The synchronizer and the sequencer are
  // on the clk_core tree with the logic they reset.
  aeq_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  aeq_reset_control u_reset_control (
    .clk_core      (core_clock),
    .core_sync_n   (core_sync_n),
    .counter_clear (counter_clear),
    .lane_phase    (lane_phase),
    .reset_level_n (reset_level_n)
  );

  // CLOCK HUB
  aeq_clock_hub u_hub (
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .counter_clear (counter_clear),
    .core_clock    (core_clock),
    .div2_clock    (div2_clock),
    .div4_clock    (div4_clock)
  );

  // DOMAIN RESETS
  always_ff @(posedge core_clock) begin
    core_reset_n <= reset_level_n;
  end

  always_ff @(posedge div2_clock) begin
    div2_reset_n <= reset_level_n;
  end

  always_ff @(posedge div4_clock) begin
    div4_reset_n <= reset_level_n;
  end

  // The SRAMs' enable is a register on the clk_core tree, so that it changes only on a clock edge of the macros. It falls
  // on the first edge that sees the synchronizer output low and rises with core_reset_n.
  always_ff @(posedge core_clock) begin
    sram_enable <= core_sync_n && reset_level_n;
  end

  // RING RESET
  aeq_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_sync_n)
  );

  always_ff @(posedge clk_ring) begin
    ring_reset_n <= ring_sync_n;
  end

endmodule
