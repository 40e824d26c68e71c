// Clock root of the lane: three clock gates matched to the hub's, fed by the lane's clk_core pin and enabled from the
// divider phase that the top sends on div_phase.
module aeq_lane_clock_root (
  input  logic       clk_core,       // the lane's clk_core pin
  input  logic       test_mode,
  input  logic [1:0] div_phase,      // the hub's divider count, two clk_core edges ahead
  output logic       core_clock,
  output logic       div2_clock,
  output logic       div4_clock
);

  logic       core_enable;
  logic [1:0] phase_capture;
  logic [1:0] divider_count;
  logic       div2_enable;
  logic       div4_enable;

  // PHASE CAPTURE
  // An ordinary register on the lane's clk_core tree takes the port, so that every port of the lane is captured on the
  // tree and none by a register at the root.
  always_ff @(posedge core_clock) begin
    phase_capture <= div_phase;
  end

  // GATE ENABLES
  // The count is clocked at the root with the gates' clock pins, one edge after the capture, and decoded as in the hub.
  // div_phase carries the hub's count two edges ahead, so that during any clk_core cycle this holds the hub's count of
  // the same cycle, and the five gate sets of the block pass the same pulses. Nothing on the tree reads it.
  always_ff @(posedge clk_core) begin
    divider_count <= phase_capture;
  end

  assign div2_enable = divider_count[0];
  assign div4_enable = divider_count == 2'd3;

  // The clk_core gate takes its enable from a flop holding 1, as in the hub, so that all three leave the root with the
  // same delay. The flop is a library cell because synthesis folds a register with a constant input.
  DFFHQNx1_ASAP7_75t_R u_core_enable (
    .QN  (core_enable),
    .D   (1'b0),
    .CLK (clk_core)
  );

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
