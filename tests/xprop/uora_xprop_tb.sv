// ============================================================================
// uora_xprop_tb.sv
// Unknown control outputs after reset
// ============================================================================

module uora_xprop_tb;

  import uora_pkg::*;

  localparam realtime CLK_HALF      = 0.588ns;
  localparam realtime RING_CLK_HALF = 5.0ns;
  localparam int      RESET_CYCLES  = 10;
  localparam int      RUN_CYCLES    = 600;
  localparam int      OUTPUTS       = 3 + 8 * 3 + 3;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #CLK_HALF clk = ~clk;

  // The ring clock starts off the core clock grid to keep the two domains
  // asynchronous.
  initial begin
    #0.3ns;
    forever #RING_CLK_HALF ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Top level
  // --------------------------------------------------------------------------

  logic                   rst_n      = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [7:0]             ring_in    = 'x;
  logic                   trig_ready;
  logic [63:0]            rpt_data;
  logic                   rpt_valid;
  logic [7:0]             ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  // rpt_data is left out of the checks, because the report word may be
  // unknown while rpt_valid is low.
  uora_top u_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .ant0_smp_data   ('x),
    .ant0_smp_valid  (1'b0),
    .ant0_tone_data  ('x),
    .ant0_tone_valid (1'b0),
    .ant1_smp_data   ('x),
    .ant1_smp_valid  (1'b0),
    .ant1_tone_data  ('x),
    .ant1_tone_valid (1'b0),
    .ant2_smp_data   ('x),
    .ant2_smp_valid  (1'b0),
    .ant2_tone_data  ('x),
    .ant2_tone_valid (1'b0),
    .ant3_smp_data   ('x),
    .ant3_smp_valid  (1'b0),
    .ant3_tone_data  ('x),
    .ant3_tone_valid (1'b0),
    .ant4_smp_data   ('x),
    .ant4_smp_valid  (1'b0),
    .ant4_tone_data  ('x),
    .ant4_tone_valid (1'b0),
    .ant5_smp_data   ('x),
    .ant5_smp_valid  (1'b0),
    .ant5_tone_data  ('x),
    .ant5_tone_valid (1'b0),
    .ant6_smp_data   ('x),
    .ant6_smp_valid  (1'b0),
    .ant6_tone_data  ('x),
    .ant6_tone_valid (1'b0),
    .ant7_smp_data   ('x),
    .ant7_smp_valid  (1'b0),
    .ant7_tone_data  ('x),
    .ant7_tone_valid (1'b0),
    .trig_data       ('x),
    .trig_valid      (1'b0),
    .trig_ready      (trig_ready),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (1'b0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Partition alone
  // --------------------------------------------------------------------------

  logic                       ant_rst_n = 1'b0;
  logic                       sum_valid;
  logic [1:0]                 sum_beat;
  logic                       sum_slot;
  logic [SUM_WIDTH-1:0]       sum_data;
  logic [ANT_SCAN_CHAINS-1:0] ant_scan_out;

  uora_ant u_ant (
    .clk             (clk),
    .rst_n           (ant_rst_n),
    .smp_data        ('x),
    .smp_valid       (1'b0),
    .tone_data       ('x),
    .tone_valid      (1'b0),
    .cmd_valid       (1'b0),
    .cmd_kind        ('x),
    .cmd_tone        ('x),
    .cmd_slot        ('x),
    .cmd_unit_first  ('x),
    .cmd_range_first ('x),
    .cmd_last        ('x),
    .cor_valid       (1'b0),
    .cor_slot        ('x),
    .cor_timing      ('x),
    .cor_freq        ('x),
    .cfg_stf_thr     ('x),
    .cfg_stf_run     ('x),
    .cfg_stf_pmin    ('x),
    .sum_valid       (sum_valid),
    .sum_beat        (sum_beat),
    .sum_slot        (sum_slot),
    .sum_data        (sum_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('x),
    .scan_out        (ant_scan_out)
  );

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------

  // Each output is checked from the release of the reset that clears it.
  typedef enum int {CORE, RING, ALONE} domain_t;

  wire     [7:0] watched [OUTPUTS];
  string         name    [OUTPUTS];
  domain_t       domain  [OUTPUTS];
  int            unknown [OUTPUTS];
  realtime       first   [OUTPUTS];

  assign watched[0] = {7'd0, trig_ready};
  assign watched[1] = {7'd0, rpt_valid};
  assign watched[2] = ring_out;

  assign watched[3]  = {7'd0, u_top.u_ant0.sum_valid};
  assign watched[4]  = {6'd0, u_top.u_ant0.sum_beat};
  assign watched[5]  = {7'd0, u_top.u_ant0.sum_slot};
  assign watched[6]  = {7'd0, u_top.u_ant1.sum_valid};
  assign watched[7]  = {6'd0, u_top.u_ant1.sum_beat};
  assign watched[8]  = {7'd0, u_top.u_ant1.sum_slot};
  assign watched[9]  = {7'd0, u_top.u_ant2.sum_valid};
  assign watched[10] = {6'd0, u_top.u_ant2.sum_beat};
  assign watched[11] = {7'd0, u_top.u_ant2.sum_slot};
  assign watched[12] = {7'd0, u_top.u_ant3.sum_valid};
  assign watched[13] = {6'd0, u_top.u_ant3.sum_beat};
  assign watched[14] = {7'd0, u_top.u_ant3.sum_slot};
  assign watched[15] = {7'd0, u_top.u_ant4.sum_valid};
  assign watched[16] = {6'd0, u_top.u_ant4.sum_beat};
  assign watched[17] = {7'd0, u_top.u_ant4.sum_slot};
  assign watched[18] = {7'd0, u_top.u_ant5.sum_valid};
  assign watched[19] = {6'd0, u_top.u_ant5.sum_beat};
  assign watched[20] = {7'd0, u_top.u_ant5.sum_slot};
  assign watched[21] = {7'd0, u_top.u_ant6.sum_valid};
  assign watched[22] = {6'd0, u_top.u_ant6.sum_beat};
  assign watched[23] = {7'd0, u_top.u_ant6.sum_slot};
  assign watched[24] = {7'd0, u_top.u_ant7.sum_valid};
  assign watched[25] = {6'd0, u_top.u_ant7.sum_beat};
  assign watched[26] = {7'd0, u_top.u_ant7.sum_slot};

  assign watched[27] = {7'd0, sum_valid};
  assign watched[28] = {6'd0, sum_beat};
  assign watched[29] = {7'd0, sum_slot};

  initial begin
    name[0] = "trig_ready";
    name[1] = "rpt_valid";
    name[2] = "ring_out";
    domain[0] = CORE;
    domain[1] = CORE;
    domain[2] = RING;

    for (int ant = 0; ant < 8; ant++) begin
      name[3 + 3 * ant]   = $sformatf("u_ant%0d.sum_valid", ant);
      name[4 + 3 * ant]   = $sformatf("u_ant%0d.sum_beat", ant);
      name[5 + 3 * ant]   = $sformatf("u_ant%0d.sum_slot", ant);
      domain[3 + 3 * ant] = CORE;
      domain[4 + 3 * ant] = CORE;
      domain[5 + 3 * ant] = CORE;
    end

    name[27] = "uora_ant sum_valid";
    name[28] = "uora_ant sum_beat";
    name[29] = "uora_ant sum_slot";
    domain[27] = ALONE;
    domain[28] = ALONE;
    domain[29] = ALONE;

    for (int index = 0; index < OUTPUTS; index++)
      unknown[index] = 0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  logic ant_released  = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n     <= 1'b1;
    ant_rst_n <= 1'b1;
    @(posedge clk);
    core_released <= 1'b1;
    ant_released  <= 1'b1;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    ring_in <= RING_IDLE;
    repeat (RESET_CYCLES - 3) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_released <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int cycles = 0;

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((domain[index] == CORE && core_released)
          || (domain[index] == RING && ring_released)
          || (domain[index] == ALONE && ant_released)) begin
        if ($isunknown(watched[index])) begin
          if (unknown[index] == 0)
            first[index] = $realtime;
          unknown[index]++;
        end
      end
    end
    if (core_released && ring_released)
      cycles++;
  end

  initial begin
    int failed;

    wait (core_released && ring_released && ant_released);
    wait (cycles == RUN_CYCLES);
    @(posedge clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s", name[index]);
      end else begin
        $display("FAIL %s unknown in %0d cycles from %0.3f ns", name[index], unknown[index], first[index]);
        failed++;
      end
    end

    if (failed == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d of %0d outputs unknown", failed, OUTPUTS);
    $finish;
  end

endmodule
