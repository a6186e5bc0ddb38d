// ============================================================================
// raid_engine.sv    RAID fast-path mapping engine, top level
// ============================================================================

module raid_engine #(
  parameter int WAIT_ENTRIES = 16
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

endmodule
