// ============================================================================
// ant_product.sv
// Signed product split by halves of one operand
// ============================================================================

// The user forms (high_product << LOW_BITS) + low_product in the next stage.

module ant_product #(
  parameter int A_WIDTH  = 17,
  parameter int B_WIDTH  = 17,
  parameter int LOW_BITS = 9
) (
  input  logic                                       clk,
  input  logic signed [A_WIDTH-1:0]                  a,
  input  logic signed [B_WIDTH-1:0]                  b,
  output logic signed [A_WIDTH+LOW_BITS-1:0]         low_product,
  output logic signed [A_WIDTH+B_WIDTH-LOW_BITS-1:0] high_product
);

  logic signed [LOW_BITS:0]          b_low;
  logic signed [B_WIDTH-LOW_BITS-1:0] b_high;

  assign b_low  = $signed({1'b0, b[LOW_BITS-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_BITS];

  always_ff @(posedge clk) begin
    low_product  <= a * b_low;
    high_product <= a * b_high;
  end

endmodule
