// ============================================================================
// ant_dot2.sv
// Two-product sum split by operand halves
// ============================================================================

// The second operand of each product is cut into an unsigned low part and a
// signed high part. Both half sums are registered here, and the user forms
// (high_sum << LOW_BITS) + low_sum in the next stage.

module ant_dot2 #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter int LOW_BITS = 8,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                                     clk,
  input  logic signed [A_WIDTH-1:0]                a,
  input  logic signed [B_WIDTH-1:0]                b,
  input  logic signed [A_WIDTH-1:0]                c,
  input  logic signed [B_WIDTH-1:0]                d,
  output logic signed [A_WIDTH+LOW_BITS:0]         low_sum,
  output logic signed [A_WIDTH+B_WIDTH-LOW_BITS:0] high_sum
);

  localparam int HIGH_BITS = B_WIDTH - LOW_BITS;

  // --------------------------------------------------------------------------
  // Operand halves
  // --------------------------------------------------------------------------

  logic signed [LOW_BITS:0]  b_low;
  logic signed [LOW_BITS:0]  d_low;
  logic signed [HIGH_BITS-1:0] b_high;
  logic signed [HIGH_BITS-1:0] d_high;

  assign b_low  = $signed({1'b0, b[LOW_BITS-1:0]});
  assign d_low  = $signed({1'b0, d[LOW_BITS-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_BITS];
  assign d_high = d[B_WIDTH-1:LOW_BITS];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic signed [A_WIDTH+LOW_BITS-1:0]  ab_low;
  logic signed [A_WIDTH+LOW_BITS-1:0]  cd_low;
  logic signed [A_WIDTH+HIGH_BITS-1:0] ab_high;
  logic signed [A_WIDTH+HIGH_BITS-1:0] cd_high;

  assign ab_low  = a * b_low;
  assign cd_low  = c * d_low;
  assign ab_high = a * b_high;
  assign cd_high = c * d_high;

  // --------------------------------------------------------------------------
  // Half sums
  // --------------------------------------------------------------------------

  if (SUBTRACT) begin : g_subtract
    always_ff @(posedge clk) begin
      low_sum  <= (A_WIDTH+LOW_BITS+1)'(ab_low) - (A_WIDTH+LOW_BITS+1)'(cd_low);
      high_sum <= (A_WIDTH+HIGH_BITS+1)'(ab_high) - (A_WIDTH+HIGH_BITS+1)'(cd_high);
    end
  end else begin : g_add
    always_ff @(posedge clk) begin
      low_sum  <= (A_WIDTH+LOW_BITS+1)'(ab_low) + (A_WIDTH+LOW_BITS+1)'(cd_low);
      high_sum <= (A_WIDTH+HIGH_BITS+1)'(ab_high) + (A_WIDTH+HIGH_BITS+1)'(cd_high);
    end
  end

endmodule
