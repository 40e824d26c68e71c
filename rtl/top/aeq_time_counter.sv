// Count of clk_core edges since the release of the last core reset.
module aeq_time_counter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [31:0] time_count     // t after edge t
);

  logic [15:0] low_count;
  logic [15:0] high_count;
  logic        low_full;             // low_count stands at all ones

  // The high half steps on a carry registered one edge ahead, so no edge carries through 32 bits.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      low_count <= '0;
      low_full <= 1'b0;
    end else begin
      low_count <= low_count + 16'd1;
      low_full <= low_count == 16'hFFFE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      high_count <= '0;
    end else begin
      high_count <= high_count + 16'(low_full);
    end
  end

  assign time_count = {high_count, low_count};

endmodule
