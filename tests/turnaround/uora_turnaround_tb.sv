// ============================================================================
// uora_turnaround_tb.sv
// Measured correction turnaround across all partitions
// ============================================================================

`timescale 1ns/1ps

module uora_turnaround_tb;

  import uora_pkg::*;

  localparam int      LIMIT        = 18;
  localparam int      TONE_ROWS    = 1992;
  localparam int      STIM_WORDS   = 1 << 17;
  localparam int      EXPECT_WORDS = 1 << 12;
  localparam int      SETTLE       = 16;
  localparam int      REPORT_WAIT  = 20000;
  localparam realtime CLK_HALF     = 0.588ns;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                clk        = 1'b0;
  logic                ring_clk   = 1'b0;
  logic                rst_n      = 1'b0;
  logic [27:0]         smp_data   [ANTENNAS];
  logic [ANTENNAS-1:0] smp_valid  = '0;
  logic [31:0]         tone_data  [ANTENNAS];
  logic [ANTENNAS-1:0] tone_valid = '0;
  logic [63:0]         trig_data  = '0;
  logic                trig_valid = 1'b0;
  logic                trig_ready;
  logic [63:0]         rpt_data;
  logic                rpt_valid;
  logic                ring_rst_n = 1'b0;
  logic [7:0]          ring_in    = RING_IDLE;
  logic [7:0]          ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #CLK_HALF clk = ~clk;

  // The ring clock starts off the core clock grid, so the two domains drift.
  initial begin
    #3.37ns;
    forever #5.0ns ring_clk = ~ring_clk;
  end

  uora_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ant0_smp_data   (smp_data[0]),
    .ant0_smp_valid  (smp_valid[0]),
    .ant0_tone_data  (tone_data[0]),
    .ant0_tone_valid (tone_valid[0]),
    .ant1_smp_data   (smp_data[1]),
    .ant1_smp_valid  (smp_valid[1]),
    .ant1_tone_data  (tone_data[1]),
    .ant1_tone_valid (tone_valid[1]),
    .ant2_smp_data   (smp_data[2]),
    .ant2_smp_valid  (smp_valid[2]),
    .ant2_tone_data  (tone_data[2]),
    .ant2_tone_valid (tone_valid[2]),
    .ant3_smp_data   (smp_data[3]),
    .ant3_smp_valid  (smp_valid[3]),
    .ant3_tone_data  (tone_data[3]),
    .ant3_tone_valid (tone_valid[3]),
    .ant4_smp_data   (smp_data[4]),
    .ant4_smp_valid  (smp_valid[4]),
    .ant4_tone_data  (tone_data[4]),
    .ant4_tone_valid (tone_valid[4]),
    .ant5_smp_data   (smp_data[5]),
    .ant5_smp_valid  (smp_valid[5]),
    .ant5_tone_data  (tone_data[5]),
    .ant5_tone_valid (tone_valid[5]),
    .ant6_smp_data   (smp_data[6]),
    .ant6_smp_valid  (smp_valid[6]),
    .ant6_tone_data  (tone_data[6]),
    .ant6_tone_valid (tone_valid[6]),
    .ant7_smp_data   (smp_data[7]),
    .ant7_smp_valid  (smp_valid[7]),
    .ant7_tone_data  (tone_data[7]),
    .ant7_tone_valid (tone_valid[7]),
    .trig_data       (trig_data),
    .trig_valid      (trig_valid),
    .trig_ready      (trig_ready),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Watched partition signals
  // ==========================================================================

  // Lag beats at the partition sum outputs (C10) and corrections in the
  // partition correction input registers.
  logic [ANTENNAS-1:0] lag_beat;
  logic [ANTENNAS-1:0] lag_slot;
  logic [ANTENNAS-1:0] correction;
  logic [ANTENNAS-1:0] correction_slot;

  assign lag_beat[0]        = dut.u_ant0.sum_valid && dut.u_ant0.sum_beat == BEAT_LAG;
  assign lag_beat[1]        = dut.u_ant1.sum_valid && dut.u_ant1.sum_beat == BEAT_LAG;
  assign lag_beat[2]        = dut.u_ant2.sum_valid && dut.u_ant2.sum_beat == BEAT_LAG;
  assign lag_beat[3]        = dut.u_ant3.sum_valid && dut.u_ant3.sum_beat == BEAT_LAG;
  assign lag_beat[4]        = dut.u_ant4.sum_valid && dut.u_ant4.sum_beat == BEAT_LAG;
  assign lag_beat[5]        = dut.u_ant5.sum_valid && dut.u_ant5.sum_beat == BEAT_LAG;
  assign lag_beat[6]        = dut.u_ant6.sum_valid && dut.u_ant6.sum_beat == BEAT_LAG;
  assign lag_beat[7]        = dut.u_ant7.sum_valid && dut.u_ant7.sum_beat == BEAT_LAG;

  assign lag_slot[0]        = dut.u_ant0.sum_slot;
  assign lag_slot[1]        = dut.u_ant1.sum_slot;
  assign lag_slot[2]        = dut.u_ant2.sum_slot;
  assign lag_slot[3]        = dut.u_ant3.sum_slot;
  assign lag_slot[4]        = dut.u_ant4.sum_slot;
  assign lag_slot[5]        = dut.u_ant5.sum_slot;
  assign lag_slot[6]        = dut.u_ant6.sum_slot;
  assign lag_slot[7]        = dut.u_ant7.sum_slot;

  assign correction[0]      = dut.u_ant0.correction_valid;
  assign correction[1]      = dut.u_ant1.correction_valid;
  assign correction[2]      = dut.u_ant2.correction_valid;
  assign correction[3]      = dut.u_ant3.correction_valid;
  assign correction[4]      = dut.u_ant4.correction_valid;
  assign correction[5]      = dut.u_ant5.correction_valid;
  assign correction[6]      = dut.u_ant6.correction_valid;
  assign correction[7]      = dut.u_ant7.correction_valid;

  assign correction_slot[0] = dut.u_ant0.correction_slot;
  assign correction_slot[1] = dut.u_ant1.correction_slot;
  assign correction_slot[2] = dut.u_ant2.correction_slot;
  assign correction_slot[3] = dut.u_ant3.correction_slot;
  assign correction_slot[4] = dut.u_ant4.correction_slot;
  assign correction_slot[5] = dut.u_ant5.correction_slot;
  assign correction_slot[6] = dut.u_ant6.correction_slot;
  assign correction_slot[7] = dut.u_ant7.correction_slot;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [255:0] stim        [STIM_WORDS];
  logic [63:0]  expect_word [EXPECT_WORDS];

  event                tick;
  int                  cycle;
  int                  taken;
  bit                  ready_seen;
  int                  errors;
  bit                  running;
  logic [63:0]         expect_queue [$];
  int                  reports_seen;
  int                  unit_reports;

  int                  sum_passes   [2];
  bit                  waiting      [2];
  int                  sum_cycle    [2];
  logic [ANTENNAS-1:0] arrived      [2];
  int                  measured;
  int                  longest;
  int                  shortest;
  int                  case_longest;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FIGURE turnaround_cycles %0d", longest);
      $display("TURNAROUND FAIL too many errors");
      $finish;
    end
  endtask

  // ==========================================================================
  // Turnaround monitor
  // ==========================================================================

  // The drivers wait on tick, which follows this block at every edge, so
  // they see the values that the design sampled at that edge.
  //
  // Every unit sends three lag beats on its slot, and the first two are
  // each answered by one correction. Signals are sampled at the clock edge,
  // so a lag beat seen at cycle n left C9 at cycle n - 1.
  always @(posedge clk) begin
    int          beats;
    int          turnaround;
    logic [63:0] word;

    cycle++;

    if (running && dut.start) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (waiting[slot] || sum_passes[slot] % PASSES != 0)
          fail($sformatf("slot %0d left after %0d lag beats at a new detection", slot, sum_passes[slot]));
        sum_passes[slot] = 0;
        waiting[slot]    = 1'b0;
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      beats = 0;
      for (int ant = 0; ant < ANTENNAS; ant++)
        if (lag_beat[ant] && lag_slot[ant] == 1'(slot))
          beats++;
      if (running && beats != 0) begin
        if (beats != ANTENNAS)
          fail($sformatf("lag beat of slot %0d from %0d partitions only", slot, beats));
        sum_passes[slot]++;
        if (sum_passes[slot] % PASSES != 0) begin
          if (waiting[slot])
            fail($sformatf("slot %0d summed again before its correction reached every partition", slot));
          waiting[slot]   = 1'b1;
          sum_cycle[slot] = cycle - 1;
          arrived[slot]   = '0;
        end
      end
    end

    for (int ant = 0; ant < ANTENNAS; ant++) begin
      if (running && correction[ant] && waiting[correction_slot[ant]])
        arrived[correction_slot[ant]][ant] = 1'b1;
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (waiting[slot] && &arrived[slot]) begin
        turnaround    = cycle - sum_cycle[slot];
        waiting[slot] = 1'b0;
        measured++;
        if (turnaround > longest)
          longest = turnaround;
        if (turnaround > case_longest)
          case_longest = turnaround;
        if (turnaround < shortest)
          shortest = turnaround;
        if (turnaround > LIMIT)
          fail($sformatf("slot %0d turnaround %0d cycles from C9 at cycle %0d", slot, turnaround, sum_cycle[slot]));
      end else if (waiting[slot] && cycle - sum_cycle[slot] > 4 * LIMIT) begin
        fail($sformatf("slot %0d correction reached partitions %08b only", slot, arrived[slot]));
        waiting[slot] = 1'b0;
      end
    end

    ready_seen = trig_ready;
    if (trig_valid && trig_ready)
      taken++;

    if (running && rpt_valid) begin
      reports_seen++;
      if (rpt_data[55:54] == KIND_UNIT)
        unit_reports++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("report %016h while none is expected", rpt_data));
      end else begin
        word = expect_queue.pop_front();
        if (rpt_data != word)
          fail($sformatf("report %016h, expected %016h", rpt_data, word));
      end
    end

    -> tick;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // A write frame to node 0, whose closing code the node turns into ACK.
  task automatic ring_write(logic [6:0] address, logic [15:0] value);
    logic [7:0] frame [6];
    bit         acknowledged;

    frame[0] = 8'he0;
    frame[1] = 8'(address);
    frame[2] = 8'(value[15:9]);
    frame[3] = 8'(value[8:2]);
    frame[4] = 8'(value[1:0]);
    frame[5] = RING_END;
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      ring_in <= frame[i];
    end
    @(posedge ring_clk);
    ring_in <= RING_IDLE;

    acknowledged = 1'b0;
    repeat (8) begin
      @(posedge ring_clk);
      if (ring_out == RING_ACK)
        acknowledged = 1'b1;
    end
    if (!acknowledged)
      fail($sformatf("ring write of %04h to register %02h not acknowledged", value, address));
  endtask

  // Every trigger writes all five settings from its header.
  task automatic configure(logic [255:0] header);
    for (int register = 1; register <= 5; register++)
      ring_write(7'(register), header[96 + 16 * (register - 1) +: 16]);
    repeat (SETTLE) @(posedge ring_clk);
  endtask

  task automatic offer(logic [63:0] descriptor, int expect_at, int reports);
    int start;
    int taken_before;

    start        = cycle;
    taken_before = taken;
    trig_data  <= descriptor;
    trig_valid <= 1'b1;
    while (taken == taken_before && cycle - start < REPORT_WAIT)
      @(tick);
    trig_valid <= 1'b0;
    if (taken == taken_before)
      fail("descriptor not taken");
    for (int i = 0; i < reports; i++)
      expect_queue.push_back(expect_word[expect_at + i]);
  endtask

  task automatic feed(int stim_at, int samples, int tones);
    logic [255:0] row;

    repeat (8) @(tick);

    for (int n = 0; n < samples; n++) begin
      row = stim[stim_at + n];
      for (int ant = 0; ant < ANTENNAS; ant++)
        smp_data[ant] <= row[32 * ant +: 28];
      smp_valid <= '1;
      @(tick);
      smp_valid <= '0;
      repeat (3) @(tick);
    end

    for (int n = 0; n < tones; n++) begin
      row = stim[stim_at + samples + n];
      for (int ant = 0; ant < ANTENNAS; ant++)
        tone_data[ant] <= row[32 * ant +: 32];
      tone_valid <= '1;
      @(tick);
    end
    tone_valid <= '0;
  endtask

  // Triggers run one after another, each with its reports checked before
  // the next descriptor is offered.
  task automatic run_case(string name);
    int           count;
    int           position;
    int           expect_position;
    int           samples;
    int           tones;
    int           reports;
    int           start;
    logic [255:0] header;

    stim[0]        = '1;
    expect_word[0] = '1;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_word);
    if (&stim[0] || &expect_word[0]) begin
      fail($sformatf("case %s could not be read", name));
      return;
    end

    count           = int'(stim[0][15:0]);
    position        = 1;
    expect_position = 1;
    case_longest    = 0;
    for (int k = 0; k < count; k++) begin
      header  = stim[position];
      samples = int'(header[79:64]);
      tones   = int'(header[95:80]);
      reports = int'(expect_word[expect_position][15:0]);
      if (tones > TONE_ROWS || reports < 1) begin
        fail($sformatf("case %s trigger %0d: bad header", name, k));
        return;
      end

      configure(header);
      offer(header[63:0], expect_position + 1, reports);
      feed(position + 1, samples, tones);

      start = cycle;
      while (expect_queue.size() != 0 && cycle - start < REPORT_WAIT)
        @(tick);
      if (expect_queue.size() != 0)
        fail($sformatf("case %s trigger %0d: %0d reports missing", name, k, expect_queue.size()));
      expect_queue = {};

      position        += 1 + samples + tones;
      expect_position += 1 + reports;
    end
    $display("case %-12s %0d triggers, longest turnaround %0d cycles", name, count, case_longest);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string cases [$];

    cases = '{"workload", "mix_26", "centre_26", "odd_counts", "ru_484", "ru_996", "few_tones",
              "levels", "level_edges", "short", "stf_edges", "no_plateau", "malformed", "config"};

    for (int ant = 0; ant < ANTENNAS; ant++) begin
      smp_data[ant]  = '0;
      tone_data[ant] = '0;
    end
    cycle        = 0;
    errors       = 0;
    running      = 1'b0;
    measured     = 0;
    longest      = 0;
    shortest     = 1 << 30;
    reports_seen = 0;
    unit_reports = 0;
    sum_passes   = '{0, 0};
    waiting      = '{1'b0, 1'b0};

    // both resets from the start
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(tick);
    rst_n <= 1'b1;
    repeat (4000) begin
      @(tick);
      if (ready_seen)
        break;
    end
    if (!ready_seen)
      fail("trig_ready did not rise after reset");
    running = 1'b1;

    foreach (cases[i])
      run_case(cases[i]);
    repeat (50) @(tick);

    if (measured != 2 * unit_reports)
      fail($sformatf("%0d turnarounds measured for %0d unit reports, two each expected", measured, unit_reports));
    if (measured == 0)
      fail("no turnaround measured");

    $display("turnarounds %0d, shortest %0d, longest %0d cycles, %0d reports", measured, shortest, longest, reports_seen);
    $display("FIGURE turnaround_cycles %0d", longest);
    if (errors == 0)
      $display("TURNAROUND PASS");
    else
      $display("TURNAROUND FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("TURNAROUND FAIL watchdog");
    $finish;
  end

endmodule
