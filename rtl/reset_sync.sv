// ============================================================================
// reset_sync.sv
// Three-stage reset synchronizer, synchronous both ways
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_n_out = stage3;

endmodule
