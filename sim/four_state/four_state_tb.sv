// Four-state reset check: after both resets every output of aeq_top is known.
`timescale 1ns/1ps
module four_state_tb;

  localparam int CHAINS = aeq_pkg::TOP_SCAN_CHAINS;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [127:0] sym_data;
  wire sym_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [CHAINS-1:0] scan_out;
  int unknown = 0;
  bit skip_reset;

  aeq_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4705 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  task automatic check_known(input string when);
    if ($isunknown(sym_valid)) begin
      $display("UNKNOWN %s sym_valid", when);
      unknown++;
    end
    if ($isunknown(ring_out_valid)) begin
      $display("UNKNOWN %s ring_out_valid", when);
      unknown++;
    end
    if ($isunknown(ring_out_data)) begin
      $display("UNKNOWN %s ring_out_data %h", when, ring_out_data);
      unknown++;
    end
    if ($isunknown(sym_data)) begin
      $display("UNKNOWN %s sym_data %h", when, sym_data);
      unknown++;
    end
    if ($isunknown(scan_out)) begin
      $display("UNKNOWN %s scan_out", when);
      unknown++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // RESET FROM POWER-UP, ALL INPUTS KNOWN
    #3.3;
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
    end
    #200;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // IDLE, THEN TRAFFIC WITH KNOWN DATA
    #100;
    check_known("after reset, idle");
    repeat (40) begin
      @(posedge clk_core);
      #0.1;
      smp_valid = 1'b1;
      smp_data = {8{24'h5a3c81}};
    end
    repeat (20) @(posedge clk_core);
    #0.1;
    check_known("after traffic");

    // A RING READ OF NODE 0
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0000;
    @(posedge clk_ring);
    #1;
    ring_in_data = 16'h0000;
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    repeat (60) begin
      @(posedge clk_ring);
      #1;
      check_known("during ring access");
    end

    if (unknown == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown outputs", unknown);
    $finish;
  end

endmodule
