// ============================================================================
// ant_ctrl.sv
// Partition input registers and clock-gate enables
// ============================================================================

module ant_ctrl
  import uora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [27:0] smp_data,
  input  logic        smp_valid,
  input  logic [31:0] tone_data,
  input  logic        tone_valid,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [9:0]  cmd_tone,
  input  logic        cmd_slot,
  input  logic        cmd_unit_first,
  input  logic        cmd_range_first,
  input  logic        cmd_last,
  input  logic        cor_valid,
  input  logic        cor_slot,
  input  logic [15:0] cor_timing,
  input  logic [15:0] cor_freq,
  input  logic [3:0]  cfg_stf_thr,
  input  logic [5:0]  cfg_stf_run,
  input  logic [15:0] cfg_stf_pmin,

  output logic        reset_n,
  output logic [27:0] sample_data,
  output logic        sample_valid,
  output logic [31:0] tone_value,
  output logic        tone_arrived,
  output logic        tone_command,
  output logic        arm,
  output logic        stf_request,
  output logic [9:0]  command_tone,
  output logic        command_slot,
  output logic        command_unit_first,
  output logic        command_range_first,
  output logic        command_last,
  output logic        correction_valid,
  output logic        correction_slot,
  output logic [15:0] correction_timing,
  output logic [15:0] correction_freq,
  output logic [3:0]  stf_thr,
  output logic [5:0]  stf_run,
  output logic [15:0] stf_pmin,

  input  logic        pass_busy,
  input  logic        stf_busy,
  output logic        pass_enable,
  output logic        stf_enable
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Qualifiers
  // --------------------------------------------------------------------------

  // The qualifiers take the reset straight from the port, so a transfer in
  // the first cycle after rst_n rises is kept although the rest of the
  // partition leaves reset one cycle later.
  logic       command_valid;
  logic [1:0] command_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      tone_arrived       <= 1'b0;
      command_valid    <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      sample_valid     <= smp_valid;
      tone_arrived       <= tone_valid;
      command_valid    <= cmd_valid;
      correction_valid <= cor_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sample_data         <= smp_data;
    tone_value           <= tone_data;
    command_kind        <= cmd_kind;
    command_tone        <= cmd_tone;
    command_slot        <= cmd_slot;
    command_unit_first  <= cmd_unit_first;
    command_range_first <= cmd_range_first;
    command_last        <= cmd_last;
    correction_slot     <= cor_slot;
    correction_timing   <= cor_timing;
    correction_freq     <= cor_freq;
    stf_thr             <= cfg_stf_thr;
    stf_run             <= cfg_stf_run;
    stf_pmin            <= cfg_stf_pmin;
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  assign tone_command = command_valid && command_kind == CMD_TONE;
  assign arm          = command_valid && command_kind == CMD_ARM;
  assign stf_request  = command_valid && command_kind == CMD_STF_REQ;

  // --------------------------------------------------------------------------
  // Clock-gate enables
  // --------------------------------------------------------------------------

  // Both gates stay open while the reset register is low, so the gated
  // registers see the reset.
  assign pass_enable = ~reset_n | tone_command | correction_valid | pass_busy;
  assign stf_enable  = ~reset_n | arm | stf_busy;

endmodule
