// ============================================================================
// top_correct.sv
// Slot estimates, coarse offset and correction broadcast
// ============================================================================

module top_correct
  import uora_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [4:0]      fscale,

  // Sequencer
  input  logic [1:0]      assign_slot,
  input  logic            cmd_valid,
  input  logic [1:0]      cmd_kind,
  input  logic            cmd_slot,
  input  logic            cmd_unit_first,
  output logic [1:0]      ready,
  output logic [1:0]      busy,
  output logic [1:0][1:0] passes,
  output logic            stf_done,

  // STF fields of the final combine register
  input  logic            fin_valid,
  input  logic [1:0]      fin_beat,
  input  logic [7:0]      fin_found,
  input  logic            fin_any,
  input  logic [11:0]     fin_arrival,

  // Angle results
  input  logic            angle_valid,
  input  logic [1:0]      angle_beat,
  input  logic            angle_slot,
  input  logic [15:0]     angle_d,
  input  logic [15:0]     angle_s,

  // Correction broadcast register
  output logic            cor_valid,
  output logic            cor_slot,
  output logic [15:0]     cor_timing,
  output logic [15:0]     cor_freq,

  // Estimates after the third pass
  output logic            final_valid,
  output logic [15:0]     final_timing,
  output logic [15:0]     final_freq,

  // Status
  output logic            stf_event,
  output logic            stf_none_event,
  output logic [7:0]      stf_found,
  output logic [11:0]     stf_arrival
);

  logic [1:0][15:0] timing;
  logic [1:0][15:0] freq;
  logic [15:0]      coarse_freq;
  logic             stf_pending;
  logic             stf_any;
  logic [1:0]       init_pending;

  // --------------------------------------------------------------------------
  // Coarse offset
  // --------------------------------------------------------------------------

  logic               stf_result;
  logic signed [17:0] coarse_product;

  assign stf_result     = angle_valid && angle_beat == BEAT_STF && stf_pending;
  assign coarse_product = signed'(angle_d) * signed'({1'b0, fscale});

  always_ff @(posedge clk) begin
    if (fin_valid && fin_beat == BEAT_STF && stf_pending) begin
      stf_found   <= fin_found;
      stf_any     <= fin_any;
      stf_arrival <= fin_arrival;
    end
    if (stf_result)
      coarse_freq <= stf_any ? 16'(coarse_product >>> 2) : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stf_pending    <= 1'b0;
      stf_done       <= 1'b0;
      stf_event      <= 1'b0;
      stf_none_event <= 1'b0;
    end else begin
      stf_event      <= stf_result;
      stf_none_event <= stf_result && !stf_any;
      if (start) begin
        stf_pending <= 1'b0;
        stf_done    <= 1'b0;
      end else if (cmd_valid && cmd_kind == CMD_STF_REQ) begin
        stf_pending <= 1'b1;
      end else if (stf_result) begin
        stf_pending <= 1'b0;
        stf_done    <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimate update
  // --------------------------------------------------------------------------

  logic        update;
  logic        final_pass;
  logic        broadcast_update;
  logic [15:0] timing_sum;
  logic [15:0] freq_sum;

  assign update           = angle_valid && angle_beat == BEAT_LAG;
  assign final_pass       = passes[angle_slot] == 2'd2;
  assign broadcast_update = update && !final_pass;
  assign timing_sum       = timing[angle_slot] + angle_d;
  assign freq_sum         = freq[angle_slot] + angle_s;

  // --------------------------------------------------------------------------
  // Slot loading
  // --------------------------------------------------------------------------

  // A slot is loaded with T = 0 and F = F0 once its previous unit's third
  // pass has returned. A loop update owns the broadcast register when both
  // want it, because the turnaround must not slip.
  logic [1:0] request;
  logic [1:0] fire;

  assign request = assign_slot | init_pending;
  assign fire[0] = request[0] && !busy[0] && !broadcast_update;
  assign fire[1] = request[1] && !busy[1] && !broadcast_update && !fire[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic updated;
    logic started;

    assign updated = update && angle_slot == 1'(slot);
    assign started = cmd_valid && cmd_kind == CMD_TONE && cmd_unit_first && cmd_slot == 1'(slot);

    always_ff @(posedge clk) begin
      if (updated) begin
        timing[slot] <= timing_sum;
        freq[slot]   <= freq_sum;
      end else if (fire[slot]) begin
        timing[slot] <= '0;
        freq[slot]   <= coarse_freq;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        busy[slot]         <= 1'b0;
        ready[slot]        <= 1'b0;
        passes[slot]       <= '0;
        init_pending[slot] <= 1'b0;
      end else begin
        if (fire[slot]) begin
          busy[slot]         <= 1'b1;
          ready[slot]        <= 1'b1;
          passes[slot]       <= '0;
          init_pending[slot] <= 1'b0;
        end else if (updated && final_pass) begin
          busy[slot]         <= 1'b0;
          passes[slot]       <= '0;
          init_pending[slot] <= request[slot];
        end else if (updated) begin
          ready[slot]        <= 1'b1;
          passes[slot]       <= passes[slot] + 2'd1;
          init_pending[slot] <= request[slot];
        end else begin
          init_pending[slot] <= request[slot];
          if (started)
            ready[slot] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correction broadcast register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      cor_valid <= 1'b0;
    else
      cor_valid <= broadcast_update || fire != 2'b00;
  end

  always_ff @(posedge clk) begin
    if (broadcast_update) begin
      cor_slot   <= angle_slot;
      cor_timing <= timing_sum;
      cor_freq   <= freq_sum;
    end else if (fire != 2'b00) begin
      cor_slot   <= fire[1];
      cor_timing <= '0;
      cor_freq   <= coarse_freq;
    end
  end

  // --------------------------------------------------------------------------
  // Third-pass estimates
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= update && final_pass;
  end

  always_ff @(posedge clk) begin
    if (update && final_pass) begin
      final_timing <= timing_sum;
      final_freq   <= freq_sum;
    end
  end

endmodule
