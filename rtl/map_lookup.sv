// ============================================================================
// map_lookup.sv    volume map macros, lookup and commands
// ============================================================================

module map_lookup
  import raid_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup from the ingress register
  input  logic         req_valid,
  input  logic [7:0]   req_volume,
  output logic         req_take,
  input  logic         advance,

  // captured entry, edge 2
  output logic         entry_load,
  output logic         entry_valid,
  output map_entry_t   entry,

  // map commands
  input  logic         map_cmd_valid,
  input  map_command_t map_cmd,
  output logic         map_rsp_valid,
  output map_entry_t   map_rsp_entry,
  output logic         map_init_done
);

  // ==========================================================================
  // Port 0: init sweep, commit and read-back
  // ==========================================================================

  logic         sweeping;
  logic [7:0]   sweep_index;
  logic         command_pending;
  logic         command_write;
  logic [7:0]   command_index;
  logic [127:0] command_words;
  logic         command_start;
  logic         readback_pending;

  logic         port0_enable;
  logic         port0_write;
  logic [7:0]   port0_address;
  logic [127:0] port0_data;
  logic [127:0] port0_rdata;

  assign command_start = command_pending && !sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_index   <= 8'd0;
      map_init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        sweeping      <= 1'b0;
        map_init_done <= 1'b1;
      end
    end
  end

  // A command that arrives during the sweep waits for its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending  <= 1'b0;
      command_write    <= 1'b0;
      command_index    <= 8'd0;
      readback_pending <= 1'b0;
      map_rsp_valid    <= 1'b0;
    end else begin
      if (map_cmd_valid) begin
        command_pending <= 1'b1;
        command_write   <= map_cmd.write;
        command_index   <= map_cmd.index;
      end else if (command_start) begin
        command_pending <= 1'b0;
      end
      readback_pending <= command_start && !command_write;
      map_rsp_valid    <= (command_start && command_write) || readback_pending;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (map_cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_words <= map_cmd.entry;
  end

  assign port0_enable  = sweeping || command_pending;
  assign port0_write   = sweeping || command_write;
  assign port0_address = sweeping ? sweep_index : command_index;
  assign port0_data    = sweeping ? 128'd0 : command_words;

  logic readback_clk;

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_pending),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    map_rsp_entry <= port0_rdata;
  end

  // ==========================================================================
  // Port 1: lookup, edges 1 and 2
  // ==========================================================================

  logic         lookup_valid;
  logic         lookup_ready;
  logic [7:0]   lookup_volume;
  logic         lookup_leave;
  logic         lookup_open;
  logic         write_now;
  logic         new_conflict;
  logic         held_conflict;
  logic         read_enable;
  logic [7:0]   read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // A lookup may not read the entry that port 0 writes at the same edge,
  // because the macro leaves that case undefined. It is held off a cycle.
  assign write_now     = port0_enable && port0_write;
  assign new_conflict  = write_now && (req_volume == port0_address);
  assign held_conflict = write_now && (lookup_volume == port0_address);

  assign lookup_leave = lookup_valid && lookup_ready && advance;
  assign lookup_open  = !lookup_valid || lookup_leave;
  assign req_take     = lookup_open && req_valid && !new_conflict;

  // Read data lasts one cycle only, so a lookup that cannot move on reads
  // its entry again at every edge until it does.
  always_comb begin
    if (lookup_open) begin
      read_enable  = req_take;
      read_address = req_volume;
    end else begin
      read_enable  = !held_conflict;
      read_address = lookup_volume;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_ready <= 1'b0;
      entry_valid  <= 1'b0;
    end else begin
      if (lookup_open) begin
        lookup_valid <= req_take;
      end
      lookup_ready <= read_enable;
      if (advance) begin
        entry_valid <= lookup_leave;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_take) begin
      lookup_volume <= req_volume;
    end
  end

  assign entry_load = lookup_leave;

  logic         entry_clk;
  logic         entry_valid_bit;
  logic [1:0]   entry_level;
  logic [3:0]   entry_count;
  logic [3:0]   entry_log2_strip;
  logic [47:0]  entry_start;
  logic [63:0]  entry_members;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // The macro outputs go straight into flops: the read has half a cycle.
  always_ff @(posedge entry_clk) begin
    entry_valid_bit  <= read_data[0];
    entry_level      <= read_data[2:1];
    entry_log2_strip <= read_data[6:3];
    entry_count      <= read_data[10:7];
    entry_start      <= read_data[63:16];
    entry_members    <= read_data[127:64];
  end

  always_comb begin
    entry              = '0;
    entry.valid        = entry_valid_bit;
    entry.level        = entry_level;
    entry.log2_strip   = entry_log2_strip;
    entry.member_count = entry_count;
    entry.start_lba    = entry_start;
    entry.members      = entry_members;
  end

  // ==========================================================================
  // Map macros, word k in macro k
  // ==========================================================================

  for (genvar word = 0; word < 4; word++) begin : g_macro
    sram_256x32 u_map (
      .clk              (clk),
      .write_enable     (port0_enable),
      .write_select     (port0_write),
      .write_address    (port0_address),
      .write_data       (port0_data[32*word +: 32]),
      .write_port_rdata (port0_rdata[32*word +: 32]),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data[32*word +: 32])
    );
  end

endmodule
