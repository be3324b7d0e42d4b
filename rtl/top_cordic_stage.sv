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

  // After the first step the sign of y settles only at the end of its
  // carry chain, so later steps compute both directions and select one.
  // That keeps the sign off the adders' inputs.
  always_comb begin
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic        [15:0]      z;
    logic signed [WIDTH-1:0] x_plus;
    logic signed [WIDTH-1:0] x_minus;
    logic signed [WIDTH-1:0] y_plus;
    logic signed [WIDTH-1:0] y_minus;
    x = x_in;
    y = y_in;
    z = z_in;
    for (int step = 0; step < STEPS; step++) begin
      if (step == 0) begin
        if (!y[WIDTH-1]) begin
          x_next = x + (y >>> FIRST);
          y_next = y - (x >>> FIRST);
          z_next = z + atan(FIRST);
        end else begin
          x_next = x - (y >>> FIRST);
          y_next = y + (x >>> FIRST);
          z_next = z - atan(FIRST);
        end
      end else begin
        x_plus  = x + (y >>> (FIRST + step));
        x_minus = x - (y >>> (FIRST + step));
        y_plus  = y + (x >>> (FIRST + step));
        y_minus = y - (x >>> (FIRST + step));
        if (!y[WIDTH-1]) begin
          x_next = x_plus;
          y_next = y_minus;
          z_next = z + atan(FIRST + step);
        end else begin
          x_next = x_minus;
          y_next = y_plus;
          z_next = z - atan(FIRST + step);
        end
      end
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
