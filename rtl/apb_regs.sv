// ============================================================================
// apb_regs.sv    APB slave and register map
// ============================================================================

module apb_regs
  import raid_pkg::*;
(
  input  logic                    pclk,
  input  logic                    presetn_sync,
  input  logic                    scan_en,

  // APB
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             paddr,   // byte lane bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,

  // command channel
  output logic                    command_start,
  output logic                    command_snapshot,
  output logic                    command_write,
  output logic [7:0]              command_index,
  output logic [127:0]            stage,
  input  logic                    command_done,
  input  logic                    command_failed,
  input  logic                    core_words_stable,
  input  logic                    core_ready_sync,
  input  logic [1:0]              status_generation,

  // core-side words
  input  logic [127:0]            readback,
  input  logic [EVENTS-1:0][31:0] snapshot_count
);

  localparam logic [31:0] ID_VALUE = 32'h5241_0100;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic       id_hit;
  logic       status_hit;
  logic       stage_hit;
  logic       commit_hit;
  logic       read_hit;
  logic       readback_hit;
  logic       snapshot_hit;
  logic       count_hit;
  logic       command_hit;
  logic       mapped;

  assign word         = paddr[11:2];
  assign id_hit       = (word == 10'h000);
  assign status_hit   = (word == 10'h001);
  assign stage_hit    = (word[9:2] == 8'h01);
  assign commit_hit   = (word == 10'h008);
  assign read_hit     = (word == 10'h009);
  assign readback_hit = (word[9:2] == 8'h03);
  assign snapshot_hit = (word == 10'h010);
  assign count_hit    = (word[9:4] == 6'h02);
  assign command_hit  = commit_hit || read_hit || snapshot_hit;
  assign mapped       = id_hit || status_hit || stage_hit || readback_hit || count_hit || command_hit;

  // ==========================================================================
  // Transfer start and commands
  // ==========================================================================

  logic released;
  logic active;
  logic transfer_start;
  logic command_request;

  // A transfer starts on the first cycle of psel after the reset, setup or
  // access phase, so one whose setup phase fell inside an APB reset is still
  // answered. Nothing starts during the reset, because the command copy has
  // no reset and the core end may still be reading it.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign transfer_start   = psel && !active && released;
  assign command_request  = transfer_start && pwrite && command_hit;
  assign command_start    = command_request && core_ready_sync;
  assign command_snapshot = snapshot_hit;
  assign command_write    = commit_hit;
  assign command_index    = pwdata[7:0];

  // ==========================================================================
  // Staging words
  // ==========================================================================

  logic [3:0][31:0] stage_word;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic        stage_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (pclk),
      .enable      (transfer_start && pwrite && stage_hit && (word[1:0] == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge presetn_sync) begin
      if (!presetn_sync) begin
        value <= '0;
      end else begin
        value <= pwdata;
      end
    end

    assign stage_word[k] = value;
  end

  assign stage = stage_word;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [3:0][31:0] readback_word;
  logic [31:0]      read_data;

  assign readback_word = readback;

  always_comb begin
    read_data = '0;
    if (id_hit) begin
      read_data = ID_VALUE;
    end
    if (status_hit) begin
      read_data = {29'd0, status_generation, core_ready_sync};
    end
    if (stage_hit) begin
      read_data = stage_word[word[1:0]];
    end
    if (readback_hit && core_words_stable) begin
      read_data = readback_word[word[1:0]];
    end
    if (count_hit && core_words_stable) begin
      read_data = snapshot_count[word[3:0]];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      active  <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (transfer_start) begin
      active <= 1'b1;
      if (!pwrite) begin
        prdata <= read_data;
      end
      if (!command_start) begin
        pready  <= 1'b1;
        pslverr <= !mapped || command_request;
      end
    end else if (pready && psel && penable) begin
      active  <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (command_done || command_failed) begin
      pready  <= 1'b1;
      pslverr <= command_failed;
    end
  end

endmodule
