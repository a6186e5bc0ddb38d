// ============================================================================
// fifo_sync.sv    synchronous FIFO, one write and one read
// ============================================================================

module fifo_sync #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,

  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,

  output logic [$clog2(DEPTH):0]   count
);

  // DEPTH must be a power of two, so the pointers wrap by themselves.
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entries [DEPTH];

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_pointer];

  // ==========================================================================
  // Storage, one clock gate per entry
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign load = push && (write_pointer == POINTER_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

endmodule
