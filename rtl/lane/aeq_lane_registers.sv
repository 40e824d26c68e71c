// Core-side registers of the lane's ring node.
module aeq_lane_registers
  import aeq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [1:0]                    lane_id,
  input  logic                          symbol_taken,       // a valid beat is in the input register
  input  logic                          symbol_saturated,   // a valid output symbol was clamped
  input  logic                          core_request,
  input  logic                          core_write,
  input  logic [7:0]                    core_address,
  output logic                          core_done,
  output logic                          core_error,
  output logic [RING_BITS-1:0]          core_read_data
);

  localparam logic [7:0] ADDRESS_LANE_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_SATURATION_COUNT = 8'h02;

  logic [15:0] symbol_count;
  logic [15:0] saturation_count;
  logic read_error;
  logic [RING_BITS-1:0] read_value;

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      symbol_count <= '0;
      saturation_count <= '0;
    end else begin
      if (symbol_taken)
        symbol_count <= symbol_count + 16'd1;
      if (symbol_saturated)
        saturation_count <= saturation_count + 16'd1;
    end
  end

  // READ DECODE
  always_comb begin
    read_error = core_write;
    read_value = '0;
    case (core_address)
      ADDRESS_LANE_ID:
        read_value = LANE_ID_BASE | {14'd0, lane_id};
      ADDRESS_SYMBOL_COUNT:
        read_value = symbol_count;
      ADDRESS_SATURATION_COUNT:
        read_value = saturation_count;
      default:
        read_error = 1'b1;
    endcase
  end

  // RESPONSE
  // Address and direction are held until core_done, so the answer is registered on every cycle
  // and only core_done follows the request.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      core_done <= 1'b0;
    else
      core_done <= core_request;
  end

  always_ff @(posedge clk_core) begin
    core_error <= read_error;
    core_read_data <= read_error ? '0 : read_value;
  end

endmodule
