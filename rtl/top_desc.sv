// ============================================================================
// top_desc.sv
// Descriptor intake, error checks and working set
// ============================================================================

module top_desc
  import uora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,

  // Descriptor port
  input  logic [63:0] trig_data,
  input  logic        trig_valid,
  output logic        trig_ready,

  // Sequencer and configuration
  input  logic        open_next,
  input  logic        cfg_valid,
  input  config_t     cfg_core,
  output logic        taken,
  output logic        decode_done,
  output logic [3:0]  error_code,

  // Detection
  output config_t     work_cfg,
  output logic [7:0]  tag,
  output logic [6:0]  a_ru,
  output logic [5:0]  a_count,
  output logic [6:0]  b_ru,
  output logic [6:0]  unit_total
);

  logic [5:0]  b_count;
  logic        take;
  logic        decode_pending;
  logic [39:0] intake;

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------

  // The port lands in a plain register, and the fields and the working set
  // are loaded from it a cycle later, so the 590 ps input path ends at the
  // first flops. The sequencer reads only taken, a cycle after the take,
  // and trig_ready falls in the cycle after a take on its own.
  assign take = trig_valid && trig_ready;

  always_ff @(posedge clk) begin
    if (!early_rst_n)
      trig_ready <= 1'b0;
    else
      trig_ready <= open_next && cfg_valid && !take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken          <= 1'b0;
      decode_pending <= 1'b0;
      decode_done    <= 1'b0;
    end else begin
      taken          <= take;
      decode_pending <= taken;
      decode_done    <= decode_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      intake <= trig_data[39:0];
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      a_ru     <= intake[6:0];
      a_count  <= intake[12:7];
      b_ru     <= intake[19:13];
      b_count  <= intake[25:20];
      tag      <= intake[39:32];
      work_cfg <= cfg_core;
    end
  end

  assign unit_total = 7'(a_count) + 7'(b_count);

  logic unused_reserved;
  assign unused_reserved = ^{trig_data[63:40], intake[31:26]};

  // --------------------------------------------------------------------------
  // Group hulls
  // --------------------------------------------------------------------------

  logic [7:0] a_last;
  logic [7:0] b_last;
  logic [9:0] a_low;
  logic [9:0] a_high;
  logic [9:0] b_low;
  logic [9:0] b_high;

  assign a_last = 8'(a_ru) + 8'(a_count) - 8'd1;
  assign b_last = 8'(b_ru) + 8'(b_count) - 8'd1;

  logic [9:0] a_first_last0;
  logic [9:0] a_first_first1;
  logic [9:0] a_first_last1;
  logic       a_first_two;
  logic [9:0] a_end_first0;
  logic [9:0] a_end_last0;
  logic [9:0] a_end_first1;
  logic [9:0] a_end_last1;
  logic       a_end_two;
  logic [9:0] b_first_last0;
  logic [9:0] b_first_first1;
  logic [9:0] b_first_last1;
  logic       b_first_two;
  logic [9:0] b_end_first0;
  logic [9:0] b_end_last0;
  logic [9:0] b_end_first1;
  logic [9:0] b_end_last1;
  logic       b_end_two;

  top_ru_table u_a_first (
    .ru         (a_ru),
    .first0     (a_low),
    .last0      (a_first_last0),
    .first1     (a_first_first1),
    .last1      (a_first_last1),
    .two_ranges (a_first_two)
  );

  top_ru_table u_a_end (
    .ru         (a_last[6:0]),
    .first0     (a_end_first0),
    .last0      (a_end_last0),
    .first1     (a_end_first1),
    .last1      (a_end_last1),
    .two_ranges (a_end_two)
  );

  top_ru_table u_b_first (
    .ru         (b_ru),
    .first0     (b_low),
    .last0      (b_first_last0),
    .first1     (b_first_first1),
    .last1      (b_first_last1),
    .two_ranges (b_first_two)
  );

  top_ru_table u_b_end (
    .ru         (b_last[6:0]),
    .first0     (b_end_first0),
    .last0      (b_end_last0),
    .first1     (b_end_first1),
    .last1      (b_end_last1),
    .two_ranges (b_end_two)
  );

  assign a_high = a_end_two ? a_end_last1 : a_end_last0;
  assign b_high = b_end_two ? b_end_last1 : b_end_last0;

  logic unused_lookup;
  assign unused_lookup = ^{a_first_last0, a_first_first1, a_first_last1, a_first_two, a_end_first0, a_end_first1,
                           b_first_last0, b_first_first1, b_first_last1, b_first_two, b_end_first0, b_end_first1};

  // --------------------------------------------------------------------------
  // Error checks
  // --------------------------------------------------------------------------

  function automatic logic [7:0] class_last(logic [6:0] ru);
    if (ru <= 7'd36)
      return 8'd36;
    if (ru <= 7'd52)
      return 8'd52;
    if (ru <= 7'd60)
      return 8'd60;
    if (ru <= 7'd64)
      return 8'd64;
    if (ru <= 7'd66)
      return 8'd66;
    return 8'd67;
  endfunction

  logic a_used;
  logic b_used;
  logic a_bad;
  logic b_bad;
  logic overlap;

  assign a_used  = a_count != '0;
  assign b_used  = b_count != '0;
  assign a_bad   = a_used && (a_ru > 7'd67 || a_last > class_last(a_ru));
  assign b_bad   = b_used && (b_ru > 7'd67 || b_last > class_last(b_ru));
  assign overlap = a_used && b_used && a_low <= b_high && b_low <= a_high;

  always_ff @(posedge clk) begin
    if (decode_pending) begin
      if (!a_used && !b_used)
        error_code <= ERROR_EMPTY;
      else if (a_bad || b_bad)
        error_code <= ERROR_GROUP;
      else if (overlap)
        error_code <= ERROR_OVERLAP;
      else
        error_code <= 4'd0;
    end
  end

endmodule
