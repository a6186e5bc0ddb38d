// ============================================================================
// parent_bank.sv    one parent context bank and its update pipeline
// ============================================================================

module parent_bank
  import raid_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // init sweep
  input  logic          sweep_active,
  input  logic [7:0]    sweep_address,
  input  logic          enable,

  // allocation, already decoded for this bank
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_address,
  input  logic [15:0]   alloc_children,
  input  logic          alloc_lock_holder,

  // completion queue head
  input  logic          op_valid,
  input  logic [7:0]    op_address,
  input  logic          op_pair,
  input  logic [7:0]    op_mask,
  output logic          op_pop,

  // host completion
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output host_cpl_t     cpl,

  // release
  output logic          rel_valid,
  input  logic          rel_ready,
  output lock_handle_t  rel_handle,

  // events
  output logic [1:0]    free_tag_count,
  output logic          tag_reuse
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH) + 1;

  // ==========================================================================
  // Select and read on port 1
  // ==========================================================================

  logic                  s1_valid;
  logic                  s1_alloc;
  logic                  s2_valid;
  logic                  s2_alloc;
  logic [COUNT_BITS-1:0] cpl_count;
  logic [COUNT_BITS-1:0] rel_count;
  logic [COUNT_BITS-1:0] cpl_reserved;
  logic [COUNT_BITS-1:0] rel_reserved;
  logic                  start_alloc;
  logic                  start_cpl;
  logic                  start;

  // Every completion in the pipeline holds a place in the host completion
  // queue, and every operation a place in the release queue. The last
  // release place is kept for an allocation, because allocations never
  // wait and one that reuses a lock holder's tag sends a release.
  assign cpl_reserved = cpl_count + COUNT_BITS'(s1_valid && !s1_alloc)
                      + COUNT_BITS'(s2_valid && !s2_alloc);
  assign rel_reserved = rel_count + COUNT_BITS'(s1_valid) + COUNT_BITS'(s2_valid);

  assign start_alloc = enable && alloc_valid;
  assign start_cpl   = enable && op_valid && !alloc_valid
                    && (cpl_reserved < COUNT_BITS'(QUEUE_DEPTH))
                    && (rel_reserved < COUNT_BITS'(QUEUE_DEPTH - 1));
  assign start       = start_alloc || start_cpl;
  assign op_pop      = start_cpl;

  logic [31:0] read_data;
  logic        write_back;
  logic [31:0] write_word;
  logic [7:0]  s2_address;

  sram_256x32 u_sram (
    .clk              (clk),
    .write_enable     (sweep_active || write_back),
    .write_select     (1'b1),
    .write_address    (sweep_active ? sweep_address : s2_address),
    .write_data       (sweep_active ? 32'd0 : write_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_port_rdata (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_enable      (start),
    .read_address     (start_alloc ? alloc_address : op_address),
    .read_data        (read_data)
  );

  // ==========================================================================
  // Operation registered while the macro reads
  // ==========================================================================

  logic [7:0]  s1_address;
  logic        s1_pair;
  logic [7:0]  s1_mask;
  logic [15:0] s1_children;
  logic        s1_lock_holder;
  logic        s1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_alloc <= 1'b0;
    end else begin
      s1_valid <= start;
      s1_alloc <= start_alloc;
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_address     <= start_alloc ? alloc_address : op_address;
    s1_pair        <= op_pair;
    s1_mask        <= op_mask;
    s1_children    <= alloc_children;
    s1_lock_holder <= alloc_lock_holder;
  end

  // Forwarding matches are found a cycle ahead: against the operation now
  // in the update stage, whose result becomes the recent word, and against
  // the recent word, which becomes the older word.
  logic        recent_valid;
  logic [7:0]  recent_address;
  parent_ctx_t recent_word;
  parent_ctx_t older_word;
  logic        hit_recent_next;
  logic        hit_older_next;

  assign hit_recent_next = s1_valid && s2_valid && (s1_address == s2_address);
  assign hit_older_next  = s1_valid && recent_valid && (s1_address == recent_address);

  // ==========================================================================
  // Read data captured
  // ==========================================================================

  logic        s2_pair;
  logic [7:0]  s2_mask;
  logic [15:0] s2_children;
  logic        s2_lock_holder;
  logic [31:0] s2_read;
  logic        s2_hit_recent;
  logic        s2_hit_older;
  logic        s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_alloc      <= 1'b0;
      s2_hit_recent <= 1'b0;
      s2_hit_older  <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s2_alloc      <= s1_alloc;
      s2_hit_recent <= hit_recent_next;
      s2_hit_older  <= hit_older_next;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // The macro's read data is good only in the cycle after its address edge.
  always_ff @(posedge s2_clk) begin
    s2_address     <= s1_address;
    s2_pair        <= s1_pair;
    s2_mask        <= s1_mask;
    s2_children    <= s1_children;
    s2_lock_holder <= s1_lock_holder;
    s2_read        <= read_data;
  end

  // ==========================================================================
  // Update and write-back on port 0
  // ==========================================================================

  // The write of the operation two ahead lands on the same falling edge as
  // this operation's read, and the write of the one just ahead lands after
  // it, so both are taken from the forwarding registers, youngest first.
  parent_ctx_t current;
  parent_ctx_t updated;
  parent_ctx_t result;
  logic [4:0]  decrement;
  logic [4:0]  count_low;
  logic        borrow;
  logic        finished;
  logic        member_error;
  logic        completion;
  logic        holder_done;

  assign current = s2_hit_recent ? recent_word
                 : s2_hit_older  ? older_word
                 : parent_ctx_t'(s2_read);

  // Children left counts down in its low five bits. A lock holder keeps its
  // handle in the upper bits, so only a plain context borrows into them.
  assign decrement    = s2_pair ? 5'd2 : 5'd1;
  assign count_low    = current.children[4:0];
  assign borrow       = (count_low < decrement);
  assign finished     = (count_low <= decrement)
                     && (current.lock_holder || (current.children[15:5] == 11'd0));
  assign member_error = (s2_mask != 8'd0);

  always_comb begin
    updated                = current;
    updated.children[4:0]  = count_low - decrement;
    updated.children[15:5] = current.children[15:5] - 11'(borrow && !current.lock_holder);
    updated.failed_mask    = current.failed_mask | s2_mask;
    if (member_error) begin
      updated.status = STATUS_MEMBER_ERROR;
    end
  end

  always_comb begin
    result = current;
    if (s2_alloc) begin
      result             = '0;
      result.valid       = 1'b1;
      result.lock_holder = s2_lock_holder;
      result.children    = s2_children;
      result.status      = STATUS_OK;
    end else if (current.valid) begin
      result = finished ? '0 : updated;
    end
  end

  assign completion  = s2_valid && !s2_alloc && current.valid;
  assign holder_done = current.valid && current.lock_holder && (s2_alloc || finished);

  assign write_back = s2_valid && (s2_alloc || current.valid);
  assign write_word = result;

  // ==========================================================================
  // Forwarding registers
  // ==========================================================================

  logic recent_clk;
  logic older_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= s2_valid;
    end
  end

  clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_address <= s2_address;
    recent_word    <= result;
  end

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (recent_valid),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_word <= recent_word;
  end

  // ==========================================================================
  // Host completion and release queues
  // ==========================================================================

  logic [19:0] cpl_head;

  fifo_sync #(
    .WIDTH (20),
    .DEPTH (QUEUE_DEPTH)
  ) u_cpl_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (completion && finished),
    .push_data  ({s2_address, updated.status, updated.failed_mask}),
    .pop        (cpl_valid && cpl_ready),
    .head_valid (cpl_valid),
    .head_data  (cpl_head),
    .count      (cpl_count)
  );

  assign cpl.reserved    = '0;
  assign cpl.tag         = {cpl_head[19:12], BANK};
  assign cpl.status      = cpl_head[11:8];
  assign cpl.failed_mask = cpl_head[7:0];

  logic [9:0] rel_head;

  fifo_sync #(
    .WIDTH (10),
    .DEPTH (QUEUE_DEPTH)
  ) u_rel_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (s2_valid && holder_done),
    .push_data  (current.children[14:5]),
    .pop        (rel_valid && rel_ready),
    .head_valid (rel_valid),
    .head_data  (rel_head),
    .count      (rel_count)
  );

  assign rel_handle = lock_handle_t'(rel_head);

  // ==========================================================================
  // Events
  // ==========================================================================

  assign free_tag_count = (s2_valid && !s2_alloc && !current.valid) ? (s2_pair ? 2'd2 : 2'd1) : 2'd0;
  assign tag_reuse      = s2_valid && s2_alloc && current.valid;

endmodule
