// ============================================================================
// raid_tb_pkg.sv    testbench reference of request geometry
// ============================================================================

package raid_tb_pkg;

  import raid_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam logic [3:0] NO_STATUS = 4'hf;

  // one cycle of children as the ports must show them
  typedef struct packed {
    logic [31:0]      record;
    logic [3:0]       mask;
    child_cmd_t [3:0] child;
  } cycle_t;

  typedef struct packed {
    logic [3:0]  status;       // immediate status or NO_STATUS
    logic        acquire;
    logic [8:0]  set;
    logic [19:0] check;
    logic [15:0] children;
    logic [3:0]  old_reads;
  } decode_t;

  // ==========================================================================
  // Map entry and request checks
  // ==========================================================================

  function automatic bit entry_usable(map_entry_t entry);
    int n;
    n = int'(entry.member_count);
    if (!entry.valid) return 0;
    if (entry.log2_strip < 4'd3) return 0;
    case (entry.level)
      LEVEL_RAID0:  return n >= 2 && n <= 8;
      LEVEL_RAID1:  return n == 2;
      LEVEL_RAID10: return n == 4 || n == 6 || n == 8;
      default:      return n >= 3 && n <= 8;
    endcase
  endfunction

  function automatic longint unsigned data_drives(map_entry_t entry);
    case (entry.level)
      LEVEL_RAID0:  return longint'(entry.member_count);
      LEVEL_RAID1:  return 1;
      LEVEL_RAID10: return longint'(entry.member_count) / 2;
      default:      return longint'(entry.member_count) - 1;
    endcase
  endfunction

  function automatic bit is_raid5_write(map_entry_t entry, host_req_t request);
    return entry.level == LEVEL_RAID5 && request.opcode == OP_WRITE;
  endfunction

  function automatic bit is_mirrored_write(map_entry_t entry, host_req_t request);
    return request.opcode == OP_WRITE && (entry.level == LEVEL_RAID1 || entry.level == LEVEL_RAID10);
  endfunction

  function automatic logic [3:0] immediate_status(map_entry_t entry, host_req_t request);
    longint unsigned first_strip;
    longint unsigned last_strip;
    longint unsigned d;
    if (request.opcode != OP_READ && request.opcode != OP_WRITE) return STATUS_BAD_REQUEST;
    if (request.length == 16'd0) return STATUS_BAD_REQUEST;
    if ({16'd0, request.lba} + {48'd0, request.length} > 64'h1_0000_0000_0000) return STATUS_BAD_REQUEST;
    if (!entry_usable(entry)) return STATUS_BAD_VOLUME;
    if (is_raid5_write(entry, request)) begin
      d = data_drives(entry);
      first_strip = {16'd0, request.lba} >> entry.log2_strip;
      last_strip = ({16'd0, request.lba} + {48'd0, request.length} - 1) >> entry.log2_strip;
      if (first_strip / d != last_strip / d) return STATUS_CROSSES_STRIPE;
    end
    return NO_STATUS;
  endfunction

  // ==========================================================================
  // Geometry
  // ==========================================================================

  function automatic logic [47:0] member_lba(map_entry_t entry, longint unsigned stripe,
                                             longint unsigned offset);
    longint unsigned lba;
    lba = {16'd0, entry.start_lba} + (stripe << entry.log2_strip) + offset;
    return lba[47:0];
  endfunction

  function automatic child_cmd_t make_child(logic [3:0] kind, map_entry_t entry, int member,
                                            logic [47:0] lba, longint unsigned length,
                                            logic [9:0] tag, logic [3:0] old_reads);
    child_cmd_t child;
    child = '0;
    child.kind = kind;
    child.member = 3'(member);
    child.drive = entry.members[member];
    child.drive_lba = lba;
    child.length = 16'(length);
    child.tag = tag;
    child.old_reads = old_reads;
    return child;
  endfunction

  function automatic decode_t decode(map_entry_t entry, host_req_t request);
    decode_t result;
    longint unsigned strips;
    longint unsigned stripe;
    result = '0;
    result.status = immediate_status(entry, request);
    if (result.status != NO_STATUS) return result;
    strips = (({16'd0, request.lba} + {48'd0, request.length} - 1) >> entry.log2_strip)
             - ({16'd0, request.lba} >> entry.log2_strip) + 1;
    if (is_raid5_write(entry, request)) begin
      stripe = ({16'd0, request.lba} >> entry.log2_strip) / data_drives(entry);
      result.acquire = 1'b1;
      result.set = lock_set_hash(request.volume, stripe[44:0]);
      result.check = lock_check_hash(request.volume, stripe[44:0]);
      result.children = 16'(2 * strips + 2);
      result.old_reads = 4'(strips + 1);
    end else if (is_mirrored_write(entry, request)) begin
      result.children = 16'(2 * strips);
    end else begin
      result.children = 16'(strips);
    end
    return result;
  endfunction

  // Cycles of children of an accepted request, with generation 0.
  function automatic void expand(map_entry_t entry, host_req_t request, int record,
                                 ref cycle_t cycles[$]);
    longint unsigned size;
    longint unsigned lba;
    longint unsigned stop;
    longint unsigned strip;
    longint unsigned stripe;
    longint unsigned column;
    longint unsigned offset;
    longint unsigned piece;
    longint unsigned d;
    longint unsigned n;
    longint unsigned parity;
    longint unsigned strips;
    child_cmd_t children[$];
    cycle_t cycle;
    int per_cycle;
    int strips_in_cycle;
    int member;
    logic [3:0] kind;
    logic [3:0] old_reads;
    logic [47:0] parity_lba;
    longint unsigned parity_length;

    if (immediate_status(entry, request) != NO_STATUS) return;
    size = 64'd1 << entry.log2_strip;
    d = data_drives(entry);
    n = longint'(entry.member_count);
    lba = {16'd0, request.lba};
    stop = lba + {48'd0, request.length};

    // RAID-5 write: one set of 2m + 2 children
    if (is_raid5_write(entry, request)) begin
      child_cmd_t data_reads[$];
      child_cmd_t data_writes[$];
      strips = ((stop - 1) >> entry.log2_strip) - (lba >> entry.log2_strip) + 1;
      old_reads = 4'(strips + 1);
      stripe = (lba >> entry.log2_strip) / d;
      parity = n - 1 - (stripe % n);
      while (lba < stop) begin
        strip = lba >> entry.log2_strip;
        column = strip % d;
        offset = lba & (size - 1);
        piece = (size - offset < stop - lba) ? size - offset : stop - lba;
        member = int'((parity + 1 + column) % n);
        data_reads.push_back(make_child(KIND_READ_OLD_DATA, entry, member,
                                        member_lba(entry, stripe, offset), piece, request.tag, old_reads));
        data_writes.push_back(make_child(KIND_WRITE_DATA, entry, member,
                                         member_lba(entry, stripe, offset), piece, request.tag, old_reads));
        lba += piece;
      end
      if (strips == 1) begin
        parity_lba = data_reads[0].drive_lba;
        parity_length = longint'(data_reads[0].length);
      end else begin
        parity_lba = member_lba(entry, stripe, 0);
        parity_length = size;
      end
      foreach (data_reads[i]) children.push_back(data_reads[i]);
      children.push_back(make_child(KIND_READ_OLD_PARITY, entry, int'(parity), parity_lba,
                                    parity_length, request.tag, old_reads));
      foreach (data_writes[i]) children.push_back(data_writes[i]);
      children.push_back(make_child(KIND_WRITE_PARITY, entry, int'(parity), parity_lba,
                                    parity_length, request.tag, old_reads));
      cycle = '0;
      cycle.record = record;
      foreach (children[i]) begin
        cycle.child[i % 4] = children[i];
        cycle.mask[i % 4] = 1'b1;
        if (i % 4 == 3 || i == children.size() - 1) begin
          cycles.push_back(cycle);
          cycle = '0;
          cycle.record = record;
        end
      end
      return;
    end

    // plain request: strips in order, four a cycle or two mirrored pairs
    per_cycle = is_mirrored_write(entry, request) ? 2 : 4;
    kind = request.opcode == OP_WRITE ? KIND_WRITE : KIND_READ;
    cycle = '0;
    cycle.record = record;
    strips_in_cycle = 0;
    while (lba < stop) begin
      strip = lba >> entry.log2_strip;
      stripe = strip / d;
      column = strip % d;
      offset = lba & (size - 1);
      piece = (size - offset < stop - lba) ? size - offset : stop - lba;
      case (entry.level)
        LEVEL_RAID0: begin
          cycle.child[strips_in_cycle] = make_child(kind, entry, int'(column),
                                                    member_lba(entry, stripe, offset), piece, request.tag, 0);
          cycle.mask[strips_in_cycle] = 1'b1;
        end
        LEVEL_RAID5: begin
          parity = n - 1 - (stripe % n);
          member = int'((parity + 1 + column) % n);
          cycle.child[strips_in_cycle] = make_child(kind, entry, member,
                                                    member_lba(entry, stripe, offset), piece, request.tag, 0);
          cycle.mask[strips_in_cycle] = 1'b1;
        end
        default: begin
          if (per_cycle == 2) begin
            for (int mirror = 0; mirror < 2; mirror++) begin
              cycle.child[2 * strips_in_cycle + mirror] =
                make_child(kind, entry, int'(2 * column) + mirror, member_lba(entry, stripe, offset),
                           piece, request.tag, 0);
              cycle.mask[2 * strips_in_cycle + mirror] = 1'b1;
            end
          end else begin
            cycle.child[strips_in_cycle] = make_child(kind, entry, int'(2 * column + (stripe & 1)),
                                                      member_lba(entry, stripe, offset), piece, request.tag, 0);
            cycle.mask[strips_in_cycle] = 1'b1;
          end
        end
      endcase
      strips_in_cycle++;
      lba += piece;
      if (strips_in_cycle == per_cycle || lba >= stop) begin
        cycles.push_back(cycle);
        cycle = '0;
        cycle.record = record;
        strips_in_cycle = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Formatting
  // ==========================================================================

  function automatic string child_text(child_cmd_t child);
    return $sformatf("kind %0d drive %02x member %0d lba %012x length %0d tag %0d gen %0d old_reads %0d rsv %0x/%0x",
                     child.kind, child.drive, child.member, child.drive_lba, child.length, child.tag,
                     child.generation, child.old_reads, child.reserved_high, child.reserved_low);
  endfunction

endpackage
