// ============================================================================
// sram_512x32.sv    512x32 two-port SRAM wrapper
// ============================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] write_port_rdata,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 reads when write_select is low. Read data is valid only in the
  // cycle after the address edge, because the macro drives it after the
  // falling edge and drops it after the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (~write_select),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (write_port_rdata),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
