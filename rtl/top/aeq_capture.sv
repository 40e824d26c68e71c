// Rolling capture of the lanes' input and output beats in three 256x128 SRAMs.
module aeq_capture
  import aeq_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           sram_enable,
  input  logic [LANES*LANE_SMP_BITS-1:0] cap_smp_data,
  input  logic                           cap_smp_valid,
  input  logic [LANES*LANE_SYM_BITS-1:0] cap_sym_data,
  input  logic                           cap_sym_valid,
  input  logic [1:0]                     lock_state,
  input  logic [31:0]                    time_count,
  input  logic                           freeze,
  input  logic                           read_strobe,      // only while frozen
  input  logic [7:0]                     read_address,
  input  logic [4:0]                     read_word,        // 16-bit word of the 384-bit capture word
  output logic [15:0]                    read_data,        // the cycle after read_strobe
  output logic [7:0]                     pointer
);

  localparam int MACROS = 3;
  localparam int MACRO_BITS = 128;

  logic                           started;
  logic                           stamp_live;
  logic [31:0]                    stamp_delayed;
  logic                           word_live;
  logic [31:0]                    word_stamp;
  logic [LANES*LANE_SMP_BITS-1:0] word_smp_data;
  logic [LANES*LANE_SYM_BITS-1:0] word_sym_data;
  logic                           word_smp_valid;
  logic                           word_sym_valid;
  logic [1:0]                     word_lock_state;
  logic [MACROS*MACRO_BITS-1:0]   capture_word;
  logic                           write_now;
  logic [MACROS-1:0]              chip_enable;
  logic [7:0]                     macro_address;
  logic [MACRO_BITS-1:0]          macro_read_data [MACROS];
  logic [MACRO_BITS-1:0]          selected_macro_data;

  // TIME STAMP ALIGNMENT
  // The lanes' copies show the beat sampled at edge T after edge T+1 and the capture register takes them on
  // edge T+2, which is why the stamp passes two registers. Words with a stamp below 1 are never written.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      stamp_live <= 1'b0;
      word_live <= 1'b0;
    end else begin
      started <= 1'b1;
      stamp_live <= started;
      word_live <= stamp_live;
    end
  end

  always_ff @(posedge clk_core) begin
    stamp_delayed <= time_count;
    word_stamp <= stamp_delayed;
  end

  // CAPTURE REGISTER
  always_ff @(posedge clk_core) begin
    word_smp_data <= cap_smp_data;
    word_sym_data <= cap_sym_data;
    word_smp_valid <= cap_smp_valid;
    word_sym_valid <= cap_sym_valid;
    word_lock_state <= lock_state;
  end

  assign capture_word = {word_stamp, 28'b0, word_lock_state, word_sym_valid, word_smp_valid, word_sym_data, word_smp_data};

  // POINTER
  assign write_now = word_live && !freeze;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pointer <= '0;
    end else if (write_now) begin
      pointer <= pointer + 8'd1;
    end
  end

  // SRAMS
  // The address follows the freeze bit alone because ring reads are refused unless capture is frozen.
  assign macro_address = freeze ? read_address : pointer;

  // Every SRAM takes each write, and a read enables only the SRAM that holds the selected word.
  for (genvar m = 0; m < MACROS; m++) begin : g_enable
    assign chip_enable[m] = write_now || (read_strobe && read_word[4:3] == 2'(m));
  end

  aeq_sram_capture u_sram_0 (
    .clock        (clk_core),
    .sram_enable  (sram_enable),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_now),
    .address      (macro_address),
    .write_data   (capture_word[0*MACRO_BITS +: MACRO_BITS]),
    .read_data    (macro_read_data[0])
  );

  aeq_sram_capture u_sram_1 (
    .clock        (clk_core),
    .sram_enable  (sram_enable),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_now),
    .address      (macro_address),
    .write_data   (capture_word[1*MACRO_BITS +: MACRO_BITS]),
    .read_data    (macro_read_data[1])
  );

  aeq_sram_capture u_sram_2 (
    .clock        (clk_core),
    .sram_enable  (sram_enable),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_now),
    .address      (macro_address),
    .write_data   (capture_word[2*MACRO_BITS +: MACRO_BITS]),
    .read_data    (macro_read_data[2])
  );

  // READ SELECT
  always_comb begin
    case (read_word[4:3])
      2'd0: selected_macro_data = macro_read_data[0];
      2'd1: selected_macro_data = macro_read_data[1];
      default: selected_macro_data = macro_read_data[2];
    endcase
  end

  assign read_data = selected_macro_data[16*read_word[2:0] +: 16];

endmodule
