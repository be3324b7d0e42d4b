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

  localparam logic [15:0] ATAN [15] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
    16'd326,  16'd163,  16'd81,   16'd41,   16'd20,
    16'd10,   16'd5,    16'd3,    16'd1,    16'd1
  };

  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic        [15:0]      z_next;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  always_comb begin
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic        [15:0]      z;
    x = x_in;
    y = y_in;
    z = z_in;
    for (int step = 0; step < STEPS; step++) begin
      if (!y[WIDTH-1]) begin
        x_next = x + (y >>> (FIRST + step));
        y_next = y - (x >>> (FIRST + step));
        z_next = z + ATAN[FIRST + step];
      end else begin
        x_next = x - (y >>> (FIRST + step));
        y_next = y + (x >>> (FIRST + step));
        z_next = z - ATAN[FIRST + step];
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
