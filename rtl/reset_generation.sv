// ============================================================================
// reset_generation.sv    reset generation stamped on every child
// ============================================================================

module reset_generation (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic [1:0] generation
);

  logic core_released;
  logic apb_released;
  logic core_was_released;

  // Both reset levels pass through synchronisers of equal delay that have no
  // reset of their own, so the two are compared as seen at one clk edge and
  // no asynchronously asserted signal reaches the count.
  sync_2ff u_core_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_released)
  );

  sync_2ff u_apb_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_released)
  );

  // The count has no reset of its own. It is cleared only while both resets
  // are seen low at one edge, so an APB reset alone, or two resets that never
  // overlap, never clear the generation of the children still at the drives.
  always_ff @(posedge clk) begin
    core_was_released <= core_released;
    if (!core_released && !apb_released) begin
      generation <= 2'd0;
    end else if (core_released && !core_was_released) begin
      generation <= generation + 2'd1;
    end
  end

endmodule
