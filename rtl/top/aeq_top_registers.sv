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

  // Sources of a simple read, one bit each
  localparam int READ_BLOCK_ID = 0;
  localparam int READ_STATUS = 1;
  localparam int READ_MU_SHIFT = 2;
  localparam int READ_LAMBDA_SHIFT = 3;
  localparam int READ_UPDATE_INTERVAL = 4;
  localparam int READ_LOCK_THRESHOLD = 5;
  localparam int READ_CAPTURE_CONTROL = 6;
  localparam int READ_CAPTURE_POINTER = 7;
  localparam int READ_CAPTURE_ADDRESS = 8;
  localparam int READ_SNAPSHOT_POINTER = 9;
  localparam int READ_SNAPSHOT_INDEX = 10;
  localparam int READ_TAP_VALUE = 11;
  localparam int READ_MATRIX_VALUE = 12;
  localparam int READ_SOURCES = 13;

  access_state_type state;
  logic             loss_previous;
  logic [7:0]       loss_count;
  logic [1:0]       status_lock_state;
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
  logic [READ_SOURCES-1:0] read_source;
  logic             writable;

  // DECODED REQUEST
  logic             request_decoded;      // core_request, one cycle later
  logic             decoded_register_hit;
  logic             decoded_writable;
  logic             decoded_command;
  logic             decoded_capture_data;
  logic             decoded_snapshot_data;
  logic [READ_SOURCES-1:0] decoded_source;
  logic [3:0]       decoded_tap_word;
  logic [1:0]       decoded_matrix_word;

  logic [15:0]      register_value;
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
    read_source = '0;
    case (core_address)
      ADDRESS_BLOCK_ID: read_source[READ_BLOCK_ID] = 1'b1;
      ADDRESS_COMMAND: read_source = '0;
      ADDRESS_STATUS: read_source[READ_STATUS] = 1'b1;
      ADDRESS_MU_SHIFT: read_source[READ_MU_SHIFT] = 1'b1;
      ADDRESS_LAMBDA_SHIFT: read_source[READ_LAMBDA_SHIFT] = 1'b1;
      ADDRESS_UPDATE_INTERVAL: read_source[READ_UPDATE_INTERVAL] = 1'b1;
      ADDRESS_LOCK_THRESHOLD: read_source[READ_LOCK_THRESHOLD] = 1'b1;
      ADDRESS_CAPTURE_CONTROL: read_source[READ_CAPTURE_CONTROL] = 1'b1;
      ADDRESS_CAPTURE_POINTER: read_source[READ_CAPTURE_POINTER] = 1'b1;
      ADDRESS_CAPTURE_ADDRESS: read_source[READ_CAPTURE_ADDRESS] = 1'b1;
      ADDRESS_SNAPSHOT_POINTER: read_source[READ_SNAPSHOT_POINTER] = 1'b1;
      ADDRESS_SNAPSHOT_INDEX: read_source[READ_SNAPSHOT_INDEX] = 1'b1;
      default: begin
        if (tap_value_hit) begin
          read_source[READ_TAP_VALUE] = 1'b1;
        end else if (matrix_value_hit) begin
          read_source[READ_MATRIX_VALUE] = 1'b1;
        end else if (matrix_snapshot_hit && !matrix_stored_hit) begin
          read_source = '0;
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

  // The decode is registered on the cycle of core_request and the request is taken one cycle later, so
  // that the read multiplexer starts from registers. This holds because the address stays put until core_done.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_decoded <= 1'b0;
    end else begin
      request_decoded <= core_request;
    end
  end

  always_ff @(posedge clk_core) begin
    decoded_register_hit <= register_hit;
    decoded_writable <= writable;
    decoded_command <= core_address == ADDRESS_COMMAND;
    decoded_capture_data <= capture_data_hit;
    decoded_snapshot_data <= tap_snapshot_hit || matrix_stored_hit;
    decoded_source <= read_source;
    decoded_tap_word <= tap_value_offset[3:0];
    decoded_matrix_word <= matrix_value_offset[1:0];
  end

  // READ MULTIPLEXER
  assign register_value = ({16{decoded_source[READ_BLOCK_ID]}} & BLOCK_ID)
                        | ({16{decoded_source[READ_STATUS]}} & {loss_count, 5'b0, capture_freeze, status_lock_state})
                        | ({16{decoded_source[READ_MU_SHIFT]}} & {12'b0, mu_shift})
                        | ({16{decoded_source[READ_LAMBDA_SHIFT]}} & {12'b0, lambda_shift})
                        | ({16{decoded_source[READ_UPDATE_INTERVAL]}} & {12'b0, update_interval})
                        | ({16{decoded_source[READ_LOCK_THRESHOLD]}} & lock_threshold)
                        | ({16{decoded_source[READ_CAPTURE_CONTROL]}} & {15'b0, capture_freeze})
                        | ({16{decoded_source[READ_CAPTURE_POINTER]}} & {8'b0, capture_pointer})
                        | ({16{decoded_source[READ_CAPTURE_ADDRESS]}} & {8'b0, capture_address})
                        | ({16{decoded_source[READ_SNAPSHOT_POINTER]}} & {10'b0, snapshot_pointer})
                        | ({16{decoded_source[READ_SNAPSHOT_INDEX]}} & {10'b0, snapshot_index})
                        | ({16{decoded_source[READ_TAP_VALUE]}} & tap_data[16*decoded_tap_word +: 16])
                        | ({16{decoded_source[READ_MATRIX_VALUE]}} & mtx_data[16*decoded_matrix_word +: 16]);

  // REQUEST CLASSES
  // The node raises core_request for one cycle and holds address and data until core_done. A request
  // that falls in no class is answered with an error and has no effect.
  assign accept = (state == IDLE) && request_decoded;
  assign simple_read = accept && !core_write && decoded_register_hit;
  assign configuration_write = accept && core_write && decoded_writable;
  assign command_write = accept && core_write && decoded_command;
  assign capture_read = accept && !core_write && decoded_capture_data && capture_freeze;
  assign snapshot_read = accept && !core_write && decoded_snapshot_data;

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
  // The count takes the clk_div4 pulse on the clk_core edge after the one that writes the lock state, so STATUS reads a
  // copy of the state from that edge too, and both fields change together.
  always_ff @(posedge clk_core) begin
    status_lock_state <= lock_state;
  end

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
