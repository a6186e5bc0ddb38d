// ============================================================================
// host_cpl.sv    host completion arbiter, FIFO and port
// ============================================================================

module host_cpl
  import raid_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // bank completions
  input  logic [3:0]       bank_cpl_valid,
  output logic [3:0]       bank_cpl_ready,
  input  host_cpl_t [3:0]  bank_cpl,

  // immediate completions
  input  logic             imm_valid,
  output logic             imm_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  host_cpl_t        imm_cpl,
  /* verilator lint_on UNUSEDSIGNAL */

  // host completion port
  output logic             hcpl_valid,
  input  logic             hcpl_ready,
  output logic [63:0]      hcpl_data,

  output logic             event_host_cpl
);

  localparam int FIFO_DEPTH = 8;
  localparam int ENTRY_BITS = 22;

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  // Two round-robin arbiters, one over banks 0 and 1 and the immediate
  // completions and one over banks 2 and 3, each give one FIFO write a
  // cycle. Both write only while two places are free, so neither grant
  // depends on the other.
  logic [ENTRY_BITS-1:0] bank_entry [4];
  logic [ENTRY_BITS-1:0] imm_entry;
  logic [3:0]            fifo_count;
  logic                  room;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_entry
    assign bank_entry[bank] = {bank_cpl[bank].failed_mask, bank_cpl[bank].status, bank_cpl[bank].tag};
  end

  assign imm_entry = {imm_cpl.failed_mask, imm_cpl.status, imm_cpl.tag};
  assign room      = (fifo_count <= 4'(FIFO_DEPTH - 2));

  // banks 0 and 1, immediate completions
  logic [1:0]            low_turn;
  logic [2:0]            low_request;
  logic [2:0]            low_grant;
  logic                  low_write;
  logic [ENTRY_BITS-1:0] low_entry;

  assign low_request = {imm_valid, bank_cpl_valid[1:0]};

  always_comb begin
    low_grant = 3'b000;
    case (low_turn)
      2'd0:    low_grant = low_request[0] ? 3'b001 : low_request[1] ? 3'b010 : low_request[2] ? 3'b100 : 3'b000;
      2'd1:    low_grant = low_request[1] ? 3'b010 : low_request[2] ? 3'b100 : low_request[0] ? 3'b001 : 3'b000;
      default: low_grant = low_request[2] ? 3'b100 : low_request[0] ? 3'b001 : low_request[1] ? 3'b010 : 3'b000;
    endcase
    if (!room) begin
      low_grant = 3'b000;
    end
  end

  assign low_write = |low_grant;
  assign low_entry = low_grant[0] ? bank_entry[0]
                   : low_grant[1] ? bank_entry[1]
                   : imm_entry;

  // banks 2 and 3
  logic                  high_turn;
  logic [1:0]            high_request;
  logic [1:0]            high_grant;
  logic                  high_write;
  logic [ENTRY_BITS-1:0] high_entry;

  assign high_request = bank_cpl_valid[3:2];

  always_comb begin
    high_grant = 2'b00;
    if (room) begin
      if (high_turn) begin
        high_grant = high_request[1] ? 2'b10 : high_request[0] ? 2'b01 : 2'b00;
      end else begin
        high_grant = high_request[0] ? 2'b01 : high_request[1] ? 2'b10 : 2'b00;
      end
    end
  end

  assign high_write = |high_grant;
  assign high_entry = high_grant[0] ? bank_entry[2] : bank_entry[3];

  assign bank_cpl_ready = {high_grant, low_grant[1:0]};
  assign imm_ready      = low_grant[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_turn  <= 2'd0;
      high_turn <= 1'b0;
    end else begin
      if (low_grant[0]) begin
        low_turn <= 2'd1;
      end else if (low_grant[1]) begin
        low_turn <= 2'd2;
      end else if (low_grant[2]) begin
        low_turn <= 2'd0;
      end
      if (high_write) begin
        high_turn <= high_grant[0];
      end
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic                  fifo_valid;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic                  output_load;

  cpl_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_first  (low_write),
    .first_data   (low_entry),
    .write_second (high_write),
    .second_data  (high_entry),
    .pop          (output_load),
    .head_valid   (fifo_valid),
    .head_data    (fifo_head),
    .count        (fifo_count)
  );

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [ENTRY_BITS-1:0] output_entry;
  logic                  output_clk;

  assign output_load = fifo_valid && (!hcpl_valid || hcpl_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hcpl_valid <= 1'b0;
    end else if (output_load) begin
      hcpl_valid <= 1'b1;
    end else if (hcpl_ready) begin
      hcpl_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The port data is reset as well, so the host never sees it unknown.
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_entry <= '0;
    end else begin
      output_entry <= fifo_head;
    end
  end

  assign hcpl_data      = {42'd0, output_entry};
  assign event_host_cpl = hcpl_valid && hcpl_ready;

endmodule
