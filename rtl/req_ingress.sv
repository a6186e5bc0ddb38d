// ============================================================================
// req_ingress.sv    host request skid buffer and checks
// ============================================================================

module req_ingress
  import raid_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,

  // host request port
  input  logic         hreq_valid,
  output logic         hreq_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hreq_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ingress register, edge 0
  output logic         req_valid,
  output host_req_t    req,
  output logic         req_bad,
  input  logic         req_take,

  output logic         event_request
);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Only the defined fields are kept. The reserved bits of the descriptor
  // are dropped at the port.
  localparam int FIELD_BITS = 86;

  logic                  accepted;
  logic                  main_open;
  logic                  main_load;
  logic                  skid_valid;
  logic                  skid_load;
  logic                  skid_valid_next;
  logic [FIELD_BITS-1:0] skid_fields;
  logic [FIELD_BITS-1:0] main_fields;
  logic [FIELD_BITS-1:0] main_source;

  assign accepted  = hreq_valid && hreq_ready;
  assign main_open = !req_valid || req_take;
  assign main_load = main_open && (skid_valid || accepted);
  assign skid_load = accepted && !main_open;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !main_open;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  // hreq_ready comes straight from a flop, so the skid register takes the
  // one request that can arrive in the cycle the stall becomes visible.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      hreq_ready    <= 1'b0;
      event_request <= 1'b0;
    end else begin
      if (main_open) begin
        req_valid <= skid_valid || accepted;
      end
      skid_valid    <= skid_valid_next;
      hreq_ready    <= accept_enable && !skid_valid_next;
      event_request <= accepted;
    end
  end

  // ==========================================================================
  // Request registers
  // ==========================================================================

  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  assign main_source = skid_valid ? skid_fields : hreq_data[FIELD_BITS-1:0];

  always_ff @(posedge skid_clk) begin
    skid_fields <= hreq_data[FIELD_BITS-1:0];
  end

  always_ff @(posedge main_clk) begin
    main_fields <= main_source;
  end

  always_comb begin
    req          = '0;
    req.tag      = main_fields[85:76];
    req.length   = main_fields[75:60];
    req.lba      = main_fields[59:12];
    req.volume   = main_fields[11:4];
    req.opcode   = main_fields[3:0];
  end

  // ==========================================================================
  // Request checks
  // ==========================================================================

  // The last block must lie below 2^48, so LBA + length may equal 2^48.
  logic [48:0] request_end;
  logic        opcode_bad;
  logic        length_bad;
  logic        range_bad;

  assign request_end = {1'b0, req.lba} + {33'd0, req.length};
  assign opcode_bad  = (req.opcode != OP_READ) && (req.opcode != OP_WRITE);
  assign length_bad  = (req.length == 16'd0);
  assign range_bad   = request_end[48] && (request_end[47:0] != 48'd0);
  assign req_bad     = opcode_bad || length_bad || range_bad;

endmodule
