// ============================================================================
// raid_engine.sv    RAID fast-path mapping engine, top level
// ============================================================================

module raid_engine #(
  parameter int WAIT_ENTRIES = 8
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // host request
  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [127:0] hreq_data,

  // host completion
  output logic         hcpl_valid,
  input  logic         hcpl_ready,
  output logic [63:0]  hcpl_data,

  // child commands
  output logic         cmd0_valid,
  input  logic         cmd0_ready,
  output logic [127:0] cmd0_data,
  output logic         cmd1_valid,
  input  logic         cmd1_ready,
  output logic [127:0] cmd1_data,
  output logic         cmd2_valid,
  input  logic         cmd2_ready,
  output logic [127:0] cmd2_data,
  output logic         cmd3_valid,
  input  logic         cmd3_ready,
  output logic [127:0] cmd3_data,

  // drive completions
  input  logic         dcpl0_valid,
  output logic         dcpl0_ready,
  input  logic [63:0]  dcpl0_data,
  input  logic         dcpl1_valid,
  output logic         dcpl1_ready,
  input  logic [63:0]  dcpl1_data
);

  import raid_pkg::*;

  // ==========================================================================
  // Resets and generation
  // ==========================================================================

  logic rst_n_core;
  logic presetn_apb;
  logic presetn_core;
  logic [1:0] generation;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_core)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (presetn_apb)
  );

  // APB reset of the core's read-back and snapshot words
  reset_sync u_apb_reset_core (
    .clk        (clk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (presetn_core)
  );

  reset_generation u_generation (
    .clk        (clk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .generation (generation)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic            map_init_done;
  logic            lock_init_done;
  logic            parent_init_done;
  logic            init_done;

  logic            req_valid;
  host_req_t       req;
  logic            req_bad;
  logic            req_take;
  logic            advance;
  logic            entry_load;
  logic            entry_valid;
  map_entry_t      entry;

  logic            geo_valid;
  logic [3:0]      geo_status;
  logic [9:0]      geo_tag;
  logic [1:0]      geo_level;
  logic            geo_write;
  logic [3:0]      geo_log2_strip;
  logic [3:0]      geo_member_count;
  logic [3:0]      geo_data_count;
  logic [7:0][7:0] geo_members;
  logic [47:0]     geo_stripe_base;
  logic [2:0]      geo_column;
  logic [2:0]      geo_strip_residue;
  logic            geo_stripe_odd;
  logic [14:0]     geo_offset;
  logic [13:0]     geo_end_strip;
  logic [14:0]     geo_end_offset;
  logic [15:0]     geo_length;
  logic [15:0]     geo_children;
  logic [2:0]      geo_strips;
  logic [2:0]      geo_parity_member;
  logic [8:0]      geo_lock_set;
  logic [19:0]     geo_lock_check;

  logic            lock_in_valid;
  logic            lock_in_ready;
  lock_request_t   lock_in;
  logic            imm_valid;
  logic            imm_ready;
  host_cpl_t       imm_cpl;

  logic            rel_valid;
  logic            rel_ready;
  lock_handle_t    rel_handle;

  logic            iss_valid;
  issue_set_t      iss_set;
  logic            iss_lock_holder;
  lock_handle_t    iss_handle;
  logic            iss_credit;

  logic            alloc_valid;
  alloc_t          alloc;

  logic [3:0]      queue_valid;
  logic [3:0][7:0] queue_address;
  logic [3:0]      queue_pair;
  logic [3:0][7:0] queue_mask;
  logic [3:0]      queue_pop;

  logic [3:0]      bank_cpl_valid;
  logic [3:0]      bank_cpl_ready;
  host_cpl_t [3:0] bank_cpl;

  logic            map_cmd_valid;
  map_command_t    map_cmd;
  logic            map_rsp_valid;
  map_entry_t      map_rsp_entry;
  logic            snapshot;

  logic            command_start;
  logic            command_snapshot;
  logic            command_write;
  logic [7:0]      command_index;
  logic [127:0]    stage;
  logic            command_done;
  logic            command_failed;
  logic            core_words_stable;
  logic            core_ready_sync;
  logic [1:0]      status_generation;
  logic [127:0]    readback;
  logic [EVENTS-1:0][31:0] snapshot_count;

  logic            event_request;
  logic [2:0]      event_children;
  logic [1:0]      event_drive_cpl;
  logic            event_host_cpl;
  logic            event_lock_acquire;
  logic            event_lock_wait;
  logic            event_lock_handover;
  logic            event_lock_release;
  logic            event_crosses_stripe;
  logic            event_bad_volume;
  logic            event_bad_request;
  logic [1:0]      event_member_error;
  logic [1:0]      event_stale_cpl;
  logic [1:0]      event_free_tag_cpl;
  logic            event_tag_reuse;
  logic            event_map_commit;

  assign init_done = map_init_done & lock_init_done & parent_init_done;

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  req_ingress u_req_ingress (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .accept_enable (init_done),
    .hreq_valid    (hreq_valid),
    .hreq_ready    (hreq_ready),
    .hreq_data     (hreq_data),
    .req_valid     (req_valid),
    .req           (req),
    .req_bad       (req_bad),
    .req_take      (req_take),
    .event_request (event_request)
  );

  map_lookup u_map_lookup (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_volume    (req.volume),
    .req_take      (req_take),
    .advance       (advance),
    .entry_load    (entry_load),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .map_cmd_valid (map_cmd_valid),
    .map_cmd       (map_cmd),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_entry (map_rsp_entry),
    .map_init_done (map_init_done)
  );

  geometry u_geometry (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .req               (req),
    .req_bad           (req_bad),
    .req_take          (req_take),
    .entry_load        (entry_load),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .advance           (advance),
    .geo_valid         (geo_valid),
    .geo_status        (geo_status),
    .geo_tag           (geo_tag),
    .geo_level         (geo_level),
    .geo_write         (geo_write),
    .geo_log2_strip    (geo_log2_strip),
    .geo_member_count  (geo_member_count),
    .geo_data_count    (geo_data_count),
    .geo_members       (geo_members),
    .geo_stripe_base   (geo_stripe_base),
    .geo_column        (geo_column),
    .geo_strip_residue (geo_strip_residue),
    .geo_stripe_odd    (geo_stripe_odd),
    .geo_offset        (geo_offset),
    .geo_end_strip     (geo_end_strip),
    .geo_end_offset    (geo_end_offset),
    .geo_length        (geo_length),
    .geo_children      (geo_children),
    .geo_strips        (geo_strips),
    .geo_parity_member (geo_parity_member),
    .geo_lock_set      (geo_lock_set),
    .geo_lock_check    (geo_lock_check)
  );

  splitter u_splitter (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .scan_en              (scan_en),
    .geo_valid            (geo_valid),
    .geo_status           (geo_status),
    .geo_tag              (geo_tag),
    .geo_level            (geo_level),
    .geo_write            (geo_write),
    .geo_log2_strip       (geo_log2_strip),
    .geo_member_count     (geo_member_count),
    .geo_data_count       (geo_data_count),
    .geo_members          (geo_members),
    .geo_stripe_base      (geo_stripe_base),
    .geo_column           (geo_column),
    .geo_strip_residue    (geo_strip_residue),
    .geo_stripe_odd       (geo_stripe_odd),
    .geo_offset           (geo_offset),
    .geo_end_strip        (geo_end_strip),
    .geo_end_offset       (geo_end_offset),
    .geo_length           (geo_length),
    .geo_children         (geo_children),
    .geo_strips           (geo_strips),
    .geo_parity_member    (geo_parity_member),
    .geo_lock_set         (geo_lock_set),
    .geo_lock_check       (geo_lock_check),
    .advance              (advance),
    .lock_in_valid        (lock_in_valid),
    .lock_in_ready        (lock_in_ready),
    .lock_in              (lock_in),
    .imm_valid            (imm_valid),
    .imm_ready            (imm_ready),
    .imm_cpl              (imm_cpl),
    .event_crosses_stripe (event_crosses_stripe),
    .event_bad_volume     (event_bad_volume),
    .event_bad_request    (event_bad_request)
  );

  // ==========================================================================
  // Stripe lock and child issue
  // ==========================================================================

  stripe_lock #(
    .WAIT_ENTRIES (WAIT_ENTRIES)
  ) u_stripe_lock (
    .clk                 (clk),
    .rst_n               (rst_n_core),
    .scan_en             (scan_en),
    .lock_in_valid       (lock_in_valid),
    .lock_in_ready       (lock_in_ready),
    .lock_in             (lock_in),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_handle          (rel_handle),
    .iss_valid           (iss_valid),
    .iss_set             (iss_set),
    .iss_lock_holder     (iss_lock_holder),
    .iss_handle          (iss_handle),
    .iss_credit          (iss_credit),
    .lock_init_done      (lock_init_done),
    .event_lock_acquire  (event_lock_acquire),
    .event_lock_wait     (event_lock_wait),
    .event_lock_handover (event_lock_handover),
    .event_lock_release  (event_lock_release)
  );

  child_issue u_child_issue (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_set         (iss_set),
    .iss_lock_holder (iss_lock_holder),
    .iss_handle      (iss_handle),
    .iss_credit      (iss_credit),
    .generation      (generation),
    .alloc_valid     (alloc_valid),
    .alloc           (alloc),
    .cmd0_valid      (cmd0_valid),
    .cmd0_ready      (cmd0_ready),
    .cmd0_data       (cmd0_data),
    .cmd1_valid      (cmd1_valid),
    .cmd1_ready      (cmd1_ready),
    .cmd1_data       (cmd1_data),
    .cmd2_valid      (cmd2_valid),
    .cmd2_ready      (cmd2_ready),
    .cmd2_data       (cmd2_data),
    .cmd3_valid      (cmd3_valid),
    .cmd3_ready      (cmd3_ready),
    .cmd3_data       (cmd3_data),
    .event_children  (event_children)
  );

  // ==========================================================================
  // Completion path
  // ==========================================================================

  cpl_ingress u_cpl_ingress (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .accept_enable      (init_done),
    .generation         (generation),
    .dcpl0_valid        (dcpl0_valid),
    .dcpl0_ready        (dcpl0_ready),
    .dcpl0_data         (dcpl0_data),
    .dcpl1_valid        (dcpl1_valid),
    .dcpl1_ready        (dcpl1_ready),
    .dcpl1_data         (dcpl1_data),
    .queue_valid        (queue_valid),
    .queue_address      (queue_address),
    .queue_pair         (queue_pair),
    .queue_mask         (queue_mask),
    .queue_pop          (queue_pop),
    .event_drive_cpl    (event_drive_cpl),
    .event_stale_cpl    (event_stale_cpl),
    .event_member_error (event_member_error)
  );

  parent_table u_parent_table (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .scan_en            (scan_en),
    .parent_init_done   (parent_init_done),
    .alloc_valid        (alloc_valid),
    .alloc              (alloc),
    .queue_valid        (queue_valid),
    .queue_address      (queue_address),
    .queue_pair         (queue_pair),
    .queue_mask         (queue_mask),
    .queue_pop          (queue_pop),
    .bank_cpl_valid     (bank_cpl_valid),
    .bank_cpl_ready     (bank_cpl_ready),
    .bank_cpl           (bank_cpl),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_handle         (rel_handle),
    .event_free_tag_cpl (event_free_tag_cpl),
    .event_tag_reuse    (event_tag_reuse)
  );

  host_cpl u_host_cpl (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .bank_cpl_valid (bank_cpl_valid),
    .bank_cpl_ready (bank_cpl_ready),
    .bank_cpl       (bank_cpl),
    .imm_valid      (imm_valid),
    .imm_ready      (imm_ready),
    .imm_cpl        (imm_cpl),
    .hcpl_valid     (hcpl_valid),
    .hcpl_ready     (hcpl_ready),
    .hcpl_data      (hcpl_data),
    .event_host_cpl (event_host_cpl)
  );

  // ==========================================================================
  // APB slave, command channel and counters
  // ==========================================================================

  apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn_sync      (presetn_apb),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .command_start     (command_start),
    .command_snapshot  (command_snapshot),
    .command_write     (command_write),
    .command_index     (command_index),
    .stage             (stage),
    .command_done      (command_done),
    .command_failed    (command_failed),
    .core_words_stable (core_words_stable),
    .core_ready_sync   (core_ready_sync),
    .status_generation (status_generation),
    .readback          (readback),
    .snapshot_count    (snapshot_count)
  );

  cmd_channel u_cmd_channel (
    .pclk              (pclk),
    .presetn_sync      (presetn_apb),
    .command_start     (command_start),
    .command_snapshot  (command_snapshot),
    .command_write     (command_write),
    .command_index     (command_index),
    .stage             (stage),
    .command_done      (command_done),
    .command_failed    (command_failed),
    .core_words_stable (core_words_stable),
    .core_ready_sync   (core_ready_sync),
    .status_generation (status_generation),
    .clk               (clk),
    .rst_n             (rst_n_core),
    .presetn_core      (presetn_core),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .generation        (generation),
    .map_cmd_valid     (map_cmd_valid),
    .map_cmd           (map_cmd),
    .map_rsp_valid     (map_rsp_valid),
    .map_rsp_entry     (map_rsp_entry),
    .snapshot          (snapshot),
    .event_map_commit  (event_map_commit),
    .readback          (readback)
  );

  counters u_counters (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .presetn_core         (presetn_core),
    .scan_en              (scan_en),
    .event_request        (event_request),
    .event_children       (event_children),
    .event_drive_cpl      (event_drive_cpl),
    .event_host_cpl       (event_host_cpl),
    .event_lock_acquire   (event_lock_acquire),
    .event_lock_wait      (event_lock_wait),
    .event_lock_handover  (event_lock_handover),
    .event_lock_release   (event_lock_release),
    .event_crosses_stripe (event_crosses_stripe),
    .event_bad_volume     (event_bad_volume),
    .event_bad_request    (event_bad_request),
    .event_member_error   (event_member_error),
    .event_stale_cpl      (event_stale_cpl),
    .event_free_tag_cpl   (event_free_tag_cpl),
    .event_tag_reuse      (event_tag_reuse),
    .event_map_commit     (event_map_commit),
    .snapshot             (snapshot),
    .snapshot_count       (snapshot_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout, which drives scan_out from the last
  // flop of each chain.
  assign scan_out = 8'd0;

endmodule
