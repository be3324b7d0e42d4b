// ============================================================================
// top_feed.sv
// Antenna feed registers and tone count
// ============================================================================

module top_feed
  import uora_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [SAMPLE_WIDTH-1:0] smp_data,
  input  logic                    smp_valid,
  input  logic [TONE_WIDTH-1:0]   tone_data,
  input  logic                    tone_valid,
  output logic [SAMPLE_WIDTH-1:0] smp_data_q,
  output logic                    smp_valid_q,
  output logic [TONE_WIDTH-1:0]   tone_data_q,
  output logic                    tone_valid_q,
  output logic                    first_tone,
  output logic                    all_tones,
  output logic                    captured
);

  localparam logic [10:0] CAPTURE_TONES = 11'(2 * TONES);

  logic [10:0] tone_count;
  logic [10:0] tone_count_next;

  // --------------------------------------------------------------------------
  // Feed registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    smp_data_q  <= smp_data;
    tone_data_q <= tone_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q  <= 1'b0;
      tone_valid_q <= 1'b0;
    end else begin
      smp_valid_q  <= smp_valid;
      tone_valid_q <= tone_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Tone count
  // --------------------------------------------------------------------------

  assign captured = !clear && tone_valid_q && tone_count != CAPTURE_TONES;

  always_comb begin
    tone_count_next = tone_count;
    if (clear)
      tone_count_next = '0;
    else if (captured)
      tone_count_next = tone_count + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_count <= '0;
      first_tone <= 1'b0;
      all_tones  <= 1'b0;
    end else begin
      tone_count <= tone_count_next;
      first_tone <= tone_count_next != '0;
      all_tones  <= tone_count_next == CAPTURE_TONES;
    end
  end

endmodule
