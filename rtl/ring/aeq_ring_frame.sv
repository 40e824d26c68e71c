// Ring side of a control ring node: frame pass-through, requests and responses.
module aeq_ring_frame (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [2:0]  node_id,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        rst_core_n,          // core domain, synchronized here
  input  logic        core_side_hold,      // core domain, synchronized here
  input  logic        acknowledge_toggle,  // core domain, synchronized here
  input  logic        response_error,      // held, valid with the acknowledge
  input  logic [15:0] response_read_data,
  output logic        ring_side_hold,
  output logic        request_toggle,
  output logic        request_write,       // held while a request is pending
  output logic [7:0]  request_address,
  output logic [15:0] request_data
);

  import aeq_pkg::*;

  localparam logic [2:0] RECOVER_CYCLES = 3'd4;

  logic        core_seen_n;
  logic        core_reset_seen;
  logic        core_hold_seen;
  logic        acknowledge_seen;
  logic        handshake_clear;
  logic        core_confirmed;     // the core side was seen holding after the reset
  logic        round_done;         // this half has left its hold, the core side not yet
  logic        hold_exit;
  logic [2:0]  recover_count;

  logic        in_frame;           // the next word is a data word
  logic        taking;             // the frame in progress is a request to this node
  logic        queued;             // request received, not yet handed over
  logic        pending;            // request handed to the core side
  logic        response_ready;
  logic        response_second;    // response data word goes out next
  logic        response_is_error;
  logic [15:0] response_word;

  logic        header_word;
  logic        node_idle;
  logic        take_header;
  logic        take_data;
  logic        pass_word;
  logic        refuse;
  logic        issue;
  logic        abort;
  logic        complete;
  logic        send_header;
  logic [15:0] response_header;

  // CROSSINGS FROM THE CORE SIDE
  aeq_sync u_sync_core_reset (
    .clk (clk_ring),
    .d   (rst_core_n),
    .q   (core_seen_n)
  );

  aeq_sync u_sync_core_hold (
    .clk (clk_ring),
    .d   (core_side_hold),
    .q   (core_hold_seen)
  );

  aeq_sync u_sync_acknowledge (
    .clk (clk_ring),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  assign core_reset_seen = !core_seen_n;

  // FRAME DECODE
  assign header_word = ring_in_valid && !in_frame;
  assign node_idle = !taking && !queued && !pending && !response_ready && !response_second;
  assign take_header = header_word
                    && (ring_in_data[15:14] == FRAME_READ || ring_in_data[15:14] == FRAME_WRITE)
                    && ring_in_data[13:11] == node_id
                    && node_idle;
  assign take_data = ring_in_valid && in_frame && taking;
  assign pass_word = ring_in_valid && !take_header && !take_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_frame <= 1'b0;
      taking <= 1'b0;
    end else begin
      in_frame <= header_word;
      taking <= take_header;
    end
  end

  // REQUEST CAPTURE
  // Held data for the core side, so no reset: it must not move under an
  // access that the core side has already started.
  always_ff @(posedge clk_ring) begin
    if (take_header) begin
      request_write <= ring_in_data[14];
      request_address <= ring_in_data[7:0];
    end
    if (take_data) begin
      request_data <= ring_in_data;
    end
  end

  // CORE AVAILABILITY
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      recover_count <= 3'd0;
    end else if (core_reset_seen) begin
      recover_count <= RECOVER_CYCLES;
    end else if (recover_count != 3'd0) begin
      recover_count <= recover_count - 3'd1;
    end
  end

  // HANDSHAKE HOLD
  // Either reset, or a hold of the core side, puts both halves on hold. This
  // half leaves its hold once the core side has been seen holding after the
  // reset and its acknowledge is clear, and then issues nothing until the
  // core side has left its own hold. The toggle is cleared one cycle after
  // the hold rises, so the core side always sees the hold first.
  assign handshake_clear = !rst_ring_n || core_reset_seen;
  assign hold_exit = ring_side_hold && !handshake_clear && core_confirmed && !acknowledge_seen;

  always_ff @(posedge clk_ring) begin
    if (handshake_clear) begin
      core_confirmed <= 1'b0;
    end else if (core_hold_seen) begin
      core_confirmed <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (handshake_clear) begin
      ring_side_hold <= 1'b1;
    end else if (hold_exit) begin
      ring_side_hold <= 1'b0;
    end else if (core_hold_seen && !round_done) begin
      ring_side_hold <= 1'b1;
    end
  end

  // One hold of this half for each hold of the core side
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n || !core_hold_seen) begin
      round_done <= 1'b0;
    end else if (hold_exit) begin
      round_done <= 1'b1;
    end
  end

  // HANDSHAKE
  assign refuse = queued && (core_reset_seen || recover_count != 3'd0);
  assign issue = queued && !refuse && !handshake_clear && !ring_side_hold && !core_hold_seen;
  assign abort = pending && (core_reset_seen || core_hold_seen);
  assign complete = pending && !abort && acknowledge_seen == request_toggle;

  always_ff @(posedge clk_ring) begin
    if (ring_side_hold) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      queued <= 1'b0;
      pending <= 1'b0;
    end else begin
      queued <= (queued && !refuse && !issue) || take_data;
      pending <= (pending && !abort && !complete) || issue;
    end
  end

  // RESPONSE
  always_ff @(posedge clk_ring) begin
    if (refuse || abort || (complete && response_error)) begin
      response_is_error <= 1'b1;
      response_word <= 16'd0;
    end else if (complete) begin
      response_is_error <= 1'b0;
      response_word <= request_write ? request_data : response_read_data;
    end
  end

  assign send_header = response_ready && !pass_word;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      response_ready <= 1'b0;
      response_second <= 1'b0;
    end else begin
      response_ready <= (response_ready && !send_header) || refuse || abort || complete;
      response_second <= send_header;
    end
  end

  assign response_header = {response_is_error ? FRAME_ERROR : FRAME_RESPONSE, node_id, 3'b000, request_address};

  // RING OUTPUT
  // The data word of a response follows its header on the next cycle, so a
  // word arriving then is lost. The one-request rule keeps the ring empty
  // while a node answers.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (response_second) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_word;
    end else if (pass_word) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_header;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
