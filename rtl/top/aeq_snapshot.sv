// Tap and matrix snapshots, restore and acquire requests from the core side to the divided clocks.
module aeq_snapshot
  import aeq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_div2,
  input  logic                    rst_div2_n,
  input  logic                    clk_div4,
  input  logic                    rst_div4_n,
  input  logic                    sram_enable,
  input  logic [31:0]             time_count,

  // Core side. The index and read selection must stay stable while busy.
  input  logic                    restore_start,
  input  logic                    acquire_start,
  input  logic                    snapshot_start,
  input  logic                    read_start,
  input  logic                    read_matrix,      // 0 tap snapshot, 1 matrix snapshot
  input  logic [3:0]              read_word,
  input  logic [5:0]              snapshot_index,
  output logic                    busy,
  output logic [15:0]             read_data,
  output logic [5:0]              pointer,

  // clk_div2 side
  input  logic [TAP_BUS_BITS-1:0] tap_data,
  output logic                    restore_load,
  output logic [TAP_BUS_BITS-1:0] restore_taps,

  // clk_div4 side
  input  logic [MTX_BUS_BITS-1:0] mtx_data,
  output logic                    restore,
  output logic                    acquire,
  output logic [MTX_BUS_BITS-1:0] restore_matrix
);

  localparam int TAP_WORD_BITS = 256;
  localparam int MATRIX_WORD_BITS = 64;

  // Requests toggle on clk_core and each divided side copies the toggle into its acknowledge when done.
  logic        restore_toggle;
  logic        acquire_toggle;
  logic        snapshot_toggle;
  logic        tap_read_toggle;
  logic        matrix_read_toggle;
  logic [5:0]  snapshot_address;
  logic [31:0] snapshot_stamp;

  logic        tap_restore_acknowledge;
  logic        tap_snapshot_acknowledge;
  logic        tap_read_acknowledge;
  logic        matrix_restore_acknowledge;
  logic        matrix_snapshot_acknowledge;
  logic        matrix_read_acknowledge;
  logic        acquire_acknowledge;

  // CORE SIDE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      restore_toggle <= 1'b0;
      acquire_toggle <= 1'b0;
      snapshot_toggle <= 1'b0;
      tap_read_toggle <= 1'b0;
      matrix_read_toggle <= 1'b0;
      snapshot_address <= '0;
      snapshot_stamp <= '0;
      pointer <= '0;
    end else begin
      if (restore_start) begin
        restore_toggle <= !restore_toggle;
      end
      if (acquire_start) begin
        acquire_toggle <= !acquire_toggle;
      end
      if (snapshot_start) begin
        snapshot_toggle <= !snapshot_toggle;
        snapshot_address <= pointer;
        snapshot_stamp <= time_count;
        pointer <= pointer + 6'd1;
      end
      if (read_start && !read_matrix) begin
        tap_read_toggle <= !tap_read_toggle;
      end
      if (read_start && read_matrix) begin
        matrix_read_toggle <= !matrix_read_toggle;
      end
    end
  end

  assign busy = (restore_toggle != tap_restore_acknowledge)
             || (restore_toggle != matrix_restore_acknowledge)
             || (acquire_toggle != acquire_acknowledge)
             || (snapshot_toggle != tap_snapshot_acknowledge)
             || (snapshot_toggle != matrix_snapshot_acknowledge)
             || (tap_read_toggle != tap_read_acknowledge)
             || (matrix_read_toggle != matrix_read_acknowledge);

  // TAP SNAPSHOT PORT
  // Pending requests are masked by the core reset. It falls one clk_core edge before the toggles clear,
  // and a divided side must not act on a toggle that a reset has just changed.
  logic                     tap_restore_pending;
  logic                     tap_snapshot_pending;
  logic                     tap_read_pending;
  logic                     tap_restore_result;
  logic                     tap_read_result;
  logic                     tap_port_free;
  logic                     tap_access_restore;
  logic                     tap_access_snapshot;
  logic                     tap_access_read;
  logic                     tap_chip_enable;
  logic [5:0]               tap_address;
  logic [TAP_WORD_BITS-1:0] tap_write_word;
  logic [TAP_WORD_BITS-1:0] tap_read_word;
  logic [15:0]              tap_read_data;

  assign tap_restore_pending = rst_core_n && (restore_toggle != tap_restore_acknowledge);
  assign tap_snapshot_pending = rst_core_n && (snapshot_toggle != tap_snapshot_acknowledge);
  assign tap_read_pending = rst_core_n && (tap_read_toggle != tap_read_acknowledge);

  // A restore blocks the port in the cycle of its load. A snapshot in the same command then stores the restored taps.
  assign tap_port_free = !tap_restore_result && !tap_read_result;
  assign tap_access_restore = tap_port_free && tap_restore_pending;
  assign tap_access_snapshot = tap_port_free && !tap_restore_pending && tap_snapshot_pending;
  assign tap_access_read = tap_port_free && !tap_restore_pending && !tap_snapshot_pending && tap_read_pending;

  assign tap_chip_enable = tap_access_restore || tap_access_snapshot || tap_access_read;
  assign tap_address = tap_access_snapshot ? snapshot_address : snapshot_index;

  always_comb begin
    tap_write_word = '0;
    tap_write_word[TAP_BUS_BITS-1:0] = tap_data;
    tap_write_word[TAP_WORD_BITS-1 -: 32] = snapshot_stamp;
  end

  aeq_sram_tap_snapshot u_tap_sram (
    .clock        (clk_div2),
    .sram_enable  (sram_enable),
    .chip_enable  (tap_chip_enable),
    .write_enable (tap_access_snapshot),
    .address      (tap_address),
    .write_data   (tap_write_word),
    .read_data    (tap_read_word)
  );

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      tap_restore_result <= 1'b0;
      tap_read_result <= 1'b0;
      tap_restore_acknowledge <= 1'b0;
      tap_snapshot_acknowledge <= 1'b0;
      tap_read_acknowledge <= 1'b0;
    end else begin
      tap_restore_result <= tap_access_restore;
      tap_read_result <= tap_access_read;
      if (tap_restore_result) begin
        tap_restore_acknowledge <= restore_toggle;
      end
      if (tap_access_snapshot) begin
        tap_snapshot_acknowledge <= snapshot_toggle;
      end
      if (tap_read_result) begin
        tap_read_acknowledge <= tap_read_toggle;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (tap_read_result) begin
      tap_read_data <= tap_read_word[16*read_word +: 16];
    end
  end

  assign restore_load = tap_restore_result;
  assign restore_taps = tap_read_word[TAP_BUS_BITS-1:0];

  // MATRIX SNAPSHOT PORT
  // A snapshot takes two cycles: W at address 2k, then the time stamp at 2k+1.
  logic                        matrix_restore_pending;
  logic                        matrix_snapshot_pending;
  logic                        matrix_read_pending;
  logic                        acquire_pending;
  logic                        matrix_restore_result;
  logic                        matrix_read_result;
  logic                        matrix_second_word;
  logic                        matrix_port_free;
  logic                        matrix_access_restore;
  logic                        matrix_access_snapshot;
  logic                        matrix_access_read;
  logic                        matrix_chip_enable;
  logic [6:0]                  matrix_address;
  logic [MATRIX_WORD_BITS-1:0] matrix_write_word;
  logic [MATRIX_WORD_BITS-1:0] matrix_read_word;
  logic [15:0]                 matrix_read_data;

  assign matrix_restore_pending = rst_core_n && (restore_toggle != matrix_restore_acknowledge);
  assign matrix_snapshot_pending = rst_core_n && (snapshot_toggle != matrix_snapshot_acknowledge);
  assign matrix_read_pending = rst_core_n && (matrix_read_toggle != matrix_read_acknowledge);
  assign acquire_pending = rst_core_n && (acquire_toggle != acquire_acknowledge);

  assign matrix_port_free = !matrix_restore_result && !matrix_read_result;
  assign matrix_access_restore = matrix_port_free && matrix_restore_pending;
  assign matrix_access_snapshot = matrix_port_free && !matrix_restore_pending && matrix_snapshot_pending;
  assign matrix_access_read = matrix_port_free && !matrix_restore_pending && !matrix_snapshot_pending && matrix_read_pending;

  always_comb begin
    if (matrix_access_snapshot) begin
      matrix_address = {snapshot_address, matrix_second_word};
    end else if (matrix_access_read) begin
      matrix_address = {snapshot_index, read_word[2]};
    end else begin
      matrix_address = {snapshot_index, 1'b0};
    end
  end

  assign matrix_chip_enable = matrix_access_restore || matrix_access_snapshot || matrix_access_read;
  assign matrix_write_word = matrix_second_word ? {32'b0, snapshot_stamp} : mtx_data;

  aeq_sram_matrix_snapshot u_matrix_sram (
    .clock        (clk_div4),
    .sram_enable  (sram_enable),
    .chip_enable  (matrix_chip_enable),
    .write_enable (matrix_access_snapshot),
    .address      (matrix_address),
    .write_data   (matrix_write_word),
    .read_data    (matrix_read_word)
  );

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      matrix_restore_result <= 1'b0;
      matrix_read_result <= 1'b0;
      matrix_second_word <= 1'b0;
      matrix_restore_acknowledge <= 1'b0;
      matrix_snapshot_acknowledge <= 1'b0;
      matrix_read_acknowledge <= 1'b0;
    end else begin
      matrix_restore_result <= matrix_access_restore;
      matrix_read_result <= matrix_access_read;
      if (matrix_access_snapshot) begin
        matrix_second_word <= !matrix_second_word;
      end
      if (matrix_restore_result) begin
        matrix_restore_acknowledge <= restore_toggle;
      end
      if (matrix_access_snapshot && matrix_second_word) begin
        matrix_snapshot_acknowledge <= snapshot_toggle;
      end
      if (matrix_read_result) begin
        matrix_read_acknowledge <= matrix_read_toggle;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (matrix_read_result) begin
      matrix_read_data <= matrix_read_word[16*read_word[1:0] +: 16];
    end
  end

  // The RLS takes W straight from the SRAM output, which is valid only in the cycle after the read.
  assign restore = matrix_restore_result;
  assign restore_matrix = matrix_read_word;

  // ACQUIRE
  // The acquire command waits for a restore of the same command, which acts first.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      acquire <= 1'b0;
      acquire_acknowledge <= 1'b0;
    end else begin
      acquire <= acquire_pending && !matrix_restore_pending;
      if (acquire_pending && !matrix_restore_pending) begin
        acquire_acknowledge <= acquire_toggle;
      end
    end
  end

  // READ DATA
  assign read_data = read_matrix ? matrix_read_data : tap_read_data;

endmodule
