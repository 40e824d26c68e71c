// Core reset sequencer that clears the divider and releases on a clk_div4 edge.
module aeq_reset_control (
  input  logic clk_core,               // the clk_core tree, after the hub gate
  input  logic core_sync_n,            // from the core reset synchronizer
  output logic counter_clear,
  output logic [1:0] lane_phase,       // the divider count two edges ahead, for the lanes' clock roots
  output logic reset_level_n           // 0 = domains in reset
);

  localparam int RELEASE_EDGES = 14;   // with the synchronizer, 16 edges from the pin
  localparam int RELEASE_CLEAR = 2;    // the release count at which every reset clears the lead

  logic [5:0] entry_history;           // bit k: reset seen k + 1 edges ago
  logic       lead_entry;
  logic       lead_clear;
  logic [1:0] clear_delay;
  logic [1:0] phase_count;             // copy of the divider count
  logic [3:0] release_count;
  logic       release_slot;

  // RESET ENTRY
  always_ff @(posedge clk_core) begin
    entry_history <= {entry_history[4:0], !core_sync_n};
  end

  // LEAD COUNT
  // The lanes' clock roots take the divider phase through two registers of their own (a capture on the lane's tree and
  // the enables at its root), so the count they are sent runs two edges ahead of the divider. It is a register on this
  // tree that counts the same edges from a clear two edges earlier than the divider's; the divider then takes that
  // clear through two registers. The lead is cleared on the 6th edge of the reset, so that the divider still loads 0 on
  // the 8th, when every domain holds its reset.
  assign lead_entry = (&entry_history[4:0]) && !entry_history[5];

  // While the reset lasts, the lead is also cleared whenever it stands at 3. That changes nothing once it agrees with
  // the divider, and it brings them together after a power-up in which the entry history never gives the 6th edge.
  // A reset too short for either (one or two pin edges leave the synchronizer output low on three sequencer edges) is
  // caught by the release count: every reset passes the edge on which it reads RELEASE_CLEAR, and the divider then
  // loads 0 two edges later, well before the release. After power-up or scan, clears close together can hold clk_div4
  // until after this one, so that domain may take its reset later, but a clear never gives it a short cycle.
  assign lead_clear = (!core_sync_n && (lead_entry || lane_phase == 2'd3)) || release_count == 4'(RELEASE_CLEAR);

  // Keep the clear in the else branch, as in the divider: from an unknown clear it still loads 0.
  always_ff @(posedge clk_core) begin
    if (!lead_clear) begin
      lane_phase <= lane_phase + 2'd1;
    end else begin
      lane_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    clear_delay <= {clear_delay[0], lead_clear};
  end

  assign counter_clear = clear_delay[1];

  // DIVIDER COPY
  // The divider counter is clocked at the hub's root, some 400 ps ahead of this tree, so nothing here reads it. The copy
  // counts the same edges from the same clear, in the same form, so that both load 0 from an unknown clear.
  always_ff @(posedge clk_core) begin
    if (!counter_clear) begin
      phase_count <= phase_count + 2'd1;
    end else begin
      phase_count <= 2'd0;
    end
  end

  // RESET RELEASE
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      release_count <= 4'd0;
    end else if (release_count != 4'(RELEASE_EDGES)) begin
      release_count <= release_count + 4'd1;
    end
  end

  // The level rises on the edge that brings the counter to 3, so the domain
  // registers release on the next edge, which is a clk_div4 rising edge
  assign release_slot = (release_count == 4'(RELEASE_EDGES)) && (phase_count == 2'd2);

  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      reset_level_n <= 1'b0;
    end else if (release_slot) begin
      reset_level_n <= 1'b1;
    end
  end

endmodule
