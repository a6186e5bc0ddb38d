// ============================================================================
// counters.sv    event counters and their snapshot
// ============================================================================

module counters
  import raid_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    presetn_core,
  input  logic                    scan_en,

  // events
  input  logic                    event_request,
  input  logic [2:0]              event_children,
  input  logic [1:0]              event_drive_cpl,
  input  logic                    event_host_cpl,
  input  logic                    event_lock_acquire,
  input  logic                    event_lock_wait,
  input  logic                    event_lock_handover,
  input  logic                    event_lock_release,
  input  logic                    event_crosses_stripe,
  input  logic                    event_bad_volume,
  input  logic                    event_bad_request,
  input  logic [1:0]              event_member_error,
  input  logic [1:0]              event_stale_cpl,
  input  logic [1:0]              event_free_tag_cpl,
  input  logic                    event_tag_reuse,
  input  logic                    event_map_commit,

  // snapshot
  input  logic                    snapshot,
  output logic [EVENTS-1:0][31:0] snapshot_count
);

  // ==========================================================================
  // Event register
  // ==========================================================================

  logic [EVENTS-1:0][2:0] event_amount;
  logic [EVENTS-1:0][2:0] increment;

  always_comb begin
    event_amount                       = '0;
    event_amount[EVENT_REQUESTS]       = {2'd0, event_request};
    event_amount[EVENT_CHILDREN]       = event_children;
    event_amount[EVENT_DRIVE_CPL]      = {1'b0, event_drive_cpl};
    event_amount[EVENT_HOST_CPL]       = {2'd0, event_host_cpl};
    event_amount[EVENT_LOCK_ACQUIRES]  = {2'd0, event_lock_acquire};
    event_amount[EVENT_LOCK_WAITS]     = {2'd0, event_lock_wait};
    event_amount[EVENT_LOCK_HANDOVERS] = {2'd0, event_lock_handover};
    event_amount[EVENT_LOCK_RELEASES]  = {2'd0, event_lock_release};
    event_amount[EVENT_CROSSES_STRIPE] = {2'd0, event_crosses_stripe};
    event_amount[EVENT_BAD_VOLUME]     = {2'd0, event_bad_volume};
    event_amount[EVENT_BAD_REQUEST]    = {2'd0, event_bad_request};
    event_amount[EVENT_MEMBER_ERRORS]  = {1'b0, event_member_error};
    event_amount[EVENT_STALE_CPL]      = {1'b0, event_stale_cpl};
    event_amount[EVENT_FREE_TAG_CPL]   = {1'b0, event_free_tag_cpl};
    event_amount[EVENT_TAG_REUSE]      = {2'd0, event_tag_reuse};
    event_amount[EVENT_MAP_COMMITS]    = {2'd0, event_map_commit};
  end

  // The events come from every unit, some late in the cycle, so they are
  // registered before the 32-bit adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= event_amount;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [EVENTS-1:0][31:0] count;

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[i] != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {29'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The APB side reads these words directly between commands. They are
  // cleared by the APB reset only, so a core reset never moves them under
  // a read in progress.
  always_ff @(posedge snapshot_clk or negedge presetn_core) begin
    if (!presetn_core) begin
      snapshot_count <= '0;
    end else begin
      snapshot_count <= count;
    end
  end

endmodule
