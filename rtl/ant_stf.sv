// ============================================================================
// ant_stf.sv
// HE-STF lag-128 autocorrelation and plateau search
// ============================================================================

module ant_stf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  input  logic        stf_request,
  input  logic        tone_taken,
  input  logic        sample_valid,
  input  logic [27:0] sample_data,

  input  logic [3:0]  stf_thr,
  input  logic [5:0]  stf_run,
  input  logic [15:0] stf_pmin,

  output logic [6:0]  history_addr,
  output logic        history_enable,
  output logic        history_write,
  output logic [63:0] history_wdata,
  input  logic [63:0] history_rdata,

  output logic        found,
  output logic [11:0] arrival,
  output logic [31:0] corr_re,
  output logic [31:0] corr_im,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Window and sample count
  // --------------------------------------------------------------------------

  logic        window;
  logic        take;
  logic [11:0] count;
  logic [7:0]  position;
  logic [8:1]  step;

  assign take = sample_valid & window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
    end else if (arm) begin
      window <= 1'b1;
    end else if (stf_request | tone_taken) begin
      window <= 1'b0;
    end
  end

  // The count saturates for the arrival field, while the history position
  // keeps wrapping.
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      count    <= '0;
      position <= '0;
      step     <= '0;
    end else begin
      step <= {step[7:1], take};
      if (take) begin
        position <= position + 8'd1;
        if (count != 12'hfff) begin
          count <= count + 12'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  logic [27:0] sample_now;
  logic [27:0] sample_even;
  logic [11:0] sample_index;
  logic        sample_odd;
  logic        has_lag;
  logic        has_double_lag;

  always_ff @(posedge clk) begin
    if (take) begin
      sample_now      <= sample_data;
      sample_index    <= count;
      sample_odd      <= position[0];
      has_lag         <= count >= 12'd128;
      has_double_lag  <= count >= 12'd256;
    end
    if (take && !position[0]) begin
      sample_even <= sample_data;
    end
  end

  // --------------------------------------------------------------------------
  // History accesses
  // --------------------------------------------------------------------------

  // Read n - 128 in the cycle the sample arrives, read n - 256 in the next,
  // then write the pair over the n - 256 word after an odd sample. The first
  // read goes to the SRAM without a register, which gains the cycle that the
  // operand registers below cost.
  logic [6:0] access_addr;
  logic       access_enable;
  logic       access_write;

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      access_enable <= 1'b0;
      access_write  <= 1'b0;
    end else if (take) begin
      access_enable <= 1'b1;
      access_write  <= 1'b0;
    end else if (step[1]) begin
      access_enable <= sample_odd;
      access_write  <= sample_odd;
    end else begin
      access_enable <= 1'b0;
      access_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= position[7:1];
    end
    if (step[1]) begin
      history_wdata <= {4'b0, sample_now, 4'b0, sample_even};
    end
  end

  assign history_enable = take | access_enable;
  assign history_write  = access_write;
  assign history_addr   = take ? {~position[7], position[6:1]} : access_addr;

  // --------------------------------------------------------------------------
  // Lagged samples
  // --------------------------------------------------------------------------

  logic [27:0] history_sample;
  logic [27:0] lag_sample;
  logic [27:0] double_lag_sample;

  assign history_sample = sample_odd ? history_rdata[59:32] : history_rdata[27:0];

  always_ff @(posedge clk) begin
    if (step[1]) begin
      lag_sample <= has_lag ? history_sample : 28'd0;
    end
    if (step[2]) begin
      double_lag_sample <= has_double_lag ? history_sample : 28'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Shared complex multiplier
  // --------------------------------------------------------------------------

  // One product a conj(b) a cycle, in the order |x(n)|^2, x(n) conj(x(n-128)),
  // x(n-128) conj(x(n-256)) and |x(n-128)|^2. Each takes ar br, ai bi and
  // (ar + ai)(br - bi) from registered operands. The last two are subtracted
  // from the sums, so their first operand is negated here and every product
  // is then added.
  logic [27:0] operand_a;
  logic [27:0] operand_b;
  logic        operand_negate;

  always_comb begin
    operand_a = lag_sample;
    operand_b = lag_sample;
    if (step[1]) begin
      operand_a = sample_now;
      operand_b = sample_now;
    end else if (step[2]) begin
      operand_a = sample_now;
      operand_b = lag_sample;
    end else if (step[3]) begin
      operand_a = lag_sample;
      operand_b = double_lag_sample;
    end
  end

  assign operand_negate = step[3] | step[4];

  logic signed [14:0] real_a_signed;
  logic signed [14:0] imag_a_signed;

  assign real_a_signed = operand_negate ? -15'($signed(operand_a[13:0])) : 15'($signed(operand_a[13:0]));
  assign imag_a_signed = operand_negate ? -15'($signed(operand_a[27:14])) : 15'($signed(operand_a[27:14]));

  logic signed [14:0] real_a;
  logic signed [13:0] real_b;
  logic signed [14:0] imag_a;
  logic signed [13:0] imag_b;
  logic signed [15:0] cross_a;
  logic signed [14:0] cross_b;

  always_ff @(posedge clk) begin
    real_a  <= real_a_signed;
    real_b  <= operand_b[13:0];
    imag_a  <= imag_a_signed;
    imag_b  <= operand_b[27:14];
    cross_a <= 16'(real_a_signed) + 16'(imag_a_signed);
    cross_b <= 15'($signed(operand_b[13:0])) - 15'($signed(operand_b[27:14]));
  end

  logic signed [21:0] real_low;
  logic signed [21:0] real_high;
  logic signed [21:0] imag_low;
  logic signed [21:0] imag_high;
  logic signed [22:0] cross_low;
  logic signed [23:0] cross_high;

  ant_product #(.A_WIDTH(15), .B_WIDTH(14), .LOW_BITS(7)) u_real (
    .clk          (clk),
    .a            (real_a),
    .b            (real_b),
    .low_product  (real_low),
    .high_product (real_high)
  );

  ant_product #(.A_WIDTH(15), .B_WIDTH(14), .LOW_BITS(7)) u_imag (
    .clk          (clk),
    .a            (imag_a),
    .b            (imag_b),
    .low_product  (imag_low),
    .high_product (imag_high)
  );

  ant_product #(.A_WIDTH(16), .B_WIDTH(15), .LOW_BITS(7)) u_cross (
    .clk          (clk),
    .a            (cross_a),
    .b            (cross_b),
    .low_product  (cross_low),
    .high_product (cross_high)
  );

  // High halves at their weight, as plain wiring
  logic signed [35:0] real_upper;
  logic signed [35:0] imag_upper;
  logic signed [35:0] cross_upper;
  logic signed [35:0] real_lower;
  logic signed [35:0] imag_lower;
  logic signed [35:0] cross_lower;

  assign real_upper  = 36'($signed({real_high, 7'b0}));
  assign imag_upper  = 36'($signed({imag_high, 7'b0}));
  assign cross_upper = 36'($signed({cross_high, 7'b0}));
  assign real_lower  = 36'(real_low);
  assign imag_lower  = 36'(imag_low);
  assign cross_lower = 36'(cross_low);

  // --------------------------------------------------------------------------
  // Running sums
  // --------------------------------------------------------------------------

  logic signed [35:0] corr_sum_re;
  logic signed [35:0] corr_sum_im;
  logic signed [35:0] power_sum;
  logic [11:0]        index_hold;

  // Each sum takes the split products in one carry-save tree, with a single
  // carry-propagate adder, rather than recombining the products first.
  always_ff @(posedge clk) begin
    if (arm) begin
      power_sum <= '0;
    end else if (step[3] || step[6]) begin
      power_sum <= power_sum + real_upper + real_lower + imag_upper + imag_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      corr_sum_re <= '0;
      corr_sum_im <= '0;
    end else if (step[4] || step[5]) begin
      corr_sum_re <= corr_sum_re + real_upper + real_lower + imag_upper + imag_lower;
      corr_sum_im <= corr_sum_im + cross_upper + cross_lower - real_upper - real_lower + imag_upper + imag_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      index_hold <= sample_index;
    end
  end

  // --------------------------------------------------------------------------
  // Plateau test
  // --------------------------------------------------------------------------

  logic [35:0] corr_flip_re;
  logic [35:0] corr_flip_im;
  logic [35:0] power_magnitude;
  logic [36:0] level;
  logic [39:0] threshold;
  logic        power_ok;

  // Magnitudes as one's complement plus the sign bit, so that both
  // negations and the sum share one adder
  assign corr_flip_re    = corr_sum_re ^ {36{corr_sum_re[35]}};
  assign corr_flip_im    = corr_sum_im ^ {36{corr_sum_im[35]}};
  assign power_magnitude = power_sum;

  // The threshold product is written as four shifted terms, which maps to
  // one adder tree instead of a general multiplier.
  always_ff @(posedge clk) begin
    if (step[7]) begin
      level     <= 37'(corr_flip_re) + 37'(corr_flip_im) + 37'(corr_sum_re[35]) + 37'(corr_sum_im[35]);
      threshold <= 40'(power_magnitude & {36{stf_thr[0]}})
                 + 40'({power_magnitude & {36{stf_thr[1]}}, 1'b0})
                 + 40'({power_magnitude & {36{stf_thr[2]}}, 2'b0})
                 + 40'({power_magnitude & {36{stf_thr[3]}}, 3'b0});
      power_ok  <= power_sum[35:12] >= 24'(stf_pmin);
    end
  end

  logic       meets;
  logic [5:0] run;
  logic [6:0] run_next;
  logic [5:0] run_needed;

  assign meets      = ({level, 4'b0} >= 41'(threshold)) && power_ok;
  assign run_next   = 7'(run) + 7'd1;
  assign run_needed = (stf_run == 6'd0) ? 6'd1 : stf_run;

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      run     <= '0;
      found   <= 1'b0;
      arrival <= '0;
      corr_re <= '0;
      corr_im <= '0;
    end else if (step[8] && !found) begin
      if (!meets) begin
        run <= '0;
      end else if (run_next >= 7'(run_needed)) begin
        found   <= 1'b1;
        arrival <= index_hold;
        corr_re <= corr_sum_re[35:4];
        corr_im <= corr_sum_im[35:4];
      end else begin
        run <= run_next[5:0];
      end
    end
  end

  assign busy = window | (|step) | history_enable;

endmodule
