// ============================================================================
// top_cordic.sv
// Normalized vectoring CORDIC, 15 iterations
// ============================================================================

module top_cordic #(
  parameter int STAGES = 10
) (
  input  logic        clk,
  input  logic [34:0] x_in,
  input  logic [34:0] y_in,
  output logic [22:0] x_out,
  output logic [3:0]  shift_out,
  output logic [15:0] z_out
);

  localparam int INPUT      = 35;
  localparam int NORMAL     = 20;
  localparam int WIDTH      = 23;
  localparam int ITERATIONS = 15;
  localparam int PAIRS      = ITERATIONS - STAGES;
  localparam int SINGLES    = STAGES - PAIRS;

  logic [STAGES:0][WIDTH-1:0] x;
  logic [STAGES:0][WIDTH-1:0] y;
  logic [STAGES:0][15:0]      z;
  logic [STAGES:0][3:0]       shift;

  // --------------------------------------------------------------------------
  // Normalization and half-turn pre-rotation
  // --------------------------------------------------------------------------

  // Where X is negative, both inputs are inverted before the shift and
  // incremented after it, because -floor(v / 2^s) = floor(~v / 2^s) + 1.
  // This keeps a full negation out of the path ahead of the shifter.
  logic                    negative;
  logic [INPUT-1:0]        spread;
  logic [3:0]              scale;
  logic signed [INPUT-1:0] x_folded;
  logic signed [INPUT-1:0] y_folded;
  logic [WIDTH-1:0]        x_scaled;
  logic [WIDTH-1:0]        y_scaled;

  assign negative = x_in[INPUT-1];
  assign spread   = (x_in ^ {INPUT{x_in[INPUT-1]}}) | (y_in ^ {INPUT{y_in[INPUT-1]}});
  assign x_folded = x_in ^ {INPUT{negative}};
  assign y_folded = y_in ^ {INPUT{negative}};

  always_comb begin
    scale = '0;
    for (int bit_index = NORMAL - 1; bit_index < INPUT - 1; bit_index++) begin
      if (spread[bit_index])
        scale = 4'(bit_index - (NORMAL - 2));
    end
  end

  assign x_scaled = WIDTH'(x_folded >>> scale);
  assign y_scaled = WIDTH'(y_folded >>> scale);

  always_ff @(posedge clk) begin
    x[0]     <= x_scaled + WIDTH'(negative);
    y[0]     <= y_scaled + WIDTH'(negative);
    z[0]     <= {negative, 15'd0};
    shift[0] <= scale;
  end

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  // The stages of one iteration come first and those of two last. The later
  // iterations shift further, so more of each shifted term is sign bits, and
  // pairs of them synthesize shorter than pairs of early ones.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = (stage < SINGLES) ? stage : 2 * stage - SINGLES;
    localparam int COUNT = (stage < SINGLES) ? 1 : 2;

    top_cordic_stage #(
      .WIDTH (WIDTH),
      .FIRST (FIRST),
      .STEPS (COUNT)
    ) u_stage (
      .clk   (clk),
      .x_in  (x[stage]),
      .y_in  (y[stage]),
      .z_in  (z[stage]),
      .x_out (x[stage + 1]),
      .y_out (y[stage + 1]),
      .z_out (z[stage + 1])
    );

    always_ff @(posedge clk)
      shift[stage + 1] <= shift[stage];
  end

  assign x_out     = x[STAGES];
  assign shift_out = shift[STAGES];
  assign z_out     = z[STAGES];

  // The last stage's Y is left for synthesis to remove.
  logic unused_y;
  assign unused_y = ^y[STAGES];

endmodule
