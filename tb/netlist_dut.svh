// ============================================================================
// netlist_dut.svh    quiet port drivers and the engine under test
// ============================================================================

  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         hreq_valid = 1'b0;
  logic         hreq_ready;
  logic [127:0] hreq_data  = '0;
  logic         hcpl_valid;
  logic         hcpl_ready = 1'b1;
  logic [63:0]  hcpl_data;

  logic         cmd0_valid, cmd1_valid, cmd2_valid, cmd3_valid;
  logic [127:0] cmd0_data, cmd1_data, cmd2_data, cmd3_data;
  logic         cmd_ready  = 1'b1;

  logic         dcpl0_ready, dcpl1_ready;
  logic         dcpl_valid = 1'b0;
  logic [63:0]  dcpl_data  = '0;

  raid_engine u_dut (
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
    .cmd0_ready  (cmd_ready),
    .cmd0_data   (cmd0_data),
    .cmd1_valid  (cmd1_valid),
    .cmd1_ready  (cmd_ready),
    .cmd1_data   (cmd1_data),
    .cmd2_valid  (cmd2_valid),
    .cmd2_ready  (cmd_ready),
    .cmd2_data   (cmd2_data),
    .cmd3_valid  (cmd3_valid),
    .cmd3_ready  (cmd_ready),
    .cmd3_data   (cmd3_data),
    .dcpl0_valid (dcpl_valid),
    .dcpl0_ready (dcpl0_ready),
    .dcpl0_data  (dcpl_data),
    .dcpl1_valid (dcpl_valid),
    .dcpl1_ready (dcpl1_ready),
    .dcpl1_data  (dcpl_data)
  );
