// Lane partition of the equalizer: one time-contiguous symbol path and its ring node.
module aeq_lane
  import aeq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_ring,
  input  logic                          rst_core_n,
  input  logic                          rst_ring_n,
  input  logic [1:0]                    div_phase,
  input  logic [LANE_SMP_BITS-1:0]      smp_data,
  input  logic                          smp_valid,
  output logic [LANE_SYM_BITS-1:0]      sym_data,
  output logic                          sym_valid,
  input  logic [TAP_BUS_BITS-1:0]       tap_data,
  output logic [GRAD_BUS_BITS-1:0]      grad_data,
  input  logic [MTX_BUS_BITS-1:0]       mtx_data,
  output logic [NPCA_BUS_BITS-1:0]      npca_data,
  output logic                          npca_valid,
  output logic [LANE_SMP_BITS-1:0]      cap_smp_data,
  output logic                          cap_smp_valid,
  output logic [LANE_SYM_BITS-1:0]      cap_sym_data,
  output logic                          cap_sym_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  input  logic                          ring_in_valid,
  output logic [RING_BITS-1:0]          ring_out_data,
  output logic                          ring_out_valid,
  input  logic [1:0]                    lane_id,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  logic core_clock;
  logic clk_div2;
  logic clk_div4;
  logic rst_div2_n;
  logic rst_div4_n;
  logic [LANE_SMP_BITS-1:0] beat_data;
  logic beat_valid;
  logic [2*TAPS*2*SAMPLE_BITS-1:0] window_data;
  logic [TAP_BUS_BITS-1:0] tap_coefficients;
  logic [MTX_BUS_BITS-1:0] matrix_coefficients;
  logic [4*EMID_BITS-1:0] emid_data;
  logic emid_valid;
  logic [4*EMID_BITS-1:0] emid_delayed;
  logic sym_saturated;
  logic [4*GE_BITS-1:0] ge_data;
  logic ge_valid;
  logic core_request;
  logic core_write;
  logic [7:0] core_address;
  logic [RING_BITS-1:0] core_write_data;   // no writable register in the lane
  logic core_done;
  logic core_error;
  logic [RING_BITS-1:0] core_read_data;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCK ROOT
  // The lane's one core clock pin feeds three gates matched to the hub's. Every register below takes one of their
  // outputs, so all paths inside the lane share their clock up to the gates.
  aeq_lane_clock_root u_clock_root (
    .clk_core   (clk_core),
    .test_mode  (test_mode),
    .div_phase  (div_phase),
    .core_clock (core_clock),
    .div2_clock (clk_div2),
    .div4_clock (clk_div4)
  );

  // DIVIDED-CLOCK RESETS
  always_ff @(posedge clk_div2) begin
    rst_div2_n <= rst_core_n;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= rst_core_n;
  end

  // COEFFICIENTS
  aeq_lane_taps u_taps (
    .clk_div2         (clk_div2),
    .rst_div2_n       (rst_div2_n),
    .tap_data         (tap_data),
    .tap_coefficients (tap_coefficients)
  );

  aeq_lane_matrix u_matrix (
    .clk_div4            (clk_div4),
    .rst_div4_n          (rst_div4_n),
    .mtx_data            (mtx_data),
    .matrix_coefficients (matrix_coefficients)
  );

  // DATAPATH
  aeq_lane_input u_input (
    .clk_core    (core_clock),
    .rst_core_n  (rst_core_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .window_data (window_data)
  );

  aeq_fir u_fir (
    .clk_core         (core_clock),
    .rst_core_n       (rst_core_n),
    .window_data      (window_data),
    .window_valid     (beat_valid),
    .tap_coefficients (tap_coefficients),
    .emid_data        (emid_data),
    .emid_valid       (emid_valid)
  );

  aeq_butterfly u_butterfly (
    .clk_core            (core_clock),
    .rst_core_n          (rst_core_n),
    .emid_data           (emid_data),
    .emid_valid          (emid_valid),
    .matrix_coefficients (matrix_coefficients),
    .sym_data            (sym_data),
    .sym_valid           (sym_valid),
    .sym_saturated       (sym_saturated)
  );

  aeq_cma_error u_cma_error (
    .clk_core     (core_clock),
    .rst_core_n   (rst_core_n),
    .emid_data    (emid_data),
    .symbol_valid (sym_valid),
    .emid_delayed (emid_delayed),
    .ge_data      (ge_data),
    .ge_valid     (ge_valid)
  );

  aeq_gradient u_gradient (
    .clk_core    (core_clock),
    .clk_div2    (clk_div2),
    .window_data (window_data),
    .ge_data     (ge_data),
    .ge_valid    (ge_valid),
    .grad_data   (grad_data)
  );

  aeq_npca_sample u_npca_sample (
    .clk_div4   (clk_div4),
    .rst_div4_n (rst_div4_n),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .emid_data  (emid_delayed),
    .npca_data  (npca_data),
    .npca_valid (npca_valid)
  );

  aeq_lane_capture u_capture (
    .clk_core      (core_clock),
    .rst_core_n    (rst_core_n),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .cap_smp_data  (cap_smp_data),
    .cap_smp_valid (cap_smp_valid),
    .cap_sym_data  (cap_sym_data),
    .cap_sym_valid (cap_sym_valid)
  );

  // RING
  aeq_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .node_id         ({1'b0, lane_id} + 3'd1),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .clk_core        (core_clock),
    .rst_core_n      (rst_core_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_error      (core_error),
    .core_read_data  (core_read_data)
  );

  aeq_lane_registers u_registers (
    .clk_core         (core_clock),
    .rst_core_n       (rst_core_n),
    .lane_id          (lane_id),
    .symbol_taken     (beat_valid),
    .symbol_saturated (sym_valid & sym_saturated),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_read_data   (core_read_data)
  );

endmodule
