// Reciprocal r = min(floor(2^28 / d), 2^18 - 1) by radix-4 restoring division over two clk_div4 stages.
module aeq_reciprocal
  import aeq_pkg::*;
(
  input  logic                  clk_div4,
  input  logic [D_BITS-1:0]     divisor,
  input  logic                  capture,      // take r on this edge, otherwise r reads 0
  output logic [RECIP_BITS-1:0] reciprocal
);

  localparam int DIGITS = RECIP_BITS / 2;
  localparam int FIRST_DIGITS = 5;
  localparam int REMAINDER_BITS = D_BITS + 2;
  localparam logic [REMAINDER_BITS-1:0] START_REMAINDER = REMAINDER_BITS'(2**(28 - 2 * (DIGITS - 1)));
  localparam logic [D_BITS-1:0] SMALLEST_DIVISOR = D_BITS'(2**(28 - RECIP_BITS));

  // Every row keeps its remainder below 4d, which needs floor(2^28 / d) < 2^18, so d > 1024.
  // Smaller divisors saturate, and d = 1024 gives exactly 2^18 and saturates too.
  logic [REMAINDER_BITS-1:0] divisor_single;
  logic [REMAINDER_BITS-1:0] divisor_triple;
  logic [2*FIRST_DIGITS-1:0] first_quotient;
  logic [2*(DIGITS-FIRST_DIGITS)-1:0] second_quotient;
  logic [REMAINDER_BITS-1:0] half_single;
  logic [REMAINDER_BITS-1:0] half_triple;
  logic [REMAINDER_BITS-1:0] half_remainder;
  logic [2*FIRST_DIGITS-1:0] half_quotient;
  logic half_saturate;

  assign divisor_single = REMAINDER_BITS'(divisor);
  assign divisor_triple = divisor_single + REMAINDER_BITS'({divisor, 1'b0});

  // DIVISION ROWS
  for (genvar row = 0; row < DIGITS; row++) begin : g_row
    logic [REMAINDER_BITS-1:0] remainder;
    logic [REMAINDER_BITS-1:0] single;
    logic [REMAINDER_BITS-1:0] triple;
    logic [REMAINDER_BITS:0] less_one;
    logic [REMAINDER_BITS:0] less_two;
    logic [REMAINDER_BITS:0] less_three;
    logic [1:0] digit;

    if (row == 0) begin : g_start
      assign remainder = START_REMAINDER;
    end else if (row == FIRST_DIGITS) begin : g_half
      assign remainder = half_remainder;
    end else begin : g_chain
      assign remainder = g_row[row-1].g_next.next_remainder;
    end

    if (row < FIRST_DIGITS) begin : g_first
      assign single = divisor_single;
      assign triple = divisor_triple;
      assign first_quotient[2*(FIRST_DIGITS-1-row) +: 2] = digit;
    end else begin : g_second
      assign single = half_single;
      assign triple = half_triple;
      assign second_quotient[2*(DIGITS-1-row) +: 2] = digit;
    end

    assign less_one = {1'b0, remainder} - {1'b0, single};
    assign less_two = {1'b0, remainder} - {single, 1'b0};
    assign less_three = {1'b0, remainder} - {1'b0, triple};

    // a trial that does not borrow fits
    assign digit = !less_three[REMAINDER_BITS] ? 2'd3 : !less_two[REMAINDER_BITS] ? 2'd2 : !less_one[REMAINDER_BITS] ? 2'd1 : 2'd0;

    if (row < DIGITS - 1) begin : g_next
      logic [REMAINDER_BITS-1:0] left;
      logic [REMAINDER_BITS-1:0] next_remainder;   // four times the remainder left by the digit

      assign left = digit == 2'd3 ? less_three[REMAINDER_BITS-1:0] : digit == 2'd2 ? less_two[REMAINDER_BITS-1:0] : digit == 2'd1 ? less_one[REMAINDER_BITS-1:0] : remainder;

      assign next_remainder = REMAINDER_BITS'({left, 2'b00});
    end
  end

  // PIPELINE
  always_ff @(posedge clk_div4) begin
    half_single <= divisor_single;
    half_triple <= divisor_triple;
    half_remainder <= g_row[FIRST_DIGITS-1].g_next.next_remainder;
    half_quotient <= first_quotient;
    half_saturate <= divisor <= SMALLEST_DIVISOR;
  end

  always_ff @(posedge clk_div4) begin
    if (!capture) begin
      reciprocal <= '0;
    end else if (half_saturate) begin
      reciprocal <= '1;
    end else begin
      reciprocal <= {half_quotient, second_quotient};
    end
  end

endmodule
