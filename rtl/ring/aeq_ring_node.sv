// One node of the control ring with its handshake into the core clock domain.
module aeq_ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [2:0]  node_id,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [15:0] core_write_data,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [15:0] core_read_data
);

  logic        ring_side_hold;
  logic        core_side_hold;
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [15:0] response_read_data;

  // RING SIDE
  aeq_ring_frame u_frame (
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .node_id            (node_id),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .rst_core_n         (rst_core_n),
    .core_side_hold     (core_side_hold),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .ring_side_hold     (ring_side_hold),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data)
  );

  // CORE SIDE
  aeq_ring_core_port u_core_port (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .ring_side_hold     (ring_side_hold),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .core_side_hold     (core_side_hold),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_request       (core_request),
    .core_write         (core_write),
    .core_address       (core_address),
    .core_write_data    (core_write_data),
    .core_done          (core_done),
    .core_error         (core_error),
    .core_read_data     (core_read_data)
  );

endmodule
