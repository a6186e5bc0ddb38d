// ============================================================================
// cmd_channel.sv    APB-to-core command handshake
// ============================================================================

module cmd_channel
  import raid_pkg::*;
(
  // APB end
  input  logic         pclk,
  input  logic         presetn_sync,
  input  logic         command_start,
  input  logic         command_snapshot,
  input  logic         command_write,
  input  logic [7:0]   command_index,
  input  logic [127:0] stage,
  output logic         command_done,
  output logic         command_failed,
  output logic         core_words_stable,
  output logic         core_ready_sync,
  output logic [1:0]   status_generation,

  // core end
  input  logic         clk,
  input  logic         rst_n,
  input  logic         presetn_core,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic [1:0]   generation,
  output logic         map_cmd_valid,
  output map_command_t map_cmd,
  input  logic         map_rsp_valid,
  input  map_entry_t   map_rsp_entry,
  output logic         snapshot,
  output logic         event_map_commit,
  output logic [127:0] readback
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_ready;
  logic generation_stable;
  logic generation_stable_sync;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // These two keep running through an APB reset, so that an access in the
  // first cycle after it sees the true core state. Their source flops are
  // cleared by the core reset, which settles them before either reset ends.
  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_2ff u_generation_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (generation_stable),
    .q     (generation_stable_sync)
  );

  // ==========================================================================
  // APB end
  // ==========================================================================

  logic         pending;
  logic         command_clk;
  logic         held_snapshot;
  map_command_t held_command;

  // Command copy, held until the next command. It has no reset, so an APB
  // reset that clears the staging registers cannot tear a command the core
  // end has already begun to take.
  clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_snapshot       <= command_snapshot;
    held_command.write  <= command_write;
    held_command.index  <= command_index;
    held_command.entry  <= stage;
  end

  // four-phase request
  // The request rises only once the previous acknowledge has dropped, and
  // falls with the acknowledge seen or when the core leaves the ready state.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (!core_ready_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (command_start) begin
      pending <= 1'b1;
    end else if (pending && request && acknowledge_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (pending && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  assign command_done   = pending && request && acknowledge_sync && core_ready_sync;
  assign command_failed = pending && !core_ready_sync;

  // Read-back and snapshot words change only between the rise of a request
  // and its acknowledge, so they are read outside that window.
  assign core_words_stable = !pending || acknowledge_sync;

  // reset generation for STATUS
  logic [1:0] generation_held;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      generation_held <= 2'd0;
    end else if (generation_stable_sync) begin
      generation_held <= generation;
    end
  end

  assign status_generation = generation_stable_sync ? generation : generation_held;

  // ==========================================================================
  // Core end
  // ==========================================================================

  logic core_started;
  logic core_settled;

  // The generation steps on the first edge after the core reset is released,
  // or on the second where its synchroniser resolves the release one edge
  // later. The STATUS qualifier rises on the third.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready        <= 1'b0;
      core_started      <= 1'b0;
      core_settled      <= 1'b0;
      generation_stable <= 1'b0;
    end else begin
      core_ready        <= init_done;
      core_started      <= 1'b1;
      core_settled      <= core_started;
      generation_stable <= core_settled;
    end
  end

  logic start;
  logic map_waiting;

  assign start            = request_sync && !acknowledge && !map_waiting && core_ready;
  assign map_cmd_valid    = start && !held_snapshot;
  assign snapshot         = start && held_snapshot;
  assign event_map_commit = map_cmd_valid && held_command.write;
  assign map_cmd          = held_command;

  // An APB reset does not clear this end. The request it drops is seen as
  // the normal return to zero, so a command already taken is finished whole
  // and no command is taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else if (map_cmd_valid) begin
      map_waiting <= 1'b1;
    end else if (snapshot) begin
      acknowledge <= 1'b1;
    end else if (map_waiting && map_rsp_valid) begin
      map_waiting <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // read-back capture
  logic readback_load;
  logic readback_clk;

  assign readback_load = map_waiting && map_rsp_valid && !held_command.write;

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge presetn_core) begin
    if (!presetn_core) begin
      readback <= '0;
    end else begin
      readback <= map_rsp_entry;
    end
  end

endmodule
