// Count of clk_core edges since the release of the last core reset.
module aeq_time_counter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [31:0] time_count     // t after edge t
);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

endmodule
