// ============================================================================
// child_issue.sv    issue buffer and child command ports
// ============================================================================

module child_issue
  import raid_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sets from the lock stages
  input  logic         iss_valid,
  input  issue_set_t   iss_set,
  input  logic         iss_lock_holder,
  input  lock_handle_t iss_handle,
  output logic         iss_credit,
  input  logic [1:0]   generation,

  // parent context allocation
  output logic         alloc_valid,
  output alloc_t       alloc,

  // child ports
  output logic         cmd0_valid,
  input  logic         cmd0_ready,
  output child_cmd_t   cmd0_data,
  output logic         cmd1_valid,
  input  logic         cmd1_ready,
  output child_cmd_t   cmd1_data,
  output logic         cmd2_valid,
  input  logic         cmd2_ready,
  output child_cmd_t   cmd2_data,
  output logic         cmd3_valid,
  input  logic         cmd3_ready,
  output child_cmd_t   cmd3_data,

  output logic [2:0]   event_children
);

  localparam int PORTS      = 4;
  localparam int SLOT_BITS  = $clog2(ISSUE_SETS);
  localparam int LANES_BITS = $bits(lane_t) * PORTS;
  localparam int RAID5_BITS = $bits(raid5_set_t);
  localparam int SIZES_BITS = $bits(raid5_sizes_t);

  if (RAID5_BITS + SIZES_BITS > LANES_BITS) begin : g_size_check
    $error("child_issue: a RAID-5 set and its sizes exceed the lane field");
  end

  // A RAID-5 set is held in the low bits of the lane field.
  typedef struct packed {
    logic [9:0]            tag;
    logic                  raid5;
    logic [PORTS-1:0]      lane_valid;
    logic [LANES_BITS-1:0] body;
  } held_set_t;

  // child command without its reserved bits
  typedef struct packed {
    logic [3:0]  old_reads;
    logic [1:0]  generation;
    logic [9:0]  tag;
    logic [15:0] length;
    logic [47:0] drive_lba;
    logic [2:0]  member;
    logic [7:0]  drive;
    logic [3:0]  kind;
  } port_word_t;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  assign alloc_valid       = iss_valid && iss_set.first;
  assign alloc.tag         = iss_set.tag;
  assign alloc.children    = iss_set.children;
  assign alloc.lock_holder = iss_lock_holder;
  assign alloc.handle      = iss_handle;

  // ==========================================================================
  // Issue buffer
  // ==========================================================================

  held_set_t            held [ISSUE_SETS];
  held_set_t            incoming;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS:0]   count;
  logic [SLOT_BITS:0]   count_next;
  logic                 occupied_next;
  logic                 buffered;
  logic [1:0]           phase;
  logic [SLOT_BITS-1:0] write_slot;

  logic [LANES_BITS-1:0] arriving_lanes;

  assign arriving_lanes = iss_set.lanes;

  always_comb begin
    incoming.tag        = iss_set.tag;
    incoming.raid5      = iss_set.raid5;
    incoming.lane_valid = iss_set.lane_valid;
    incoming.body       = iss_set.lanes;
    if (iss_set.raid5) begin
      incoming.body[RAID5_BITS-1:0]         = iss_set.raid5_set;
      incoming.body[RAID5_BITS+:SIZES_BITS] = arriving_lanes[SIZES_BITS-1:0];
    end
  end

  assign write_slot = head + count[SLOT_BITS-1:0];

  // Every arriving set is written to the slot after the last, also one that
  // goes straight to the ports, so that the slot enables do not wait on the
  // ports' ready inputs. A slot beyond the count is never read, and the
  // credits keep a set from arriving into a full buffer.
  for (genvar s = 0; s < ISSUE_SETS; s++) begin : g_slot
    logic      slot_clk;
    held_set_t slot_set;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (iss_valid && (write_slot == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_set <= incoming;
    end

    assign held[s] = slot_set;
  end

  // ==========================================================================
  // Head set
  // ==========================================================================

  // The set at the head of the buffer is kept in a register of its own, so
  // that the expansion below starts at a flop and not behind the slot
  // select. It is loaded from the next slot when the head set leaves, and
  // with the arriving set while the buffer is empty. The data select is
  // the registered occupancy, since the pop follows the child ports' ready
  // inputs late in the cycle and so only enables the clock gate.
  held_set_t            head_set;
  held_set_t            next_set;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 head_clk;
  logic                 pop;

  assign next_slot = head + SLOT_BITS'(1);
  assign next_set  = (count == (SLOT_BITS+1)'(1)) ? incoming : held[next_slot];

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || (iss_valid && !buffered)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_set <= buffered ? next_set : incoming;
  end

  // ==========================================================================
  // Source set
  // ==========================================================================

  // An empty buffer passes the arriving set straight to the port registers,
  // so its first children are on the ports one edge after it arrives.
  logic              from_buffer;
  logic              source_valid;
  logic              source_raid5;
  logic [2:0]        source_strips;
  logic [1:0]        source_phase;
  logic              last_cycle;
  raid5_set_t        head_raid5_set;
  raid5_sizes_t      head_sizes;
  lane_t [PORTS-1:0] head_lanes;

  assign head_raid5_set = head_set.body[RAID5_BITS-1:0];
  assign head_sizes     = head_set.body[RAID5_BITS+:SIZES_BITS];
  assign head_lanes     = head_set.body;

  assign from_buffer   = buffered;
  assign source_valid  = from_buffer || iss_valid;
  assign source_raid5  = from_buffer ? head_set.raid5 : iss_set.raid5;
  assign source_strips = from_buffer ? head_raid5_set.strips : iss_set.raid5_set.strips;
  assign source_phase  = from_buffer ? phase : 2'd0;
  assign last_cycle    = !source_raid5 || (source_phase == source_strips[2:1]);

  // ==========================================================================
  // Port sources and RAID-5 set expansion
  // ==========================================================================

  logic  [PORTS-1:0]      port_raid5;
  logic  [PORTS-1:0][9:0] port_tag;
  logic  [PORTS-1:0]      port_lane_valid;
  lane_t [PORTS-1:0]      port_lane;
  logic  [PORTS-1:0][3:0] raid5_old_reads;
  lane_t [PORTS-1:0]      raid5_lane;
  logic  [PORTS-1:0]      raid5_valid;

  // Child k of the set goes out in cycle k / 4 on port k mod 4, in the order
  // old data for each strip, old parity, new data for each strip, new parity.
  for (genvar p = 0; p < PORTS; p++) begin : g_expand
    logic         port_buffered;
    raid5_set_t   r5;
    raid5_sizes_t sizes;
    logic [1:0]   set_phase;
    logic [3:0]   strips;
    logic [4:0]   child_count;
    logic         single_strip;
    logic [47:0]  parity_lba;
    logic [15:0]  parity_length;
    logic [3:0]   child;
    logic         old_data;
    logic         old_parity;
    logic         new_parity;
    logic         parity;
    logic [3:0]   strip;
    logic [4:0]   column_term;
    logic [4:0]   member_sum;
    logic [2:0]   member_wrapped;
    logic [2:0]   data_member;
    logic [2:0]   member;
    lane_t        expanded;

    // Each port selects its source set on its own copy of buffered, which
    // keep holds apart in synthesis. One select flop for all four ports
    // was the worst setup path after routing.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_buffered <= 1'b0;
      end else begin
        port_buffered <= occupied_next;
      end
    end

    assign port_raid5[p]      = port_buffered ? head_set.raid5         : iss_set.raid5;
    assign port_tag[p]        = port_buffered ? head_set.tag           : iss_set.tag;
    assign port_lane_valid[p] = port_buffered ? head_set.lane_valid[p] : iss_set.lane_valid[p];
    assign port_lane[p]       = port_buffered ? head_lanes[p]          : iss_set.lanes[p];
    assign r5                 = port_buffered ? head_raid5_set         : iss_set.raid5_set;
    assign sizes              = port_buffered ? head_sizes             : arriving_lanes[SIZES_BITS-1:0];
    assign set_phase          = port_buffered ? phase                  : 2'd0;

    assign strips        = {1'b0, r5.strips};
    assign child_count   = {strips, 1'b0} + 5'd2;
    assign single_strip  = (r5.strips == 3'd1);
    assign parity_lba    = single_strip ? sizes.first_lba : r5.stripe_base;
    assign parity_length = single_strip ? r5.length : sizes.strip_size;

    assign raid5_old_reads[p] = strips + 4'd1;

    assign child      = {set_phase, 2'(p)};
    assign old_data   = (child < strips);
    assign old_parity = (child == strips);
    assign new_parity = ({1'b0, child} == child_count - 5'd1);
    assign parity     = old_parity || new_parity;

    assign strip = old_data ? child : child - strips - 4'd1;

    // Data member (parity + 1 + first column + strip) mod n, summed in one
    // step from the child index. The sum stays below 2n, so one subtraction
    // is enough.
    assign column_term    = old_data ? 5'd1 : 5'd0 - {1'b0, strips};
    assign member_sum     = {2'd0, r5.parity_member} + {2'd0, r5.first_column} + {1'b0, child} + column_term;
    assign member_wrapped = 3'(member_sum - {1'b0, r5.member_count});
    assign data_member    = (member_sum >= {1'b0, r5.member_count}) ? member_wrapped : member_sum[2:0];
    assign member         = parity ? r5.parity_member : data_member;

    assign raid5_valid[p] = ({1'b0, child} < child_count);

    always_comb begin
      expanded.member = member;
      expanded.drive  = r5.members[member];

      if (old_data) begin
        expanded.kind = KIND_READ_OLD_DATA;
      end else if (old_parity) begin
        expanded.kind = KIND_READ_OLD_PARITY;
      end else if (new_parity) begin
        expanded.kind = KIND_WRITE_PARITY;
      end else begin
        expanded.kind = KIND_WRITE_DATA;
      end

      if (parity) begin
        expanded.drive_lba = parity_lba;
        expanded.length    = parity_length;
      end else if (strip == 4'd0) begin
        expanded.drive_lba = sizes.first_lba;
        expanded.length    = sizes.first_piece;
      end else if (strip == strips - 4'd1) begin
        expanded.drive_lba = r5.stripe_base;
        expanded.length    = sizes.last_piece;
      end else begin
        expanded.drive_lba = r5.stripe_base;
        expanded.length    = sizes.strip_size;
      end
    end

    assign raid5_lane[p] = expanded;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic       [PORTS-1:0] port_valid;
  logic       [PORTS-1:0] port_ready;
  port_word_t [PORTS-1:0] port_word;
  logic       [PORTS-1:0] group_valid;
  port_word_t [PORTS-1:0] group_word;
  logic                   ports_free;
  logic                   advance;
  logic                   set_done;

  assign port_ready = {cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready};

  // A cycle's children go out together, and the next cycle's children wait
  // until every port of the current one has been taken.
  assign ports_free = &(~port_valid | port_ready);

  // The ready inputs arrive late in the cycle and reach every control
  // register, so each register selects with ports_free between two values
  // formed from registers alone. The kept wires hold synthesis to that
  // order, which otherwise puts the ready inputs at the head of a chain of
  // ten gates.
  (* keep *) logic ports_free_kept;
  (* keep *) logic source_last;
  (* keep *) logic pop_if_free;
  (* keep *) logic push_if_free;

  assign ports_free_kept = ports_free;
  assign source_last     = source_valid && last_cycle;
  assign pop_if_free     = source_last && from_buffer;
  assign push_if_free    = iss_valid && !(source_last && !from_buffer);

  assign advance  = source_valid && ports_free_kept;
  assign set_done = source_last && ports_free_kept;
  assign pop      = pop_if_free && ports_free_kept;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lane_t lane;
    logic  port_clk;

    assign lane           = port_raid5[p] ? raid5_lane[p] : port_lane[p];
    assign group_valid[p] = port_raid5[p] ? raid5_valid[p] : port_lane_valid[p];

    assign group_word[p].old_reads  = port_raid5[p] ? raid5_old_reads[p] : 4'd0;
    assign group_word[p].generation = generation;
    assign group_word[p].tag        = port_tag[p];
    assign group_word[p].length     = lane.length;
    assign group_word[p].drive_lba  = lane.drive_lba;
    assign group_word[p].member     = lane.member;
    assign group_word[p].drive      = lane.drive;
    assign group_word[p].kind       = lane.kind;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && group_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_word[p] <= group_word[p];
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  (* keep *) logic [SLOT_BITS:0] count_if_free;
  (* keep *) logic [SLOT_BITS:0] count_if_held;
  (* keep *) logic               occupied_if_free;
  (* keep *) logic               occupied_if_held;

  assign count_if_free    = count + (SLOT_BITS+1)'(push_if_free) - (SLOT_BITS+1)'(pop_if_free);
  assign count_if_held    = count + (SLOT_BITS+1)'(iss_valid);
  assign occupied_if_free = (count_if_free != '0);
  assign occupied_if_held = (count_if_held != '0);
  assign count_next       = ports_free_kept ? count_if_free : count_if_held;
  assign occupied_next    = ports_free_kept ? occupied_if_free : occupied_if_held;

  // keep also on this copy, or synthesis merges one port's copy into it
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 1'b0;
    end else begin
      buffered <= occupied_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      count      <= '0;
      phase      <= '0;
      port_valid <= '0;
      iss_credit <= 1'b0;
    end else begin
      head       <= head + SLOT_BITS'(pop);
      count      <= count_next;
      iss_credit <= set_done;

      if (advance) begin
        phase      <= last_cycle ? 2'd0 : source_phase + 2'd1;
        port_valid <= group_valid;
      end else begin
        port_valid <= port_valid & ~port_ready;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  function automatic child_cmd_t child_command(input port_word_t held_word);
    child_cmd_t command;
    command               = '0;
    command.old_reads     = held_word.old_reads;
    command.generation    = held_word.generation;
    command.tag           = held_word.tag;
    command.length        = held_word.length;
    command.drive_lba     = held_word.drive_lba;
    command.member        = held_word.member;
    command.drive         = held_word.drive;
    command.kind          = held_word.kind;
    return command;
  endfunction

  assign cmd0_valid = port_valid[0];
  assign cmd1_valid = port_valid[1];
  assign cmd2_valid = port_valid[2];
  assign cmd3_valid = port_valid[3];
  assign cmd0_data  = child_command(port_word[0]);
  assign cmd1_data  = child_command(port_word[1]);
  assign cmd2_data  = child_command(port_word[2]);
  assign cmd3_data  = child_command(port_word[3]);

  logic [PORTS-1:0] taken;

  assign taken = port_valid & port_ready;

  // The count leaves in a flop, because it follows the ports' ready inputs
  // and the counters lie across the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_children <= '0;
    end else begin
      event_children <= 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);
    end
  end

endmodule
