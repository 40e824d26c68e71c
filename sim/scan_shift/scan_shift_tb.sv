// Scan shift through every chain of a gate-level aeq_lane or aeq_top.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 6;
`endif
  parameter int LIMIT = 1000;           // flops a chain may hold
  localparam int SEARCH = 1024;         // longest delay looked for
  localparam int BURST = 64;            // pseudo-random bits at the start
  localparam int CYCLES = SEARCH + BURST;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  int expected_core_lane;
  int expected_ring_lane;
  int expected_core_top;
  int expected_ring_top;
  int failures = 0;

  // DUT
`ifdef TOP_LEVEL
  aeq_top dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .smp_data('0),
    .smp_valid(1'b0),
    .sym_data(),
    .sym_valid(),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  aeq_lane dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .div_phase(2'd0),
    .smp_data('0),
    .smp_valid(1'b0),
    .sym_data(),
    .sym_valid(),
    .tap_data('0),
    .grad_data(),
    .mtx_data('0),
    .npca_data(),
    .npca_valid(),
    .cap_smp_data(),
    .cap_smp_valid(),
    .cap_sym_data(),
    .cap_sym_valid(),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .lane_id(2'd0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // The ring clock runs at the same rate, a quarter period later, so that both families end together.
  always #5 clk_core = ~clk_core;
  initial begin
    #2.5;
    forever #5 clk_ring = ~clk_ring;
  end

  function automatic bit on_ring(int chain);
`ifdef TOP_LEVEL
    return chain < 24 ? chain % 6 == 5 : chain == 31;
`else
    return chain == 5;
`endif
  endfunction

  function automatic int owner(int chain);
`ifdef TOP_LEVEL
    return chain < 24 ? chain / 6 : 4;
`else
    return 0;
`endif
  endfunction

  function automatic string owner_name(int index);
`ifdef TOP_LEVEL
    if (index < 4) return $sformatf("lane %0d", index);
    return "top";
`else
    return "lane";
`endif
  endfunction

  // SHIFT
  // Each family drives and samples on the falling edge of its own clock, so a
  // chain of N flops returns on scan_out what went into scan_in N cycles before.
  task automatic shift(input bit ring);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (ring) @(negedge clk_ring);
      else @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring(chain) == ring) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = sent[chain][cycle];
        end
      end
    end
  endtask

  // LENGTH AND POLARITY
  // At the right delay every cycle from then on matches, the flops' unknown
  // start values having left the chain ahead of the burst.
  task automatic measure(input int chain);
    logic [CYCLES-1:0] compared;
    logic [CYCLES-1:0] difference;
    length[chain] = -1;
    for (int delay = 0; delay <= SEARCH; delay++) begin
      compared = {CYCLES{1'b1}} >> delay;
      difference = ((seen[chain] >> delay) ^ sent[chain]) & compared;
      if (!$isunknown(difference) && (difference == '0 || difference == compared)) begin
        length[chain] = delay;
        inverting[chain] = difference == compared;
        return;
      end
    end
  endtask

  task automatic check_sum(input string who, input string family, input int measured, input int expected);
    string verdict;
    verdict = measured == expected ? "pass" : "FAIL";
    $display("%-6s %-4s chains %5d flops, netlist %5d scan flops  %s", who, family, measured, expected, verdict);
    if (measured != expected) failures++;
  endtask

  initial begin
    int core_sum [5];
    int ring_sum [5];
    bit counts_given;
    counts_given = $value$plusargs("lane_core=%d", expected_core_lane) &&
                   $value$plusargs("lane_ring=%d", expected_ring_lane);
`ifdef TOP_LEVEL
    counts_given = counts_given && $value$plusargs("top_core=%d", expected_core_top) &&
                   $value$plusargs("top_ring=%d", expected_ring_top);
`endif
    if (!counts_given) begin
      $display("SCAN SHIFT FAIL no scan flop counts on the command line");
      $finish;
    end

    // PSEUDO-RANDOM BURST, THEN ZEROS
    // A constant scan_in leaves every flop still, which keeps the simulation
    // short. The burst must hold both values.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = '0;
      do begin
        for (int cycle = 0; cycle < BURST; cycle++) begin
          sent[chain][cycle] = $urandom;
        end
      end while (sent[chain][BURST-1:0] == '0 || sent[chain][BURST-1:0] == '1);
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // PER CHAIN
    for (int index = 0; index < 5; index++) begin
      core_sum[index] = 0;
      ring_sum[index] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string family;
      string polarity;
      string verdict;
      family = on_ring(chain) ? "ring" : "core";
      measure(chain);
      if (length[chain] < 0) polarity = "-";
      else if (inverting[chain]) polarity = "inverting";
      else polarity = "non-inverting";
      verdict = "pass";
      if ($isunknown(seen[chain][CYCLES-1 -: BURST])) verdict = "FAIL unknown on scan_out";
      else if (length[chain] < 0) verdict = $sformatf("FAIL pattern not seen within %0d cycles", SEARCH);
      else if (length[chain] == 0) verdict = "FAIL no flop in the chain";
      else if (length[chain] > LIMIT) verdict = $sformatf("FAIL over %0d flops", LIMIT);
      else if (inverting[chain] != (length[chain] % 2 == 1)) verdict = "FAIL polarity does not match the length";
      if (length[chain] > 0 && on_ring(chain)) ring_sum[owner(chain)] += length[chain];
      if (length[chain] > 0 && !on_ring(chain)) core_sum[owner(chain)] += length[chain];
      $display("chain %2d  %-6s %-4s  length %4d  %-13s  %s", chain, owner_name(owner(chain)), family,
               length[chain], polarity, verdict);
      if (verdict != "pass") failures++;
    end

    // AGAINST THE NETLIST
`ifdef TOP_LEVEL
    for (int lane = 0; lane < 4; lane++) begin
      check_sum(owner_name(lane), "core", core_sum[lane], expected_core_lane);
      check_sum(owner_name(lane), "ring", ring_sum[lane], expected_ring_lane);
    end
    check_sum("top", "core", core_sum[4], expected_core_top);
    check_sum("top", "ring", ring_sum[4], expected_ring_top);
`else
    check_sum("lane", "core", core_sum[0], expected_core_lane);
    check_sum("lane", "ring", ring_sum[0], expected_ring_lane);
`endif

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
