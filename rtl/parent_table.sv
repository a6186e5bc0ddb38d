// ============================================================================
// parent_table.sv    parent contexts in four banks, releases
// ============================================================================

module parent_table
  import raid_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               parent_init_done,

  // allocation
  input  logic               alloc_valid,
  input  alloc_t             alloc,

  // bank queue heads from cpl_ingress
  input  logic [3:0]         queue_valid,
  input  logic [3:0][7:0]    queue_address,
  input  logic [3:0]         queue_pair,
  input  logic [3:0][7:0]    queue_mask,
  output logic [3:0]         queue_pop,

  // host completions to host_cpl
  output logic [3:0]         bank_cpl_valid,
  input  logic [3:0]         bank_cpl_ready,
  output host_cpl_t [3:0]    bank_cpl,

  // release to the lock
  output logic               rel_valid,
  input  logic               rel_ready,
  output lock_handle_t       rel_handle,

  // events
  output logic [1:0]         event_free_tag_cpl,
  output logic               event_tag_reuse
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Init sweep
  // ==========================================================================

  logic       sweep_active;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active     <= 1'b1;
      sweep_address    <= 8'd0;
      parent_init_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hff) begin
          sweep_active <= 1'b0;
        end
      end
      parent_init_done <= !sweep_active;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [15:0]      alloc_children;
  logic [BANKS-1:0] bank_rel_valid;
  logic [BANKS-1:0] bank_rel_ready;
  lock_handle_t     bank_rel_handle [BANKS];
  logic [1:0]       bank_free_tags  [BANKS];
  logic [BANKS-1:0] bank_tag_reuse;

  // A lock holder keeps its handle above a five-bit count.
  assign alloc_children = alloc.lock_holder ? {1'b0, alloc.handle, alloc.children[4:0]}
                                            : alloc.children;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    parent_bank #(
      .BANK (2'(bank))
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .sweep_active      (sweep_active),
      .sweep_address     (sweep_address),
      .enable            (parent_init_done),
      .alloc_valid       (alloc_valid && (alloc.tag[1:0] == 2'(bank))),
      .alloc_address     (alloc.tag[9:2]),
      .alloc_children    (alloc_children),
      .alloc_lock_holder (alloc.lock_holder),
      .op_valid          (queue_valid[bank]),
      .op_address        (queue_address[bank]),
      .op_pair           (queue_pair[bank]),
      .op_mask           (queue_mask[bank]),
      .op_pop            (queue_pop[bank]),
      .cpl_valid         (bank_cpl_valid[bank]),
      .cpl_ready         (bank_cpl_ready[bank]),
      .cpl               (bank_cpl[bank]),
      .rel_valid         (bank_rel_valid[bank]),
      .rel_ready         (bank_rel_ready[bank]),
      .rel_handle        (bank_rel_handle[bank]),
      .free_tag_count    (bank_free_tags[bank]),
      .tag_reuse         (bank_tag_reuse[bank])
    );
  end

  // ==========================================================================
  // Release arbiter and output register
  // ==========================================================================

  logic [1:0] rel_pointer;
  logic [1:0] rel_choice;
  logic       rel_load;
  logic       rel_any;
  logic       rel_clk;

  always_comb begin
    rel_choice = rel_pointer;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (bank_rel_valid[2'(rel_pointer + 2'(step))]) begin
        rel_choice = 2'(rel_pointer + 2'(step));
      end
    end
  end

  assign rel_any  = |bank_rel_valid;
  assign rel_load = rel_any && (!rel_valid || rel_ready);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_rel_ready
    assign bank_rel_ready[bank] = rel_load && (rel_choice == 2'(bank));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid   <= 1'b0;
      rel_pointer <= 2'd0;
    end else begin
      if (rel_load) begin
        rel_valid   <= 1'b1;
        rel_pointer <= rel_choice + 2'd1;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  clock_gate u_rel_gate (
    .clk         (clk),
    .enable      (rel_load),
    .test_enable (scan_en),
    .gated_clk   (rel_clk)
  );

  always_ff @(posedge rel_clk) begin
    rel_handle <= bank_rel_handle[rel_choice];
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Up to eight free-tag completions can leave the banks in one cycle but
  // the counter takes two, so the excess is carried. The carry is bounded by
  // the completions that the queues and pipelines can hold. The bank counts
  // are summed and registered first to keep the sum off the bank update path.
  logic [3:0] free_tag_new;
  logic [6:0] free_tag_pending;
  logic [1:0] free_tag_out;

  assign free_tag_out = (free_tag_pending > 7'd2) ? 2'd2 : free_tag_pending[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_tag_new     <= 4'd0;
      free_tag_pending <= 7'd0;
    end else begin
      free_tag_new     <= 4'(bank_free_tags[0]) + 4'(bank_free_tags[1])
                        + 4'(bank_free_tags[2]) + 4'(bank_free_tags[3]);
      free_tag_pending <= free_tag_pending + 7'(free_tag_new) - 7'(free_tag_out);
    end
  end

  assign event_free_tag_cpl = free_tag_out;
  assign event_tag_reuse    = |bank_tag_reuse;

endmodule
