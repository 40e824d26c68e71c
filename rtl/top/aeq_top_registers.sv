// Registers of ring node 0 and the execution of its requests on clk_core.
module aeq_top_registers
  import aeq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // Ring node, core side
  input  logic                    core_request,
  input  logic                    core_write,
  input  logic [7:0]              core_address,
  input  logic [15:0]             core_write_data,
  output logic                    core_done,
  output logic                    core_error,
  output logic [15:0]             core_read_data,

  // Configuration
  output logic [3:0]              mu_shift,
  output logic [3:0]              lambda_shift,
  output logic [3:0]              update_interval,
  output logic [15:0]             lock_threshold,
  output logic                    capture_freeze,

  // Status and broadcast values
  input  logic [1:0]              lock_state,
  input  logic                    loss_of_lock,
  input  logic [TAP_BUS_BITS-1:0] tap_data,
  input  logic [MTX_BUS_BITS-1:0] mtx_data,

  // Capture buffer
  input  logic [7:0]              capture_pointer,
  output logic [7:0]              capture_address,
  output logic                    capture_read_strobe,
  output logic [4:0]              capture_read_word,
  input  logic [15:0]             capture_read_data,

  // Snapshots
  input  logic [5:0]              snapshot_pointer,
  output logic [5:0]              snapshot_index,
  output logic                    restore_start,
  output logic                    acquire_start,
  output logic                    snapshot_start,
  output logic                    snapshot_read_start,
  output logic                    snapshot_read_matrix,
  output logic [3:0]              snapshot_read_word,
  input  logic                    snapshot_busy,
  input  logic [15:0]             snapshot_read_data
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_BLOCK_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_MU_SHIFT = 8'h03;
  localparam logic [7:0] ADDRESS_LAMBDA_SHIFT = 8'h04;
  localparam logic [7:0] ADDRESS_UPDATE_INTERVAL = 8'h05;
  localparam logic [7:0] ADDRESS_LOCK_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDRESS_CAPTURE_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_CAPTURE_POINTER = 8'h08;
  localparam logic [7:0] ADDRESS_CAPTURE_ADDRESS = 8'h09;
  localparam logic [7:0] ADDRESS_SNAPSHOT_POINTER = 8'h0A;
  localparam logic [7:0] ADDRESS_SNAPSHOT_INDEX = 8'h0B;
  localparam logic [7:0] ADDRESS_CAPTURE_DATA = 8'h10;
  localparam logic [7:0] ADDRESS_TAP_SNAPSHOT = 8'h30;
  localparam logic [7:0] ADDRESS_MATRIX_SNAPSHOT = 8'h40;
  localparam logic [7:0] ADDRESS_TAP_VALUE = 8'h50;
  localparam logic [7:0] ADDRESS_MATRIX_VALUE = 8'h60;

  localparam int CAPTURE_WORDS = 24;
  localparam int TAP_SNAPSHOT_WORDS = 16;
  localparam int MATRIX_SNAPSHOT_WORDS = 8;
  localparam int MATRIX_STORED_WORDS = 6;
  localparam int TAP_VALUE_WORDS = 2 * TAPS;
  localparam int MATRIX_VALUE_WORDS = 4;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE_READ,
    CAPTURE_RESULT,
    SNAPSHOT_WAIT
  } access_state_type;

  access_state_type state;
  logic             loss_previous;
  logic [7:0]       loss_count;
  logic [7:0]       capture_offset;
  logic [7:0]       tap_snapshot_offset;
  logic [7:0]       matrix_snapshot_offset;
  logic [7:0]       tap_value_offset;
  logic [7:0]       matrix_value_offset;
  logic             capture_data_hit;
  logic             tap_snapshot_hit;
  logic             matrix_snapshot_hit;
  logic             matrix_stored_hit;
  logic             tap_value_hit;
  logic             matrix_value_hit;
  logic             register_hit;
  logic [15:0]      register_value;
  logic             writable;
  logic             accept;
  logic             simple_read;
  logic             configuration_write;
  logic             command_write;
  logic             capture_read;
  logic             snapshot_read;

  // DECODE
  assign capture_offset = core_address - ADDRESS_CAPTURE_DATA;
  assign tap_snapshot_offset = core_address - ADDRESS_TAP_SNAPSHOT;
  assign matrix_snapshot_offset = core_address - ADDRESS_MATRIX_SNAPSHOT;
  assign tap_value_offset = core_address - ADDRESS_TAP_VALUE;
  assign matrix_value_offset = core_address - ADDRESS_MATRIX_VALUE;

  assign capture_data_hit = capture_offset < 8'(CAPTURE_WORDS);
  assign tap_snapshot_hit = tap_snapshot_offset < 8'(TAP_SNAPSHOT_WORDS);
  assign matrix_snapshot_hit = matrix_snapshot_offset < 8'(MATRIX_SNAPSHOT_WORDS);
  assign matrix_stored_hit = matrix_snapshot_offset < 8'(MATRIX_STORED_WORDS);
  assign tap_value_hit = tap_value_offset < 8'(TAP_VALUE_WORDS);
  assign matrix_value_hit = matrix_value_offset < 8'(MATRIX_VALUE_WORDS);

  always_comb begin
    register_hit = 1'b1;
    register_value = '0;
    case (core_address)
      ADDRESS_BLOCK_ID: register_value = BLOCK_ID;
      ADDRESS_COMMAND: register_value = '0;
      ADDRESS_STATUS: register_value = {loss_count, 5'b0, capture_freeze, lock_state};
      ADDRESS_MU_SHIFT: register_value = {12'b0, mu_shift};
      ADDRESS_LAMBDA_SHIFT: register_value = {12'b0, lambda_shift};
      ADDRESS_UPDATE_INTERVAL: register_value = {12'b0, update_interval};
      ADDRESS_LOCK_THRESHOLD: register_value = lock_threshold;
      ADDRESS_CAPTURE_CONTROL: register_value = {15'b0, capture_freeze};
      ADDRESS_CAPTURE_POINTER: register_value = {8'b0, capture_pointer};
      ADDRESS_CAPTURE_ADDRESS: register_value = {8'b0, capture_address};
      ADDRESS_SNAPSHOT_POINTER: register_value = {10'b0, snapshot_pointer};
      ADDRESS_SNAPSHOT_INDEX: register_value = {10'b0, snapshot_index};
      default: begin
        if (tap_value_hit) begin
          register_value = tap_data[16*tap_value_offset[3:0] +: 16];
        end else if (matrix_value_hit) begin
          register_value = mtx_data[16*matrix_value_offset[1:0] +: 16];
        end else if (matrix_snapshot_hit && !matrix_stored_hit) begin
          register_value = '0;
        end else begin
          register_hit = 1'b0;
        end
      end
    endcase
  end

  always_comb begin
    case (core_address)
      ADDRESS_MU_SHIFT: writable = 1'b1;
      ADDRESS_LAMBDA_SHIFT: writable = 1'b1;
      ADDRESS_UPDATE_INTERVAL: writable = 1'b1;
      ADDRESS_LOCK_THRESHOLD: writable = 1'b1;
      ADDRESS_CAPTURE_CONTROL: writable = 1'b1;
      ADDRESS_CAPTURE_ADDRESS: writable = 1'b1;
      ADDRESS_SNAPSHOT_INDEX: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  // REQUEST CLASSES
  // The node raises core_request for one cycle and holds address and data until core_done. A request
  // that falls in no class is answered with an error and has no effect.
  assign accept = (state == IDLE) && core_request;
  assign simple_read = accept && !core_write && register_hit;
  assign configuration_write = accept && core_write && writable;
  assign command_write = accept && core_write && (core_address == ADDRESS_COMMAND);
  assign capture_read = accept && !core_write && capture_data_hit && capture_freeze;
  assign snapshot_read = accept && !core_write && (tap_snapshot_hit || matrix_stored_hit);

  // COMMANDS AND SNAPSHOT READS
  assign restore_start = command_write && core_write_data[1];
  assign acquire_start = command_write && core_write_data[2];
  assign snapshot_start = command_write && core_write_data[0];
  assign snapshot_read_start = snapshot_read;
  assign snapshot_read_matrix = matrix_snapshot_hit;
  assign snapshot_read_word = matrix_snapshot_hit ? matrix_snapshot_offset[3:0] : tap_snapshot_offset[3:0];

  // CAPTURE READS
  assign capture_read_strobe = (state == CAPTURE_READ);
  assign capture_read_word = capture_offset[4:0];

  // CONFIGURATION
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mu_shift <= MU_SHIFT_DEFAULT;
      lambda_shift <= LAMBDA_SHIFT_DEFAULT;
      update_interval <= UPDATE_INTERVAL_DEFAULT;
      lock_threshold <= LOCK_THRESHOLD_DEFAULT;
      capture_freeze <= 1'b0;
      capture_address <= '0;
      snapshot_index <= '0;
    end else if (configuration_write) begin
      case (core_address)
        ADDRESS_MU_SHIFT: mu_shift <= core_write_data[3:0];
        ADDRESS_LAMBDA_SHIFT: lambda_shift <= (core_write_data[3:0] == 4'd0) ? 4'd1 : core_write_data[3:0];
        ADDRESS_UPDATE_INTERVAL: update_interval <= (core_write_data[3:0] < 4'(UPDATE_INTERVAL_MIN))
                                                    ? 4'(UPDATE_INTERVAL_MIN) : core_write_data[3:0];
        ADDRESS_LOCK_THRESHOLD: lock_threshold <= core_write_data;
        ADDRESS_CAPTURE_CONTROL: capture_freeze <= core_write_data[0];
        ADDRESS_CAPTURE_ADDRESS: capture_address <= core_write_data[7:0];
        ADDRESS_SNAPSHOT_INDEX: snapshot_index <= core_write_data[5:0];
        default: ;
      endcase
    end
  end

  // LOSS-OF-LOCK COUNT
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      loss_previous <= 1'b0;
      loss_count <= '0;
    end else begin
      loss_previous <= loss_of_lock;
      if (loss_of_lock && !loss_previous) begin
        loss_count <= loss_count + 8'd1;
      end
    end
  end

  // RESPONSE
  // The node answers a write with the data of its request. Writes and errors return 0 here.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= IDLE;
      core_done <= 1'b0;
      core_error <= 1'b0;
      core_read_data <= '0;
    end else begin
      core_done <= 1'b0;
      core_error <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            if (simple_read) begin
              core_done <= 1'b1;
              core_read_data <= register_value;
            end else if (configuration_write) begin
              core_done <= 1'b1;
              core_read_data <= '0;
            end else if (capture_read) begin
              state <= CAPTURE_READ;
            end else if (command_write || snapshot_read) begin
              state <= SNAPSHOT_WAIT;
            end else begin
              core_done <= 1'b1;
              core_error <= 1'b1;
              core_read_data <= '0;
            end
          end
        end
        CAPTURE_READ: begin
          state <= CAPTURE_RESULT;
        end
        CAPTURE_RESULT: begin
          state <= IDLE;
          core_done <= 1'b1;
          core_read_data <= capture_read_data;
        end
        default: begin
          if (!snapshot_busy) begin
            state <= IDLE;
            core_done <= 1'b1;
            core_read_data <= core_write ? '0 : snapshot_read_data;
          end
        end
      endcase
    end
  end

endmodule
