// ============================================================================
// ant_sum.sv
// Sum output register and beat sequencing
// ============================================================================

module ant_sum
  import uora_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 stf_request,
  input  logic                 lag_valid,
  input  logic                 lag_slot,
  input  logic [31:0]          d_re,
  input  logic [31:0]          d_im,
  input  logic [31:0]          s_re,
  input  logic [31:0]          s_im,
  input  logic [31:0]          p,
  input  logic                 stf_found,
  input  logic [11:0]          stf_arrival,
  input  logic [31:0]          stf_corr_re,
  input  logic [31:0]          stf_corr_im,

  output logic                 sum_valid,
  output logic [1:0]           sum_beat,
  output logic                 sum_slot,
  output logic [SUM_WIDTH-1:0] sum_data
);

  // --------------------------------------------------------------------------
  // STF request delay, C1 to C9
  // --------------------------------------------------------------------------

  logic [9:1] stf_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stf_delay <= '0;
    end else begin
      stf_delay <= {stf_delay[8:1], stf_request};
    end
  end

  // --------------------------------------------------------------------------
  // Power beat hold
  // --------------------------------------------------------------------------

  logic        power_pending;
  logic        power_slot;
  logic [31:0] power_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_pending <= 1'b0;
    end else begin
      power_pending <= lag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      power_slot  <= lag_slot;
      power_value <= p;
    end
  end

  // --------------------------------------------------------------------------
  // Sum output register, C10
  // --------------------------------------------------------------------------

  // The sequencer never lets two beats meet. Should they, a lag beat wins
  // over a power beat and both win over an STF beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_beat  <= BEAT_LAG;
      sum_slot  <= 1'b0;
    end else begin
      sum_valid <= lag_valid | power_pending | stf_delay[9];
      if (lag_valid) begin
        sum_beat <= BEAT_LAG;
        sum_slot <= lag_slot;
      end else if (power_pending) begin
        sum_beat <= BEAT_POWER;
        sum_slot <= power_slot;
      end else if (stf_delay[9]) begin
        sum_beat <= BEAT_STF;
        sum_slot <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      sum_data <= {s_im, s_re, d_im, d_re};
    end else if (power_pending) begin
      sum_data <= {96'd0, power_value};
    end else if (stf_delay[9]) begin
      sum_data <= {51'd0, stf_found, stf_arrival, stf_corr_im, stf_corr_re};
    end
  end

endmodule
