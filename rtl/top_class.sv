// ============================================================================
// top_class.sv
// Unit classification and report word
// ============================================================================

module top_class
  import uora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // Descriptor and working set
  input  logic [7:0]  tag,
  input  logic [6:0]  a_ru,
  input  logic [5:0]  a_count,
  input  logic [6:0]  b_ru,
  input  logic [15:0] idle_thr,
  input  logic [7:0]  single_thr,

  // Power beat of the final combine register
  input  logic        fin_valid,
  input  logic [1:0]  fin_beat,
  input  logic [34:0] fin_power,

  // Symbol-lag magnitude
  input  logic        angle_valid,
  input  logic [1:0]  angle_beat,
  input  logic [22:0] magnitude_s,
  input  logic [3:0]  magnitude_shift,

  // Estimates after the third pass
  input  logic        final_valid,
  input  logic [15:0] final_timing,
  input  logic [15:0] final_freq,

  // Report
  output logic        report_valid,
  output logic [63:0] report_data
);

  // --------------------------------------------------------------------------
  // Unit of the next report
  // --------------------------------------------------------------------------

  // Reports leave in unit order, so a count of the reports written names
  // the unit.
  logic [5:0] unit;
  logic [6:0] ru;
  logic [9:0] tones;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      unit <= '0;
    else if (report_valid)
      unit <= unit + 6'd1;
  end

  // The unit changes only when a report is written, long before the next
  // decision, so its RU and tone count are registered.
  always_ff @(posedge clk) begin
    if (unit < a_count)
      ru <= a_ru + 7'(unit);
    else
      ru <= b_ru + 7'(unit - a_count);
  end

  always_ff @(posedge clk) begin
    if (ru <= 7'd36)
      tones <= 10'd26;
    else if (ru <= 7'd52)
      tones <= 10'd52;
    else if (ru <= 7'd60)
      tones <= 10'd106;
    else if (ru <= 7'd64)
      tones <= 10'd242;
    else if (ru <= 7'd66)
      tones <= 10'd484;
    else
      tones <= 10'd996;
  end

  // --------------------------------------------------------------------------
  // Power, level and thresholds
  // --------------------------------------------------------------------------

  logic [34:0] power;
  logic [5:0]  level;
  logic [25:0] single_low;
  logic [24:0] single_high;
  logic [42:0] single_limit;
  logic [25:0] idle_limit;

  always_ff @(posedge clk) begin
    if (fin_valid && fin_beat == BEAT_POWER)
      power <= fin_power;
  end

  always_ff @(posedge clk) begin
    level <= '0;
    for (int bit_index = 1; bit_index < 35; bit_index++) begin
      if (power[bit_index])
        level <= 6'(bit_index);
    end
    idle_limit <= idle_thr * tones;
  end

  // The power threshold product is split over two cycles to meet the clock.
  // The power beat arrives nine cycles ahead of the decision.
  always_ff @(posedge clk) begin
    single_low   <= single_thr * power[17:0];
    single_high  <= single_thr * power[34:18];
    single_limit <= {single_high, 18'd0} + 43'(single_low);
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic        judge;
  logic [37:0] magnitude;
  logic        idle;
  logic        single;

  always_ff @(posedge clk) begin
    if (!rst_n)
      judge <= 1'b0;
    else
      judge <= angle_valid && angle_beat == BEAT_LAG;
  end

  always_ff @(posedge clk) begin
    magnitude <= 38'(magnitude_s) << magnitude_shift;
    if (judge) begin
      idle   <= 35'(idle_limit) > power;
      single <= {magnitude, 8'd0} >= 46'(single_limit);
    end
  end

  // The decision takes a cycle longer than the estimate update, so the
  // third-pass estimates wait a cycle here.
  logic        final_held;
  logic [15:0] final_timing_held;
  logic [15:0] final_freq_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      final_held <= 1'b0;
    else
      final_held <= final_valid;
  end

  always_ff @(posedge clk) begin
    final_timing_held <= final_timing;
    final_freq_held   <= final_freq;
  end

  // --------------------------------------------------------------------------
  // Report word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else
      report_valid <= final_held;
  end

  always_ff @(posedge clk) begin
    if (final_held) begin
      report_data[63:56] <= tag;
      report_data[55:54] <= KIND_UNIT;
      report_data[53:48] <= unit;
      report_data[47:41] <= ru;
      report_data[40]    <= 1'b0;
      report_data[39:38] <= idle ? CLASS_IDLE : (single ? CLASS_SINGLE : CLASS_COLLIDED);
      report_data[37:32] <= level;
      report_data[31:16] <= idle ? 16'd0 : final_timing_held;
      report_data[15:0]  <= idle ? 16'd0 : final_freq_held;
    end
  end

endmodule
