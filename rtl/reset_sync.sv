// ============================================================================
// reset_sync.sv
// Three-stage reset synchronizer with an early port reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic hold;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
    hold   <= stage3;
  end

  // The logic clears from the register after the synchronizer, and the port
  // controls from the synchronizer itself, one edge earlier. No port then
  // completes a transfer at the edge where the logic behind it clears. The
  // early reset is released with the logic's.
  assign rst_n_out   = hold;
  assign rst_n_early = stage3 & hold;

endmodule
