// ============================================================================
// cpl_ingress.sv    drive completion ports and bank queues
// ============================================================================

module cpl_ingress
  import raid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic [1:0]       generation,

  // drive completions
  input  logic             dcpl0_valid,
  output logic             dcpl0_ready,
  input  logic [63:0]      dcpl0_data,
  input  logic             dcpl1_valid,
  output logic             dcpl1_ready,
  input  logic [63:0]      dcpl1_data,

  // bank queue heads: context address tag[9:2], decrement by two, failed bits
  output logic [3:0]       queue_valid,
  output logic [3:0][7:0]  queue_address,
  output logic [3:0]       queue_pair,
  output logic [3:0][7:0]  queue_mask,
  input  logic [3:0]       queue_pop,

  // events
  output logic [1:0]       event_drive_cpl,
  output logic [1:0]       event_stale_cpl,
  output logic [1:0]       event_member_error
);

  localparam int PORTS       = 2;
  localparam int BANKS       = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int ENTRY_BITS  = 17;

  typedef struct packed {
    logic [7:0] address;
    logic       pair;
    logic [7:0] mask;
  } queue_entry_t;

  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0]       port_ready;
  drive_cpl_t [PORTS-1:0] port_data;

  assign port_valid = {dcpl1_valid, dcpl0_valid};
  assign port_data  = {drive_cpl_t'(dcpl1_data), drive_cpl_t'(dcpl0_data)};

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [PORTS-1:0] capture_valid;
  logic [9:0]       capture_tag        [PORTS];
  logic [2:0]       capture_member     [PORTS];
  logic [3:0]       capture_status     [PORTS];
  logic [1:0]       capture_generation [PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= port_valid & port_ready;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_capture
    logic       capture_clk;
    logic [9:0] tag;
    logic [2:0] member;
    logic [3:0] status;
    logic [1:0] completion_generation;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[port] && port_ready[port]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      tag                   <= port_data[port].tag;
      member                <= port_data[port].member;
      status                <= port_data[port].status;
      completion_generation <= port_data[port].generation;
    end

    assign capture_tag[port]        = tag;
    assign capture_member[port]     = member;
    assign capture_status[port]     = status;
    assign capture_generation[port] = completion_generation;
  end

  // ==========================================================================
  // Generation check and same-tag merge
  // ==========================================================================

  logic [PORTS-1:0] live;
  logic [PORTS-1:0] stale;
  logic [PORTS-1:0] failed;
  logic [7:0]       member_bit [PORTS];
  logic             same_tag;
  queue_entry_t     merged_first;
  queue_entry_t     merged_second;

  for (genvar port = 0; port < PORTS; port++) begin : g_check
    assign live[port]       = capture_valid[port] && (capture_generation[port] == generation);
    assign stale[port]      = capture_valid[port] && (capture_generation[port] != generation);
    assign failed[port]     = live[port] && (capture_status[port] != 4'd0);
    assign member_bit[port] = failed[port] ? (8'd1 << capture_member[port]) : 8'd0;
  end

  // Two completions of one tag become one decrement by two on port 0's slot.
  assign same_tag = live[0] && live[1] && (capture_tag[0] == capture_tag[1]);

  assign merged_first.address  = capture_tag[0][9:2];
  assign merged_first.pair     = same_tag;
  assign merged_first.mask     = member_bit[0] | (same_tag ? member_bit[1] : 8'd0);

  assign merged_second.address = capture_tag[1][9:2];
  assign merged_second.pair    = 1'b0;
  assign merged_second.mask    = member_bit[1];

  // ==========================================================================
  // Checked registers
  // ==========================================================================

  // The queues sit by the parent banks, far from the ports, so the checked
  // completions are registered before they are written.
  queue_entry_t first_entry;
  queue_entry_t second_entry;
  logic [1:0]   first_bank;
  logic [1:0]   second_bank;
  logic         first_write;
  logic         second_write;
  logic         checked_clk;

  clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (|capture_valid),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always_ff @(posedge checked_clk) begin
    first_entry  <= merged_first;
    second_entry <= merged_second;
    first_bank   <= capture_tag[0][1:0];
    second_bank  <= capture_tag[1][1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_write        <= 1'b0;
      second_write       <= 1'b0;
      event_drive_cpl    <= '0;
      event_stale_cpl    <= '0;
      event_member_error <= '0;
    end else begin
      first_write        <= live[0];
      second_write       <= live[1] && !same_tag;
      event_drive_cpl    <= 2'(capture_valid[0]) + 2'(capture_valid[1]);
      event_stale_cpl    <= 2'(stale[0]) + 2'(stale[1]);
      event_member_error <= 2'(failed[0]) + 2'(failed[1]);
    end
  end

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  logic [BANKS-1:0] bank_first;
  logic [BANKS-1:0] bank_second;
  logic [$clog2(QUEUE_DEPTH):0] bank_count [BANKS];
  logic [BANKS-1:0] bank_room;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    queue_entry_t head;
    logic [4:0]   level;
    logic [1:0]   hit;
    logic [1:0]   captured;

    assign bank_first[bank]  = first_write && (first_bank == 2'(bank));
    assign bank_second[bank] = second_write && (second_bank == 2'(bank));

    cpl_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_first  (bank_first[bank]),
      .first_data   (first_entry),
      .write_second (bank_second[bank]),
      .second_data  (second_entry),
      .pop          (queue_pop[bank]),
      .head_valid   (queue_valid[bank]),
      .head_data    (head),
      .count        (bank_count[bank])
    );

    assign queue_address[bank] = head.address;
    assign queue_pair[bank]    = head.pair;
    assign queue_mask[bank]    = head.mask;

    // Ready is a flop, so the queue must also hold the completions in the
    // capture registers, those taken in this cycle and two more in the cycle
    // that the new ready governs. The
    // level is known early and the port data late, so the level is compared
    // for each number taken and the port data only selects.

    // Completions in the capture registers count whether live or stale.
    assign captured[0] = capture_valid[0] && (capture_tag[0][1:0] == 2'(bank));
    assign captured[1] = capture_valid[1] && (capture_tag[1][1:0] == 2'(bank));
    assign level  = 5'(bank_count[bank]) + 5'(bank_first[bank]) + 5'(bank_second[bank])
                  + 5'(captured[0]) + 5'(captured[1]) - 5'(queue_pop[bank]);
    assign hit[0] = port_valid[0] && port_ready[0] && (port_data[0].tag[1:0] == 2'(bank));
    assign hit[1] = port_valid[1] && port_ready[1] && (port_data[1].tag[1:0] == 2'(bank));

    assign bank_room[bank] = (level <= 5'(QUEUE_DEPTH - 4))
                          || ((level <= 5'(QUEUE_DEPTH - 3)) && !(hit[0] && hit[1]))
                          || ((level <= 5'(QUEUE_DEPTH - 2)) && !hit[0] && !hit[1]);
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= '0;
    end else begin
      port_ready <= {PORTS{accept_enable && (&bank_room)}};
    end
  end

  assign dcpl0_ready = port_ready[0];
  assign dcpl1_ready = port_ready[1];

endmodule
