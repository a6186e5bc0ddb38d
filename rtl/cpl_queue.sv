// ============================================================================
// cpl_queue.sv    FIFO taking two writes a cycle
// ============================================================================

module cpl_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // written in this order, either may be alone
  input  logic                     write_first,
  input  logic [WIDTH-1:0]         first_data,
  input  logic                     write_second,
  input  logic [WIDTH-1:0]         second_data,

  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,

  output logic [$clog2(DEPTH):0]   count
);

  // DEPTH must be a power of two, so the pointers wrap by themselves.
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   writes;
  logic                    write_any;
  logic                    write_both;
  logic [WIDTH-1:0]        slot_data;
  logic [WIDTH-1:0]        entries [DEPTH];

  // ==========================================================================
  // Write slots
  // ==========================================================================

  // A lone write takes the slot at the write pointer, whichever input it
  // came from, so the entries stay contiguous.
  assign write_any    = write_first || write_second;
  assign write_both   = write_first && write_second;
  assign slot_data    = write_first ? first_data : second_data;
  assign next_pointer = write_pointer + 1'b1;
  assign writes       = COUNT_BITS'(write_first) + COUNT_BITS'(write_second);

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + writes[POINTER_BITS-1:0];
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + writes - COUNT_BITS'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_pointer];

  // ==========================================================================
  // Storage, one clock gate per entry
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             first_slot;
    logic             second_slot;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign first_slot  = write_any && (write_pointer == POINTER_BITS'(entry));
    assign second_slot = write_both && (next_pointer == POINTER_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first_slot || second_slot),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= first_slot ? slot_data : second_data;
    end

    assign entries[entry] = stored;
  end

endmodule
