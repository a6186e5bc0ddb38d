// ============================================================================
// geometry.sv    strip, stripe and parity placement
// ============================================================================

module geometry
  import raid_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // ingress register, edge 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  host_req_t       req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            req_bad,
  input  logic            req_take,

  // captured entry, edge 2
  input  logic            entry_load,
  input  logic            entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  map_entry_t      entry,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            advance,

  // placement of the request, edge 6
  output logic            geo_valid,
  output logic [3:0]      geo_status,
  output logic [9:0]      geo_tag,
  output logic [1:0]      geo_level,
  output logic            geo_write,
  output logic [3:0]      geo_log2_strip,
  output logic [3:0]      geo_member_count,
  output logic [3:0]      geo_data_count,
  output logic [7:0][7:0] geo_members,
  output logic [47:0]     geo_stripe_base,
  output logic [2:0]      geo_column,
  output logic [2:0]      geo_strip_residue,
  output logic            geo_stripe_odd,
  output logic [14:0]     geo_offset,
  output logic [13:0]     geo_end_strip,
  output logic [14:0]     geo_end_offset,
  output logic [15:0]     geo_length,
  output logic [15:0]     geo_children,
  output logic [2:0]      geo_strips,
  output logic [2:0]      geo_parity_member,
  output logic [8:0]      geo_lock_set,
  output logic [19:0]     geo_lock_check
);

  // ==========================================================================
  // Functions
  // ==========================================================================

  // (a - b) mod n for a, b below n
  function automatic logic [2:0] subtract_mod(
    input logic [2:0] a,
    input logic [2:0] b,
    input logic [3:0] n
  );
    logic [3:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      difference = difference + n;
    end
    return difference[2:0];
  endfunction

  // ==========================================================================
  // Stage 1, edge 1: request copy, top six quotient digits
  // ==========================================================================

  // The LBA is divided by 3, 5 and 7 while the map is read, because those
  // quotients need no field of the entry. Division by d then is a select and
  // a shift (d = 6 takes the quotient by 3 shifted once).
  logic        stage1_clk;
  logic [47:0] stage1_lba;
  logic [15:0] stage1_length;
  logic [7:0]  stage1_volume;
  logic [9:0]  stage1_tag;
  logic        stage1_write;
  logic        stage1_bad;
  logic [23:0] stage1_quotient3;
  logic [23:0] stage1_quotient5;
  logic [23:0] stage1_quotient7;
  logic [2:0]  stage1_rest3;
  logic [2:0]  stage1_rest5;
  logic [2:0]  stage1_rest7;

  logic [47:0] request_lba;
  logic [23:0] high_quotient3;
  logic [23:0] high_quotient5;
  logic [23:0] high_quotient7;
  logic [2:0]  high_rest3;
  logic [2:0]  high_rest5;
  logic [2:0]  high_rest7;

  assign request_lba = req.lba;

  geometry_divider #(.DIVISOR(3)) u_high_divider3 (
    .incoming (3'd0),
    .digits   (request_lba[47:24]),
    .quotient (high_quotient3),
    .rest     (high_rest3)
  );

  geometry_divider #(.DIVISOR(5)) u_high_divider5 (
    .incoming (3'd0),
    .digits   (request_lba[47:24]),
    .quotient (high_quotient5),
    .rest     (high_rest5)
  );

  geometry_divider #(.DIVISOR(7)) u_high_divider7 (
    .incoming (3'd0),
    .digits   (request_lba[47:24]),
    .quotient (high_quotient7),
    .rest     (high_rest7)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (req_take),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_lba       <= request_lba;
    stage1_length    <= req.length;
    stage1_volume    <= req.volume;
    stage1_tag       <= req.tag;
    stage1_write     <= (req.opcode == OP_WRITE);
    stage1_bad       <= req_bad;
    stage1_quotient3 <= high_quotient3;
    stage1_quotient5 <= high_quotient5;
    stage1_quotient7 <= high_quotient7;
    stage1_rest3     <= high_rest3;
    stage1_rest5     <= high_rest5;
    stage1_rest7     <= high_rest7;
  end

  // ==========================================================================
  // Stage 2, edge 2: low six quotient digits, alongside the entry capture
  // ==========================================================================

  logic        stage2_clk;
  logic [47:0] stage2_lba;
  logic [15:0] stage2_length;
  logic [7:0]  stage2_volume;
  logic [9:0]  stage2_tag;
  logic        stage2_write;
  logic        stage2_bad;
  logic [47:0] stage2_quotient3;
  logic [47:0] stage2_quotient5;
  logic [47:0] stage2_quotient7;
  logic [2:0]  stage2_rest3;
  logic [2:0]  stage2_rest5;
  logic [2:0]  stage2_rest7;

  logic [23:0] low_quotient3;
  logic [23:0] low_quotient5;
  logic [23:0] low_quotient7;
  logic [2:0]  low_rest3;
  logic [2:0]  low_rest5;
  logic [2:0]  low_rest7;

  geometry_divider #(.DIVISOR(3)) u_low_divider3 (
    .incoming (stage1_rest3),
    .digits   (stage1_lba[23:0]),
    .quotient (low_quotient3),
    .rest     (low_rest3)
  );

  geometry_divider #(.DIVISOR(5)) u_low_divider5 (
    .incoming (stage1_rest5),
    .digits   (stage1_lba[23:0]),
    .quotient (low_quotient5),
    .rest     (low_rest5)
  );

  geometry_divider #(.DIVISOR(7)) u_low_divider7 (
    .incoming (stage1_rest7),
    .digits   (stage1_lba[23:0]),
    .quotient (low_quotient7),
    .rest     (low_rest7)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_lba       <= stage1_lba;
    stage2_length    <= stage1_length;
    stage2_volume    <= stage1_volume;
    stage2_tag       <= stage1_tag;
    stage2_write     <= stage1_write;
    stage2_bad       <= stage1_bad;
    stage2_quotient3 <= {stage1_quotient3, low_quotient3};
    stage2_quotient5 <= {stage1_quotient5, low_quotient5};
    stage2_quotient7 <= {stage1_quotient7, low_quotient7};
    stage2_rest3     <= low_rest3;
    stage2_rest5     <= low_rest5;
    stage2_rest7     <= low_rest7;
  end

  // ==========================================================================
  // Stage 3, edge 3: entry decode, LBA / d, strip offset
  // ==========================================================================

  logic        count_ok;
  logic        entry_ok;
  logic [3:0]  data_count;
  logic [47:0] lba_quotient;
  logic [14:0] strip_mask;
  logic [14:0] first_offset;
  logic [16:0] end_position;
  logic [2:0]  first_strip_low;

  always_comb begin
    case (entry.level)
      LEVEL_RAID0: begin
        count_ok   = (entry.member_count >= 4'd2) && (entry.member_count <= 4'd8);
        data_count = entry.member_count;
      end
      LEVEL_RAID1: begin
        count_ok   = (entry.member_count == 4'd2);
        data_count = 4'd1;
      end
      LEVEL_RAID10: begin
        count_ok   = (entry.member_count == 4'd4) || (entry.member_count == 4'd6) || (entry.member_count == 4'd8);
        data_count = entry.member_count >> 1;
      end
      default: begin
        count_ok   = (entry.member_count >= 4'd3) && (entry.member_count <= 4'd8);
        data_count = entry.member_count - 4'd1;
      end
    endcase
    entry_ok = entry.valid && count_ok && (entry.log2_strip >= 4'd3);
  end

  always_comb begin
    case (data_count)
      4'd2:    lba_quotient = {1'b0, stage2_lba[47:1]};
      4'd3:    lba_quotient = stage2_quotient3;
      4'd4:    lba_quotient = {2'b0, stage2_lba[47:2]};
      4'd5:    lba_quotient = stage2_quotient5;
      4'd6:    lba_quotient = {1'b0, stage2_quotient3[47:1]};
      4'd7:    lba_quotient = stage2_quotient7;
      4'd8:    lba_quotient = {3'b0, stage2_lba[47:3]};
      default: lba_quotient = stage2_lba;
    endcase
  end

  assign strip_mask      = 15'((16'd1 << entry.log2_strip) - 16'd1);
  assign first_offset    = stage2_lba[14:0] & strip_mask;
  assign end_position    = {2'b0, first_offset} + {1'b0, stage2_length};
  assign first_strip_low = 3'(stage2_lba >> entry.log2_strip);

  logic           stage3_valid;
  logic           stage3_clk;
  logic [9:0]     stage3_tag;
  logic [7:0]     stage3_volume;
  logic           stage3_write;
  logic           stage3_bad;
  logic           stage3_entry_ok;
  logic [1:0]     stage3_level;
  logic [3:0]     stage3_count;
  logic [3:0]     stage3_data_count;
  logic [3:0]     stage3_log2_strip;
  logic [47:0]    stage3_start;
  logic [63:0]    stage3_members;
  logic [47:0]    stage3_quotient;
  logic [2:0]     stage3_strip_low;
  logic [14:0]    stage3_offset;
  logic [16:0]    stage3_end;
  logic [15:0]    stage3_length;
  logic [2:0]     stage3_rest3;
  logic [2:0]     stage3_rest5;
  logic [2:0]     stage3_rest7;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance && entry_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_tag        <= stage2_tag;
    stage3_volume     <= stage2_volume;
    stage3_write      <= stage2_write;
    stage3_bad        <= stage2_bad;
    stage3_entry_ok   <= entry_ok;
    stage3_level      <= entry.level;
    stage3_count      <= entry.member_count;
    stage3_data_count <= data_count;
    stage3_log2_strip <= entry.log2_strip;
    stage3_start      <= entry.start_lba;
    stage3_members    <= entry.members;
    stage3_quotient   <= lba_quotient;
    stage3_strip_low  <= first_strip_low;
    stage3_offset     <= first_offset;
    stage3_end        <= end_position;
    stage3_length     <= stage2_length;
    stage3_rest3      <= stage2_rest3;
    stage3_rest5      <= stage2_rest5;
    stage3_rest7      <= stage2_rest7;
  end

  // ==========================================================================
  // Stage 4, edge 4: stripe, column, lock key, stripe base, end split
  // ==========================================================================

  logic [44:0] first_stripe;
  logic [47:0] stripe_mask;
  logic [47:0] stripe_base;
  logic [2:0]  stripe_product;
  logic [2:0]  first_column;
  logic [14:0] end_mask;
  logic [13:0] end_strip;
  logic [14:0] end_offset;
  logic [2:0]  offset_mod3;
  logic [2:0]  offset_mod5;
  logic [2:0]  offset_mod7;

  assign first_stripe   = 45'(stage3_quotient >> stage3_log2_strip);
  assign stripe_mask    = ~((48'd1 << stage3_log2_strip) - 48'd1);
  assign stripe_base    = stage3_start + (stage3_quotient & stripe_mask);

  // The column is below 8, so the low three bits of strip - d x stripe are
  // enough.
  assign stripe_product = 3'(stage3_data_count[2:0] * first_stripe[2:0]);
  assign first_column   = stage3_strip_low - stripe_product;

  assign end_mask       = 15'((16'd1 << stage3_log2_strip) - 16'd1);
  assign end_strip      = 14'(stage3_end >> stage3_log2_strip);
  assign end_offset     = stage3_end[14:0] & end_mask;

  // residues of the strip offset
  geometry_residue #(.DIVISOR(3)) u_offset_residue3 (
    .value ({1'b0, stage3_offset}),
    .rest  (offset_mod3)
  );

  geometry_residue #(.DIVISOR(5)) u_offset_residue5 (
    .value ({1'b0, stage3_offset}),
    .rest  (offset_mod5)
  );

  geometry_residue #(.DIVISOR(7)) u_offset_residue7 (
    .value ({1'b0, stage3_offset}),
    .rest  (offset_mod7)
  );

  logic           stage4_valid;
  logic           stage4_clk;
  logic [9:0]     stage4_tag;
  logic           stage4_write;
  logic           stage4_bad;
  logic           stage4_entry_ok;
  logic [1:0]     stage4_level;
  logic [3:0]     stage4_count;
  logic [3:0]     stage4_data_count;
  logic [3:0]     stage4_log2_strip;
  logic [63:0]    stage4_members;
  logic [47:0]    stage4_stripe_base;
  logic [2:0]     stage4_column;
  logic           stage4_stripe_odd;
  logic [2:0]     stage4_strip_low;
  logic [14:0]    stage4_offset;
  logic [13:0]    stage4_end_strip;
  logic [14:0]    stage4_end_offset;
  logic [15:0]    stage4_length;
  logic [8:0]     stage4_lock_set;
  logic [19:0]    stage4_lock_check;
  logic [2:0]     stage4_difference3;
  logic [2:0]     stage4_difference5;
  logic [2:0]     stage4_difference7;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance && stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_tag         <= stage3_tag;
    stage4_write       <= stage3_write;
    stage4_bad         <= stage3_bad;
    stage4_entry_ok    <= stage3_entry_ok;
    stage4_level       <= stage3_level;
    stage4_count       <= stage3_count;
    stage4_data_count  <= stage3_data_count;
    stage4_log2_strip  <= stage3_log2_strip;
    stage4_members     <= stage3_members;
    stage4_stripe_base <= stripe_base;
    stage4_column      <= first_column;
    stage4_stripe_odd  <= first_stripe[0];
    stage4_strip_low   <= stage3_strip_low;
    stage4_offset      <= stage3_offset;
    stage4_end_strip   <= end_strip;
    stage4_end_offset  <= end_offset;
    stage4_length      <= stage3_length;
    stage4_lock_set    <= lock_set_hash(stage3_volume, first_stripe);
    stage4_lock_check  <= lock_check_hash(stage3_volume, first_stripe);
    stage4_difference3 <= subtract_mod(stage3_rest3, offset_mod3, 4'd3);
    stage4_difference5 <= subtract_mod(stage3_rest5, offset_mod5, 4'd5);
    stage4_difference7 <= subtract_mod(stage3_rest7, offset_mod7, 4'd7);
  end

  // ==========================================================================
  // Stage 5, edge 5: strip count, strip mod n, children, stripe check
  // ==========================================================================

  // lba = strip x 2^k + offset, so strip mod n for odd n is
  // (lba - offset) x 2^-k mod n, with lba mod n from the dividers. The
  // products by 2^-k are constant tables indexed by k and the difference.
  function automatic logic [383:0] inverse_table(input int modulus);
    logic [383:0] table_bits;
    int           inverse;
    table_bits = '0;
    for (int log2 = 0; log2 < 16; log2++) begin
      inverse = 1;
      for (int step = 0; step < log2; step++) begin
        inverse = (inverse * ((modulus + 1) / 2)) % modulus;
      end
      for (int value = 0; value < modulus; value++) begin
        table_bits[(log2*8 + value)*3 +: 3] = 3'((value * inverse) % modulus);
      end
    end
    return table_bits;
  endfunction

  localparam logic [383:0] INVERSE3 = inverse_table(3);
  localparam logic [383:0] INVERSE5 = inverse_table(5);
  localparam logic [383:0] INVERSE7 = inverse_table(7);

  logic [2:0]  strip_mod3;
  logic [2:0]  strip_mod5;
  logic [2:0]  strip_mod7;
  logic [2:0]  strip_mod6;
  logic [2:0]  strip_residue;
  logic [13:0] strip_count;
  logic        raid5_write;
  logic        mirrored_write;
  logic [15:0] children;
  logic        crosses;
  logic [3:0]  status;

  assign strip_mod3 = INVERSE3[9'({stage4_log2_strip, stage4_difference3}) * 9'd3 +: 3];
  assign strip_mod5 = INVERSE5[9'({stage4_log2_strip, stage4_difference5}) * 9'd3 +: 3];
  assign strip_mod7 = INVERSE7[9'({stage4_log2_strip, stage4_difference7}) * 9'd3 +: 3];

  // x mod 6 from x mod 3 and x mod 2
  always_comb begin
    case ({strip_mod3[1:0], stage4_strip_low[0]})
      3'b00_1: strip_mod6 = 3'd3;
      3'b01_0: strip_mod6 = 3'd4;
      3'b01_1: strip_mod6 = 3'd1;
      3'b10_0: strip_mod6 = 3'd2;
      3'b10_1: strip_mod6 = 3'd5;
      default: strip_mod6 = 3'd0;
    endcase
  end

  always_comb begin
    case (stage4_count)
      4'd3:    strip_residue = strip_mod3;
      4'd4:    strip_residue = {1'b0, stage4_strip_low[1:0]};
      4'd5:    strip_residue = strip_mod5;
      4'd6:    strip_residue = strip_mod6;
      4'd7:    strip_residue = strip_mod7;
      default: strip_residue = stage4_strip_low;
    endcase
  end

  assign strip_count    = stage4_end_strip + {13'd0, (stage4_end_offset != 15'd0)};
  assign raid5_write    = stage4_write && (stage4_level == LEVEL_RAID5);
  assign mirrored_write = stage4_write && ((stage4_level == LEVEL_RAID1) || (stage4_level == LEVEL_RAID10));
  assign crosses        = raid5_write && (strip_count > 14'(stage4_data_count - {1'b0, stage4_column}));

  always_comb begin
    if (raid5_write) begin
      children = {1'b0, strip_count, 1'b0} + 16'd2;
    end else if (mirrored_write) begin
      children = {1'b0, strip_count, 1'b0};
    end else begin
      children = {2'b0, strip_count};
    end
  end

  always_comb begin
    if (stage4_bad) begin
      status = STATUS_BAD_REQUEST;
    end else if (!stage4_entry_ok) begin
      status = STATUS_BAD_VOLUME;
    end else if (crosses) begin
      status = STATUS_CROSSES_STRIPE;
    end else begin
      status = STATUS_OK;
    end
  end

  logic           stage5_valid;
  logic           stage5_clk;
  logic [3:0]     stage5_status;
  logic [9:0]     stage5_tag;
  logic           stage5_write;
  logic [1:0]     stage5_level;
  logic [3:0]     stage5_count;
  logic [3:0]     stage5_data_count;
  logic [3:0]     stage5_log2_strip;
  logic [63:0]    stage5_members;
  logic [47:0]    stage5_stripe_base;
  logic [2:0]     stage5_column;
  logic [2:0]     stage5_residue;
  logic           stage5_stripe_odd;
  logic [14:0]    stage5_offset;
  logic [13:0]    stage5_end_strip;
  logic [14:0]    stage5_end_offset;
  logic [15:0]    stage5_length;
  logic [15:0]    stage5_children;
  logic [2:0]     stage5_strips;
  logic [8:0]     stage5_lock_set;
  logic [19:0]    stage5_lock_check;

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (advance && stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_status      <= status;
    stage5_tag         <= stage4_tag;
    stage5_write       <= stage4_write;
    stage5_level       <= stage4_level;
    stage5_count       <= stage4_count;
    stage5_data_count  <= stage4_data_count;
    stage5_log2_strip  <= stage4_log2_strip;
    stage5_members     <= stage4_members;
    stage5_stripe_base <= stage4_stripe_base;
    stage5_column      <= stage4_column;
    stage5_residue     <= strip_residue;
    stage5_stripe_odd  <= stage4_stripe_odd;
    stage5_offset      <= stage4_offset;
    stage5_end_strip   <= stage4_end_strip;
    stage5_end_offset  <= stage4_end_offset;
    stage5_length      <= stage4_length;
    stage5_children    <= children;
    stage5_strips      <= strip_count[2:0];
    stage5_lock_set    <= stage4_lock_set;
    stage5_lock_check  <= stage4_lock_check;
  end

  // ==========================================================================
  // Stage 6, edge 6: parity member
  // ==========================================================================

  // strip = stripe x (n - 1) + column, so stripe mod n = (column - strip) mod n
  // for RAID-5, and the parity member is n - 1 - (stripe mod n).
  logic [2:0] stripe_residue;
  logic [2:0] parity_member;

  assign stripe_residue = subtract_mod(stage5_column, stage5_residue, stage5_count);
  assign parity_member  = 3'(stage5_count - 4'd1 - {1'b0, stripe_residue});

  logic stage6_clk;

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (advance && stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    geo_status        <= stage5_status;
    geo_tag           <= stage5_tag;
    geo_level         <= stage5_level;
    geo_write         <= stage5_write;
    geo_log2_strip    <= stage5_log2_strip;
    geo_member_count  <= stage5_count;
    geo_data_count    <= stage5_data_count;
    geo_members       <= stage5_members;
    geo_stripe_base   <= stage5_stripe_base;
    geo_column        <= stage5_column;
    geo_strip_residue <= stage5_residue;
    geo_stripe_odd    <= stage5_stripe_odd;
    geo_offset        <= stage5_offset;
    geo_end_strip     <= stage5_end_strip;
    geo_end_offset    <= stage5_end_offset;
    geo_length        <= stage5_length;
    geo_children      <= stage5_children;
    geo_strips        <= stage5_strips;
    geo_parity_member <= parity_member;
    geo_lock_set      <= stage5_lock_set;
    geo_lock_check    <= stage5_lock_check;
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      geo_valid    <= 1'b0;
    end else if (advance) begin
      stage3_valid <= entry_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      geo_valid    <= stage5_valid;
    end
  end

endmodule
