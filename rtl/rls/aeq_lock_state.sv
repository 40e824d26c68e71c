// Lock state of the matrix loop, judged on the runs of good and bad RLS updates.
module aeq_lock_state
  import aeq_pkg::*;
(
  input  logic       clk_div4,
  input  logic       rst_div4_n,
  input  logic       evaluate,        // an RLS update completes on this edge
  input  logic       good,
  input  logic       enter_acquire,   // acquire command or restore
  output logic [1:0] lock_state,
  output logic       loss_of_lock
);

  // One counter serves both runs: good updates in acquire, bad updates in locked.
  logic [5:0] run_count;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      lock_state <= LOCK_ACQUIRE;
      run_count <= '0;
      loss_of_lock <= 1'b0;
    end else begin
      loss_of_lock <= 1'b0;

      if (enter_acquire) begin
        lock_state <= LOCK_ACQUIRE;
        run_count <= '0;
      end else if (evaluate) begin
        case (lock_state)
          LOCK_ACQUIRE: begin
            if (!good) begin
              run_count <= '0;
            end else if (run_count == 6'(LOCK_GOOD_RUN - 1)) begin
              lock_state <= LOCK_LOCKED;
              run_count <= '0;
            end else begin
              run_count <= run_count + 6'd1;
            end
          end
          LOCK_LOCKED: begin
            if (good) begin
              run_count <= '0;
            end else if (run_count == 6'(LOCK_BAD_RUN - 1)) begin
              lock_state <= LOCK_LOST;
              run_count <= '0;
              loss_of_lock <= 1'b1;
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
