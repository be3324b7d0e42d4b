// ============================================================================
// top_angle.sv
// Delay-lag and symbol-lag angles, two CORDICs
// ============================================================================

module top_angle
  import uora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Final combine register
  input  logic        fin_valid,
  input  logic [1:0]  fin_beat,
  input  logic        fin_slot,
  input  logic [34:0] fin_dx,
  input  logic [34:0] fin_dy,
  input  logic [34:0] fin_sx,
  input  logic [34:0] fin_sy,

  // Angle results
  output logic        angle_valid,
  output logic [1:0]  angle_beat,
  output logic        angle_slot,
  output logic [15:0] angle_d,
  output logic [15:0] angle_s,
  output logic [22:0] magnitude_s,
  output logic [3:0]  magnitude_shift
);

  // Normalization, then five stages of one iteration and five of two.
  localparam int CORDIC_STAGES = 10;
  localparam int STAGES        = 1 + CORDIC_STAGES;

  // --------------------------------------------------------------------------
  // CORDICs
  // --------------------------------------------------------------------------

  logic [22:0] magnitude_d;
  logic [3:0]  shift_d;

  top_cordic #(
    .STAGES (CORDIC_STAGES)
  ) u_cordic_d (
    .clk       (clk),
    .x_in      (fin_dx),
    .y_in      (fin_dy),
    .x_out     (magnitude_d),
    .shift_out (shift_d),
    .z_out     (angle_d)
  );

  top_cordic #(
    .STAGES (CORDIC_STAGES)
  ) u_cordic_s (
    .clk       (clk),
    .x_in      (fin_sx),
    .y_in      (fin_sy),
    .x_out     (magnitude_s),
    .shift_out (magnitude_shift),
    .z_out     (angle_s)
  );

  // Only the symbol-lag magnitude is used.
  logic unused_magnitude;
  assign unused_magnitude = ^{magnitude_d, shift_d};

  // --------------------------------------------------------------------------
  // Beat tags alongside the stages
  // --------------------------------------------------------------------------

  logic [STAGES-1:0]      tag_valid;
  logic [STAGES-1:0][1:0] tag_beat;
  logic [STAGES-1:0]      tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[STAGES-2:0], fin_valid};
  end

  always_ff @(posedge clk) begin
    tag_beat <= {tag_beat[STAGES-2:0], fin_beat};
    tag_slot <= {tag_slot[STAGES-2:0], fin_slot};
  end

  assign angle_valid = tag_valid[STAGES-1];
  assign angle_beat  = tag_beat[STAGES-1];
  assign angle_slot  = tag_slot[STAGES-1];

endmodule
