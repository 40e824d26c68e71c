// Sizes, formats and configuration defaults shared by the lane and the top.
package aeq_pkg;

  // SIZES
  localparam int TAPS = 4;                    // taps per polarization
  localparam int CENTRE_TAP = TAPS / 2;
  localparam int LANES = 4;
  localparam int HISTORY_BEATS = (TAPS - 1) / 2;  // earlier valid beats in the filter window

  // FORMATS
  localparam int SAMPLE_BITS = 6;             // LSB 2^-5
  localparam int TAP_BITS = 8;                // LSB 2^-6
  localparam int EMID_BITS = 10;              // LSB 2^-7
  localparam int SYMBOL_BITS = 8;             // LSB 2^-6
  localparam int WEIGHT_BITS = 8;             // broadcast W, LSB 2^-6
  localparam int ERROR_BITS = 12;             // epsilon, LSB 2^-10
  localparam int GE_BITS = 12;                // epsilon * E_mid, LSB 2^-10
  localparam int TERM_BITS = 13;              // sign-data term, LSB 2^-10
  localparam int GRAD_BITS = 14;              // pair sum, LSB 2^-10
  localparam int TAP_ACC_BITS = 20;           // LSB 2^-18
  localparam int TANH_BITS = 8;               // g, LSB 2^-7, largest code 64
  localparam int P_BITS = 18;                 // LSB 2^-12
  localparam int H_BITS = 20;                 // LSB 2^-12
  localparam int D_BITS = 21;                 // unsigned, LSB 2^-12
  localparam int RECIP_BITS = 18;             // unsigned, LSB 2^-16
  localparam int K_BITS = 18;                 // LSB 2^-14
  localparam int E_BITS = 14;                 // LSB 2^-10
  localparam int W_ACC_BITS = 16;             // LSB 2^-14

  // BUS WIDTHS
  localparam int LANE_SMP_BITS = 48;
  localparam int LANE_SYM_BITS = 32;
  localparam int TAP_BUS_BITS = 32 * TAPS;
  localparam int GRAD_BUS_BITS = 4 * TAPS * GRAD_BITS;
  localparam int MTX_BUS_BITS = 64;
  localparam int NPCA_BUS_BITS = 72;
  localparam int RING_BITS = 16;

  // CONSTANTS
  localparam int CMA_RADIUS_Q14 = 16384;      // R = 1.0 at LSB 2^-14
  localparam int P_DELTA = 4096;              // delta = 1.0 at LSB 2^-12
  localparam int LOCK_GOOD_RUN = 64;
  localparam int LOCK_BAD_RUN = 16;
  localparam int LOCK_LEVEL_MIN = 32;         // abs(I) + abs(Q) of each output, E_out codes
  localparam int LOCK_BLOCK_UPDATES = 256;    // updates per decision check while locked
  localparam int LOCK_SUM_BITS = 11;          // decision sum S, I and Q
  localparam int RESTORE_GRAD_HOLD = 8;       // clk_div2 cycles of ignored gradients after a restore
  localparam int UPDATE_INTERVAL_MIN = 8;

  // CONFIGURATION DEFAULTS
  localparam logic [3:0] MU_SHIFT_DEFAULT = 4'd10;
  localparam logic [3:0] LAMBDA_SHIFT_DEFAULT = 4'd3;
  localparam logic [3:0] UPDATE_INTERVAL_DEFAULT = 4'd8;
  localparam logic [15:0] LOCK_THRESHOLD_DEFAULT = 16'd24;

  // RING
  localparam logic [1:0] FRAME_READ = 2'd0;
  localparam logic [1:0] FRAME_WRITE = 2'd1;
  localparam logic [1:0] FRAME_RESPONSE = 2'd2;
  localparam logic [1:0] FRAME_ERROR = 2'd3;
  localparam logic [15:0] BLOCK_ID = 16'hAE00 | 16'(TAPS);
  localparam logic [15:0] LANE_ID_BASE = 16'hA100;

  // LOCK STATES
  localparam logic [1:0] LOCK_ACQUIRE = 2'd0;
  localparam logic [1:0] LOCK_LOCKED = 2'd1;
  localparam logic [1:0] LOCK_LOST = 2'd2;

  // SCAN
  localparam int LANE_SCAN_CHAINS = 6;
  localparam int TOP_OWN_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
