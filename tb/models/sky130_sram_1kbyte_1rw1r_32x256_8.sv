// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv    quiet behavioural model of the macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // Timing follows the kit's model: inputs are registered on the rising
  // edge, writes land on the falling edge, read data appears 3 ns after the
  // falling edge and turns unknown 1 ns after the next rising edge. The kit's
  // own model prints every access, which is too slow for the testbench.
  localparam int WORDS = 256;

  logic [31:0] memory [WORDS];

  logic        port0_select;
  logic        port0_write_n;
  logic [3:0]  port0_mask;
  logic [7:0]  port0_address;
  logic [31:0] port0_data;
  logic        port1_select;
  logic [7:0]  port1_address;

  // port 0
  always @(posedge clk0) begin
    port0_select  <= ~csb0;
    port0_write_n <= web0;
    port0_mask    <= wmask0;
    port0_address <= addr0;
    port0_data    <= din0;
    dout0         <= #1 'x;
  end

  always @(negedge clk0) begin
    if (port0_select && !port0_write_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (port0_mask[lane]) begin
          memory[port0_address][lane*8 +: 8] <= port0_data[lane*8 +: 8];
        end
      end
    end
    if (port0_select && port0_write_n) begin
      dout0 <= #3 memory[port0_address];
    end
  end

  // port 1
  always @(posedge clk1) begin
    port1_select  <= ~csb1;
    port1_address <= addr1;
    dout1         <= #1 'x;
  end

  always @(negedge clk1) begin
    if (port1_select) begin
      dout1 <= #3 memory[port1_address];
    end
  end

endmodule
