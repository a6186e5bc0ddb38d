// ============================================================================
// reset_generation.sv    reset generation stamped on every child
// ============================================================================

module reset_generation (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn_core,
  output logic [1:0] generation
);

  logic core_running;
  logic core_was_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running     <= 1'b0;
      core_was_running <= 1'b0;
    end else begin
      core_running     <= 1'b1;
      core_was_running <= core_running;
    end
  end

  // The count has no reset of its own. It is cleared only while both resets
  // are held, so an APB reset alone never changes the generation of the
  // children still at the drives.
  always_ff @(posedge clk) begin
    if (!core_running && !presetn_core) begin
      generation <= 2'd0;
    end else if (core_running && !core_was_running) begin
      generation <= generation + 2'd1;
    end
  end

endmodule
