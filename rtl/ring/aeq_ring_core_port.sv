// Core side of a control ring node: one register access per ring request.
module aeq_ring_core_port (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,          // ring domain, synchronized here
  input  logic        ring_side_hold,      // ring domain, synchronized here
  input  logic        request_toggle,      // ring domain, synchronized here
  input  logic        request_write,       // held, valid with the request
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        core_side_hold,
  output logic        acknowledge_toggle,
  output logic        response_error,      // held until the next access ends
  output logic [15:0] response_read_data,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [15:0] core_write_data,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [15:0] core_read_data
);

  logic ring_seen_n;
  logic ring_hold_seen;
  logic request_seen;
  logic handshake_clear;
  logic hold_enter;
  logic ring_confirmed;      // the ring side was seen holding after the reset
  logic busy;                // an access is running in the core logic
  logic owed;                // its result goes back to the ring side
  logic start;
  logic finish;

  // CROSSINGS FROM THE RING SIDE
  aeq_sync u_sync_ring_reset (
    .clk (clk_core),
    .d   (rst_ring_n),
    .q   (ring_seen_n)
  );

  aeq_sync u_sync_ring_hold (
    .clk (clk_core),
    .d   (ring_side_hold),
    .q   (ring_hold_seen)
  );

  aeq_sync u_sync_request (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // HANDSHAKE HOLD
  // Either reset, or a hold of the ring side, puts both halves on hold. This
  // half leaves its hold only after the ring side has been seen holding after
  // the reset and then leaving its hold with the toggle clear, so that a
  // toggle of a dropped request is never executed. The acknowledge is cleared
  // one cycle after the hold rises, so the ring side always sees the hold
  // first.
  assign handshake_clear = !rst_core_n || !ring_seen_n;
  assign hold_enter = handshake_clear || ring_hold_seen;

  always_ff @(posedge clk_core) begin
    if (handshake_clear) begin
      ring_confirmed <= 1'b0;
    end else if (ring_hold_seen) begin
      ring_confirmed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_enter) begin
      core_side_hold <= 1'b1;
    end else if (ring_confirmed && !request_seen) begin
      core_side_hold <= 1'b0;
    end
  end

  // ACCESS
  assign start = !hold_enter && !core_side_hold && !busy && request_seen != acknowledge_toggle;

  always_ff @(posedge clk_core) begin
    core_request <= start;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_write <= 1'b0;
      core_address <= 8'd0;
      core_write_data <= 16'd0;
    end else if (start) begin
      core_write <= request_write;
      core_address <= request_address;
      core_write_data <= request_data;
    end
  end

  // A ring reset drops the result, but the access runs to its end, so the
  // address and data stay put and no new access starts before it finishes
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (core_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_enter) begin
      owed <= 1'b0;
    end else if (start) begin
      owed <= 1'b1;
    end else if (core_done) begin
      owed <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  assign finish = owed && core_done && !hold_enter;

  always_ff @(posedge clk_core) begin
    if (core_side_hold) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Held data for the ring side, so no reset
  always_ff @(posedge clk_core) begin
    if (finish) begin
      response_error <= core_error;
      response_read_data <= core_read_data;
    end
  end

endmodule
