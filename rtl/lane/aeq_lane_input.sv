// Input register of the lane and the history of its earlier valid beats.
module aeq_lane_input
  import aeq_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic [LANE_SMP_BITS-1:0]           smp_data,
  input  logic                               smp_valid,
  output logic [LANE_SMP_BITS-1:0]           beat_data,
  output logic                               beat_valid,
  output logic [2*TAPS*2*SAMPLE_BITS-1:0]    window_data   // sample k of polarization p at 12*(TAPS*p+k)
);

  localparam int IQ_BITS = 2 * SAMPLE_BITS;
  localparam int POLARIZATION_BITS = 2 * IQ_BITS;

  logic [LANE_SMP_BITS-1:0] history [HISTORY_BEATS];   // 0 is the most recent
  logic [LANE_SMP_BITS-1:0] beats [HISTORY_BEATS+1];

  // INPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_data <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_data <= smp_data;
      beat_valid <= smp_valid;
    end
  end

  // HISTORY
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int b = 0; b < HISTORY_BEATS; b++)
        history[b] <= '0;
    end else if (beat_valid) begin
      history[0] <= beat_data;
      for (int b = 1; b < HISTORY_BEATS; b++)
        history[b] <= history[b-1];
    end
  end

  // FILTER WINDOW
  // Window sample k is x(2n+1-k): the later sample of a beat comes first.
  assign beats[0] = beat_data;

  for (genvar b = 0; b < HISTORY_BEATS; b++) begin : g_beats
    assign beats[b+1] = history[b];
  end

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar k = 0; k < TAPS; k++) begin : g_sample
      assign window_data[IQ_BITS*(TAPS*p+k) +: IQ_BITS] = beats[k/2][POLARIZATION_BITS*p + IQ_BITS*(1-k%2) +: IQ_BITS];
    end
  end

endmodule
