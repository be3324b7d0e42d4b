// ============================================================================
// top_cordic_stage.sv
// Vectoring CORDIC iterations and a register
// ============================================================================

module top_cordic_stage #(
  parameter int WIDTH = 23,
  parameter int FIRST = 0,
  parameter int STEPS = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] x_in,
  input  logic [WIDTH-1:0] y_in,
  input  logic [15:0]      z_in,
  output logic [WIDTH-1:0] x_out,
  output logic [WIDTH-1:0] y_out,
  output logic [15:0]      z_out
);

  // Arctangent of 2^-i, binary angle
  function automatic logic [15:0] atan(int index);
    case (index)
      0 : return 16'd8192;
      1 : return 16'd4836;
      2 : return 16'd2555;
      3 : return 16'd1297;
      4 : return 16'd651;
      5 : return 16'd326;
      6 : return 16'd163;
      7 : return 16'd81;
      8 : return 16'd41;
      9 : return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic        [15:0]      z_next;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  // Every step computes both directions and selects one with a mask. Behind
  // a multiplexer, synthesis shares one adder between the two directions and
  // puts the sign of y in front of it, which costs about 60 ps a stage.
  always_comb begin
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic        [15:0]      z;
    logic signed [WIDTH-1:0] x_plus;
    logic signed [WIDTH-1:0] x_minus;
    logic signed [WIDTH-1:0] y_plus;
    logic signed [WIDTH-1:0] y_minus;
    logic        [WIDTH-1:0] y_negative;
    x = x_in;
    y = y_in;
    z = z_in;
    for (int step = 0; step < STEPS; step++) begin
      x_plus     = x + (y >>> (FIRST + step));
      x_minus    = x - (y >>> (FIRST + step));
      y_plus     = y + (x >>> (FIRST + step));
      y_minus    = y - (x >>> (FIRST + step));
      y_negative = {WIDTH{y[WIDTH-1]}};
      x_next     = (x_plus & ~y_negative) | (x_minus & y_negative);
      y_next     = (y_minus & ~y_negative) | (y_plus & y_negative);
      z_next     = y[WIDTH-1] ? z - atan(FIRST + step) : z + atan(FIRST + step);
      x = x_next;
      y = y_next;
      z = z_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    z_out <= z_next;
  end

endmodule
