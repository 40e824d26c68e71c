// Top level of Bekasi-AEQ with four lanes, the adaptation logic, clocking, SRAMs and ring node 0.
module aeq_top
  import aeq_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic [LANES*LANE_SMP_BITS-1:0] smp_data,
  input  logic                           smp_valid,
  output logic [LANES*LANE_SYM_BITS-1:0] sym_data,
  output logic                           sym_valid,
  input  logic                           clk_ring,
  input  logic                           rst_ring_n,
  input  logic [RING_BITS-1:0]           ring_in_data,
  input  logic                           ring_in_valid,
  output logic [RING_BITS-1:0]           ring_out_data,
  output logic                           ring_out_valid,
  input  logic                           test_mode,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]     scan_in,       // bits of the top's own chains are unused until scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]     scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic div2_clock;
  logic div4_clock;
  logic [1:0] lane_phase;
  logic core_reset_n;
  logic div2_reset_n;
  logic div4_reset_n;
  logic ring_reset_n;
  logic sram_enable;

  aeq_clocking u_clocking (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .test_mode    (test_mode),
    .core_clock   (core_clock),
    .div2_clock   (div2_clock),
    .div4_clock   (div4_clock),
    .lane_phase   (lane_phase),
    .core_reset_n (core_reset_n),
    .div2_reset_n (div2_reset_n),
    .div4_reset_n (div4_reset_n),
    .ring_reset_n (ring_reset_n),
    .sram_enable  (sram_enable)
  );

  // RING NODE 0
  logic [RING_BITS-1:0] node_ring_data;
  logic                 node_ring_valid;
  logic                 core_request;
  logic                 core_write;
  logic [7:0]           core_address;
  logic [15:0]          core_write_data;
  logic                 core_done;
  logic                 core_error;
  logic [15:0]          core_read_data;

  aeq_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_reset_n),
    .node_id         (3'd0),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (node_ring_data),
    .ring_out_valid  (node_ring_valid),
    .clk_core        (core_clock),
    .rst_core_n      (core_reset_n),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_error      (core_error),
    .core_read_data  (core_read_data)
  );

  // LANES
  logic [TAP_BUS_BITS-1:0]             tap_data;
  logic [MTX_BUS_BITS-1:0]             mtx_data;
  logic [LANES*GRAD_BUS_BITS-1:0]      grad_data;
  logic [LANES*NPCA_BUS_BITS-1:0]      npca_data;
  logic [LANES-1:0]                    npca_valid;
  logic [LANES*LANE_SMP_BITS-1:0]      cap_smp_data;
  logic [LANES-1:0]                    cap_smp_valid;
  logic [LANES*LANE_SYM_BITS-1:0]      cap_sym_data;
  logic [LANES-1:0]                    cap_sym_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                    lane_sym_valid;     // one lane drives sym_valid
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RING_BITS-1:0]                lane_ring_data [LANES+1];   // 0 from node 0, k+1 from lane k
  logic [LANES:0]                      lane_ring_valid;

  assign lane_ring_data[0] = node_ring_data;
  assign lane_ring_valid[0] = node_ring_valid;

  aeq_lane u_lane_0 (
    .clk_core       (clk_core),
    .div_phase      (lane_phase),
    .clk_ring       (clk_ring),
    .rst_core_n     (core_reset_n),
    .rst_ring_n     (ring_reset_n),
    .smp_data       (smp_data[0*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data[0*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .sym_valid      (lane_sym_valid[0]),
    .tap_data       (tap_data),
    .grad_data      (grad_data[0*GRAD_BUS_BITS +: GRAD_BUS_BITS]),
    .mtx_data       (mtx_data),
    .npca_data      (npca_data[0*NPCA_BUS_BITS +: NPCA_BUS_BITS]),
    .npca_valid     (npca_valid[0]),
    .cap_smp_data   (cap_smp_data[0*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .cap_smp_valid  (cap_smp_valid[0]),
    .cap_sym_data   (cap_sym_data[0*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .cap_sym_valid  (cap_sym_valid[0]),
    .ring_in_data   (lane_ring_data[0]),
    .ring_in_valid  (lane_ring_valid[0]),
    .ring_out_data  (lane_ring_data[1]),
    .ring_out_valid (lane_ring_valid[1]),
    .lane_id        (2'd0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  aeq_lane u_lane_1 (
    .clk_core       (clk_core),
    .div_phase      (lane_phase),
    .clk_ring       (clk_ring),
    .rst_core_n     (core_reset_n),
    .rst_ring_n     (ring_reset_n),
    .smp_data       (smp_data[1*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data[1*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .sym_valid      (lane_sym_valid[1]),
    .tap_data       (tap_data),
    .grad_data      (grad_data[1*GRAD_BUS_BITS +: GRAD_BUS_BITS]),
    .mtx_data       (mtx_data),
    .npca_data      (npca_data[1*NPCA_BUS_BITS +: NPCA_BUS_BITS]),
    .npca_valid     (npca_valid[1]),
    .cap_smp_data   (cap_smp_data[1*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .cap_smp_valid  (cap_smp_valid[1]),
    .cap_sym_data   (cap_sym_data[1*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .cap_sym_valid  (cap_sym_valid[1]),
    .ring_in_data   (lane_ring_data[1]),
    .ring_in_valid  (lane_ring_valid[1]),
    .ring_out_data  (lane_ring_data[2]),
    .ring_out_valid (lane_ring_valid[2]),
    .lane_id        (2'd1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  aeq_lane u_lane_2 (
    .clk_core       (clk_core),
    .div_phase      (lane_phase),
    .clk_ring       (clk_ring),
    .rst_core_n     (core_reset_n),
    .rst_ring_n     (ring_reset_n),
    .smp_data       (smp_data[2*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data[2*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .sym_valid      (lane_sym_valid[2]),
    .tap_data       (tap_data),
    .grad_data      (grad_data[2*GRAD_BUS_BITS +: GRAD_BUS_BITS]),
    .mtx_data       (mtx_data),
    .npca_data      (npca_data[2*NPCA_BUS_BITS +: NPCA_BUS_BITS]),
    .npca_valid     (npca_valid[2]),
    .cap_smp_data   (cap_smp_data[2*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .cap_smp_valid  (cap_smp_valid[2]),
    .cap_sym_data   (cap_sym_data[2*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .cap_sym_valid  (cap_sym_valid[2]),
    .ring_in_data   (lane_ring_data[2]),
    .ring_in_valid  (lane_ring_valid[2]),
    .ring_out_data  (lane_ring_data[3]),
    .ring_out_valid (lane_ring_valid[3]),
    .lane_id        (2'd2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  aeq_lane u_lane_3 (
    .clk_core       (clk_core),
    .div_phase      (lane_phase),
    .clk_ring       (clk_ring),
    .rst_core_n     (core_reset_n),
    .rst_ring_n     (ring_reset_n),
    .smp_data       (smp_data[3*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .smp_valid      (smp_valid),
    .sym_data       (sym_data[3*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .sym_valid      (lane_sym_valid[3]),
    .tap_data       (tap_data),
    .grad_data      (grad_data[3*GRAD_BUS_BITS +: GRAD_BUS_BITS]),
    .mtx_data       (mtx_data),
    .npca_data      (npca_data[3*NPCA_BUS_BITS +: NPCA_BUS_BITS]),
    .npca_valid     (npca_valid[3]),
    .cap_smp_data   (cap_smp_data[3*LANE_SMP_BITS +: LANE_SMP_BITS]),
    .cap_smp_valid  (cap_smp_valid[3]),
    .cap_sym_data   (cap_sym_data[3*LANE_SYM_BITS +: LANE_SYM_BITS]),
    .cap_sym_valid  (cap_sym_valid[3]),
    .ring_in_data   (lane_ring_data[3]),
    .ring_in_valid  (lane_ring_valid[3]),
    .ring_out_data  (lane_ring_data[4]),
    .ring_out_valid (lane_ring_valid[4]),
    .lane_id        (2'd3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // All lanes share smp_valid. Lane 1 is nearest the sym_valid pin and lane 3 the capture SRAMs.
  assign sym_valid = lane_sym_valid[1];

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_SCAN_CHAINS-1 -: TOP_OWN_SCAN_CHAINS] = '0;

  // RING RETURN
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= lane_ring_data[LANES];
      ring_out_valid <= lane_ring_valid[LANES];
    end
  end

  // TIME
  logic [31:0] time_count;

  aeq_time_counter u_time_counter (
    .clk_core   (core_clock),
    .rst_core_n (core_reset_n),
    .time_count (time_count)
  );

  // NODE 0 REGISTERS
  logic [3:0]  mu_shift;
  logic [3:0]  lambda_shift;
  logic [3:0]  update_interval;
  logic [15:0] lock_threshold;
  logic        capture_freeze;
  logic [1:0]  lock_state;
  logic        loss_of_lock;
  logic [7:0]  capture_pointer;
  logic [7:0]  capture_address;
  logic        capture_read_strobe;
  logic [4:0]  capture_read_word;
  logic [15:0] capture_read_data;
  logic [5:0]  snapshot_pointer;
  logic [5:0]  snapshot_index;
  logic        restore_start;
  logic        acquire_start;
  logic        snapshot_start;
  logic        snapshot_read_start;
  logic        snapshot_read_matrix;
  logic [3:0]  snapshot_read_word;
  logic        snapshot_busy;
  logic [15:0] snapshot_read_data;

  aeq_top_registers u_registers (
    .clk_core             (core_clock),
    .rst_core_n           (core_reset_n),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_write_data      (core_write_data),
    .core_done            (core_done),
    .core_error           (core_error),
    .core_read_data       (core_read_data),
    .mu_shift             (mu_shift),
    .lambda_shift         (lambda_shift),
    .update_interval      (update_interval),
    .lock_threshold       (lock_threshold),
    .capture_freeze       (capture_freeze),
    .lock_state           (lock_state),
    .loss_of_lock         (loss_of_lock),
    .tap_data             (tap_data),
    .mtx_data             (mtx_data),
    .capture_pointer      (capture_pointer),
    .capture_address      (capture_address),
    .capture_read_strobe  (capture_read_strobe),
    .capture_read_word    (capture_read_word),
    .capture_read_data    (capture_read_data),
    .snapshot_pointer     (snapshot_pointer),
    .snapshot_index       (snapshot_index),
    .restore_start        (restore_start),
    .acquire_start        (acquire_start),
    .snapshot_start       (snapshot_start),
    .snapshot_read_start  (snapshot_read_start),
    .snapshot_read_matrix (snapshot_read_matrix),
    .snapshot_read_word   (snapshot_read_word),
    .snapshot_busy        (snapshot_busy),
    .snapshot_read_data   (snapshot_read_data)
  );

  // CAPTURE BUFFER
  aeq_capture u_capture (
    .clk_core      (core_clock),
    .rst_core_n    (core_reset_n),
    .sram_enable   (sram_enable),
    .cap_smp_data  (cap_smp_data),
    .cap_smp_valid (cap_smp_valid[LANES-1]),
    .cap_sym_data  (cap_sym_data),
    .cap_sym_valid (cap_sym_valid[LANES-1]),
    .lock_state    (lock_state),
    .time_count    (time_count),
    .freeze        (capture_freeze),
    .read_strobe   (capture_read_strobe),
    .read_address  (capture_address),
    .read_word     (capture_read_word),
    .read_data     (capture_read_data),
    .pointer       (capture_pointer)
  );

  // SNAPSHOTS
  logic                    restore_load;
  logic [TAP_BUS_BITS-1:0] restore_taps;
  logic                    restore;
  logic                    acquire;
  logic [MTX_BUS_BITS-1:0] restore_matrix;

  aeq_snapshot u_snapshot (
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_n),
    .clk_div2       (div2_clock),
    .rst_div2_n     (div2_reset_n),
    .clk_div4       (div4_clock),
    .rst_div4_n     (div4_reset_n),
    .sram_enable    (sram_enable),
    .time_count     (time_count),
    .restore_start  (restore_start),
    .acquire_start  (acquire_start),
    .snapshot_start (snapshot_start),
    .read_start     (snapshot_read_start),
    .read_matrix    (snapshot_read_matrix),
    .read_word      (snapshot_read_word),
    .snapshot_index (snapshot_index),
    .busy           (snapshot_busy),
    .read_data      (snapshot_read_data),
    .pointer        (snapshot_pointer),
    .tap_data       (tap_data),
    .restore_load   (restore_load),
    .restore_taps   (restore_taps),
    .mtx_data       (mtx_data),
    .restore        (restore),
    .acquire        (acquire),
    .restore_matrix (restore_matrix)
  );

  // CONFIGURATION COPIES
  // Each divided domain takes its configuration through a register on its own clock. A configuration
  // register then drives one flop per bit, and its fan-out into the divided logic has a divided period.
  logic [3:0]  div2_mu_shift;
  logic [3:0]  div4_lambda_shift;
  logic [3:0]  div4_update_interval;
  logic [15:0] div4_lock_threshold;

  always_ff @(posedge div2_clock) begin
    div2_mu_shift <= mu_shift;
  end

  always_ff @(posedge div4_clock) begin
    div4_lambda_shift <= lambda_shift;
    div4_update_interval <= update_interval;
    div4_lock_threshold <= lock_threshold;
  end

  // TAP UPDATE
  aeq_tap_update u_tap_update (
    .clk_div2     (div2_clock),
    .rst_div2_n   (div2_reset_n),
    .mu_shift     (div2_mu_shift),
    .lock_state   (lock_state),
    .grad_data    (grad_data),
    .restore_load (restore_load),
    .restore_taps (restore_taps),
    .tap_data     (tap_data)
  );

  // NPCA SAMPLES
  // The lanes' npca_ returns cross from each lane's clk_div4 gate to the hub's, whose clock paths part on the clk_core
  // trunk, so they take a register here before the tanh table and the crossing is wire only.
  logic [LANES*NPCA_BUS_BITS-1:0] npca_sample_data;
  logic [LANES-1:0]               npca_sample_valid;

  always_ff @(posedge div4_clock) begin
    npca_sample_data <= npca_data;
    if (!div4_reset_n) begin
      npca_sample_valid <= '0;
    end else begin
      npca_sample_valid <= npca_valid;
    end
  end

  // RLS-NPCA
  aeq_rls u_rls (
    .clk_div4        (div4_clock),
    .rst_div4_n      (div4_reset_n),
    .lambda_shift    (div4_lambda_shift),
    .update_interval (div4_update_interval),
    .lock_threshold  (div4_lock_threshold),
    .npca_data       (npca_sample_data),
    .npca_valid      (npca_sample_valid),
    .acquire         (acquire),
    .restore         (restore),
    .restore_matrix  (restore_matrix),
    .mtx_data        (mtx_data),
    .lock_state      (lock_state),
    .loss_of_lock    (loss_of_lock)
  );

endmodule
