// ============================================================================
// sync_bit.sv
// Three-stage synchronizer for one bit
// ============================================================================

// The stages have no reset. They always show the far side's level within
// three cycles, so the handshake logic behind them recovers from a local
// reset without a stale value, and only the reset logic that reads them
// needs a reset.

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign q = stage3;

endmodule
