// ============================================================================
// ant_pass.sv
// Pass datapath, stages C1 to C9
// ============================================================================

module ant_pass (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic [9:0]        cmd_tone,
  input  logic              cmd_slot,
  input  logic              cmd_unit_first,
  input  logic              cmd_range_first,
  input  logic              cmd_last,

  input  logic              cor_valid,
  input  logic              cor_slot,
  input  logic [15:0]       cor_timing,
  input  logic [15:0]       cor_freq,

  output logic [7:0]        ltf_addr,
  output logic [3:0]        ltf_read,
  input  logic [3:0][63:0]  ltf_rdata,

  output logic              sum_last,
  output logic              sum_slot,
  output logic [31:0]       sum_d_re,
  output logic [31:0]       sum_d_im,
  output logic [31:0]       sum_s_re,
  output logic [31:0]       sum_s_im,
  output logic [31:0]       sum_p,
  output logic              busy
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [9:1] stage_valid;
  logic [9:1] stage_slot;
  logic [9:1] stage_last;
  logic [8:1] stage_unit_first;
  logic [7:1] stage_range_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], cmd_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot        <= {stage_slot[8:1], cmd_slot};
    stage_last        <= {stage_last[8:1], cmd_last};
    stage_unit_first  <= {stage_unit_first[7:1], cmd_unit_first};
    stage_range_first <= {stage_range_first[6:1], cmd_range_first};
  end

  assign busy = |stage_valid;

  // --------------------------------------------------------------------------
  // Slot corrections
  // --------------------------------------------------------------------------

  logic [1:0][15:0] slot_timing;
  logic [1:0][15:0] slot_freq;

  always_ff @(posedge clk) begin
    if (cor_valid) begin
      slot_timing[cor_slot] <= cor_timing;
      slot_freq[cor_slot]   <= cor_freq;
    end
  end

  // --------------------------------------------------------------------------
  // C1 word address, SRAM select, subcarrier and LTF sign
  // --------------------------------------------------------------------------

  logic              c1_half;
  logic              c1_bank;
  logic signed [9:0] c1_subcarrier;
  logic              c1_ltf_negative;
  logic              ltf_negative;

  ant_ltf_rom u_ltf_rom (
    .tone     (cmd_tone),
    .negative (ltf_negative)
  );

  // Both symbols are read at once. Tones 512 and up lie in the second SRAM
  // of each symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltf_read <= '0;
    end else begin
      ltf_read[0] <= cmd_valid & ~cmd_tone[9];
      ltf_read[1] <= cmd_valid & cmd_tone[9];
      ltf_read[2] <= cmd_valid & ~cmd_tone[9];
      ltf_read[3] <= cmd_valid & cmd_tone[9];
    end
  end

  always_ff @(posedge clk) begin
    ltf_addr        <= cmd_tone[8:1];
    c1_half         <= cmd_tone[0];
    c1_bank         <= cmd_tone[9];
    c1_ltf_negative <= ltf_negative;
    if (cmd_tone <= 10'd497) begin
      c1_subcarrier <= $signed(cmd_tone - 10'd500);
    end else begin
      c1_subcarrier <= $signed(cmd_tone - 10'd495);
    end
  end

  // --------------------------------------------------------------------------
  // C2 SRAM read, phase and slot correction
  // --------------------------------------------------------------------------

  // The phase is formed while the SRAMs are read, so the table lookup gets a
  // stage of its own. Synthesis pulls the table address register into the
  // table and registers its output instead.
  logic [15:0]        timing;
  logic [15:0]        freq;
  logic signed [25:0] phase_product;
  logic [15:0]        phase1;
  logic [15:0]        phase2;

  assign timing        = slot_timing[stage_slot[1]];
  assign freq          = slot_freq[stage_slot[1]];
  assign phase_product = $signed(timing) * c1_subcarrier;
  assign phase1        = phase_product[15:0];
  assign phase2        = phase1 + freq;

  logic       c2_half;
  logic       c2_bank;
  logic       c2_ltf_negative;
  logic [9:0] c2_index1;
  logic [9:0] c2_index2;

  always_ff @(posedge clk) begin
    c2_half         <= c1_half;
    c2_bank         <= c1_bank;
    c2_ltf_negative <= c1_ltf_negative;
    c2_index1       <= phase1[15:6];
    c2_index2       <= phase2[15:6];
  end

  // --------------------------------------------------------------------------
  // C3 half-word select
  // --------------------------------------------------------------------------

  logic [63:0] symbol1_word;
  logic [63:0] symbol2_word;

  assign symbol1_word = c2_bank ? ltf_rdata[1] : ltf_rdata[0];
  assign symbol2_word = c2_bank ? ltf_rdata[3] : ltf_rdata[2];

  logic [31:0] c3_y1;
  logic [31:0] c3_y2;
  logic [9:0]  c3_index1;
  logic [9:0]  c3_index2;
  logic        c3_ltf_negative;

  always_ff @(posedge clk) begin
    c3_y1           <= c2_half ? symbol1_word[63:32] : symbol1_word[31:0];
    c3_y2           <= c2_half ? symbol2_word[63:32] : symbol2_word[31:0];
    c3_index1       <= c2_index1;
    c3_index2       <= c2_index2;
    c3_ltf_negative <= c2_ltf_negative;
  end

  // --------------------------------------------------------------------------
  // C4 sine and cosine tables
  // --------------------------------------------------------------------------

  // The LTF sign and the HE-LTF 2 negation are applied to the table values
  // rather than to the tones. The product is the same before the floor, and
  // the tones stay at 16 bits.
  logic signed [15:0] cos1;
  logic signed [15:0] sin1;
  logic signed [15:0] cos2;
  logic signed [15:0] sin2;

  ant_sincos_rom u_sincos1 (
    .index     (c3_index1),
    .negate    (c3_ltf_negative),
    .cos_value (cos1),
    .sin_value (sin1)
  );

  ant_sincos_rom u_sincos2 (
    .index     (c3_index2),
    .negate    (~c3_ltf_negative),
    .cos_value (cos2),
    .sin_value (sin2)
  );

  logic signed [15:0] c4_y1_re;
  logic signed [15:0] c4_y1_im;
  logic signed [15:0] c4_y2_re;
  logic signed [15:0] c4_y2_im;
  logic signed [15:0] c4_cos1;
  logic signed [15:0] c4_sin1;
  logic signed [15:0] c4_cos2;
  logic signed [15:0] c4_sin2;

  always_ff @(posedge clk) begin
    c4_y1_re <= c3_y1[15:0];
    c4_y1_im <= c3_y1[31:16];
    c4_y2_re <= c3_y2[15:0];
    c4_y2_im <= c3_y2[31:16];
    c4_cos1  <= cos1;
    c4_sin1  <= sin1;
    c4_cos2  <= cos2;
    c4_sin2  <= sin2;
  end

  // --------------------------------------------------------------------------
  // C5 rotation half sums
  // --------------------------------------------------------------------------

  logic signed [24:0] c5_r1_re_low;
  logic signed [24:0] c5_r1_re_high;
  logic signed [24:0] c5_r1_im_low;
  logic signed [24:0] c5_r1_im_high;
  logic signed [24:0] c5_r2_re_low;
  logic signed [24:0] c5_r2_re_high;
  logic signed [24:0] c5_r2_im_low;
  logic signed [24:0] c5_r2_im_high;

  ant_dot2 #(.A_WIDTH(16), .B_WIDTH(16), .LOW_BITS(8), .SUBTRACT(1'b0)) u_rotate1_re (
    .clk      (clk),
    .a        (c4_y1_re),
    .b        (c4_cos1),
    .c        (c4_y1_im),
    .d        (c4_sin1),
    .low_sum  (c5_r1_re_low),
    .high_sum (c5_r1_re_high)
  );

  ant_dot2 #(.A_WIDTH(16), .B_WIDTH(16), .LOW_BITS(8), .SUBTRACT(1'b1)) u_rotate1_im (
    .clk      (clk),
    .a        (c4_y1_im),
    .b        (c4_cos1),
    .c        (c4_y1_re),
    .d        (c4_sin1),
    .low_sum  (c5_r1_im_low),
    .high_sum (c5_r1_im_high)
  );

  ant_dot2 #(.A_WIDTH(16), .B_WIDTH(16), .LOW_BITS(8), .SUBTRACT(1'b0)) u_rotate2_re (
    .clk      (clk),
    .a        (c4_y2_re),
    .b        (c4_cos2),
    .c        (c4_y2_im),
    .d        (c4_sin2),
    .low_sum  (c5_r2_re_low),
    .high_sum (c5_r2_re_high)
  );

  ant_dot2 #(.A_WIDTH(16), .B_WIDTH(16), .LOW_BITS(8), .SUBTRACT(1'b1)) u_rotate2_im (
    .clk      (clk),
    .a        (c4_y2_im),
    .b        (c4_cos2),
    .c        (c4_y2_re),
    .d        (c4_sin2),
    .low_sum  (c5_r2_im_low),
    .high_sum (c5_r2_im_high)
  );

  // --------------------------------------------------------------------------
  // C6 rotated tones
  // --------------------------------------------------------------------------

  logic signed [32:0] r1_re_full;
  logic signed [32:0] r1_im_full;
  logic signed [32:0] r2_re_full;
  logic signed [32:0] r2_im_full;

  assign r1_re_full = (33'(c5_r1_re_high) <<< 8) + 33'(c5_r1_re_low);
  assign r1_im_full = (33'(c5_r1_im_high) <<< 8) + 33'(c5_r1_im_low);
  assign r2_re_full = (33'(c5_r2_re_high) <<< 8) + 33'(c5_r2_re_low);
  assign r2_im_full = (33'(c5_r2_im_high) <<< 8) + 33'(c5_r2_im_low);

  logic signed [16:0] c6_r1_re;
  logic signed [16:0] c6_r1_im;
  logic signed [16:0] c6_r2_re;
  logic signed [16:0] c6_r2_im;
  logic signed [17:0] c6_r1_sum;
  logic signed [17:0] c6_r1_difference;
  logic signed [17:0] c6_r2_sum;
  logic signed [17:0] c6_r2_difference;

  // The sums and differences feed the three-multiplier complex products
  // of stage C7.
  always_ff @(posedge clk) begin
    c6_r1_re         <= r1_re_full[31:15];
    c6_r1_im         <= r1_im_full[31:15];
    c6_r2_re         <= r2_re_full[31:15];
    c6_r2_im         <= r2_im_full[31:15];
    c6_r1_sum        <= 18'($signed(r1_re_full[31:15])) + 18'($signed(r1_im_full[31:15]));
    c6_r1_difference <= 18'($signed(r1_re_full[31:15])) - 18'($signed(r1_im_full[31:15]));
    c6_r2_sum        <= 18'($signed(r2_re_full[31:15])) + 18'($signed(r2_im_full[31:15]));
    c6_r2_difference <= 18'($signed(r2_re_full[31:15])) - 18'($signed(r2_im_full[31:15]));
  end

  // Rotated tones of the previous tone command, for the delay lag
  logic signed [16:0] previous_r1_re;
  logic signed [16:0] previous_r1_im;
  logic signed [16:0] previous_r2_re;
  logic signed [16:0] previous_r2_im;
  logic signed [17:0] previous_r1_difference;
  logic signed [17:0] previous_r2_difference;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      previous_r1_re         <= c6_r1_re;
      previous_r1_im         <= c6_r1_im;
      previous_r2_re         <= c6_r2_re;
      previous_r2_im         <= c6_r2_im;
      previous_r1_difference <= c6_r1_difference;
      previous_r2_difference <= c6_r2_difference;
    end
  end

  // --------------------------------------------------------------------------
  // C7 lag and power partial products
  // --------------------------------------------------------------------------

  // Each complex product a conj(b) uses ar br, ai bi and (ar + ai)(br - bi).
  // The real part is the sum of the first two and the imaginary part the
  // third less the first plus the second.
  logic signed [25:0] c7_delay1_real_low;
  logic signed [24:0] c7_delay1_real_high;
  logic signed [25:0] c7_delay1_imag_low;
  logic signed [24:0] c7_delay1_imag_high;
  logic signed [26:0] c7_delay1_cross_low;
  logic signed [26:0] c7_delay1_cross_high;
  logic signed [25:0] c7_delay2_real_low;
  logic signed [24:0] c7_delay2_real_high;
  logic signed [25:0] c7_delay2_imag_low;
  logic signed [24:0] c7_delay2_imag_high;
  logic signed [26:0] c7_delay2_cross_low;
  logic signed [26:0] c7_delay2_cross_high;
  logic signed [25:0] c7_symbol_real_low;
  logic signed [24:0] c7_symbol_real_high;
  logic signed [25:0] c7_symbol_imag_low;
  logic signed [24:0] c7_symbol_imag_high;
  logic signed [26:0] c7_symbol_cross_low;
  logic signed [26:0] c7_symbol_cross_high;
  logic [34:0]        c7_p1_low;
  logic [34:0]        c7_p1_high;
  logic [34:0]        c7_p2_low;
  logic [34:0]        c7_p2_high;

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_delay1_real (
    .clk          (clk),
    .a            (c6_r1_re),
    .b            (previous_r1_re),
    .low_product  (c7_delay1_real_low),
    .high_product (c7_delay1_real_high)
  );

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_delay1_imag (
    .clk          (clk),
    .a            (c6_r1_im),
    .b            (previous_r1_im),
    .low_product  (c7_delay1_imag_low),
    .high_product (c7_delay1_imag_high)
  );

  ant_product #(.A_WIDTH(18), .B_WIDTH(18), .LOW_BITS(9)) u_delay1_cross (
    .clk          (clk),
    .a            (c6_r1_sum),
    .b            (previous_r1_difference),
    .low_product  (c7_delay1_cross_low),
    .high_product (c7_delay1_cross_high)
  );

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_delay2_real (
    .clk          (clk),
    .a            (c6_r2_re),
    .b            (previous_r2_re),
    .low_product  (c7_delay2_real_low),
    .high_product (c7_delay2_real_high)
  );

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_delay2_imag (
    .clk          (clk),
    .a            (c6_r2_im),
    .b            (previous_r2_im),
    .low_product  (c7_delay2_imag_low),
    .high_product (c7_delay2_imag_high)
  );

  ant_product #(.A_WIDTH(18), .B_WIDTH(18), .LOW_BITS(9)) u_delay2_cross (
    .clk          (clk),
    .a            (c6_r2_sum),
    .b            (previous_r2_difference),
    .low_product  (c7_delay2_cross_low),
    .high_product (c7_delay2_cross_high)
  );

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_symbol_real (
    .clk          (clk),
    .a            (c6_r2_re),
    .b            (c6_r1_re),
    .low_product  (c7_symbol_real_low),
    .high_product (c7_symbol_real_high)
  );

  ant_product #(.A_WIDTH(17), .B_WIDTH(17), .LOW_BITS(9)) u_symbol_imag (
    .clk          (clk),
    .a            (c6_r2_im),
    .b            (c6_r1_im),
    .low_product  (c7_symbol_imag_low),
    .high_product (c7_symbol_imag_high)
  );

  ant_product #(.A_WIDTH(18), .B_WIDTH(18), .LOW_BITS(9)) u_symbol_cross (
    .clk          (clk),
    .a            (c6_r2_sum),
    .b            (c6_r1_difference),
    .low_product  (c7_symbol_cross_low),
    .high_product (c7_symbol_cross_high)
  );

  ant_square2 #(.WIDTH(17), .SPLIT_ROWS(5)) u_power1 (
    .clk      (clk),
    .x        (c6_r1_re),
    .y        (c6_r1_im),
    .low_sum  (c7_p1_low),
    .high_sum (c7_p1_high)
  );

  ant_square2 #(.WIDTH(17), .SPLIT_ROWS(5)) u_power2 (
    .clk      (clk),
    .x        (c6_r2_re),
    .y        (c6_r2_im),
    .low_sum  (c7_p2_low),
    .high_sum (c7_p2_high)
  );

  // --------------------------------------------------------------------------
  // C8 terms
  // --------------------------------------------------------------------------

  // High halves at their weight, as plain wiring
  logic signed [35:0] delay1_real_upper;
  logic signed [35:0] delay1_imag_upper;
  logic signed [35:0] delay1_cross_upper;
  logic signed [35:0] delay2_real_upper;
  logic signed [35:0] delay2_imag_upper;
  logic signed [35:0] delay2_cross_upper;
  logic signed [35:0] symbol_real_upper;
  logic signed [35:0] symbol_imag_upper;
  logic signed [35:0] symbol_cross_upper;
  logic signed [35:0] delay1_real_lower;
  logic signed [35:0] delay1_imag_lower;
  logic signed [35:0] delay1_cross_lower;
  logic signed [35:0] delay2_real_lower;
  logic signed [35:0] delay2_imag_lower;
  logic signed [35:0] delay2_cross_lower;
  logic signed [35:0] symbol_real_lower;
  logic signed [35:0] symbol_imag_lower;
  logic signed [35:0] symbol_cross_lower;

  assign delay1_real_upper  = 36'($signed({c7_delay1_real_high, 9'b0}));
  assign delay1_imag_upper  = 36'($signed({c7_delay1_imag_high, 9'b0}));
  assign delay1_cross_upper = 36'($signed({c7_delay1_cross_high, 9'b0}));
  assign delay2_real_upper  = 36'($signed({c7_delay2_real_high, 9'b0}));
  assign delay2_imag_upper  = 36'($signed({c7_delay2_imag_high, 9'b0}));
  assign delay2_cross_upper = 36'($signed({c7_delay2_cross_high, 9'b0}));
  assign symbol_real_upper  = 36'($signed({c7_symbol_real_high, 9'b0}));
  assign symbol_imag_upper  = 36'($signed({c7_symbol_imag_high, 9'b0}));
  assign symbol_cross_upper = 36'($signed({c7_symbol_cross_high, 9'b0}));
  assign delay1_real_lower  = 36'(c7_delay1_real_low);
  assign delay1_imag_lower  = 36'(c7_delay1_imag_low);
  assign delay1_cross_lower = 36'(c7_delay1_cross_low);
  assign delay2_real_lower  = 36'(c7_delay2_real_low);
  assign delay2_imag_lower  = 36'(c7_delay2_imag_low);
  assign delay2_cross_lower = 36'(c7_delay2_cross_low);
  assign symbol_real_lower  = 36'(c7_symbol_real_low);
  assign symbol_imag_lower  = 36'(c7_symbol_imag_low);
  assign symbol_cross_lower = 36'(c7_symbol_cross_low);

  logic signed [35:0] d_re_full;
  logic signed [35:0] d_im_full;
  logic signed [35:0] s_re_full;
  logic signed [35:0] s_im_full;
  logic signed [35:0] p_full;

  // Adding half of 2^13 before the shift rounds each term to nearest. Every
  // term is one sum over the split products, so synthesis builds a single
  // carry-save tree with one carry-propagate adder for it.
  localparam logic signed [35:0] TERM_ROUND = 36'sd4096;

  assign d_re_full = delay1_real_upper + delay1_real_lower + delay1_imag_upper + delay1_imag_lower
                   + delay2_real_upper + delay2_real_lower + delay2_imag_upper + delay2_imag_lower + TERM_ROUND;
  assign d_im_full = delay1_cross_upper + delay1_cross_lower - delay1_real_upper - delay1_real_lower
                   + delay1_imag_upper + delay1_imag_lower
                   + delay2_cross_upper + delay2_cross_lower - delay2_real_upper - delay2_real_lower
                   + delay2_imag_upper + delay2_imag_lower + TERM_ROUND;
  assign s_re_full = symbol_real_upper + symbol_real_lower + symbol_imag_upper + symbol_imag_lower + TERM_ROUND;
  assign s_im_full = symbol_cross_upper + symbol_cross_lower - symbol_real_upper - symbol_real_lower
                   + symbol_imag_upper + symbol_imag_lower + TERM_ROUND;
  assign p_full    = 36'(c7_p1_low) + 36'(c7_p1_high) + 36'(c7_p2_low) + 36'(c7_p2_high) + TERM_ROUND;

  logic signed [21:0] c8_d_re;
  logic signed [21:0] c8_d_im;
  logic signed [21:0] c8_s_re;
  logic signed [21:0] c8_s_im;
  logic signed [21:0] c8_p;

  always_ff @(posedge clk) begin
    if (stage_range_first[7]) begin
      c8_d_re <= '0;
      c8_d_im <= '0;
    end else begin
      c8_d_re <= d_re_full[34:13];
      c8_d_im <= d_im_full[34:13];
    end
    c8_s_re <= s_re_full[34:13];
    c8_s_im <= s_im_full[34:13];
    c8_p    <= p_full[34:13];
  end

  // --------------------------------------------------------------------------
  // C9 slot accumulators
  // --------------------------------------------------------------------------

  logic [1:0][31:0] sum_d_re_slot;
  logic [1:0][31:0] sum_d_im_slot;
  logic [1:0][31:0] sum_s_re_slot;
  logic [1:0][31:0] sum_s_im_slot;
  logic [1:0][31:0] sum_p_slot;

  // Each slot has its own adders, so the slot select drives only the write
  // enables and never sits in front of a carry chain.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        write;
    logic [31:0] d_re_base;
    logic [31:0] d_im_base;
    logic [31:0] s_re_base;
    logic [31:0] s_im_base;
    logic [31:0] p_base;

    assign write     = stage_valid[8] && stage_slot[8] == slot;
    assign d_re_base = stage_unit_first[8] ? '0 : sum_d_re_slot[slot];
    assign d_im_base = stage_unit_first[8] ? '0 : sum_d_im_slot[slot];
    assign s_re_base = stage_unit_first[8] ? '0 : sum_s_re_slot[slot];
    assign s_im_base = stage_unit_first[8] ? '0 : sum_s_im_slot[slot];
    assign p_base    = stage_unit_first[8] ? '0 : sum_p_slot[slot];

    always_ff @(posedge clk) begin
      if (write) begin
        sum_d_re_slot[slot] <= d_re_base + 32'(c8_d_re);
        sum_d_im_slot[slot] <= d_im_base + 32'(c8_d_im);
        sum_s_re_slot[slot] <= s_re_base + 32'(c8_s_re);
        sum_s_im_slot[slot] <= s_im_base + 32'(c8_s_im);
        sum_p_slot[slot]    <= p_base + 32'(c8_p);
      end
    end
  end

  assign sum_last = stage_valid[9] & stage_last[9];
  assign sum_slot = stage_slot[9];
  assign sum_d_re = sum_d_re_slot[stage_slot[9]];
  assign sum_d_im = sum_d_im_slot[stage_slot[9]];
  assign sum_s_re = sum_s_re_slot[stage_slot[9]];
  assign sum_s_im = sum_s_im_slot[stage_slot[9]];
  assign sum_p    = sum_p_slot[stage_slot[9]];

endmodule
