// ============================================================================
// uora_ant.sv
// Antenna partition top
// ============================================================================

module uora_ant
  import uora_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SAMPLE_WIDTH-1:0]    smp_data,
  input  logic                       smp_valid,
  input  logic [TONE_WIDTH-1:0]      tone_data,
  input  logic                       tone_valid,
  input  logic                       cmd_valid,
  input  logic [1:0]                 cmd_kind,
  input  logic [9:0]                 cmd_tone,
  input  logic                       cmd_slot,
  input  logic                       cmd_unit_first,
  input  logic                       cmd_range_first,
  input  logic                       cmd_last,
  input  logic                       cor_valid,
  input  logic                       cor_slot,
  input  logic [ANGLE_WIDTH-1:0]     cor_timing,
  input  logic [ANGLE_WIDTH-1:0]     cor_freq,
  input  logic [3:0]                 cfg_stf_thr,
  input  logic [5:0]                 cfg_stf_run,
  input  logic [15:0]                cfg_stf_pmin,
  output logic                       sum_valid,
  output logic [1:0]                 sum_beat,
  output logic                       sum_slot,
  output logic [SUM_WIDTH-1:0]       sum_data,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ANT_SCAN_CHAINS-1:0] scan_in,
  output logic [ANT_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        reset_n;
  logic [27:0] sample_data;
  logic        sample_valid;
  logic [31:0] tone_value;
  logic        tone_arrived;
  logic        tone_command;
  logic        arm;
  logic        stf_request;
  logic [9:0]  command_tone;
  logic        command_slot;
  logic        command_unit_first;
  logic        command_range_first;
  logic        command_last;
  logic        correction_valid;
  logic        correction_slot;
  logic [15:0] correction_timing;
  logic [15:0] correction_freq;
  logic [3:0]  stf_thr;
  logic [5:0]  stf_run;
  logic [15:0] stf_pmin;
  logic        pass_busy;
  logic        stf_busy;
  logic        pass_enable;
  logic        stf_enable;

  ant_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .smp_data            (smp_data),
    .smp_valid           (smp_valid),
    .tone_data           (tone_data),
    .tone_valid          (tone_valid),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_tone            (cmd_tone),
    .cmd_slot            (cmd_slot),
    .cmd_unit_first      (cmd_unit_first),
    .cmd_range_first     (cmd_range_first),
    .cmd_last            (cmd_last),
    .cor_valid           (cor_valid),
    .cor_slot            (cor_slot),
    .cor_timing          (cor_timing),
    .cor_freq            (cor_freq),
    .cfg_stf_thr         (cfg_stf_thr),
    .cfg_stf_run         (cfg_stf_run),
    .cfg_stf_pmin        (cfg_stf_pmin),
    .reset_n             (reset_n),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .tone_value          (tone_value),
    .tone_arrived        (tone_arrived),
    .tone_command        (tone_command),
    .arm                 (arm),
    .stf_request         (stf_request),
    .command_tone        (command_tone),
    .command_slot        (command_slot),
    .command_unit_first  (command_unit_first),
    .command_range_first (command_range_first),
    .command_last        (command_last),
    .correction_valid    (correction_valid),
    .correction_slot     (correction_slot),
    .correction_timing   (correction_timing),
    .correction_freq     (correction_freq),
    .stf_thr             (stf_thr),
    .stf_run             (stf_run),
    .stf_pmin            (stf_pmin),
    .pass_busy           (pass_busy),
    .stf_busy            (stf_busy),
    .pass_enable         (pass_enable),
    .stf_enable          (stf_enable)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic pass_clk;
  logic stf_clk;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  clock_gate u_stf_gate (
    .clk         (clk),
    .enable      (stf_enable),
    .test_enable (test_mode),
    .gated_clk   (stf_clk)
  );

  // --------------------------------------------------------------------------
  // Tone capture
  // --------------------------------------------------------------------------

  logic        tone_taken;
  logic [3:0]  capture_write;
  logic [7:0]  capture_addr;
  logic [63:0] capture_data;

  ant_capture u_capture (
    .clk          (clk),
    .rst_n        (reset_n),
    .arm          (arm),
    .tone_valid   (tone_arrived),
    .tone_data    (tone_value),
    .tone_taken   (tone_taken),
    .write_enable (capture_write),
    .write_addr   (capture_addr),
    .write_data   (capture_data)
  );

  // --------------------------------------------------------------------------
  // Pass datapath
  // --------------------------------------------------------------------------

  logic [7:0]       pass_addr;
  logic [3:0]       pass_read;
  logic [3:0][63:0] ltf_rdata;
  logic             lag_valid;
  logic             lag_slot;
  logic [31:0]      sum_d_re;
  logic [31:0]      sum_d_im;
  logic [31:0]      sum_s_re;
  logic [31:0]      sum_s_im;
  logic [31:0]      sum_p;

  ant_pass u_pass (
    .clk             (pass_clk),
    .rst_n           (reset_n),
    .cmd_valid       (tone_command),
    .cmd_tone        (command_tone),
    .cmd_slot        (command_slot),
    .cmd_unit_first  (command_unit_first),
    .cmd_range_first (command_range_first),
    .cmd_last        (command_last),
    .cor_valid       (correction_valid),
    .cor_slot        (correction_slot),
    .cor_timing      (correction_timing),
    .cor_freq        (correction_freq),
    .ltf_addr        (pass_addr),
    .ltf_read        (pass_read),
    .ltf_rdata       (ltf_rdata),
    .sum_last        (lag_valid),
    .sum_slot        (lag_slot),
    .sum_d_re        (sum_d_re),
    .sum_d_im        (sum_d_im),
    .sum_s_re        (sum_s_re),
    .sum_s_im        (sum_s_im),
    .sum_p           (sum_p),
    .busy            (pass_busy)
  );

  // --------------------------------------------------------------------------
  // HE-LTF SRAMs
  // --------------------------------------------------------------------------

  // The capture finishes before the first pass, so a capture write never
  // meets a pass read and the write simply takes the port.
  logic [3:0]       ltf_enable;
  logic [3:0][7:0]  ltf_addr;

  assign ltf_enable  = capture_write | pass_read;
  assign ltf_addr[0] = capture_write[0] ? capture_addr : pass_addr;
  assign ltf_addr[1] = capture_write[1] ? capture_addr : pass_addr;
  assign ltf_addr[2] = capture_write[2] ? capture_addr : pass_addr;
  assign ltf_addr[3] = capture_write[3] ? capture_addr : pass_addr;

  sram_256x64 u_ltf0 (
    .clk    (clk),
    .enable (ltf_enable[0]),
    .write  (capture_write[0]),
    .addr   (ltf_addr[0]),
    .wdata  (capture_data),
    .rdata  (ltf_rdata[0])
  );

  sram_256x64 u_ltf1 (
    .clk    (clk),
    .enable (ltf_enable[1]),
    .write  (capture_write[1]),
    .addr   (ltf_addr[1]),
    .wdata  (capture_data),
    .rdata  (ltf_rdata[1])
  );

  sram_256x64 u_ltf2 (
    .clk    (clk),
    .enable (ltf_enable[2]),
    .write  (capture_write[2]),
    .addr   (ltf_addr[2]),
    .wdata  (capture_data),
    .rdata  (ltf_rdata[2])
  );

  sram_256x64 u_ltf3 (
    .clk    (clk),
    .enable (ltf_enable[3]),
    .write  (capture_write[3]),
    .addr   (ltf_addr[3]),
    .wdata  (capture_data),
    .rdata  (ltf_rdata[3])
  );

  // --------------------------------------------------------------------------
  // STF autocorrelation
  // --------------------------------------------------------------------------

  logic [6:0]  history_addr;
  logic        history_enable;
  logic        history_write;
  logic [63:0] history_wdata;
  logic [63:0] history_rdata;
  logic        stf_found;
  logic [11:0] stf_arrival;
  logic [31:0] stf_corr_re;
  logic [31:0] stf_corr_im;

  ant_stf u_stf (
    .clk            (stf_clk),
    .rst_n          (reset_n),
    .arm            (arm),
    .stf_request    (stf_request),
    .tone_taken     (tone_taken),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .stf_thr        (stf_thr),
    .stf_run        (stf_run),
    .stf_pmin       (stf_pmin),
    .history_addr   (history_addr),
    .history_enable (history_enable),
    .history_write  (history_write),
    .history_wdata  (history_wdata),
    .history_rdata  (history_rdata),
    .found          (stf_found),
    .arrival        (stf_arrival),
    .corr_re        (stf_corr_re),
    .corr_im        (stf_corr_im),
    .busy           (stf_busy)
  );

  sram_128x64 u_hist (
    .clk    (clk),
    .enable (history_enable),
    .write  (history_write),
    .addr   (history_addr),
    .wdata  (history_wdata),
    .rdata  (history_rdata)
  );

  // --------------------------------------------------------------------------
  // Sum output
  // --------------------------------------------------------------------------

  ant_sum u_sum (
    .clk         (clk),
    .rst_n       (reset_n),
    .stf_request (stf_request),
    .lag_valid   (lag_valid),
    .lag_slot    (lag_slot),
    .d_re        (sum_d_re),
    .d_im        (sum_d_im),
    .s_re        (sum_s_re),
    .s_im        (sum_s_im),
    .p           (sum_p),
    .stf_found   (stf_found),
    .stf_arrival (stf_arrival),
    .stf_corr_re (stf_corr_re),
    .stf_corr_im (stf_corr_im),
    .sum_valid   (sum_valid),
    .sum_beat    (sum_beat),
    .sum_slot    (sum_slot),
    .sum_data    (sum_data)
  );

endmodule
