// ============================================================================
// top_column.sv
// Column broadcast, partition reset and column combine
// ============================================================================

module top_column
  import uora_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,

  // Centre command, correction and working set
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_kind,
  input  logic [9:0]           cmd_tone,
  input  logic                 cmd_slot,
  input  logic                 cmd_unit_first,
  input  logic                 cmd_range_first,
  input  logic                 cmd_last,
  input  logic                 cor_valid,
  input  logic                 cor_slot,
  input  logic [15:0]          cor_timing,
  input  logic [15:0]          cor_freq,
  input  logic [3:0]           cfg_stf_thr,
  input  logic [5:0]           cfg_stf_run,
  input  logic [15:0]          cfg_stf_pmin,

  // Both partitions of the column
  output logic [1:0]           ant_rst_n,
  output logic                 ant_cmd_valid,
  output logic [1:0]           ant_cmd_kind,
  output logic [9:0]           ant_cmd_tone,
  output logic                 ant_cmd_slot,
  output logic                 ant_cmd_unit_first,
  output logic                 ant_cmd_range_first,
  output logic                 ant_cmd_last,
  output logic                 ant_cor_valid,
  output logic                 ant_cor_slot,
  output logic [15:0]          ant_cor_timing,
  output logic [15:0]          ant_cor_freq,
  output logic [3:0]           ant_cfg_stf_thr,
  output logic [5:0]           ant_cfg_stf_run,
  output logic [15:0]          ant_cfg_stf_pmin,

  // Sums of the north and south partitions
  input  logic                 north_sum_valid,
  input  logic [1:0]           north_sum_beat,
  input  logic                 north_sum_slot,
  input  logic [SUM_WIDTH-1:0] north_sum_data,
  input  logic                 south_sum_valid,
  input  logic [1:0]           south_sum_beat,
  input  logic                 south_sum_slot,
  input  logic [SUM_WIDTH-1:0] south_sum_data,

  // Column combine register
  output logic                 sum_valid,
  output logic [1:0]           sum_beat,
  output logic                 sum_slot,
  output logic [3:0][33:0]     sum_lanes,
  output logic [1:0]           sum_found,
  output logic                 sum_any,
  output logic [11:0]          sum_arrival
);

  // --------------------------------------------------------------------------
  // Partition reset registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    ant_rst_n[0] <= rst_n;
    ant_rst_n[1] <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Column broadcast registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ant_cmd_valid <= 1'b0;
      ant_cor_valid <= 1'b0;
    end else begin
      ant_cmd_valid <= cmd_valid;
      ant_cor_valid <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    ant_cmd_kind        <= cmd_kind;
    ant_cmd_tone        <= cmd_tone;
    ant_cmd_slot        <= cmd_slot;
    ant_cmd_unit_first  <= cmd_unit_first;
    ant_cmd_range_first <= cmd_range_first;
    ant_cmd_last        <= cmd_last;
    ant_cor_slot        <= cor_slot;
    ant_cor_timing      <= cor_timing;
    ant_cor_freq        <= cor_freq;
    ant_cfg_stf_thr     <= cfg_stf_thr;
    ant_cfg_stf_run     <= cfg_stf_run;
    ant_cfg_stf_pmin    <= cfg_stf_pmin;
  end

  // --------------------------------------------------------------------------
  // Column combine
  // --------------------------------------------------------------------------

  // The power sum is unsigned, so its lane is zero-extended.
  logic              unsigned_lane0;
  logic [3:0][33:0]  lane_sum;
  logic              north_found;
  logic              south_found;
  logic [11:0]       north_arrival;
  logic [11:0]       south_arrival;
  logic              take_north;

  assign unsigned_lane0 = north_sum_beat == BEAT_POWER;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic north_sign;
      logic south_sign;
      north_sign = north_sum_data[32 * lane + 31];
      south_sign = south_sum_data[32 * lane + 31];
      if (lane == 0 && unsigned_lane0) begin
        north_sign = 1'b0;
        south_sign = 1'b0;
      end
      lane_sum[lane] = {{2{north_sign}}, north_sum_data[32 * lane +: 32]}
                     + {{2{south_sign}}, south_sum_data[32 * lane +: 32]};
    end
  end

  assign north_found   = north_sum_data[76];
  assign south_found   = south_sum_data[76];
  assign north_arrival = north_sum_data[75:64];
  assign south_arrival = south_sum_data[75:64];
  assign take_north    = north_found && (!south_found || north_arrival <= south_arrival);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= north_sum_valid;
  end

  always_ff @(posedge clk) begin
    sum_beat    <= north_sum_beat;
    sum_slot    <= north_sum_slot;
    sum_lanes   <= lane_sum;
    sum_found   <= {south_found, north_found};
    sum_any     <= north_found | south_found;
    sum_arrival <= take_north ? north_arrival : south_arrival;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pin_rst_n && rst_n)
      assert (south_sum_valid == north_sum_valid);
    if (pin_rst_n && rst_n && north_sum_valid)
      assert (south_sum_beat == north_sum_beat && south_sum_slot == north_sum_slot);
  end

endmodule
