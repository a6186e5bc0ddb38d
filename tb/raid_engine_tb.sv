// ============================================================================
// raid_engine_tb.sv    self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module raid_engine_tb;

  import raid_pkg::*;
  import raid_tb_pkg::*;

  // ==========================================================================
  // Sizes and addresses
  // ==========================================================================

  localparam int WHEEL              = 256;
  localparam int SWEEP_CYCLES       = 512;
  localparam int SWEEP_LIMIT        = 531;
  localparam int RESET_NS           = 200;
  localparam int WARM_CYCLES        = 4000;
  localparam int WINDOW_CYCLES      = 30000;
  localparam int SUSTAINED_MIN      = 200;
  localparam int BANK_QUEUE_ENTRIES = 16;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_STAGE      = 12'h010;
  localparam logic [11:0] ADDR_MAP_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_MAP_READ   = 12'h024;
  localparam logic [11:0] ADDR_READBACK   = 12'h030;
  localparam logic [11:0] ADDR_SNAPSHOT   = 12'h040;
  localparam logic [11:0] ADDR_COUNT      = 12'h080;
  localparam logic [31:0] ID_VALUE        = 32'h5241_0100;

  // ==========================================================================
  // Ports of the engine
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         hreq_valid;
  logic         hreq_ready;
  logic [127:0] hreq_data;
  logic         hcpl_valid;
  logic         hcpl_ready;
  logic [63:0]  hcpl_data;
  logic         cmd0_valid;
  logic         cmd0_ready;
  logic [127:0] cmd0_data;
  logic         cmd1_valid;
  logic         cmd1_ready;
  logic [127:0] cmd1_data;
  logic         cmd2_valid;
  logic         cmd2_ready;
  logic [127:0] cmd2_data;
  logic         cmd3_valid;
  logic         cmd3_ready;
  logic [127:0] cmd3_data;
  logic         dcpl0_valid;
  logic         dcpl0_ready;
  logic [63:0]  dcpl0_data;
  logic         dcpl1_valid;
  logic         dcpl1_ready;
  logic [63:0]  dcpl1_data;

  raid_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hreq_valid  (hreq_valid),
    .hreq_ready  (hreq_ready),
    .hreq_data   (hreq_data),
    .hcpl_valid  (hcpl_valid),
    .hcpl_ready  (hcpl_ready),
    .hcpl_data   (hcpl_data),
    .cmd0_valid  (cmd0_valid),
    .cmd0_ready  (cmd0_ready),
    .cmd0_data   (cmd0_data),
    .cmd1_valid  (cmd1_valid),
    .cmd1_ready  (cmd1_ready),
    .cmd1_data   (cmd1_data),
    .cmd2_valid  (cmd2_valid),
    .cmd2_ready  (cmd2_ready),
    .cmd2_data   (cmd2_data),
    .cmd3_valid  (cmd3_valid),
    .cmd3_ready  (cmd3_ready),
    .cmd3_data   (cmd3_data),
    .dcpl0_valid (dcpl0_valid),
    .dcpl0_ready (dcpl0_ready),
    .dcpl0_data  (dcpl0_data),
    .dcpl1_valid (dcpl1_valid),
    .dcpl1_ready (dcpl1_ready),
    .dcpl1_data  (dcpl1_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    period_ns = 12.5;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts off the core clock's edges so that no two edges meet.
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name;
  bit     verbose;
  longint cycle;
  longint pclk_cycle;
  int     errors;
  bit     checking;
  bit     finished;
  event   tick;
  event   ptick;

  logic [1:0] generation;
  longint     core_release_cycle;
  bit         core_resetting;
  bit         apb_resetting;
  bit         ports_opened;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0t ns, cycle %0d] %s", $time, cycle, message);
    if (errors >= 5 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("BENCH FAIL [%0t ns] testbench: %s", $time, message);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    host_req_t  request;
    map_entry_t entry;
    map_entry_t other_entry;    // entry being committed at acceptance
    bit         other_valid;
    decode_t    info;
    int         cycles_left;
    int         cycles_seen;
    int         issued;
    int         completed;
    int         old_reads_done;
    logic [7:0] failed_mask;
    bit         host_done;
    bit         lost;           // dropped by a core reset
    bit         reused;         // its context was overwritten by a new request
    bit         loose;          // host completion not specified (tag reuse)
    longint     accept_cycle;
    longint     first_child_cycle;
    longint     done_cycle;
    logic [3:0] host_status;    // as taken at the host completion port
    logic [7:0] host_mask;
    int         completed_at_host;
  } record_t;

  record_t    records[$];
  int         tag_owner[TAGS];
  int         immediate_owner[TAGS];
  cycle_t     expected_cycles[TAGS][$];
  int         plain_order[$];
  int         lock_order[$];
  int         open_records;
  int         open_cycles;
  map_entry_t map_shadow[256];
  bit         commit_window;
  logic [7:0] commit_index;
  map_entry_t commit_entry;

  longint     expected_count[EVENTS];
  bit         loose_count[EVENTS];
  bit         lock_counts_exact;

  // host port
  host_req_t  host_queue[$];
  int         host_gap_percent;
  longint     host_accepted;
  longint     last_accept_cycle;

  // child ports
  int         ready_mode;        // 0 ready, 1 random, 2 hold while completions are due, 3 never
  int         ready_percent;
  logic [3:0] ready_drive;
  logic [3:0] cmd_pending;
  child_cmd_t cmd_held[4];
  int         cmd_record[4];
  longint     children_taken;
  longint     first_child_taken;
  longint     last_child_taken;
  longint     last_child_cycle;

  // drive model
  typedef struct {
    int         record;         // -1 for an injected completion
    drive_cpl_t cpl;
    bit         old_read;
    bit         raid5_write;
    longint     due;
  } completion_t;

  completion_t wheel[WHEEL][$];
  completion_t due_queue[$];
  completion_t held_queue[$];
  completion_t blocked[int][$];   // RAID-5 writes waiting for their old reads
  completion_t inject[2][$];
  completion_t offer[2];
  bit          offer_valid[2];
  int          open_completions;
  bit          hold_completions;
  int          latency_min;
  int          latency_max;
  int          dcpl_gap_percent;
  int          error_percent;
  longint      completions_taken;
  longint      port_taken[2];
  longint      port_refused[2];
  longint      port_idle[2];
  longint      both_refused;

  // host completion port
  int         hcpl_mode;         // 0 ready, 1 random, 2 held low
  int         hcpl_percent;
  bit         hcpl_pending;
  logic [63:0] hcpl_held;
  longint     host_completions;

  function automatic void clear_scoreboard();
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
      immediate_owner[t] = -1;
      expected_cycles[t].delete();
    end
    plain_order.delete();
    lock_order.delete();
    open_cycles = 0;
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < EVENTS; i++) begin
      expected_count[i] = 0;
      loose_count[i] = 1'b0;
    end
  endfunction

  function automatic void count(int index, int amount = 1);
    expected_count[index] = (expected_count[index] + amount) & 64'hffff_ffff;
  endfunction

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  function automatic bit same_key(int a, int b);
    return records[a].info.set == records[b].info.set && records[a].info.check == records[b].info.check;
  endfunction

  function automatic void accept_request(host_req_t request);
    record_t record;
    cycle_t  cycles[$];
    int      id;
    int      previous;

    id = records.size();
    record = '{default: '0};
    record.request = request;
    record.entry = map_shadow[request.volume];
    record.other_valid = commit_window && commit_index == request.volume;
    record.other_entry = commit_entry;
    record.info = decode(record.entry, request);
    record.accept_cycle = cycle;
    record.first_child_cycle = -1;
    count(EVENT_REQUESTS);
    host_accepted++;
    last_accept_cycle = cycle;
    previous = tag_owner[request.tag];
    if (verbose) $display("%0d: accept %0d tag %0d op %0d volume %0d lba %0x length %0d status %0d children %0d",
                          cycle, id, request.tag, request.opcode, request.volume, request.lba, request.length,
                          record.info.status, record.info.children);

    if (record.info.status != NO_STATUS) begin
      if (record.other_valid && decode(record.other_entry, request).status == NO_STATUS)
        bench_error("a map commit races a request that it makes valid");
      case (record.info.status)
        STATUS_BAD_REQUEST:    count(EVENT_BAD_REQUEST);
        STATUS_BAD_VOLUME:     count(EVENT_BAD_VOLUME);
        STATUS_CROSSES_STRIPE: count(EVENT_CROSSES_STRIPE);
        default: ;
      endcase
      records.push_back(record);
      open_records++;
      // a check status allocates no context, so it may share a live tag
      if (previous >= 0) begin
        if (immediate_owner[request.tag] >= 0) bench_error("two immediate requests share a live tag");
        immediate_owner[request.tag] = id;
      end else begin
        tag_owner[request.tag] = id;
      end
      return;
    end

    expand(record.entry, request, id, cycles);
    record.cycles_left = cycles.size();
    records.push_back(record);
    foreach (cycles[i]) expected_cycles[request.tag].push_back(cycles[i]);
    open_cycles += cycles.size();
    open_records++;

    // an allocation over a context that is still valid
    if (previous >= 0 && !records[previous].lost &&
        records[previous].completed < int'(records[previous].info.children)) begin
      count(EVENT_TAG_REUSE);
      records[previous].reused = 1'b1;
      records[previous].loose = 1'b1;
      if (!records[previous].host_done) begin
        records[previous].host_done = 1'b1;
        open_records--;
      end
      records[id].loose = 1'b1;
      if (records[previous].info.acquire) begin
        count(EVENT_LOCK_RELEASES);
        foreach (lock_order[i])
          if (lock_order[i] == previous) begin
            lock_order.delete(i);
            break;
          end
      end
      loose_count[EVENT_FREE_TAG_CPL] = 1'b1;
      loose_count[EVENT_MEMBER_ERRORS] = 1'b1;
    end else if (previous >= 0 && !records[previous].lost) begin
      bench_error($sformatf("tag %0d reused before its host completion", request.tag));
    end
    tag_owner[request.tag] = id;

    if (record.info.acquire) begin
      count(EVENT_LOCK_ACQUIRES);
      lock_order.push_back(id);
    end else begin
      plain_order.push_back(id);
    end
  endfunction

  // ==========================================================================
  // Child ports
  // ==========================================================================

  function automatic child_cmd_t port_data(int port);
    case (port)
      0: return cmd0_data;
      1: return cmd1_data;
      2: return cmd2_data;
      default: return cmd3_data;
    endcase
  endfunction

  function automatic logic [3:0] port_valid();
    return {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  endfunction

  function automatic bit cycle_matches(cycle_t want, logic [3:0] valid, child_cmd_t seen[4]);
    if (want.mask != valid) return 0;
    for (int p = 0; p < 4; p++) begin
      child_cmd_t expect_child;
      if (!valid[p]) continue;
      expect_child = want.child[p];
      expect_child.generation = generation;
      if (seen[p] != expect_child) return 0;
    end
    return 1;
  endfunction

  // A commit that races the lookup may leave the request with either entry.
  function automatic void take_other_entry(int id, logic [9:0] tag);
    cycle_t cycles[$];
    cycle_t kept[$];
    foreach (expected_cycles[tag][i])
      if (int'(expected_cycles[tag][i].record) != id) kept.push_back(expected_cycles[tag][i]);
    expand(records[id].other_entry, records[id].request, id, cycles);
    open_cycles += cycles.size() - records[id].cycles_left;
    records[id].entry = records[id].other_entry;
    records[id].info = decode(records[id].entry, records[id].request);
    records[id].cycles_left = cycles.size();
    expected_cycles[tag].delete();
    foreach (cycles[i]) expected_cycles[tag].push_back(cycles[i]);
    foreach (kept[i]) expected_cycles[tag].push_back(kept[i]);
  endfunction

  function automatic void check_order(int id);
    // plain sets leave in request order
    if (!records[id].info.acquire) begin
      if (plain_order.size() == 0 || plain_order[0] != id)
        fail($sformatf("request %0d (tag %0d) sent out of order, expected request %0d first", id,
                       records[id].request.tag, plain_order.size() ? plain_order[0] : -1));
      return;
    end
    // a RAID-5 write follows every older plain request and holds its stripe alone
    if (records[id].cycles_seen != 0) return;
    if (plain_order.size() != 0 && plain_order[0] < id)
      fail($sformatf("RAID-5 write %0d sent before older request %0d", id, plain_order[0]));
    foreach (lock_order[i]) begin
      int other;
      other = lock_order[i];
      if (other >= id) break;
      if (!same_key(other, id) || records[other].lost || records[other].reused) continue;
      if (records[other].cycles_seen == 0)
        fail($sformatf("RAID-5 write %0d overtook write %0d to the same stripe", id, other));
      else if (records[other].completed < int'(records[other].info.children))
        fail($sformatf("RAID-5 write %0d sent while write %0d holds its stripe", id, other));
    end
  endfunction

  function automatic void new_cycle(logic [3:0] valid, child_cmd_t seen[4]);
    logic [9:0] tag;
    cycle_t     want;
    int         id;
    int         first;

    first = -1;
    for (int p = 0; p < 4; p++) if (valid[p] && first < 0) first = p;
    tag = seen[first].tag;
    for (int p = 0; p < 4; p++)
      if (valid[p] && seen[p].tag != tag)
        fail($sformatf("one cycle carries tags %0d and %0d", tag, seen[p].tag));
    if (expected_cycles[tag].size() == 0) begin
      fail($sformatf("unexpected child on port %0d: %s", first, child_text(seen[first])));
      return;
    end
    want = expected_cycles[tag][0];
    id = int'(want.record);
    if (verbose) $display("%0d: cycle of request %0d tag %0d ports %b", cycle, id, tag, valid);
    if (!cycle_matches(want, valid, seen) && records[id].other_valid && records[id].cycles_seen == 0) begin
      take_other_entry(id, tag);
      want = expected_cycles[tag][0];
    end
    if (!cycle_matches(want, valid, seen)) begin
      fail($sformatf("children of request %0d (tag %0d, cycle %0d) differ: ports %b, expected %b",
                     id, tag, records[id].cycles_seen, valid, want.mask));
      for (int p = 0; p < 4; p++) begin
        child_cmd_t expect_child;
        expect_child = want.child[p];
        expect_child.generation = generation;
        if (valid[p]) $display("  port %0d seen     %s", p, child_text(seen[p]));
        if (want.mask[p]) $display("  port %0d expected %s", p, child_text(expect_child));
      end
    end
    check_order(id);
    for (int p = 0; p < 4; p++) cmd_record[p] = valid[p] ? id : -1;
    records[id].other_valid = 1'b0;
    if (records[id].cycles_seen == 0) records[id].first_child_cycle = cycle;
    records[id].cycles_seen++;
    records[id].cycles_left--;
    void'(expected_cycles[tag].pop_front());
    open_cycles--;
    if (records[id].cycles_left == 0 && !records[id].info.acquire) void'(plain_order.pop_front());
  endfunction

  function automatic void schedule_completion(child_cmd_t child, int id);
    completion_t item;
    int latency;
    item.record = id;
    item.cpl = '0;
    item.cpl.tag = child.tag;
    item.cpl.member = child.member;
    item.cpl.generation = child.generation;
    item.cpl.status = 4'd0;
    item.cpl.reserved = {$urandom, $urandom};
    if (error_percent > 0 && $urandom_range(99) < error_percent) item.cpl.status = 4'($urandom_range(15, 1));
    item.old_read = child.kind == KIND_READ_OLD_DATA || child.kind == KIND_READ_OLD_PARITY;
    item.raid5_write = child.kind == KIND_WRITE_DATA || child.kind == KIND_WRITE_PARITY;
    open_completions++;
    if (hold_completions) begin
      held_queue.push_back(item);
      return;
    end
    latency = $urandom_range(latency_max, latency_min);
    item.due = cycle + longint'(latency);
    if (item.raid5_write && !completion_ready(item)) blocked[id].push_back(item);
    else wheel[item.due % WHEEL].push_back(item);
  endfunction

  // The fabric starts a RAID-5 write only when the set's old reads are back.
  function automatic void unblock(int id);
    if (!blocked.exists(id)) return;
    foreach (blocked[id][i]) begin
      completion_t item;
      item = blocked[id][i];
      if (item.due <= cycle) due_queue.push_back(item);
      else wheel[item.due % WHEEL].push_back(item);
    end
    blocked.delete(id);
  endfunction

  function automatic void take_child(int port, child_cmd_t child);
    int id;
    count(EVENT_CHILDREN);
    children_taken++;
    if (first_child_taken < 0) first_child_taken = cycle;
    last_child_taken = cycle;
    id = cmd_record[port];
    if (id < 0) return;
    records[id].issued++;
    schedule_completion(child, id);
  endfunction

  // ==========================================================================
  // Drive completions
  // ==========================================================================

  function automatic void accept_completion(completion_t item);
    int id;
    count(EVENT_DRIVE_CPL);
    completions_taken++;
    if (verbose) $display("%0d: completion tag %0d member %0d status %0d gen %0d record %0d", cycle, item.cpl.tag,
                          item.cpl.member, item.cpl.status, item.cpl.generation, item.record);
    if (item.record >= 0 && item.old_read) begin
      records[item.record].old_reads_done++;
      if (records[item.record].old_reads_done >= int'(records[item.record].info.old_reads)) unblock(item.record);
    end
    if (item.cpl.generation != generation) begin
      count(EVENT_STALE_CPL);
      return;
    end
    id = item.record;
    if (id < 0) begin
      count(EVENT_FREE_TAG_CPL);
      return;
    end
    if (records[id].lost) begin
      bench_error("completion of a lost request carries the current generation");
      return;
    end
    records[id].completed++;
    if (records[id].reused) return;
    if (item.cpl.status != 0) begin
      count(EVENT_MEMBER_ERRORS);
      records[id].failed_mask[item.cpl.member] = 1'b1;
    end
    if (records[id].completed == int'(records[id].info.children)) begin
      records[id].done_cycle = cycle;
      if (records[id].info.acquire && !records[id].loose) count(EVENT_LOCK_RELEASES);
    end
  endfunction

  function automatic bit completion_ready(completion_t item);
    if (!item.raid5_write || item.record < 0) return 1;
    return records[item.record].old_reads_done >= int'(records[item.record].info.old_reads);
  endfunction

  // Due completions leave in the order in which they fell due, on whichever
  // port is free, whatever their banks.
  function automatic bit pick_completion(int port, output completion_t item);
    if (inject[port].size() != 0) begin
      item = inject[port].pop_front();
      return 1;
    end
    if (due_queue.size() == 0) return 0;
    item = due_queue.pop_front();
    return 1;
  endfunction

  // ==========================================================================
  // Host completions
  // ==========================================================================

  function automatic void accept_host_completion(host_cpl_t cpl);
    int id;
    logic [3:0] status;
    count(EVENT_HOST_CPL);
    host_completions++;
    if (verbose) $display("%0d: host completion tag %0d status %0d mask %02x", cycle, cpl.tag, cpl.status, cpl.failed_mask);
    if (cpl.reserved != 0) fail($sformatf("host completion reserved bits %0x", cpl.reserved));
    id = tag_owner[cpl.tag];
    if (immediate_owner[cpl.tag] >= 0 && cpl.status == records[immediate_owner[cpl.tag]].info.status) begin
      id = immediate_owner[cpl.tag];
      immediate_owner[cpl.tag] = -1;
      if (cpl.failed_mask != 0) fail($sformatf("tag %0d: immediate completion with mask %02x", cpl.tag, cpl.failed_mask));
      records[id].host_done = 1'b1;
      open_records--;
      return;
    end
    if (id < 0) begin
      fail($sformatf("host completion for tag %0d with no request: status %0d mask %02x", cpl.tag,
                     cpl.status, cpl.failed_mask));
      return;
    end
    records[id].host_status = cpl.status;
    records[id].host_mask = cpl.failed_mask;
    records[id].completed_at_host = records[id].completed;
    if (records[id].loose) begin
      // the reused tag gets one host completion of either context
    end else if (records[id].info.status != NO_STATUS) begin
      if (cpl.status != records[id].info.status || cpl.failed_mask != 0)
        fail($sformatf("tag %0d: host completion status %0d mask %02x, expected status %0d", cpl.tag,
                       cpl.status, cpl.failed_mask, records[id].info.status));
    end else begin
      if (records[id].completed != int'(records[id].info.children))
        fail($sformatf("tag %0d: host completion after %0d of %0d child completions", cpl.tag,
                       records[id].completed, records[id].info.children));
      status = records[id].failed_mask != 0 ? STATUS_MEMBER_ERROR : STATUS_OK;
      if (cpl.status != status || cpl.failed_mask != records[id].failed_mask)
        fail($sformatf("tag %0d: host completion status %0d mask %02x, expected %0d mask %02x", cpl.tag,
                       cpl.status, cpl.failed_mask, status, records[id].failed_mask));
    end
    records[id].host_done = 1'b1;
    tag_owner[cpl.tag] = -1;
    open_records--;
    if (records[id].info.acquire)
      foreach (lock_order[i])
        if (lock_order[i] == id) begin
          lock_order.delete(i);
          break;
        end
  endfunction

  // ==========================================================================
  // Core clock monitor and drivers
  // ==========================================================================

  always @(posedge clk) begin : core_monitor
    logic [3:0] valid;
    logic [3:0] taken;
    child_cmd_t seen[4];
    bit         dcpl_ready_seen[2];
    bit         dcpl_valid_seen[2];
    completion_t item;

    if (checking && !finished) begin
      valid = port_valid();
      for (int p = 0; p < 4; p++) seen[p] = port_data(p);
      dcpl_ready_seen[0] = dcpl0_ready;
      dcpl_ready_seen[1] = dcpl1_ready;
      dcpl_valid_seen[0] = dcpl0_valid;
      dcpl_valid_seen[1] = dcpl1_valid;

      // ports stay closed while their logic is in reset or sweeping
      if (!rst_n || core_resetting) begin
        if (hreq_ready || dcpl0_ready || dcpl1_ready)
          fail("a port is ready while the core is in reset");
        if (valid != 0 || hcpl_valid) fail("an output is valid while the core is in reset");
      end else if (cycle < core_release_cycle + SWEEP_CYCLES) begin
        if (hreq_ready || dcpl0_ready || dcpl1_ready)
          fail($sformatf("a port is ready %0d cycles after the core reset", cycle - core_release_cycle));
      end else if (!ports_opened) begin
        if (hreq_ready && dcpl0_ready && dcpl1_ready) ports_opened = 1'b1;
        else if (cycle > core_release_cycle + SWEEP_LIMIT)
          fail($sformatf("ports not ready %0d cycles after the core reset", cycle - core_release_cycle));
      end

      // host request port
      if (hreq_valid && hreq_ready) begin
        if (host_queue.size() == 0) bench_error("request taken with an empty queue");
        else accept_request(host_queue.pop_front());
      end

      // child ports
      for (int p = 0; p < 4; p++) begin
        if (cmd_pending[p] && (!valid[p] || seen[p] != cmd_held[p]))
          fail($sformatf("port %0d dropped or changed a child before it was taken", p));
        if (valid[p] && seen[p].reserved_high != 0 || valid[p] && seen[p].reserved_low != 0)
          fail($sformatf("port %0d child has reserved bits set", p));
      end
      if (cmd_pending != 0) begin
        if ((valid & ~cmd_pending) != 0)
          fail($sformatf("ports %b offer new children before ports %b were taken", valid & ~cmd_pending,
                         cmd_pending));
      end else if (valid != 0) begin
        new_cycle(valid, seen);
      end
      taken = valid & ready_drive;
      for (int p = 0; p < 4; p++) if (taken[p]) take_child(p, seen[p]);
      if (taken != 0) last_child_cycle = cycle;
      cmd_pending = valid & ~ready_drive;
      for (int p = 0; p < 4; p++) cmd_held[p] = seen[p];
      if (valid == 0) for (int p = 0; p < 4; p++) cmd_record[p] = -1;

      // drive completion ports
      if (offer_valid[0] && offer_valid[1] && !dcpl_ready_seen[0] && !dcpl_ready_seen[1]) both_refused++;
      for (int q = 0; q < 2; q++) begin
        if (offer_valid[q] && !dcpl_ready_seen[q]) port_refused[q]++;
        if (!offer_valid[q]) port_idle[q]++;
        if (offer_valid[q] && !dcpl_valid_seen[q]) bench_error("completion offer lost");
        if (offer_valid[q] && dcpl_ready_seen[q]) begin
          accept_completion(offer[q]);
          port_taken[q]++;
          offer_valid[q] = 1'b0;
          open_completions--;
        end
      end

      // host completion port
      if (hcpl_pending && (!hcpl_valid || hcpl_data != hcpl_held))
        fail("host completion dropped or changed before it was taken");
      if (hcpl_valid && hcpl_ready) accept_host_completion(host_cpl_t'(hcpl_data));
      hcpl_pending = hcpl_valid && !hcpl_ready;
      hcpl_held = hcpl_data;
    end

    // completions falling due
    while (wheel[cycle % WHEEL].size() != 0) due_queue.push_back(wheel[cycle % WHEEL].pop_front());

    // next inputs
    if (!finished) begin
      if (host_queue.size() != 0 && (hreq_valid || host_gap_percent == 0 ||
                                     $urandom_range(99) >= host_gap_percent)) begin
        next_hreq_valid = 1'b1;
        next_hreq_data = host_queue[0];
      end else begin
        next_hreq_valid = 1'b0;
        next_hreq_data = {$urandom, $urandom, $urandom, $urandom};
      end

      for (int p = 0; p < 4; p++) begin
        case (ready_mode)
          0: ready_drive[p] = 1'b1;
          1: ready_drive[p] = $urandom_range(99) < ready_percent;
          2: ready_drive[p] = open_completions == 0;
          default: ready_drive[p] = 1'b0;
        endcase
      end
      next_cmd_ready = ready_drive;

      for (int q = 0; q < 2; q++) begin
        if (!offer_valid[q] && (dcpl_gap_percent == 0 || $urandom_range(99) >= dcpl_gap_percent)) begin
          if (pick_completion(q, item)) begin
            offer[q] = item;
            offer_valid[q] = 1'b1;
          end
        end
      end
      next_dcpl_valid[0] = offer_valid[0];
      // An idle port carries a copy of the other port's completion, which the
      // engine must not take as a second one.
      next_dcpl_data[0] = offer_valid[0] ? 64'(offer[0].cpl) : offer_valid[1] ? 64'(offer[1].cpl) : {$urandom, $urandom};
      next_dcpl_valid[1] = offer_valid[1];
      next_dcpl_data[1] = offer_valid[1] ? 64'(offer[1].cpl) : offer_valid[0] ? 64'(offer[0].cpl) : {$urandom, $urandom};

      case (hcpl_mode)
        0: next_hcpl_ready = 1'b1;
        1: next_hcpl_ready = $urandom_range(99) < hcpl_percent;
        default: next_hcpl_ready = 1'b0;
      endcase
    end

    cycle++;
    -> tick;
  end

  // Inputs change at the falling edge, half a cycle from the edge that
  // samples them, so that a netlist's buffered clock cannot race them.
  logic         next_hreq_valid;
  logic [127:0] next_hreq_data;
  logic [3:0]   next_cmd_ready;
  logic         next_dcpl_valid[2];
  logic [63:0]  next_dcpl_data[2];
  logic         next_hcpl_ready;

  always @(negedge clk) begin : core_drivers
    hreq_valid = next_hreq_valid;
    hreq_data = next_hreq_data;
    {cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready} = next_cmd_ready;
    dcpl0_valid = next_dcpl_valid[0];
    dcpl0_data = next_dcpl_data[0];
    dcpl1_valid = next_dcpl_valid[1];
    dcpl1_data = next_dcpl_data[1];
    hcpl_ready = next_hcpl_ready;
  end

  // APB outputs are sampled here, before the edge acts
  logic        apb_seen_ready;
  logic        apb_seen_error;
  logic [31:0] apb_seen_data;

  always @(posedge pclk) begin : apb_monitor
    apb_seen_ready = pready;
    apb_seen_error = pslverr;
    apb_seen_data = prdata;
    if (checking && !finished) begin
      if (!presetn && pready) fail("pready is high while presetn is low");
    end
    pclk_cycle++;
    -> ptick;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic pcycles(int count);
    repeat (count) @(ptick);
  endtask

  function automatic bit idle();
    return host_queue.size() == 0 && open_records == 0 && open_cycles == 0 && open_completions == 0 &&
           cmd_pending == 0 && !hcpl_valid && !hcpl_pending;
  endfunction

  task automatic wait_idle(string where, int limit = 20000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles: queue %0d, open requests %0d, cycles %0d, completions %0d",
                       where, limit, host_queue.size(), open_records, open_cycles, open_completions));
        report_open();
        return;
      end
    end
    cycles(24);
    if (!idle()) fail($sformatf("%s: output after idle", where));
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    foreach (records[i]) begin
      if (records[i].lost || records[i].host_done) continue;
      if (shown < 8)
        $display("  open request %0d tag %0d: %0d of %0d children sent, %0d completed, cycles left %0d",
                 i, records[i].request.tag, records[i].issued, records[i].info.children,
                 records[i].completed, records[i].cycles_left);
      shown++;
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy;
  bit apb_aborted;
  int last_waits;

  // One transfer. Plain registers must answer in the first access cycle.
  // The master drops a transfer that its own reset meets.
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit plain,
                            output int waits, input int limit = 400);
    if (apb_busy) bench_error("two APB transfers at once");
    apb_busy = 1'b1;
    apb_aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    @(ptick);
    while (presetn && !apb_resetting && !apb_seen_ready) begin
      waits++;
      if (waits > limit) begin
        fail($sformatf("APB access to %03x not done after %0d cycles", address, limit));
        break;
      end
      @(ptick);
    end
    if (!presetn || apb_resetting) begin
      apb_aborted = 1'b1;
      error = 1'b1;
    end else begin
      read_data = apb_seen_data;
      error = apb_seen_error;
      if (plain && waits != 0)
        fail($sformatf("APB access to %03x took %0d wait states", address, waits));
    end
    if (!plain && !apb_aborted && !error && waits > 16)
      fail($sformatf("command to %03x took %0d wait states", address, waits));
    last_waits = waits;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  function automatic bit plain_address(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return !(word == ADDR_MAP_COMMIT || word == ADDR_MAP_READ || word == ADDR_SNAPSHOT);
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(address, 1'b1, data, unused, error, plain_address(address), waits);
    if (error != expect_error)
      fail($sformatf("APB write %03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    int waits;
    apb_access(address, 1'b0, 32'h0, data, error, 1'b1, waits);
    if (error != expect_error)
      fail($sformatf("APB read %03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: read %08x from %03x, expected %08x", what, data, address, value));
  endtask

  task automatic stage_entry(map_entry_t entry);
    for (int k = 0; k < 4; k++) apb_write(ADDR_STAGE + 12'(4 * k), entry[32 * k +: 32]);
  endtask

  // Commit one map entry; a request that meets the commit may see either entry.
  task automatic map_commit(logic [7:0] index, map_entry_t entry);
    logic [31:0] unused;
    bit error;
    int waits;
    stage_entry(entry);
    commit_entry = entry;
    commit_index = index;
    commit_window = 1'b1;
    apb_access(ADDR_MAP_COMMIT, 1'b1, {24'd0, index}, unused, error, 1'b0, waits);
    if (error) fail($sformatf("map commit of entry %0d ended with pslverr", index));
    map_shadow[index] = entry;
    commit_window = 1'b0;
    count(EVENT_MAP_COMMITS);
  endtask

  task automatic map_read(logic [7:0] index, output map_entry_t entry, input bit expect_error = 0);
    logic [31:0] unused;
    logic [31:0] word;
    bit error;
    int waits;
    apb_access(ADDR_MAP_READ, 1'b1, {24'd0, index}, unused, error, 1'b0, waits);
    if (error != expect_error) fail($sformatf("map read of entry %0d: pslverr %0d", index, error));
    for (int k = 0; k < 4; k++) begin
      apb_read(ADDR_READBACK + 12'(4 * k), word);
      entry[32 * k +: 32] = word;
    end
  endtask

  task automatic map_expect_invalid(logic [7:0] index, string what);
    map_entry_t seen;
    map_read(index, seen);
    if (seen.valid) fail($sformatf("%s: entry %0d is still valid", what, index));
  endtask

  task automatic map_expect(logic [7:0] index, map_entry_t entry, string what);
    map_entry_t seen;
    map_read(index, seen);
    if (seen != entry) fail($sformatf("%s: entry %0d reads %032x, expected %032x", what, index, seen, entry));
  endtask

  // Compare every counter with its expected value. Counters marked loose are
  // taken as read. In a run with waits that the bench cannot time, waits and
  // hand-overs must agree with each other.
  task automatic check_counters(string where);
    logic [31:0] value[EVENTS];
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(ADDR_SNAPSHOT, 1'b1, 32'h0, unused, error, 1'b0, waits);
    if (error) fail($sformatf("%s: snapshot ended with pslverr", where));
    for (int i = 0; i < EVENTS; i++) apb_read(ADDR_COUNT + 12'(4 * i), value[i]);
    if (!lock_counts_exact) begin
      if (value[EVENT_LOCK_WAITS] != value[EVENT_LOCK_HANDOVERS])
        fail($sformatf("%s: lock waits %0d but hand-overs %0d", where, value[EVENT_LOCK_WAITS],
                       value[EVENT_LOCK_HANDOVERS]));
      if (value[EVENT_LOCK_WAITS] > expected_count[EVENT_LOCK_ACQUIRES])
        fail($sformatf("%s: lock waits %0d exceed acquires %0d", where, value[EVENT_LOCK_WAITS],
                       expected_count[EVENT_LOCK_ACQUIRES]));
      expected_count[EVENT_LOCK_WAITS] = value[EVENT_LOCK_WAITS];
      expected_count[EVENT_LOCK_HANDOVERS] = value[EVENT_LOCK_HANDOVERS];
    end
    for (int i = 0; i < EVENTS; i++) begin
      if (loose_count[i]) begin
        expected_count[i] = value[i];
        loose_count[i] = 1'b0;
      end else if (value[i] != expected_count[i][31:0]) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, i, value[i], expected_count[i]));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The fabric drops every outstanding child before a joint reset ends.
  function automatic void drop_fabric_children();
    for (int w = 0; w < WHEEL; w++) wheel[w].delete();
    blocked.delete();
    due_queue.delete();
    held_queue.delete();
    inject[0].delete();
    inject[1].delete();
    offer_valid[0] = 1'b0;
    offer_valid[1] = 1'b0;
    open_completions = 0;
  endfunction

  function automatic void core_lost();
    foreach (records[i]) begin
      if (!records[i].host_done && !records[i].lost) begin
        records[i].lost = 1'b1;
        open_records--;
      end
    end
    clear_scoreboard();
    host_queue.delete();
    cmd_pending = '0;
    hcpl_pending = 1'b0;
    for (int i = 0; i < 256; i++) map_shadow[i] = '0;
    clear_counts();
  endfunction

  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_resetting = 1'b1;
    core_lost();
  endfunction

  function automatic void assert_apb_reset();
    presetn = 1'b0;
    apb_resetting = 1'b1;
  endfunction

  // Both resets low: the fabric drops its children and the generation
  // starts again.
  function automatic void joint_reset();
    drop_fabric_children();
    generation = 2'd0;
  endfunction

  task automatic release_core_reset();
    rst_n = 1'b1;
    generation = generation + 2'd1;
    @(posedge clk);
    core_release_cycle = cycle;
    ports_opened = 1'b0;
    core_resetting = 1'b0;
  endtask

  // Assert resets away from both clocks' edges, hold them `hold_ns` and
  // release them `release_skew_ns` apart (positive: presetn later).
  task automatic pulse_reset(bit core, bit apb, int hold_ns = RESET_NS, real release_skew_ns = 0.0);
    @(negedge clk);
    #1.7;
    if (core) assert_core_reset();
    if (apb) assert_apb_reset();
    if (core && apb) joint_reset();
    #(hold_ns);
    fork
      if (apb) begin
        if (release_skew_ns > 0.0) #(release_skew_ns);
        presetn = 1'b1;
      end
      if (core) begin
        if (release_skew_ns < 0.0) #(-release_skew_ns);
        release_core_reset();
      end
    join
    apb_resetting = 1'b0;
  endtask

  // An APB reset and a core reset of RESET_NS each, the second asserted
  // `gap_ns` after the first is released. A negative gap overlaps them, and
  // an overlap of 15 ns or more is a joint reset in any clock phase.
  task automatic reset_in_turn(bit apb_first, real gap_ns);
    real apb_start;
    real core_start;
    bit  joint;
    joint = gap_ns < 0.0;
    if (joint && gap_ns > -15.0) bench_error($sformatf("an overlap of %0.1f ns has no single outcome", -gap_ns));
    apb_start = apb_first ? 0.0 : real'(RESET_NS) + gap_ns;
    core_start = apb_first ? real'(RESET_NS) + gap_ns : 0.0;
    @(negedge clk);
    #1.7;
    fork
      begin
        #(apb_start);
        assert_apb_reset();
        if (joint && !apb_first) joint_reset();
        #(RESET_NS);
        presetn = 1'b1;
        apb_resetting = 1'b0;
      end
      begin
        #(core_start);
        assert_core_reset();
        if (joint && apb_first) joint_reset();
        #(RESET_NS);
        release_core_reset();
      end
    join
  endtask

  // Completions of another generation that the fabric still holds go back
  // on alternate ports.
  function automatic int return_stale_completions();
    completion_t keep[$];
    int stale;
    stale = 0;
    foreach (held_queue[i])
      if (held_queue[i].cpl.generation != generation) begin
        inject[stale % 2].push_back(held_queue[i]);
        stale++;
      end else begin
        keep.push_back(held_queue[i]);
      end
    held_queue = keep;
    return stale;
  endfunction

  // Wait for STATUS to show the core ready with the expected generation.
  task automatic wait_core_ready(string where);
    logic [31:0] status;
    int polls;
    polls = 0;
    cycles(SWEEP_CYCLES);
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[0]) break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: core not ready after its reset", where));
        return;
      end
    end
    if (status[2:1] != generation) fail($sformatf("%s: STATUS generation %0d, expected %0d", where, status[2:1],
                                                  generation));
    if (status[31:3] != 0) fail($sformatf("%s: STATUS reads %08x", where, status));
  endtask

  // ==========================================================================
  // Map entries and requests
  // ==========================================================================

  function automatic map_entry_t make_entry(logic [1:0] level, int members, int log2_strip,
                                            logic [47:0] start, logic [7:0] first_drive);
    map_entry_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.level = level;
    entry.member_count = 4'(members);
    entry.log2_strip = 4'(log2_strip);
    entry.start_lba = start;
    for (int i = 0; i < members; i++) entry.members[i] = first_drive + 8'(7 * i);
    return entry;
  endfunction

  localparam int VOLUMES = 12;

  function automatic map_entry_t standard_entry(int volume);
    case (volume)
      0:  return make_entry(LEVEL_RAID0,  4, 6,  48'h0000_0010_0000, 8'h01);
      1:  return make_entry(LEVEL_RAID0,  3, 3,  48'h0000_0000_0000, 8'h40);
      2:  return make_entry(LEVEL_RAID0,  8, 12, 48'h0012_3456_7000, 8'h80);
      3:  return make_entry(LEVEL_RAID1,  2, 7,  48'h0000_0800_0000, 8'h11);
      4:  return make_entry(LEVEL_RAID10, 4, 5,  48'h0000_0000_4000, 8'h21);
      5:  return make_entry(LEVEL_RAID10, 6, 9,  48'h0000_4000_0000, 8'h31);
      6:  return make_entry(LEVEL_RAID5,  4, 6,  48'h0000_0000_0000, 8'h51);
      7:  return make_entry(LEVEL_RAID5,  5, 4,  48'h0000_0020_0000, 8'h61);
      8:  return make_entry(LEVEL_RAID5,  3, 15, 48'h0001_0000_0000, 8'h71);
      9:  return make_entry(LEVEL_RAID10, 8, 3,  48'h0000_0000_1000, 8'h91);
      10: return make_entry(LEVEL_RAID5,  8, 8,  48'h0000_0100_0000, 8'ha1);
      default: return make_entry(LEVEL_RAID0, 2, 15, 48'h0000_0000_0000, 8'hc1);
    endcase
  endfunction

  task automatic load_standard_map();
    for (int v = 0; v < VOLUMES; v++) map_commit(8'(v), standard_entry(v));
  endtask

  function automatic host_req_t make_request(logic [3:0] opcode, int volume, longint unsigned lba,
                                             int length, int tag);
    host_req_t request;
    request = '0;
    request.reserved = {$urandom, $urandom};
    request.opcode = opcode;
    request.volume = 8'(volume);
    request.lba = lba[47:0];
    request.length = 16'(length);
    request.tag = 10'(tag);
    return request;
  endfunction

  // A request over 1 to `max_strips` strips from a random offset.
  function automatic host_req_t span_request(logic [3:0] opcode, int volume, int max_strips, int tag,
                                             int address_bits = 30);
    map_entry_t entry;
    longint unsigned size;
    longint unsigned first;
    longint unsigned offset;
    longint unsigned length;
    int strips;
    entry = map_shadow[volume];
    size = 64'd1 << entry.log2_strip;
    strips = $urandom_range(max_strips, 1);
    first = {$urandom, $urandom} & ((64'd1 << address_bits) - 1);
    offset = $urandom_range(int'(size) - 1);
    if (strips == 1) length = $urandom_range(int'(size - offset), 1);
    else length = (size - offset) + longint'(strips - 2) * size + longint'($urandom_range(int'(size), 1));
    if (length > 65535) length = 65535;
    return make_request(opcode, volume, first * size + offset, int'(length), tag);
  endfunction

  // A RAID-5 write of 1 to `max_strips` strips inside stripe `stripe`.
  function automatic host_req_t raid5_request(int volume, longint unsigned stripe, int max_strips, int tag);
    map_entry_t entry;
    longint unsigned size;
    longint unsigned d;
    longint unsigned column;
    longint unsigned start;
    longint unsigned stop;
    int strips;
    entry = map_shadow[volume];
    size = 64'd1 << entry.log2_strip;
    d = data_drives(entry);
    strips = $urandom_range(max_strips < int'(d) ? max_strips : int'(d), 1);
    column = $urandom_range(int'(d) - strips);
    start = (stripe * d + column) * size + $urandom_range(int'(size) - 1);
    stop = (stripe * d + column + longint'(strips) - 1) * size + $urandom_range(int'(size) - 1) + 1;
    if (stop <= start) stop = start + 1;
    if (stop - start > 65535) stop = start + 65535;
    return make_request(OP_WRITE, volume, start, int'(stop - start), tag);
  endfunction

  function automatic bit raid5_volume(int volume);
    return map_shadow[volume].level == LEVEL_RAID5;
  endfunction

  // A stripe below 2^29 whose lock key has the given set and check.
  function automatic longint unsigned stripe_for(int volume, int set_index, int check);
    logic [19:0] high;
    logic [8:0]  low;
    logic [7:0]  vol;
    vol = 8'(volume);
    high = 20'(check) ^ {vol[3:0], 16'd0} ^ {16'd0, vol[7:4]};
    low = 9'(set_index) ^ high[8:0] ^ high[17:9] ^ {7'd0, high[19:18]} ^ {1'b0, vol};
    return {35'd0, high, low};
  endfunction

  // With raid5_sets_in_turn, RAID-5 writes take the lock sets in turn with a
  // new check in each round, so that none waits for a lock.
  bit raid5_sets_in_turn;
  int raid5_sent;

  // Mixed traffic of every level and opcode; `raid5_share` percent are
  // RAID-5 writes, the rest plain requests of 1 to `max_strips` strips.
  function automatic host_req_t mixed_request(int tag, int raid5_share, int max_strips, int stripe_bits = 24);
    int volume;
    logic [3:0] opcode;
    if ($urandom_range(99) < raid5_share) begin
      volume = 6 + 4 * $urandom_range(1);
      if ($urandom_range(2) == 0) volume = 7 + $urandom_range(1);
      if (raid5_sets_in_turn) begin
        raid5_sent++;
        return raid5_request(volume, stripe_for(volume, raid5_sent % 512, 1 + raid5_sent / 512), 2, tag);
      end
      return raid5_request(volume, {$urandom, $urandom} & ((64'd1 << stripe_bits) - 1), 2, tag);
    end
    forever begin
      volume = $urandom_range(VOLUMES - 1);
      opcode = 4'($urandom_range(1));
      if (!(raid5_volume(volume) && opcode == OP_WRITE)) break;
    end
    return span_request(opcode, volume, max_strips, tag);
  endfunction

  int next_tag;
  int outstanding_limit;

  // Send with sequential tags, each only once its previous use has completed.
  task automatic send_request(host_req_t request);
    host_queue.push_back(request);
  endtask

  task automatic wait_tag_free(int tag);
    while (tag_owner[tag] >= 0 || open_records >= outstanding_limit || host_queue.size() >= 2 ||
           core_resetting) @(tick);
  endtask

  // ==========================================================================
  // Initial state
  // ==========================================================================

  task automatic init_bench();
    errors = 0;
    checking = 1'b0;
    finished = 1'b0;
    cycle = 0;
    pclk_cycle = 0;
    generation = 2'd0;
    core_release_cycle = -SWEEP_CYCLES;
    core_resetting = 1'b0;
    apb_resetting = 1'b0;
    ports_opened = 1'b1;
    last_waits = 0;
    records.delete();
    clear_scoreboard();
    clear_counts();
    lock_counts_exact = 1'b0;
    open_records = 0;
    for (int i = 0; i < 256; i++) map_shadow[i] = '0;
    commit_window = 1'b0;
    commit_index = '0;
    commit_entry = '0;
    host_queue.delete();
    host_gap_percent = 0;
    host_accepted = 0;
    last_accept_cycle = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_drive = 4'hf;
    cmd_pending = '0;
    for (int p = 0; p < 4; p++) cmd_held[p] = '0;
    children_taken = 0;
    first_child_taken = -1;
    last_child_taken = -1;
    last_child_cycle = 0;
    drop_fabric_children();
    hold_completions = 1'b0;
    latency_min = 4;
    latency_max = 40;
    dcpl_gap_percent = 0;
    error_percent = 0;
    completions_taken = 0;
    for (int q = 0; q < 2; q++) begin
      port_taken[q] = 0;
      port_refused[q] = 0;
      port_idle[q] = 0;
    end
    both_refused = 0;
    hcpl_mode = 0;
    hcpl_percent = 100;
    hcpl_pending = 1'b0;
    hcpl_held = '0;
    host_completions = 0;
    apb_busy = 1'b0;
    next_tag = 0;
    outstanding_limit = TAGS;
    raid5_sets_in_turn = 1'b0;
    raid5_sent = 0;

    rst_n = 1'b1;
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hreq_valid = 1'b0;
    hreq_data = '0;
    hcpl_ready = 1'b1;
    {cmd3_ready, cmd2_ready, cmd1_ready, cmd0_ready} = 4'hf;
    dcpl0_valid = 1'b0;
    dcpl0_data = '0;
    dcpl1_valid = 1'b0;
    dcpl1_data = '0;
    next_hreq_valid = 1'b0;
    next_hreq_data = '0;
    next_hcpl_ready = 1'b1;
    next_cmd_ready = 4'hf;
    for (int q = 0; q < 2; q++) begin
      next_dcpl_valid[q] = 1'b0;
      next_dcpl_data[q] = '0;
    end
  endtask

  // The first joint reset; no output is judged before it acts. Both resets
  // are high for three APB cycles first, so that the synchronised resets are
  // high whatever the start state and fall with the ports.
  task automatic power_on();
    #60.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_resetting = 1'b1;
    apb_resetting = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_resetting = 1'b0;
    generation = 2'd1;
    @(posedge clk);
    core_release_cycle = cycle;
    ports_opened = 1'b0;
    core_resetting = 1'b0;
    wait_core_ready("power on");
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Children per 100 cycles at saturation are counted where they retire:
  // in the steady state every child taken is retired, and the retired count
  // does not move with the number of children in flight. The figure is
  // rounded down to 0.1, so that a single completion short of two a cycle
  // shows in it. The window ends the traffic.
  task automatic measure_saturated(string run, string figure);
    longint completions_start;
    longint children_start;
    longint refused_start;
    longint idle_start;
    longint both_start;
    longint retired;
    longint idle;
    int     backlog_low;
    real    rate;
    cycles(WARM_CYCLES);
    completions_start = completions_taken;
    children_start = children_taken;
    refused_start = port_refused[0] + port_refused[1];
    idle_start = port_idle[0] + port_idle[1];
    both_start = both_refused;
    backlog_low = 1 << 30;
    repeat (WINDOW_CYCLES) begin
      @(tick);
      if (due_queue.size() < backlog_low) backlog_low = due_queue.size();
    end
    traffic_stop = 1'b1;

    retired = completions_taken - completions_start;
    idle = port_idle[0] + port_idle[1] - idle_start;
    rate = real'(retired * 1000 / WINDOW_CYCLES) / 10.0;
    $display("%s: %0d completions retired and %0d children taken in %0d cycles after %0d of warm-up", run,
             retired, children_taken - children_start, WINDOW_CYCLES, WARM_CYCLES);
    $display("%s: %0d cycles with completions waiting on both ports and both dcplN_ready low", run,
             both_refused - both_start);
    $display("%s: %0d completion offers refused, %0d port cycles with nothing to offer, lowest backlog %0d", run,
             port_refused[0] + port_refused[1] - refused_start, idle, backlog_low);
    $display("FIGURE %s %0.1f", figure, rate);
    if (idle != 0) bench_error($sformatf("%s: the completion backlog ran dry in the window", run));
    if (rate < real'(SUSTAINED_MIN))
      fail($sformatf("%s: %0.1f children retired per 100 cycles, below %0d", run, rate, SUSTAINED_MIN));
  endtask

  bit traffic_stop;

  // A negative count sends until traffic_stop is set.
  task automatic traffic(int requests, int raid5_share, int max_strips, int stripe_bits = 24);
    traffic_stop = 1'b0;
    for (int i = 0; (requests < 0 || i < requests) && !finished && !traffic_stop; i++) begin
      wait_tag_free(next_tag);
      send_request(mixed_request(next_tag, raid5_share, max_strips, stripe_bits));
      next_tag = (next_tag + 1) % TAGS;
    end
  endtask

  task automatic test_workload();
    load_standard_map();
    latency_min = 20;
    latency_max = 200;
    error_percent = 1;
    // A write to a random stripe can wait for a lock that is held while its
    // completions cross the backlog. A few such waits fill the wait list and
    // hold the request port until the backlog runs dry, so the writes take
    // the lock sets in turn instead.
    raid5_sets_in_turn = 1'b1;
    fork
      traffic(-1, 25, 4);
      measure_saturated("workload", "sustained_children_per_100_cycles");
    join
    wait_idle("workload");
    check_counters("workload");

    // random stripes, whose lock waits must match the hand-overs
    raid5_sets_in_turn = 1'b0;
    traffic(3600, 25, 4);
    wait_idle("workload, random stripes");
    check_counters("workload, random stripes");
    $display("workload: %0d requests, %0d children, %0d completions", host_accepted, children_taken,
             completions_taken);
  endtask

  // ==========================================================================
  // Test: rate
  // ==========================================================================

  function automatic host_req_t short_request(int tag, int kind);
    int volume;
    case (kind % 6)
      0: return span_request(OP_READ, $urandom_range(VOLUMES - 1), 4, tag);
      1: return span_request(OP_WRITE, 0, 4, tag);
      2: return span_request(OP_WRITE, 3, 2, tag);
      3: return span_request(OP_WRITE, 5, 2, tag);
      4: return raid5_request(6, 64'(tag) + 64'h1000, 1, tag);
      default: return raid5_request(10, 64'(tag), 1, tag);
    endcase
  endfunction

  function automatic host_req_t four_child_request(int tag, int kind);
    longint unsigned size;
    case (kind)
      0: begin
        size = 64;
        return make_request(OP_READ, 0, (64'(tag) * 4 + 64'h4000) * size + 5, int'(3 * size), tag);
      end
      1: return make_request(OP_WRITE, 4, 64'(tag) * 64 + 7, 33, tag);
      default: return raid5_request(7, 64'(tag) + 64'h200, 1, tag);
    endcase
  endfunction

  task automatic test_rate();
    longint start_count;
    longint start_cycle;
    real request_rate;
    real burst_rate;
    real lowest_burst;
    load_standard_map();
    latency_min = 4;
    latency_max = 40;

    // one request a cycle
    for (int i = 0; i < 600; i++) send_request(short_request(i, i));
    while (host_accepted == 0) @(tick);
    cycles(20);
    start_count = host_accepted;
    start_cycle = cycle;
    cycles(400);
    request_rate = 100.0 * real'(host_accepted - start_count) / real'(cycle - start_cycle);
    wait_idle("rate requests");

    // bursts of four-child requests
    lowest_burst = 1000.0;
    for (int kind = 0; kind < 3; kind++) begin
      first_child_taken = -1;
      for (int i = 0; i < 48; i++) send_request(four_child_request(64 * kind + i, kind));
      wait_idle("rate burst");
      burst_rate = 100.0 * real'(48 * 4) / real'(last_child_taken - first_child_taken + 1);
      $display("rate: burst of kind %0d, %0.1f children per 100 cycles", kind, burst_rate);
      if (burst_rate < lowest_burst) lowest_burst = burst_rate;
    end
    check_counters("rate");
    $display("FIGURE requests_per_100_cycles %0.1f", request_rate);
    $display("FIGURE burst_children_per_100_cycles %0.1f", lowest_burst);
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    host_req_t request;
    int latency;
    int longest;
    int shortest;
    int id;
    load_standard_map();
    // completions right after the first child find their context allocated
    latency_min = 1;
    latency_max = 3;
    longest = 0;
    shortest = 1000;
    for (int kind = 0; kind < 24; kind++) begin
      int volume;
      volume = kind % VOLUMES;
      if (raid5_volume(volume) && kind >= VOLUMES) request = raid5_request(volume, 64'(kind), 3, kind);
      else request = span_request(kind < VOLUMES ? OP_READ : OP_WRITE, volume, 1 + kind % 6, kind);
      id = records.size();
      send_request(request);
      wait_idle("latency");
      latency = int'(records[id].first_child_cycle - records[id].accept_cycle) - 1;
      $display("latency: volume %0d level %0d opcode %0d: first child at edge %0d", volume,
               map_shadow[volume].level, request.opcode, latency);
      if (latency > longest) longest = latency;
      if (latency < shortest) shortest = latency;
    end
    if (longest != shortest)
      fail($sformatf("first child latency varies from %0d to %0d cycles in an idle engine", shortest, longest));
    check_counters("latency");
    $display("FIGURE first_child_latency_cycles %0d", longest);
  endtask

  // ==========================================================================
  // Test: raid5
  // ==========================================================================

  task automatic test_raid5();
    load_standard_map();
    latency_min = 20;
    latency_max = 200;
    outstanding_limit = 512;
    traffic_stop = 1'b0;
    fork
      for (int i = 0; !traffic_stop && !finished; i++) begin
        wait_tag_free(next_tag);
        // stripes 0 to 1023 of one volume fill each lock set with two keys
        send_request(raid5_request(6, 64'(i % 1024), 1, next_tag));
        next_tag = (next_tag + 1) % TAGS;
      end
      measure_saturated("raid5", "raid5_sustained_children_per_100_cycles");
    join
    wait_idle("raid5");
    check_counters("raid5");
    $display("raid5: %0d writes, %0d children", host_accepted, children_taken);
  endtask

  // ==========================================================================
  // Test: geometry
  // ==========================================================================

  localparam int CASE_WORDS = 4096;

  logic [127:0] case_words [CASE_WORDS];

  task automatic test_geometry();
    int cases;
    int index;
    int children;
    int volume;
    map_entry_t entry;
    host_req_t request;
    cycle_t cycles[$];
    child_cmd_t listed[$];
    host_req_t requests[$];
    map_entry_t entries[256];
    bit used[256];

    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh("tests/cases/geometry.hex", case_words);
    cases = int'(case_words[0][31:0]);
    if (cases == 0) fail("no geometry cases read");
    for (int i = 0; i < 256; i++) used[i] = 1'b0;

    // cross-check the bench's reference against the model's cases
    index = 1;
    for (int c = 0; c < cases; c++) begin
      logic [127:0] descriptor;
      decode_t info;
      descriptor = case_words[index];
      children = int'(descriptor[15:0]);
      volume = int'(descriptor[27:20]);
      entry = map_entry_t'(case_words[index + 1]);
      request = host_req_t'(case_words[index + 2]);
      if (used[volume] && entries[volume] != entry) bench_error("two entries for one volume in the cases");
      used[volume] = 1'b1;
      entries[volume] = entry;
      info = decode(entry, request);
      if (info.status != descriptor[19:16])
        fail($sformatf("case %0d: reference status %0d, model %0d", c, info.status, descriptor[19:16]));
      if (info.acquire != descriptor[28])
        fail($sformatf("case %0d: reference lock %0d, model %0d", c, info.acquire, descriptor[28]));
      cycles.delete();
      expand(entry, request, c, cycles);
      listed.delete();
      foreach (cycles[k])
        for (int p = 0; p < 4; p++)
          if (cycles[k].mask[p]) begin
            child_cmd_t child;
            child = cycles[k].child[p];
            child.reserved_high = {29'd0, p == 0 || !cycles[k].mask[0] ? 1'b1 : 1'b0, 2'(p)};
            listed.push_back(child);
          end
      if (listed.size() != children || (info.status == NO_STATUS && int'(info.children) != children))
        fail($sformatf("case %0d: reference has %0d children, model %0d", c, listed.size(), children));
      else
        for (int k = 0; k < children; k++)
          if (listed[k] != child_cmd_t'(case_words[index + 3 + k]))
            fail($sformatf("case %0d child %0d: reference %s, model %s", c, k, child_text(listed[k]),
                           child_text(child_cmd_t'(case_words[index + 3 + k]))));
      requests.push_back(request);
      index += 3 + children;
    end

    // load the entries, then send every case back to back
    for (int v = 0; v < 256; v++) if (used[v]) map_commit(8'(v), entries[v]);
    latency_min = 4;
    latency_max = 60;
    ready_mode = 1;
    ready_percent = 80;
    foreach (requests[i]) send_request(requests[i]);
    wait_idle("geometry cases");
    ready_mode = 0;

    // every member of a RAID-10 volume serves reads
    for (int v = 0; v < 2; v++) begin
      int n;
      logic [7:0] members_read;
      map_commit(8'(200 + v), make_entry(LEVEL_RAID10, 4 + 4 * v, 4, 48'h100, 8'h10));
      n = 4 + 4 * v;
      request = make_request(OP_READ, 200 + v, 0, 16 * n, 900 + v);
      cycles.delete();
      expand(map_shadow[200 + v], request, 0, cycles);
      members_read = '0;
      foreach (cycles[k]) for (int p = 0; p < 4; p++) if (cycles[k].mask[p])
        members_read[cycles[k].child[p].member] = 1'b1;
      if (members_read != 8'((1 << n) - 1)) fail($sformatf("RAID-10 read of %0d members reads %b", n, members_read));
      send_request(request);
    end
    wait_idle("geometry RAID-10 reads");
    check_counters("geometry");
    $display("geometry: %0d cases, %0d children", cases, children_taken);
  endtask

  // ==========================================================================
  // Test: lock
  // ==========================================================================

  localparam int SCRIPT_WORDS = 16384;

  logic [127:0] script_words [SCRIPT_WORDS];

  function automatic int record_of_tag(int tag);
    for (int i = records.size() - 1; i >= 0; i--)
      if (int'(records[i].request.tag) == tag && !records[i].lost) return i;
    return -1;
  endfunction

  // Release held completions of a tag, one a cycle on alternate ports in
  // issue order, or two a cycle when `pairs` is set.
  task automatic release_tag(int tag, logic [7:0] error_members, bit pairs = 0);
    completion_t keep[$];
    int port;
    port = 0;
    foreach (held_queue[i]) begin
      completion_t item;
      item = held_queue[i];
      if (int'(item.cpl.tag) != tag) begin
        keep.push_back(item);
        continue;
      end
      if (error_members[item.cpl.member]) item.cpl.status = 4'h9;
      inject[port].push_back(item);
      if (pairs) port = 1 - port;
      else begin
        // one a cycle: the other port waits for this one
        while (inject[port].size() != 0 || offer_valid[port]) @(tick);
      end
    end
    held_queue = keep;
  endtask

  int script_entries;
  bit size_checked;

  // The script is made for one wait-list size. The engine's size is seen
  // only at its ports, as the waits counted before it holds its lock input,
  // because a netlist has no parameter to read.
  task automatic expect_full_list(int step, logic [127:0] word);
    logic [31:0] value[EVENTS];
    logic [31:0] unused;
    bit error;
    int waits;
    int model_waits;
    int model_acquires;
    int taken;
    model_waits = int'(word[15:0]);
    model_acquires = int'(word[47:32]);
    if (word[16] && (hreq_ready || host_queue.size() == 0))
      fail($sformatf("script step %0d: the request port is not held behind the full wait list", step));
    apb_access(ADDR_SNAPSHOT, 1'b1, 32'h0, unused, error, 1'b0, waits);
    if (error) fail($sformatf("script step %0d: snapshot ended with pslverr", step));
    for (int i = 0; i < EVENTS; i++) apb_read(ADDR_COUNT + 12'(4 * i), value[i]);
    taken = int'(value[EVENT_LOCK_WAITS]) - (model_waits - script_entries);
    if (size_checked && int'(value[EVENT_LOCK_WAITS]) != model_waits)
      fail($sformatf("script step %0d: %0d lock waits behind the full wait list, expected %0d", step,
                     value[EVENT_LOCK_WAITS], model_waits));
    if (!size_checked && int'(value[EVENT_LOCK_WAITS]) != model_waits) begin
      string size;
      size = taken >= script_entries + 3 ? $sformatf("at least %0d", taken) : $sformatf("%0d", taken);
      fail($sformatf("lock script made for %0d wait-list entries, but the engine took %s waiters before it held its lock input: WAIT_ENTRIES differs, make the script again with model/make_cases.py --wait-entries set to it",
                     script_entries, size));
      finished = 1'b1;
      $display("BENCH FAIL wait-list size differs from the lock script, run stopped");
      $finish;
      return;
    end
    size_checked = 1'b1;
    if (int'(value[EVENT_LOCK_ACQUIRES]) != model_acquires)
      fail($sformatf("script step %0d: %0d acquires reached the lock decision behind the full wait list, expected %0d",
                     step, value[EVENT_LOCK_ACQUIRES], model_acquires));
  endtask

  task automatic run_script(string path);
    int index;
    int step;
    logic [127:0] word;
    longint model_count[EVENTS];
    index = 0;
    step = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++) script_words[i] = '0;
    $readmemh(path, script_words);
    if (script_words[0][127:120] != 8'h0a || script_words[0][15:0] == 16'd0) begin
      fail($sformatf("%s does not start with its wait-list size", path));
      return;
    end
    script_entries = int'(script_words[0][15:0]);
    size_checked = 1'b0;
    hold_completions = 1'b1;
    lock_counts_exact = 1'b1;
    forever begin
      word = script_words[index];
      step++;
      case (word[127:120])
        8'h00: break;
        8'h0a: begin
          if (index != 0) bench_error($sformatf("script step %0d: wait-list size after the first step", step));
          index++;
        end
        8'h0b: begin
          expect_full_list(step, word);
          index++;
        end
        8'h01: begin
          map_commit(word[7:0], map_entry_t'(script_words[index + 1]));
          index += 2;
        end
        8'h02: begin
          send_request(host_req_t'(script_words[index + 1]));
          index += 2;
        end
        8'h03: begin
          cycles(int'(word[15:0]));
          index++;
        end
        8'h04: begin
          int id;
          id = record_of_tag(int'(word[9:0]));
          if (id < 0 || records[id].issued != int'(records[id].info.children))
            fail($sformatf("script step %0d: tag %0d is not fully sent before its completion", step, word[9:0]));
          release_tag(int'(word[9:0]), word[23:16]);
          index++;
        end
        8'h05, 8'h06: begin
          int id;
          id = record_of_tag(int'(word[9:0]));
          if (word[127:120] == 8'h05 && (id < 0 || records[id].issued != int'(records[id].info.children)))
            fail($sformatf("script step %0d: tag %0d should have all children sent", step, word[9:0]));
          if (word[127:120] == 8'h06 && id >= 0 && records[id].issued != 0)
            fail($sformatf("script step %0d: tag %0d should wait for its lock", step, word[9:0]));
          index++;
        end
        8'h07: begin
          for (int i = 0; i < EVENTS; i++) model_count[i] = longint'(script_words[index + 1 + i / 4][32 * (i % 4) +: 32]);
          for (int i = 0; i < EVENTS; i++) begin
            if (!loose_count[i] && i != EVENT_LOCK_WAITS && i != EVENT_LOCK_HANDOVERS &&
                model_count[i] != expected_count[i])
              bench_error($sformatf("script step %0d: model counter %0d is %0d, bench %0d", step, i,
                                    model_count[i], expected_count[i]));
            if (!loose_count[i]) expected_count[i] = model_count[i];
          end
          check_counters($sformatf("script step %0d", step));
          index += 5;
        end
        8'h08: begin
          int id;
          id = record_of_tag(int'(word[9:0]));
          if (id < 0 || !records[id].host_done)
            fail($sformatf("script step %0d: no host completion for tag %0d", step, word[9:0]));
          index++;
        end
        8'h09: begin
          for (int i = 0; i < EVENTS; i++) if (word[i]) loose_count[i] = 1'b1;
          index++;
        end
        default: begin
          bench_error($sformatf("script step %0d: unknown step %02x", step, word[127:120]));
          break;
        end
      endcase
    end
    hold_completions = 1'b0;
    lock_counts_exact = 1'b0;
  endtask

  // An acquire that writes way 0 of one set in the slot where a release
  // clears way 0 of another. The release must not be lost, which the later
  // writes to its stripe show.
  task automatic release_slot_sweep();
    longint unsigned stripe_a;
    longint unsigned stripe_b;
    int tag;
    int id_a;
    int id_b;
    tag = 100;
    for (int offset = -4; offset <= 16; offset++) begin
      stripe_a = 64'(9 + 512 * (offset + 4));
      stripe_b = 64'(5 + 512 * (offset + 4)) + 64'h8000;
      hold_completions = 1'b1;
      id_a = records.size();
      send_request(raid5_request(6, stripe_a, 1, tag));
      wait_sent(id_a);
      id_b = records.size();
      if (offset < 0) begin
        release_tag(tag, 8'h00, 1);
        cycles(-offset);
        send_request(raid5_request(6, stripe_b, 1, tag + 1));
      end else begin
        send_request(raid5_request(6, stripe_b, 1, tag + 1));
        while (records.size() <= id_b) @(tick);
        cycles(offset);
        release_tag(tag, 8'h00, 1);
      end
      hold_completions = 1'b0;
      wait_sent(id_b);
      release_tag(tag + 1, 8'h00, 1);
      wait_idle("release slot sweep");
      // both stripes are free again, so new writes to them go at once
      id_a = records.size();
      send_request(raid5_request(6, stripe_a, 1, tag + 2));
      send_request(raid5_request(6, stripe_b, 1, tag + 3));
      wait_idle("release slot sweep, second writes");
      if (records[id_a].first_child_cycle - records[id_a].accept_cycle > 16 ||
          records[id_a + 1].first_child_cycle - records[id_a + 1].accept_cycle > 16)
        fail($sformatf("release slot sweep at offset %0d: a freed stripe still waits", offset));
      tag += 4;
    end
  endtask

  // A full set: its way-0 holder is released in the slot where a third key
  // acquires. The third key must not take the way that is still held.
  task automatic full_set_slot_sweep();
    longint unsigned stripe_x;
    longint unsigned stripe_b;
    longint unsigned stripe_c;
    int tag;
    int id;
    tag = 400;
    for (int offset = -4; offset <= 16; offset++) begin
      stripe_x = stripe_for(6, 100 + offset, 1);
      stripe_b = stripe_for(6, 100 + offset, 2);
      stripe_c = stripe_for(6, 100 + offset, 3);
      hold_completions = 1'b1;
      id = records.size();
      send_request(raid5_request(6, stripe_x, 1, tag));
      send_request(raid5_request(6, stripe_b, 1, tag + 1));
      wait_sent(id + 1);
      if (offset < 0) begin
        release_tag(tag, 8'h00, 1);
        cycles(-offset);
        send_request(raid5_request(6, stripe_c, 1, tag + 2));
      end else begin
        send_request(raid5_request(6, stripe_c, 1, tag + 2));
        while (records.size() <= id + 2) @(tick);
        cycles(offset);
        release_tag(tag, 8'h00, 1);
      end
      wait_sent(id + 2);
      // the way of B is still held, so a second write to B waits
      send_request(raid5_request(6, stripe_b, 1, tag + 3));
      cycles(40);
      if (records[id + 3].issued != 0) fail($sformatf("full set sweep at offset %0d: B taken twice", offset));
      release_tag(tag + 2, 8'h00, 1);
      release_tag(tag + 1, 8'h00, 1);
      wait_sent(id + 3);
      release_tag(tag + 3, 8'h00, 1);
      hold_completions = 1'b0;
      wait_idle("full set sweep");
      tag += 4;
    end
  endtask

  task automatic wait_sent(int id);
    int waited;
    waited = 0;
    while (records.size() <= id) @(tick);
    if (records[id].info.status != NO_STATUS) bench_error($sformatf("request %0d has no children to wait for", id));
    while (records.size() <= id || records[id].issued != int'(records[id].info.children)) begin
      @(tick);
      if (++waited > 2000) begin
        fail($sformatf("request %0d not sent", id));
        return;
      end
    end
  endtask

  // Volume 0 of the lock script: RAID-5 of three members and 8-block strips,
  // where stripe a + 512b has lock set a ^ b and check b.
  function automatic host_req_t small_write(longint unsigned stripe, int tag);
    return make_request(OP_WRITE, 0, stripe * 16, 8, tag);
  endfunction

  function automatic int waited(int id);
    return int'(records[id].first_child_cycle - records[id].accept_cycle) > 16;
  endfunction

  // The release of stripe 9 reaches the lock in the slot where stripe 1031
  // takes way 0 of set 5. Neither waits, and the release is not lost.
  task automatic lock_case_port0();
    int id;
    for (int offset = 0; offset < 8; offset++) begin
      hold_completions = 1'b1;
      id = records.size();
      send_request(small_write(9, 500));
      send_request(small_write(5, 501));
      send_request(small_write(516, 502));
      wait_sent(id + 2);
      release_tag(501, 8'h00, 1);
      cycles(40);
      send_request(small_write(1031, 503));
      while (records.size() <= id + 3) @(tick);
      cycles(offset);
      release_tag(500, 8'h00, 1);
      wait_sent(id + 3);
      if (waited(id + 3)) fail($sformatf("port 0 case at offset %0d: stripe 1031 waited", offset));
      cycles(40);
      send_request(small_write(9, 504));
      wait_sent(id + 4);
      if (waited(id + 4)) fail($sformatf("port 0 case at offset %0d: the release of stripe 9 was lost", offset));
      release_tag(502, 8'h00, 1);
      release_tag(503, 8'h00, 1);
      release_tag(504, 8'h00, 1);
      hold_completions = 1'b0;
      wait_idle("port 0 case");
    end
  endtask

  // A second write to stripe 60 offered 1 to 4 cycles after the first waits.
  task automatic lock_case_forwarding();
    int id;
    for (int gap = 1; gap <= 4; gap++) begin
      hold_completions = 1'b1;
      id = records.size();
      send_request(small_write(60, 510));
      while (records.size() <= id) @(tick);
      cycles(gap - 1);
      send_request(small_write(60, 511));
      wait_sent(id);
      cycles(40);
      if (records[id + 1].issued != 0) fail($sformatf("forwarding case at gap %0d: the second write did not wait", gap));
      release_tag(510, 8'h00, 1);
      wait_sent(id + 1);
      release_tag(511, 8'h00, 1);
      hold_completions = 1'b0;
      wait_idle("forwarding case");
    end
  endtask

  // Writes to stripes 60 and 573 of set 60 behind a holder of 60 whose
  // release is swept around them.
  task automatic lock_case_capture();
    int id;
    for (int offset = 0; offset < 8; offset++) begin
      hold_completions = 1'b1;
      id = records.size();
      send_request(small_write(60, 520));
      wait_sent(id);
      send_request(small_write(60, 521));
      send_request(small_write(573, 522));
      while (records.size() <= id + 2) @(tick);
      cycles(offset);
      release_tag(520, 8'h00, 1);
      // stripe 573 may wait behind the waiter of 60 until the next release
      wait_sent(id + 1);
      release_tag(521, 8'h00, 1);
      wait_sent(id + 2);
      release_tag(522, 8'h00, 1);
      hold_completions = 1'b0;
      wait_idle("capture case");
    end
  endtask

  // A granted waiter goes out within a few cycles under a full request stream.
  task automatic lock_case_stream();
    int id;
    longint start;
    hold_completions = 1'b1;
    id = records.size();
    send_request(small_write(5, 530));
    send_request(small_write(5, 531));
    wait_sent(id);
    hold_completions = 1'b0;
    for (int i = 0; i < 300; i++) send_request(make_request(OP_READ, 0, 64'(i) * 16 + 64'h10000, 8, 600 + i));
    cycles(60);
    start = cycle;
    release_tag(530, 8'h00, 1);
    wait_sent(id + 1);
    if (host_queue.size() == 0) bench_error("the read stream ended before the waiter was granted");
    if (records[id + 1].first_child_cycle - start > 40)
      fail($sformatf("a granted waiter took %0d cycles under a full request stream", records[id + 1].first_child_cycle - start));
    wait_idle("stream case");
  endtask

  // Way 1 held in sets 30 to 37; new writes to stripes 30 to 37 take way 0
  // while the holders of sets 40 to 47 release in the same cycles.
  task automatic lock_case_burst();
    int id;
    int id_again;
    hold_completions = 1'b1;
    id = records.size();
    for (int k = 0; k < 8; k++) send_request(small_write(64'(30 + k), 700 + k));
    for (int k = 0; k < 8; k++) send_request(small_write(64'(542 + k), 710 + k));
    wait_sent(id + 15);
    for (int k = 0; k < 8; k++) release_tag(700 + k, 8'h00, 1);
    cycles(60);
    for (int k = 0; k < 8; k++) send_request(small_write(64'(40 + k), 720 + k));
    wait_sent(id + 23);
    for (int k = 0; k < 8; k++) send_request(small_write(64'(30 + k), 730 + k));
    cycles(4);
    for (int k = 0; k < 8; k++) release_tag(720 + k, 8'h00, 1);
    for (int k = 0; k < 8; k++) wait_sent(id + 24 + k);
    cycles(60);
    id_again = records.size();
    for (int k = 0; k < 8; k++) send_request(small_write(64'(40 + k), 740 + k));
    for (int k = 0; k < 8; k++) begin
      wait_sent(id_again + k);
      if (waited(id_again + k)) fail($sformatf("burst case: stripe %0d still held", 40 + k));
    end
    for (int k = 0; k < 8; k++) begin
      release_tag(710 + k, 8'h00, 1);
      release_tag(730 + k, 8'h00, 1);
      release_tag(740 + k, 8'h00, 1);
    end
    hold_completions = 1'b0;
    wait_idle("burst case");
  endtask

  // Two stripes of volume 6 whose keys share set and check: stripe bits 9
  // and 29 cancel in the check, and bits 0 and 2 restore the set.
  task automatic lock_case_alias();
    longint unsigned stripe_a;
    longint unsigned stripe_b;
    int id;
    stripe_a = 64'h1234;
    stripe_b = stripe_a ^ 64'h2000_0205;
    if (lock_set_hash(8'd6, stripe_a[44:0]) != lock_set_hash(8'd6, stripe_b[44:0]) ||
        lock_check_hash(8'd6, stripe_a[44:0]) != lock_check_hash(8'd6, stripe_b[44:0]))
      bench_error("alias case: the two stripes have different lock keys");
    hold_completions = 1'b1;
    id = records.size();
    send_request(raid5_request(6, stripe_a, 1, 540));
    wait_sent(id);
    send_request(raid5_request(6, stripe_b, 1, 541));
    cycles(40);
    if (records[id + 1].issued != 0) fail("alias case: a write to a stripe of the same lock key was sent");
    release_tag(540, 8'h00, 1);
    wait_sent(id + 1);
    release_tag(541, 8'h00, 1);
    hold_completions = 1'b0;
    wait_idle("alias case");
  endtask

  task automatic test_lock();
    string path;
    if (!$value$plusargs("lock_script=%s", path)) path = "tests/cases/lock_script.hex";
    run_script(path);
    wait_idle("lock script");
    map_commit(8'd6, standard_entry(6));
    lock_case_port0();
    lock_case_forwarding();
    lock_case_capture();
    lock_case_stream();
    lock_case_burst();
    lock_case_alias();
    release_slot_sweep();
    full_set_slot_sweep();
    check_counters("lock");
  endtask

  // ==========================================================================
  // Test: completion
  // ==========================================================================

  task automatic inject_raw(int port, logic [9:0] tag, logic [2:0] member, logic [3:0] status,
                            logic [1:0] cpl_generation);
    completion_t item;
    item.record = -1;
    item.cpl = '0;
    item.cpl.tag = tag;
    item.cpl.member = member;
    item.cpl.status = status;
    item.cpl.generation = cpl_generation;
    item.old_read = 1'b0;
    item.raid5_write = 1'b0;
    open_completions++;
    inject[port].push_back(item);
  endtask

  // All completions of a held tag, two a cycle on both ports.
  task automatic release_pairs_measured(int tag, output int taken_cycles);
    longint start;
    longint taken_before;
    taken_before = completions_taken;
    start = cycle;
    release_tag(tag, 8'h00, 1);
    while (inject[0].size() != 0 || inject[1].size() != 0 || offer_valid[0] || offer_valid[1]) @(tick);
    taken_cycles = int'(cycle - start);
  endtask

  // Move the held completion of a one-child request to a port.
  function automatic void offer_held(int tag, int port);
    foreach (held_queue[i])
      if (int'(held_queue[i].cpl.tag) == tag) begin
        inject[port].push_back(held_queue[i]);
        held_queue.delete(i);
        return;
      end
    bench_error($sformatf("no held completion of tag %0d", tag));
  endfunction

  // The banks are alike, so one pattern of completions gives the same
  // dcpl1_ready trace whichever bank its tags select. With the host
  // completion port held, completions come one every six cycles on port 0
  // until the bank's host completions back up, then one a cycle on port 1
  // until its queue is short of room, which is after one entry less than it
  // holds. Completions must be held by the caller.
  task automatic bank_stall_case();
    string trace[4];
    int taken[4];
    for (int bank = 0; bank < 4; bank++) begin
      int id;
      longint start;
      id = records.size();
      for (int k = 0; k < 40; k++)
        send_request(make_request(OP_READ, 0, 64'h200000 + 64'(k) * 64, 8, 256 + 4 * k + bank));
      wait_sent(id + 39);
      hcpl_mode = 2;
      cycles(4);
      trace[bank] = "";
      for (int k = 0; k < 12; k++) begin
        offer_held(256 + 4 * k + bank, 0);
        repeat (6) begin
          @(tick);
          trace[bank] = {trace[bank], dcpl0_ready ? "1" : "0"};
        end
      end
      start = port_taken[1];
      for (int k = 12; k < 40; k++) offer_held(256 + 4 * k + bank, 1);
      repeat (40) begin
        @(tick);
        trace[bank] = {trace[bank], dcpl1_ready ? "1" : "0"};
      end
      taken[bank] = int'(port_taken[1] - start);
      hcpl_mode = 0;
      wait_idle("bank stall");
      if (verbose) $display("bank %0d: %0d taken one a cycle, ready %s", bank, taken[bank], trace[bank]);
      if (bank > 0 && trace[bank] != trace[0])
        fail($sformatf("a stalled bank %0d takes %0d completions one a cycle, bank 0 takes %0d", bank, taken[bank],
                       taken[0]));
    end
    if (taken[0] != BANK_QUEUE_ENTRIES - 1)
      fail($sformatf("a stalled bank takes %0d completions one a cycle, expected %0d", taken[0],
                     BANK_QUEUE_ENTRIES - 1));
    $display("completion: a stalled bank takes %0d completions one a cycle", taken[0]);
  endtask

  // Twelve fillers stall bank 0 behind the held host port, and a thirteenth
  // stays in its queue. Victims then come from both ports until ready falls,
  // which leaves the queue full when the fillers left in it and the lead's
  // single completion make an even count, and one entry short otherwise. An
  // entry past the last would overwrite the head, seen as a lost or early
  // completion.
  task automatic bank_overflow_case();
    localparam int VICTIMS = 24;
    string levels;
    levels = "";
    for (int fillers = 12; fillers <= 13; fillers++) begin
      for (int lead = 0; lead < 3; lead++) begin
        int id;
        int held;
        int expected;
        longint taken;

        // fillers of one child, victims of two, every tag in bank 0
        id = records.size();
        for (int k = 0; k < fillers; k++)
          send_request(make_request(OP_READ, 0, 64'h30_0000 + 64'(k) * 64, 8, 512 + 4 * k));
        for (int k = 0; k < VICTIMS; k++)
          send_request(make_request(OP_READ, 0, 64'h31_0000 + 64'(k) * 256, 128, 576 + 4 * k));
        for (int i = id; i < id + fillers + VICTIMS; i++) wait_sent(i);

        // stall the bank
        hcpl_mode = 2;
        cycles(4);
        for (int k = 0; k < fillers; k++) offer_held(512 + 4 * k, 0);
        while (inject[0].size() != 0 || offer_valid[0]) @(tick);
        cycles(40);

        // first completion of every victim, back to back on both ports
        taken = port_taken[0] + port_taken[1];
        for (int k = 0; k < VICTIMS / 2; k++) offer_held(576 + 4 * k, lead == 2 ? 1 : 0);
        if (lead != 0) @(tick);
        for (int k = VICTIMS / 2; k < VICTIMS; k++) offer_held(576 + 4 * k, lead == 2 ? 0 : 1);
        cycles(60);
        held = fillers - 12 + int'(port_taken[0] + port_taken[1] - taken);
        expected = BANK_QUEUE_ENTRIES - (fillers - 12 + (lead != 0 ? 1 : 0)) % 2;
        levels = {levels, $sformatf(" %0d", held)};
        if (held != expected)
          fail($sformatf("stalled bank 0 with %0d fillers, lead %0d: holds %0d completions, expected %0d", fillers,
                         lead, held, expected));

        // release the host port, then the second completions
        hcpl_mode = 0;
        while (inject[0].size() != 0 || inject[1].size() != 0 || offer_valid[0] || offer_valid[1]) @(tick);
        for (int k = 0; k < VICTIMS; k++) offer_held(576 + 4 * k, k % 2);
        wait_idle($sformatf("bank 0 full, %0d fillers, lead %0d", fillers, lead));
      end
    end
    $display("completion: bank 0 filled from both ports while stalled to%s entries, no completion lost", levels);
  endtask

  // A stalled bank 0 two entries short of full still has room for two more,
  // so a stream of one a cycle to bank 1 on port 1 is never refused.
  task automatic bank_room_case();
    localparam int HELD = BANK_QUEUE_ENTRIES - 2;
    int id;
    int waited;
    longint refused;
    longint taken;
    longint start;

    // fillers, one-child reads for bank 0 and a read of 32 strips in bank 1
    id = records.size();
    for (int k = 0; k < 12 + HELD; k++)
      send_request(make_request(OP_READ, 0, 64'h32_0000 + 64'(k) * 64, 8, 512 + 4 * k));
    send_request(make_request(OP_READ, 0, 64'h33_0000, 32 * 64, 601));
    for (int i = id; i <= id + 12 + HELD; i++) wait_sent(i);

    // stall the bank, then fill it one a cycle
    hcpl_mode = 2;
    cycles(4);
    for (int k = 0; k < 12; k++) offer_held(512 + 4 * k, 0);
    while (inject[0].size() != 0 || offer_valid[0]) @(tick);
    cycles(40);
    taken = port_taken[0];
    for (int k = 12; k < 12 + HELD; k++) offer_held(512 + 4 * k, 0);
    waited = 0;
    while ((inject[0].size() != 0 || offer_valid[0]) && waited < 4 * HELD) begin
      @(tick);
      waited++;
    end
    if (port_taken[0] - taken != HELD)
      fail($sformatf("a stalled bank 0 took %0d of %0d completions", port_taken[0] - taken, HELD));
    cycles(20);

    // bank 1 on port 1
    refused = port_refused[1];
    taken = port_taken[1];
    start = cycle;
    for (int k = 0; k < 32; k++) offer_held(601, 1);
    while (inject[1].size() != 0 || offer_valid[1]) @(tick);
    if (port_refused[1] != refused || port_taken[1] - taken != 32)
      fail($sformatf("with bank 0 holding %0d, port 1 refused %0d of 32 completions to bank 1 in %0d cycles", HELD,
                     port_refused[1] - refused, cycle - start));
    hcpl_mode = 0;
    wait_idle("bank 0 two short of full");
  endtask

  // A completion for a free tag meets the allocation of a new request with
  // that tag, taken 2 cycles before to 16 cycles after the request's
  // handshake. The engine may apply it to the new request, which then
  // completes one completion early. Either way the request completes once,
  // and exactly one completion is counted free.
  task automatic stray_allocation_sweep();
    int id;
    int early;
    early = 0;
    for (int offset = -2; offset <= 16; offset++) begin
      id = records.size();
      if (offset < 0) begin
        inject_raw(0, 10'd777, 3'd0, 4'd0, generation);
        cycles(-offset);
        send_request(make_request(OP_READ, 0, 64'h50000, 2 * 64, 777));
      end else begin
        send_request(make_request(OP_READ, 0, 64'h50000, 2 * 64, 777));
        cycles(offset);
        inject_raw(0, 10'd777, 3'd0, 4'd0, generation);
      end
      wait_sent(id);
      records[id].loose = 1'b1;
      offer_held(777, 0);
      cycles(30);
      offer_held(777, 0);
      wait_idle("stray completion");
      if (!records[id].host_done || records[id].host_status != STATUS_OK || records[id].host_mask != 0 ||
          records[id].completed_at_host < 1)
        fail($sformatf("stray completion at offset %0d: host completion status %0d mask %02x after %0d of 2", offset,
                       records[id].host_status, records[id].host_mask, records[id].completed_at_host));
      if (records[id].completed_at_host < 2) early++;
    end
    $display("completion: a stray completion was applied to the new request at %0d of 19 offsets", early);
  endtask

  // Two completions of one tag that must not act as a pair: a stale one
  // beside a live one, and a surplus one beside or after the last one.
  task automatic same_tag_edges();
    int id;

    // stale and live in one cycle
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h58000, 2 * 64, 778));
    wait_sent(id);
    inject_raw(0, 10'd778, 3'd0, 4'h7, generation + 2'd1);
    offer_held(778, 1);
    cycles(30);
    if (records[id].host_done) fail("a stale completion was merged with a live one of its tag");
    release_tag(778, 8'h00, 0);
    wait_idle("stale beside live");

    // surplus in the same cycle, then in the next
    for (int gap = 0; gap < 2; gap++) begin
      id = records.size();
      send_request(make_request(OP_READ, 0, 64'h59000 + 64'(gap) * 64, 8, 779));
      wait_sent(id);
      offer_held(779, 0);
      inject_raw(gap == 0 ? 1 : 0, 10'd779, 3'd0, 4'd0, generation);
      wait_idle("surplus completion");
      // merged past zero, so counted only as a drive completion
      if (gap == 0) expected_count[EVENT_FREE_TAG_CPL]--;
    end
  endtask

  task automatic test_completion();
    int id;
    int taken_cycles;
    longint start;
    load_standard_map();
    hold_completions = 1'b1;

    // same tag on both ports in one cycle, with an error on one of a pair
    id = records.size();
    send_request(make_request(OP_READ, 2, 0, 8 * 4096, 16));
    wait_sent(id);
    release_tag(16, 8'b0010_0100, 1);
    wait_idle("same tag pairs");
    if (records[id].failed_mask != 8'b0010_0100) fail("failed mask of the pair case not seen");

    // same tag in consecutive cycles on one port, then the other
    for (int port = 0; port < 2; port++) begin
      id = records.size();
      send_request(make_request(OP_READ, 2, 64'h10000, 8 * 4096, 20 + port));
      wait_sent(id);
      foreach (held_queue[i]) begin
        held_queue[i].cpl.status = i == 3 ? 4'h2 : 4'h0;
        inject[port].push_back(held_queue[i]);
      end
      held_queue.delete();
      wait_idle("same tag consecutive");
    end

    // one outstanding read of 32 strips, every completion to bank 0
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h40000, 32 * 64, 8));
    wait_sent(id);
    release_pairs_measured(8, taken_cycles);
    wait_idle("one tag");
    $display("completion: 32 completions of one tag taken in %0d cycles", taken_cycles);
    if (taken_cycles > 16 + 8) fail($sformatf("two completions of one tag a cycle not kept up: %0d cycles", taken_cycles));

    // eight requests whose tags are equal mod 4
    for (int k = 0; k < 8; k++) send_request(make_request(OP_READ, 0, 64'h80000 + 64'(k) * 256, 4 * 64, 4 * k + 32));
    while (held_queue.size() < 32) @(tick);
    start = cycle;
    foreach (held_queue[i]) inject[i % 2].push_back(held_queue[i]);
    held_queue.delete();
    wait_idle("one bank");
    $display("completion: 32 completions of 8 tags in one bank retired within %0d cycles", last_child_cycle >= 0 ?
             int'(cycle - start) : 0);

    // the same pattern of completions in each bank
    bank_stall_case();

    // both ports into a stalled bank 0
    bank_overflow_case();
    bank_room_case();

    // completions for free tags and of another generation, alone and in pairs
    inject_raw(0, 10'd700, 3'd1, 4'd0, generation);
    cycles(3);
    inject_raw(0, 10'd701, 3'd2, 4'd0, generation);
    inject_raw(1, 10'd702, 3'd2, 4'd0, generation);
    cycles(3);
    inject_raw(1, 10'd16, 3'd0, 4'd0, generation);
    cycles(3);
    inject_raw(0, 10'd705, 3'd1, 4'd0, generation);
    inject_raw(1, 10'd705, 3'd2, 4'd0, generation);
    cycles(3);
    inject_raw(0, 10'd703, 3'd0, 4'd5, generation + 2'd1);
    inject_raw(1, 10'd703, 3'd1, 4'd0, generation + 2'd2);
    cycles(3);
    wait_idle("free tags");
    same_tag_edges();
    stray_allocation_sweep();
    check_counters("completion, first part");

    // a check status on the tag of an outstanding request leaves it alone
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h9000, 2 * 64, 90));
    wait_sent(id);
    send_request(make_request(4'h6, 0, 64'h9000, 8, 90));
    cycles(40);
    if (!records[id + 1].host_done) fail("immediate completion on a live tag not seen");
    release_tag(90, 8'h00, 1);
    wait_idle("immediate completion on a live tag");

    // member errors on a RAID-5 set, errors of both ports in one cycle
    id = records.size();
    send_request(raid5_request(10, 64'h77, 3, 40));
    wait_sent(id);
    release_tag(40, 8'hff, 1);
    wait_idle("RAID-5 errors");

    // tag reuse of a plain request: exactly one host completion for the tag
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h1000, 4 * 64, 50));
    wait_sent(id);
    send_request(make_request(OP_READ, 1, 64'h1000, 2 * 8, 50));
    wait_sent(id + 1);
    release_tag(50, 8'h00, 0);
    wait_idle("tag reuse");
    if (expected_count[EVENT_TAG_REUSE] != 1) fail("tag reuse not counted by the bench");
    loose_count[EVENT_FREE_TAG_CPL] = 1'b0;
    count(EVENT_FREE_TAG_CPL, 4);
    loose_count[EVENT_MEMBER_ERRORS] = 1'b0;
    check_counters("completion, tag reuse");

    // reuse of a RAID-5 write's tag releases its lock
    id = records.size();
    send_request(raid5_request(6, 64'h3333, 1, 60));
    wait_sent(id);
    send_request(raid5_request(6, 64'h3333, 1, 61));
    cycles(40);
    if (records[id + 1].issued != 0) fail("a write to a held stripe was sent");
    send_request(make_request(OP_READ, 0, 64'h2000, 8, 60));
    wait_sent(id + 2);
    wait_sent(id + 1);
    release_tag(61, 8'h00, 0);
    release_tag(60, 8'h00, 0);
    cycles(60);
    id = records.size();
    send_request(raid5_request(6, 64'h3333, 1, 62));
    wait_sent(id);
    if (records[id].first_child_cycle - records[id].accept_cycle > 20)
      fail("the stripe of a reused lock holder's tag is still held");
    release_tag(62, 8'h00, 0);
    hold_completions = 1'b0;
    wait_idle("RAID-5 tag reuse");
    check_counters("completion");
  endtask

  // ==========================================================================
  // Test: apb
  // ==========================================================================

  // A snapshot under traffic. Its copy must hold every transfer at the
  // request, child, drive completion and host completion ports made before
  // the setup edge of its access, and none made after the access ended.
  task automatic snapshot_under_traffic(string where);
    int          port_event[4] = '{EVENT_REQUESTS, EVENT_CHILDREN, EVENT_DRIVE_CPL, EVENT_HOST_CPL};
    longint      at_setup[4];
    longint      at_end[4];
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          waits;
    fork
      apb_access(ADDR_SNAPSHOT, 1'b1, 32'h0, unused, error, 1'b0, waits);
      begin
        @(posedge psel);
        @(posedge pclk);
        foreach (port_event[i]) at_setup[i] = expected_count[port_event[i]];
      end
    join
    foreach (port_event[i]) at_end[i] = expected_count[port_event[i]];
    if (error) fail($sformatf("%s: snapshot ended with pslverr", where));
    if (at_end[0] == at_setup[0] && at_end[1] == at_setup[1])
      bench_error($sformatf("%s: no traffic during the snapshot access", where));
    foreach (port_event[i]) begin
      apb_read(ADDR_COUNT + 12'(4 * port_event[i]), value);
      if (longint'(value) < at_setup[i] || longint'(value) > at_end[i])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d", where, port_event[i], value, at_setup[i],
                       at_end[i]));
    end
    apb_expect(ADDR_COUNT + 12'(4 * EVENT_MAP_COMMITS), expected_count[EVENT_MAP_COMMITS][31:0], where);
  endtask

  task automatic test_apb();
    logic [11:0] unmapped[9] = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h044, 12'h07c, 12'h0c0, 12'h100, 12'hffc};
    logic [31:0] data;
    map_entry_t entry;
    map_entry_t old_entry;
    logic [31:0] snapshot_value[EVENTS];

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_ID + 12'd3, ID_VALUE, "ID with paddr[1:0] set");
    apb_expect(ADDR_STATUS, {29'd0, generation, 1'b1}, "STATUS");

    // staging words
    for (int k = 0; k < 4; k++) apb_expect(ADDR_STAGE + 12'(4 * k), 32'h0, "staging word after reset");
    for (int k = 0; k < 4; k++) apb_write(ADDR_STAGE + 12'(4 * k) + 12'(k), 32'h1111_1111 * (k + 1) ^ 32'ha5a5_0f0f);
    for (int k = 0; k < 4; k++) apb_expect(ADDR_STAGE + 12'(4 * k), 32'h1111_1111 * (k + 1) ^ 32'ha5a5_0f0f, "staging word");

    // write-only registers read as 0, other addresses answer with pslverr
    // writes to read-only registers are ignored without an error
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hffff_fff8);
    apb_write(ADDR_READBACK, 32'h1234_5678);
    apb_write(ADDR_COUNT + 12'd8, 32'h1234_5678);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_STATUS, {29'd0, generation, 1'b1}, "STATUS after a write");
    apb_expect(ADDR_MAP_COMMIT, 32'h0, "MAP_COMMIT read");
    apb_expect(ADDR_MAP_READ, 32'h0, "MAP_READ read");
    apb_expect(ADDR_SNAPSHOT, 32'h0, "SNAPSHOT read");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hffff_ffff, 1'b1);
    end
    for (int k = 0; k < 4; k++) apb_expect(ADDR_STAGE + 12'(4 * k), 32'h1111_1111 * (k + 1) ^ 32'ha5a5_0f0f, "staging word after bad writes");

    // map load and read-back
    for (int v = 0; v < VOLUMES; v++) begin
      entry = standard_entry(v);
      entry.reserved = 5'(v);
      map_commit(8'(v), entry);
    end
    map_commit(8'd255, make_entry(LEVEL_RAID5, 7, 9, 48'hffff_ffff_f000, 8'h03));
    for (int v = 0; v < VOLUMES; v++) begin
      entry = standard_entry(v);
      entry.reserved = 5'(v);
      map_expect(8'(v), entry, "read-back");
    end
    map_expect(8'd255, make_entry(LEVEL_RAID5, 7, 9, 48'hffff_ffff_f000, 8'h03), "read-back");
    map_expect_invalid(8'd100, "read-back of an entry never written");

    // traffic, then the counters
    traffic(300, 25, 3);
    wait_idle("apb traffic");
    check_counters("apb");

    // the snapshot holds still while events go on
    for (int i = 0; i < EVENTS; i++) apb_read(ADDR_COUNT + 12'(4 * i), snapshot_value[i]);
    traffic(40, 0, 2);
    wait_idle("apb traffic 2");
    for (int i = 0; i < EVENTS; i++) apb_expect(ADDR_COUNT + 12'(4 * i), snapshot_value[i], "counter between snapshots");
    check_counters("apb second snapshot");

    // snapshots while the counters move
    fork
      traffic(500, 25, 4);
      for (int k = 0; k < 4; k++) begin
        cycles(50);
        snapshot_under_traffic($sformatf("snapshot %0d under traffic", k));
      end
    join
    wait_idle("apb traffic under snapshots");
    check_counters("apb after snapshots under traffic");

    // a commit that meets requests to the same entry: each sees one entry whole
    old_entry = make_entry(LEVEL_RAID0, 4, 5, 48'h10_0000, 8'h20);
    map_commit(8'd120, old_entry);
    entry = make_entry(LEVEL_RAID0, 3, 6, 48'h77_0000, 8'h60);
    fork
      map_commit(8'd120, entry);
      for (int i = 0; i < 60; i++) begin
        wait_tag_free(next_tag);
        send_request(make_request(OP_READ, 120, 64'(i) * 100, 150, next_tag));
        next_tag = (next_tag + 1) % TAGS;
      end
    join
    wait_idle("commit against lookups");
    map_expect(8'd120, entry, "entry after the racing commit");

    // commands while the core is in reset and sweeping
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        pcycles(3);
        apb_expect(ADDR_ID, ID_VALUE, "ID during core reset");
        apb_read(ADDR_STATUS, data);
        if (data[0]) fail("STATUS shows the core ready during its reset");
        apb_write(ADDR_MAP_COMMIT, 32'd3, 1'b1);
        if (last_waits != 0) fail("a command during the core reset waited");
        apb_write(ADDR_MAP_READ, 32'd3, 1'b1);
        if (last_waits != 0) fail("a command during the core reset waited");
        apb_write(ADDR_SNAPSHOT, 32'd0, 1'b1);
        if (last_waits != 0) fail("a command during the core reset waited");
      end
    join
    pcycles(6);
    apb_write(ADDR_MAP_COMMIT, 32'd3, 1'b1);
    apb_read(ADDR_STATUS, data);
    if (data[0]) fail("STATUS shows the core ready during its sweep");
    wait_core_ready("apb core reset");

    // a command sent as the core reset asserts never completes
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        @(negedge rst_n);
        apb_write(ADDR_SNAPSHOT, 32'd0, 1'b1);
      end
    join
    wait_core_ready("apb command at a core reset");
    for (int k = 0; k < 4; k++) apb_expect(ADDR_STAGE + 12'(4 * k), entry[32 * k +: 32], "staging word after a core reset");
    map_expect_invalid(8'd5, "entry after a core reset");
    check_counters("apb after core reset");
    load_standard_map();
    traffic(100, 25, 3);
    wait_idle("apb traffic after reset");
    check_counters("apb end");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    load_standard_map();
    latency_min = 4;
    latency_max = 60;

    // every port held at random
    ready_mode = 1;
    ready_percent = 45;
    hcpl_mode = 1;
    hcpl_percent = 40;
    host_gap_percent = 30;
    dcpl_gap_percent = 40;
    error_percent = 3;
    traffic(600, 25, 6);
    wait_idle("random ready");
    check_counters("backpressure random");

    // a fabric that takes no child while it owes completions
    ready_mode = 2;
    hcpl_mode = 0;
    host_gap_percent = 0;
    dcpl_gap_percent = 0;
    latency_min = 2;
    latency_max = 8;
    traffic(150, 30, 6);
    wait_idle("fabric hold");
    check_counters("backpressure fabric hold");

    // the host holds its completion port for a long time
    ready_mode = 0;
    hcpl_mode = 2;
    latency_min = 4;
    latency_max = 40;
    fork
      traffic(400, 25, 3);
      begin
        cycles(2000);
        if (dcpl0_ready && dcpl1_ready && open_completions > 40)
          fail("completion ports still ready while the host completion port is held");
        // free-tag pairs in every bank wait in the queues and drain together
        for (int k = 0; k < 8; k++) begin
          inject_raw(0, 10'((next_tag + 500 + k) % TAGS), 3'd0, 4'd0, generation);
          inject_raw(1, 10'((next_tag + 500 + k) % TAGS), 3'd1, 4'd0, generation);
        end
        cycles(100);
        hcpl_mode = 0;
      end
    join
    wait_idle("host hold");
    check_counters("backpressure");
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================

  // Children held at the fabric across an APB reset and a core reset
  // `gap_ns` apart, then requests that reuse their tags. Resets that never
  // overlap step the generation once, so the held completions come back
  // stale and complete nothing. Resets that overlap are a joint reset, which
  // the fabric meets by dropping its children.
  task automatic reset_pair_point(bit apb_first, real gap_ns);
    string      first;
    string      second;
    string      where;
    int         id;
    int         stale;
    logic [1:0] old_generation;
    first = "core";
    second = "APB";
    if (apb_first) begin
      first = "APB";
      second = "core";
    end
    if (gap_ns >= 0.0) where = $sformatf("%s reset %0.0f ns after the %s reset", second, gap_ns, first);
    else where = $sformatf("%s reset overlapping the %s reset by %0.0f ns", second, first, -gap_ns);

    // children held across the resets
    hold_completions = 1'b1;
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h6000, 2 * 64, 820));
    send_request(raid5_request(6, 64'h6262, 1, 821));
    wait_sent(id + 1);
    old_generation = generation;
    reset_in_turn(apb_first, gap_ns);
    wait_core_ready(where);

    // the same tags again, then the held completions
    map_commit(8'd0, standard_entry(0));
    map_commit(8'd6, standard_entry(6));
    id = records.size();
    send_request(make_request(OP_READ, 0, 64'h6000, 2 * 64, 820));
    send_request(raid5_request(6, 64'h6262, 1, 821));
    wait_sent(id + 1);
    if (waited(id + 1)) fail($sformatf("%s: a stripe held before the resets is still held", where));
    stale = return_stale_completions();
    if (stale != (gap_ns < 0.0 ? 0 : 6))
      bench_error($sformatf("%s: %0d completions held across the resets", where, stale));
    cycles(40);
    if (records[id].host_done || records[id + 1].host_done)
      fail($sformatf("%s: completions held across the resets completed a new request", where));
    release_tag(820, 8'h00, 1);
    release_tag(821, 8'h00, 0);
    hold_completions = 1'b0;
    wait_idle(where);
    check_counters(where);
    $display("reset: %s: generation %0d after %0d, %0d completions stale", where, generation, old_generation, stale);
  endtask

  // Gaps of 0 to 60 ns in both orders. Each point must start from a
  // generation other than 0, where a cleared count and a step would both end
  // at 1, so a pair that overlaps by 15 ns or more, in alternate orders,
  // takes the place of a step from 3 and brings the generation back to 1.
  task automatic reset_gap_sweep();
    int apart;
    int overlaps;
    apart = 0;
    overlaps = 0;
    map_commit(8'd0, standard_entry(0));
    map_commit(8'd6, standard_entry(6));
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap <= 60; gap += 5) begin
        if (generation != 2'd1 && generation != 2'd2) begin
          reset_pair_point(overlaps % 2 == 0, -15.0 - 5.0 * real'(overlaps / 2));
          overlaps++;
        end
        reset_pair_point(order == 0, real'(gap));
        apart++;
      end
    end
    $display("reset: %0d pairs of resets 0 to 60 ns apart and %0d overlapping pairs", apart, overlaps);
  endtask

  task automatic test_reset();
    logic [31:0] data;
    map_entry_t entry;
    map_entry_t old_entry;
    map_entry_t seen;
    int commit_waits;
    int waits;
    int id;
    bit error;
    logic [31:0] unused;

    load_standard_map();
    latency_min = 10;
    latency_max = 80;

    // core reset alone in mid-traffic; completions then come back stale
    fork
      traffic(1000, 25, 4);
      begin
        cycles(300 + $urandom_range(200));
        traffic_stop = 1'b1;
        pulse_reset(1'b1, 1'b0);
      end
    join
    wait_core_ready("core reset");
    wait_idle("stale completions after a core reset");
    check_counters("after core reset");
    load_standard_map();
    traffic(200, 25, 4);
    wait_idle("traffic after core reset");
    check_counters("core reset");

    // a write held across a core reset must not release the new holder
    hold_completions = 1'b1;
    id = records.size();
    send_request(raid5_request(6, 64'h5151, 1, 70));
    wait_sent(id);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready("core reset with held writes");
    load_standard_map();
    id = records.size();
    send_request(raid5_request(6, 64'h5151, 1, 70));
    wait_sent(id);
    if (waited(id)) fail("a stripe held before the core reset is still held after its sweep");
    send_request(raid5_request(6, 64'h5151, 1, 71));
    cycles(30);
    if (return_stale_completions() != 4) bench_error("children held across the reset");
    cycles(60);
    if (records[id + 1].issued != 0) fail("stale completions released a new lock holder");
    if (records[id].host_done) fail("stale completions completed a new request");
    release_tag(70, 8'h00, 0);
    wait_sent(id + 1);
    release_tag(71, 8'h00, 0);
    hold_completions = 1'b0;
    wait_idle("stale completions");
    check_counters("stale completions");

    // APB reset alone in mid-traffic: the core runs on
    fork
      traffic(300, 25, 4);
      begin
        cycles(200);
        fork
          pulse_reset(1'b0, 1'b1);
          begin
            // an access in the first cycle after the reset ends
            @(posedge presetn);
            apb_access(ADDR_ID, 1'b0, 32'h0, data, error, 1'b0, waits);
            if (data != ID_VALUE || error) fail("APB read in the first cycle after the APB reset");
          end
        join
        apb_expect(ADDR_STAGE, 32'h0, "staging word after the APB reset");
        apb_expect(ADDR_STATUS, {29'd0, generation, 1'b1}, "STATUS after the APB reset");
      end
    join
    wait_idle("traffic across the APB reset");
    check_counters("APB reset");

    // joint reset in mid-traffic; the generation starts again at 1
    fork
      traffic(1000, 25, 4);
      begin
        cycles(250);
        traffic_stop = 1'b1;
        pulse_reset(1'b1, 1'b1, RESET_NS, 7.0);
      end
    join
    wait_core_ready("joint reset");
    wait_idle("joint reset");
    check_counters("joint reset");
    load_standard_map();
    traffic(150, 25, 4);
    wait_idle("traffic after the joint reset");
    check_counters("after the joint reset");

    // an APB reset in each cycle of a map commit: the entry is old or new
    old_entry = make_entry(LEVEL_RAID0, 4, 6, 48'h1234, 8'h44);
    entry = make_entry(LEVEL_RAID5, 5, 7, 48'h9_8765_4321, 8'h88);
    stage_entry(entry);
    apb_access(ADDR_MAP_COMMIT, 1'b1, 32'd78, unused, error, 1'b0, commit_waits);
    map_shadow[78] = entry;
    count(EVENT_MAP_COMMITS);
    $display("reset: a map commit waits %0d cycles", commit_waits);
    for (int k = 0; k <= commit_waits + 3; k++) begin
      map_commit(8'd77, old_entry);
      stage_entry(entry);
      fork
        apb_access(ADDR_MAP_COMMIT, 1'b1, 32'd77, unused, error, 1'b0, waits);
        begin
          pcycles(1 + k);
          pulse_reset(1'b0, 1'b1);
        end
      join
      pcycles(3);
      map_read(8'd77, seen);
      if (seen != old_entry && seen != entry)
        fail($sformatf("APB reset %0d cycles into a commit tore the entry: %032x", k, seen));
      if (seen == entry) count(EVENT_MAP_COMMITS);
      map_shadow[77] = seen;
    end
    check_counters("APB resets during commits");

    // a core reset in each cycle of a map commit: the access ends
    for (int k = 0; k <= commit_waits + 3; k++) begin
      stage_entry(entry);
      fork
        begin
          apb_access(ADDR_MAP_COMMIT, 1'b1, 32'd77, unused, error, 1'b0, waits, 200);
          if (!apb_aborted && waits > commit_waits + 20)
            fail($sformatf("commit met by a core reset waited %0d cycles", waits));
        end
        begin
          pcycles(1 + k);
          pulse_reset(1'b1, k == commit_waits + 3, RESET_NS, -5.0);
        end
      join
      wait_core_ready("core reset during a commit");
      map_expect_invalid(8'd77, "entry after a core reset during its commit");
    end
    check_counters("core resets during commits");

    // a request and a completion held on their ports across a core reset
    load_standard_map();
    send_request(span_request(OP_READ, 0, 2, 300));
    fork
      pulse_reset(1'b1, 1'b0);
      begin
        cycles(4);
        send_request(span_request(OP_READ, 0, 2, 301));
        inject_raw(0, 10'd301, 3'd0, 4'd0, generation);
      end
    join
    // the request meets an empty map after the sweep
    wait_core_ready("first cycle after a core reset");
    wait_idle("first cycle after a core reset");
    check_counters("first cycle after a core reset");

    // a write in the first APB cycle after an APB reset
    fork
      pulse_reset(1'b0, 1'b1);
      begin
        @(posedge presetn);
        apb_access(ADDR_STAGE, 1'b1, 32'h1357_9bdf, unused, error, 1'b0, waits);
        if (error) fail("APB write in the first cycle after the APB reset");
      end
    join
    apb_expect(ADDR_STAGE, 32'h1357_9bdf, "staging word written right after the APB reset");

    // resets in turn with children held at the fabric
    reset_gap_sweep();
    load_standard_map();
    traffic(100, 25, 4);
    wait_idle("reset end");
    check_counters("reset end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_cycles;

  initial begin : main
    init_bench();
    traffic_stop = 1'b0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    power_on();
    case (test_name)
      "workload":     test_workload();
      "rate":         test_rate();
      "latency":      test_latency();
      "raid5":        test_raid5();
      "geometry":     test_geometry();
      "lock":         test_lock();
      "completion":   test_completion();
      "apb":          test_apb();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end of run");
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d requests, %0d children, %0d host completions", test_name, cycle,
             host_accepted, children_taken, host_completions);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    watchdog_cycles = 100000;
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin end
    #1;
    while (cycle < longint'(watchdog_cycles)) @(tick);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL watchdog: run %s not done after %0d cycles", test_name, watchdog_cycles);
      report_open();
      $finish;
    end
  end

endmodule
