// Divider counter and the three matched clock gates of the core clocks.
module aeq_clock_hub (
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       counter_clear,
  output logic       core_clock,
  output logic       div2_clock,
  output logic       div4_clock
);

  logic [1:0] divider_count;
  logic       core_enable;
  logic       div2_enable;
  logic       div4_enable;

  // DIVIDER COUNTER
  // Keep the clear in the else branch. A four-state simulation that starts in
  // reset has no history and an unknown clear, which then still loads 0.
  always_ff @(posedge clk_core) begin
    if (!counter_clear) begin
      divider_count <= divider_count + 2'd1;
    end else begin
      divider_count <= 2'd0;
    end
  end

  // The clk_core gate takes its enable from a flop holding 1, like the divided
  // clocks, so all three leave the hub with the same delay. The flop is a
  // library cell because synthesis folds a register with a constant input,
  // even one marked keep.
  DFFHQNx1_ASAP7_75t_R u_core_enable (
    .QN  (core_enable),
    .D   (1'b0),
    .CLK (clk_core)
  );

  assign div2_enable = divider_count[0];
  assign div4_enable = divider_count == 2'd3;

  // CLOCK GATES
  aeq_clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (core_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clock)
  );

  aeq_clock_gate u_gate_div2 (
    .clk         (clk_core),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gated_clk   (div2_clock)
  );

  aeq_clock_gate u_gate_div4 (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gated_clk   (div4_clock)
  );

endmodule
