// Ring host of the testbench, sending one request frame at a time and checking every returned word.
module aeq_ring_host
  import aeq_pkg::*;
(
  input  logic                 clk_ring,
  input  logic                 rst_ring_n,
  output logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_out_data,
  input  logic                 ring_out_valid
);

  localparam int ANSWER_TIMEOUT = 200;    // clk_ring cycles
  localparam int RESET_SETTLE = 3;        // clk_ring cycles for the reset to reach ring_out

  int errors = 0;
  int answer_cycles = 0;                  // clk_ring cycles from the last request word to the answer header
  real header_time = 0.0;                 // falling edge that drove the last request header
  bit waiting = 0;
  int words = 0;
  logic [15:0] frame_header;
  logic [15:0] frame_data;
  bit frame_done = 0;
  int reset_cycles = 0;
  bit reset_started = 0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 0;
  end

  // RETURNED WORDS
  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_out_valid === 1'b1 && reset_cycles >= RESET_SETTLE) begin
        errors++;
        $display("ERROR ring: ring_out_valid high %0d cycles into a ring reset", reset_cycles);
      end
      reset_cycles++;
      words = 0;
    end else begin
      reset_cycles = 0;
      if (ring_out_valid === 1'b1) begin
        if (words == 0) begin
          frame_header = ring_out_data;
          words = 1;
        end else begin
          frame_data = ring_out_data;
          words = 0;
          if (waiting && !frame_done) begin
            frame_done = 1;
          end else begin
            errors++;
            $display("ERROR ring: unexpected frame %h %h at %0t", frame_header, frame_data, $realtime);
          end
        end
      end else if (words == 1) begin
        errors++;
        $display("ERROR ring: frame of one word (%h) at %0t", frame_header, $realtime);
        words = 0;
      end
    end
  end

  // ONE REQUEST AND ITS ANSWER
  task automatic transfer(input logic [15:0] header, input logic [15:0] data,
                          output logic [15:0] answer_header, output logic [15:0] answer_data,
                          output bit answered);
    int cycles;
    frame_done = 0;
    waiting = 1;
    @(negedge clk_ring);
    header_time = $realtime;
    ring_in_data = header;
    ring_in_valid = 1;
    @(negedge clk_ring);
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_data = '0;
    ring_in_valid = 0;
    cycles = 0;
    while (!frame_done && cycles < ANSWER_TIMEOUT) begin
      @(posedge clk_ring);
      cycles++;
    end
    answer_cycles = cycles - 1;
    @(negedge clk_ring);
    answered = frame_done;
    answer_header = frame_header;
    answer_data = frame_data;
    waiting = 0;
    frame_done = 0;
  endtask

  // Sends a request whose answer a ring reset will abort, and returns after its last word.
  task automatic send_only(input logic [15:0] header, input logic [15:0] data);
    frame_done = 0;
    waiting = 1;
    @(negedge clk_ring);
    header_time = $realtime;
    ring_in_data = header;
    ring_in_valid = 1;
    @(negedge clk_ring);
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_data = '0;
    ring_in_valid = 0;
  endtask

  // Forgets a request that a ring reset aborted, so that a late answer to it counts as unexpected.
  task automatic abandon();
    if (frame_done) begin
      $display("NOTE ring: the aborted request was answered before the reset");
    end
    waiting = 0;
    frame_done = 0;
  endtask

endmodule
