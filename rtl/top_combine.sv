// ============================================================================
// top_combine.sv
// Pair and final combine
// ============================================================================

module top_combine
  import uora_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,

  // Column combine registers
  input  logic [3:0]            col_valid,
  input  logic [3:0][1:0]       col_beat,
  input  logic [3:0]            col_slot,
  input  logic [3:0][3:0][33:0] col_lanes,
  input  logic [3:0][1:0]       col_found,
  input  logic [3:0]            col_any,
  input  logic [3:0][11:0]      col_arrival,

  // Final combine register
  output logic                  fin_valid,
  output logic [1:0]            fin_beat,
  output logic                  fin_slot,
  output logic [34:0]           fin_dx,
  output logic [34:0]           fin_dy,
  output logic [34:0]           fin_sx,
  output logic [34:0]           fin_sy,
  output logic [7:0]            fin_found,
  output logic                  fin_any,
  output logic [11:0]           fin_arrival
);

  // --------------------------------------------------------------------------
  // Pair combine, columns 0 and 1, columns 2 and 3
  // --------------------------------------------------------------------------

  logic                  pair_valid;
  logic [1:0]            pair_beat;
  logic                  pair_slot;
  logic [1:0][3:0][34:0] pair_lanes;
  logic [1:0][3:0]       pair_found;
  logic [1:0]            pair_any;
  logic [1:0][11:0]      pair_arrival;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int EAST = 2 * pair + 1;
    localparam int WEST = 2 * pair;

    logic [3:0][34:0] lane_sum;
    logic             take_west;

    always_comb begin
      for (int lane = 0; lane < 4; lane++)
        lane_sum[lane] = 35'(signed'(col_lanes[WEST][lane])) + 35'(signed'(col_lanes[EAST][lane]));
    end

    assign take_west = col_any[WEST] && (!col_any[EAST] || col_arrival[WEST] <= col_arrival[EAST]);

    always_ff @(posedge clk) begin
      pair_lanes[pair]   <= lane_sum;
      pair_found[pair]   <= {col_found[EAST], col_found[WEST]};
      pair_any[pair]     <= col_any[WEST] | col_any[EAST];
      pair_arrival[pair] <= take_west ? col_arrival[WEST] : col_arrival[EAST];
    end
  end

  // All partitions send their beats in the same cycle, so the tags of
  // column 0 stand for every column.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= col_valid[0];
  end

  always_ff @(posedge clk) begin
    pair_beat <= col_beat[0];
    pair_slot <= col_slot[0];
  end

  // --------------------------------------------------------------------------
  // Final combine
  // --------------------------------------------------------------------------

  // Eight 32-bit sums always fit 35 bits, and the power sum is read as
  // unsigned, so the carry out of bit 34 is dropped.
  logic [3:0][34:0] total;
  logic             take_low;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      total[lane] = pair_lanes[0][lane] + pair_lanes[1][lane];
  end

  assign take_low = pair_any[0] && (!pair_any[1] || pair_arrival[0] <= pair_arrival[1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fin_valid <= 1'b0;
    else
      fin_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    fin_beat    <= pair_beat;
    fin_slot    <= pair_slot;
    fin_dx      <= total[0];
    fin_dy      <= total[1];
    fin_sx      <= total[2];
    fin_sy      <= total[3];
    fin_found   <= {pair_found[1], pair_found[0]};
    fin_any     <= pair_any[0] | pair_any[1];
    fin_arrival <= take_low ? pair_arrival[0] : (pair_any[1] ? pair_arrival[1] : 12'd0);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int column = 1; column < 4; column++) begin
      if (pin_rst_n && rst_n)
        assert (col_valid[column] == col_valid[0]);
      if (pin_rst_n && rst_n && col_valid[0])
        assert (col_beat[column] == col_beat[0] && col_slot[column] == col_slot[0]);
    end
  end

endmodule
