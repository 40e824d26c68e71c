// Lock state of the matrix loop, judged on runs of RLS updates and on the sum of their decision products.
module aeq_lock_state
  import aeq_pkg::*;
(
  input  logic              clk_div4,
  input  logic              rst_div4_n,
  input  logic              evaluate,        // an RLS update completes on this edge
  input  logic              good,
  input  logic signed [2:0] cross_real,      // decision product z, -2, 0 or 2
  input  logic signed [2:0] cross_imag,
  input  logic              enter_acquire,   // acquire command or restore
  output logic [1:0]        lock_state,
  output logic              loss_of_lock
);

  localparam int BLOCK_BITS = $clog2(LOCK_BLOCK_UPDATES);

  // One counter serves both runs: good updates in acquire, bad updates in locked.
  logic [5:0] run_count;
  logic [BLOCK_BITS-1:0] block_count;          // updates since lock, modulo the block
  logic signed [LOCK_SUM_BITS-1:0] sum_real;   // S
  logic signed [LOCK_SUM_BITS-1:0] sum_imag;

  logic signed [LOCK_SUM_BITS-1:0] sum_real_next;
  logic signed [LOCK_SUM_BITS-1:0] sum_imag_next;
  logic [LOCK_SUM_BITS-1:0] sum_size;          // abs(Re S) + abs(Im S), this update included
  logic run_end;
  logic bad_run_end;
  logic block_end;

  // DECISION SUM
  // Each update adds 2 to abs(Re S) + abs(Im S) at most, so S stays within 2 x 256 and needs no clamp.
  assign sum_real_next = sum_real + LOCK_SUM_BITS'(cross_real);
  assign sum_imag_next = sum_imag + LOCK_SUM_BITS'(cross_imag);
  assign sum_size = (sum_real_next < 0 ? -sum_real_next : sum_real_next)
                  + (sum_imag_next < 0 ? -sum_imag_next : sum_imag_next);

  assign run_end = run_count == 6'(LOCK_GOOD_RUN - 1);
  assign bad_run_end = !good && run_count == 6'(LOCK_BAD_RUN - 1);
  assign block_end = block_count == BLOCK_BITS'(LOCK_BLOCK_UPDATES - 1);

  // STATE
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      lock_state <= LOCK_ACQUIRE;
      run_count <= '0;
      block_count <= '0;
      sum_real <= '0;
      sum_imag <= '0;
      loss_of_lock <= 1'b0;
    end else begin
      loss_of_lock <= 1'b0;

      if (enter_acquire) begin
        lock_state <= LOCK_ACQUIRE;
        run_count <= '0;
        sum_real <= '0;
        sum_imag <= '0;
      end else if (evaluate) begin
        case (lock_state)
          LOCK_ACQUIRE: begin
            if (!good) begin
              run_count <= '0;
              sum_real <= '0;
              sum_imag <= '0;
            end else if (run_end) begin
              // Outputs whose decisions follow each other carry one tributary, so the run starts again.
              if (sum_size < LOCK_SUM_BITS'(LOCK_GOOD_RUN)) begin
                lock_state <= LOCK_LOCKED;
              end
              run_count <= '0;
              block_count <= '0;
              sum_real <= '0;
              sum_imag <= '0;
            end else begin
              run_count <= run_count + 6'd1;
              sum_real <= sum_real_next;
              sum_imag <= sum_imag_next;
            end
          end
          LOCK_LOCKED: begin
            block_count <= block_count + BLOCK_BITS'(1);

            if (block_end) begin
              sum_real <= '0;
              sum_imag <= '0;
            end else begin
              sum_real <= sum_real_next;
              sum_imag <= sum_imag_next;
            end

            if (bad_run_end || (block_end && sum_size >= LOCK_SUM_BITS'(LOCK_BLOCK_UPDATES))) begin
              lock_state <= LOCK_LOST;
              run_count <= '0;
              loss_of_lock <= 1'b1;
            end else if (good) begin
              run_count <= '0;
            end else begin
              run_count <= run_count + 6'd1;
            end
          end
          default: begin
            run_count <= '0;
          end
        endcase
      end
    end
  end

endmodule
