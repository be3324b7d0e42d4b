// ============================================================================
// ant_square2.sv
// Sum of two squares split into two row groups
// ============================================================================

// x^2 is formed from m = x xor sign, the magnitude less one for a negative x,
// as m^2 + sign * (2m + 1). Each square keeps only the diagonal and the upper
// triangle of its partial products, half of a general multiplier. The rows
// are cut into two groups whose sums are registered, and the user adds
// low_sum and high_sum in the next stage.

module ant_square2 #(
  parameter int WIDTH      = 17,
  parameter int SPLIT_ROWS = 5
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic [2*WIDTH:0]        low_sum,
  output logic [2*WIDTH:0]        high_sum
);

  localparam int MAG_WIDTH = WIDTH - 1;
  localparam int SUM_WIDTH = 2 * WIDTH + 1;

  // --------------------------------------------------------------------------
  // Magnitudes
  // --------------------------------------------------------------------------

  logic [MAG_WIDTH-1:0] x_mag;
  logic [MAG_WIDTH-1:0] y_mag;

  assign x_mag = x[MAG_WIDTH-1:0] ^ {MAG_WIDTH{x[WIDTH-1]}};
  assign y_mag = y[MAG_WIDTH-1:0] ^ {MAG_WIDTH{y[WIDTH-1]}};

  // --------------------------------------------------------------------------
  // Partial product rows
  // --------------------------------------------------------------------------

  logic [MAG_WIDTH-1:0][SUM_WIDTH-1:0] x_rows;
  logic [MAG_WIDTH-1:0][SUM_WIDTH-1:0] y_rows;

  for (genvar i = 0; i < MAG_WIDTH; i++) begin : g_row
    logic [MAG_WIDTH-1:0] upper;
    logic [MAG_WIDTH-1:0] x_upper;
    logic [MAG_WIDTH-1:0] y_upper;

    assign upper     = ~((MAG_WIDTH'(2) << i) - MAG_WIDTH'(1));
    assign x_upper   = x_mag & upper & {MAG_WIDTH{x_mag[i]}};
    assign y_upper   = y_mag & upper & {MAG_WIDTH{y_mag[i]}};
    assign x_rows[i] = (SUM_WIDTH'(x_upper) << (i + 1)) | (SUM_WIDTH'(x_mag[i]) << (2 * i));
    assign y_rows[i] = (SUM_WIDTH'(y_upper) << (i + 1)) | (SUM_WIDTH'(y_mag[i]) << (2 * i));
  end

  logic [SUM_WIDTH-1:0] x_correction;
  logic [SUM_WIDTH-1:0] y_correction;

  assign x_correction = x[WIDTH-1] ? SUM_WIDTH'({x_mag, 1'b1}) : '0;
  assign y_correction = y[WIDTH-1] ? SUM_WIDTH'({y_mag, 1'b1}) : '0;

  // --------------------------------------------------------------------------
  // Group sums
  // --------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] low_total;
  logic [SUM_WIDTH-1:0] high_total;

  always_comb begin
    low_total  = x_correction + y_correction;
    high_total = '0;
    for (int i = 0; i < MAG_WIDTH; i++) begin
      if (i < SPLIT_ROWS) begin
        low_total = low_total + x_rows[i] + y_rows[i];
      end else begin
        high_total = high_total + x_rows[i] + y_rows[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    low_sum  <= low_total;
    high_sum <= high_total;
  end

endmodule
