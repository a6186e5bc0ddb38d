// ============================================================================
// scan_shift_tb.sv    shift test of the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         presetn   = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  `include "netlist_dut.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  int          lengths    [CHAINS];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first      [CHAINS];
  logic [7:0]  history    [MAX_CYCLES];
  int          cycles;
  int          length;
  int unsigned seed;

  // Each 40 ns cycle samples scan_out and sets scan_in at 10 ns, and both
  // clocks rise at 20 ns. A bit set in cycle n is due at scan_out in cycle
  // n + length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || !$value$plusargs("seed=%d", seed)) begin
      $display("scan_shift error: +cycles and +seed are required");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain]    = 0;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first[chain]      = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        lengths[chain] = length;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > 0 && cycle >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== history[cycle - lengths[chain]][chain]) begin
            if (mismatches[chain] == 0) begin
              first[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end

      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      history[cycle] = seed[7:0];
      scan_in        = seed[7:0];

      #10;
      clk  = 1'b1;
      pclk = 1'b1;
      #20;
      clk  = 1'b0;
      pclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d checked %0d mismatches %0d first %0d", chain, checked[chain], mismatches[chain],
               first[chain]);
    end
    $display("scan_shift done");
    $finish;
  end

endmodule
