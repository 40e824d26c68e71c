// Copies of the lane's input and output registers for the capture buffer.
module aeq_lane_capture
  import aeq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [LANE_SMP_BITS-1:0]      beat_data,
  input  logic                          beat_valid,
  input  logic [LANE_SYM_BITS-1:0]      sym_data,
  input  logic                          sym_valid,
  output logic [LANE_SMP_BITS-1:0]      cap_smp_data,
  output logic                          cap_smp_valid,
  output logic [LANE_SYM_BITS-1:0]      cap_sym_data,
  output logic                          cap_sym_valid
);

  always_ff @(posedge clk_core) begin
    cap_smp_data <= beat_data;
    cap_sym_data <= sym_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cap_smp_valid <= 1'b0;
      cap_sym_valid <= 1'b0;
    end else begin
      cap_smp_valid <= beat_valid;
      cap_sym_valid <= sym_valid;
    end
  end

endmodule
