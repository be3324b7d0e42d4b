// ============================================================================
// clock_gate.v
// Clock gate wrapper mapped to the kit's ICG
// ============================================================================

// Read in place of rtl/clock_gate.sv. The cell's Vt follows the flops'.
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  `CLOCK_GATE_CELL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
