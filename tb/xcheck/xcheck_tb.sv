// ============================================================================
// xcheck_tb.sv    unknown control outputs after each reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_HALF   = 6.25;
  localparam realtime APB_HALF    = 10.0;
  localparam realtime RESET_TIME  = 200.0;
  localparam int      WINDOW      = 600;
  localparam int      SETTLE      = 4;
  localparam int      MAX_REPORTS = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         pclk       = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  `include "netlist_dut.svh"

  always #(CORE_HALF) clk  = ~clk;
  always #(APB_HALF)  pclk = ~pclk;

  // ==========================================================================
  // Sampling
  // ==========================================================================

  logic [9:0] control;
  assign control = {hreq_ready, hcpl_valid, cmd0_valid, cmd1_valid, cmd2_valid, cmd3_valid,
                    dcpl0_ready, dcpl1_ready, pready, pslverr};

  string names [10] = '{"hreq_ready", "hcpl_valid", "cmd0_valid", "cmd1_valid", "cmd2_valid",
                        "cmd3_valid", "dcpl0_ready", "dcpl1_ready", "pready", "pslverr"};

  bit checking = 1'b0;
  int samples  = 0;
  int unknowns = 0;

  task automatic sample();
    samples++;
    if (^control === 1'bx) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        for (int bit_index = 9; bit_index >= 0; bit_index--) begin
          if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
            $display("xcheck unknown %s = %b at %0.2f ns", names[9 - bit_index], control[bit_index], $realtime);
          end
        end
      end
    end
  endtask

  // Sampling on the falling core edge keeps clear of both rising edges.
  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A reset is asserted 1 ns after a rising pclk edge at 10 ns past a
  // multiple of 100 ns, so no rising edge of either clock falls in the
  // 5 ns that follow. The sample 4 ns after assertion therefore sees only
  // the asynchronous clear, which must reach every control output at once.
  task automatic pulse_reset(input bit core, input bit apb);
    do @(posedge pclk); while (int'($realtime) % 100 != 10);
    #1;
    rst_n   = core ? 1'b0 : rst_n;
    presetn = apb ? 1'b0 : presetn;
    #4;
    sample();
    #(RESET_TIME - 4.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE) @(posedge clk);
  endtask

  // Every case starts with a joint reset from the unknown power-up state.
  // Checking runs from a few cycles after its release to the end, through
  // the second reset and the window that follows it.
  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "joint";
    end
    pulse_reset(1'b1, 1'b1);
    checking = 1'b1;
    repeat (WINDOW) @(posedge clk);

    if (test_case == "core") begin
      pulse_reset(1'b1, 1'b0);
      repeat (WINDOW) @(posedge clk);
    end else if (test_case == "apb") begin
      pulse_reset(1'b0, 1'b1);
      repeat (WINDOW) @(posedge clk);
    end else if (test_case != "joint") begin
      $display("xcheck error: unknown case %s", test_case);
      $finish;
    end

    $display("xcheck case %s samples %0d unknown %0d scan_out %b", test_case, samples, unknowns, scan_out);
    $display("xcheck done");
    $finish;
  end

endmodule
