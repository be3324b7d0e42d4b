// ============================================================================
// uora_tb.sv
// Self-checking top-level testbench of uora_top
// ============================================================================

`timescale 1ns/1ps

module uora_tb;

  // ==========================================================================
  // Interface constants
  // ==========================================================================

  localparam int ANTENNAS     = 8;
  localparam int TONE_ROWS    = 1992;
  localparam int STIM_WORDS   = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 12;
  localparam int FIFO_DEPTH   = 8;
  localparam int DETECT_LIMIT = 3200;
  localparam int RESET_EDGE   = 5;

  localparam int KIND_UNIT    = 0;
  localparam int KIND_ERROR   = 1;
  localparam int KIND_TIMEOUT = 2;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_STF_CTRL    = 7'h01;
  localparam logic [6:0] REG_STF_PMIN    = 7'h02;
  localparam logic [6:0] REG_IDLE_THR    = 7'h03;
  localparam logic [6:0] REG_SINGLE_THR  = 7'h04;
  localparam logic [6:0] REG_TIMEOUT     = 7'h05;
  localparam logic [6:0] REG_STATUS      = 7'h10;
  localparam logic [6:0] REG_STF_FOUND   = 7'h11;
  localparam logic [6:0] REG_STF_ARRIVAL = 7'h12;
  localparam logic [6:0] REG_DET_COUNT   = 7'h13;

  localparam logic [15:0] ID_VALUE = 16'h5541;
  localparam logic [7:0]  NACK     = 8'h83;

  localparam logic [3:0] ST_DESC_ERROR = 4'b0001;
  localparam logic [3:0] ST_TIMEOUT    = 4'b0010;
  localparam logic [3:0] ST_DONE       = 4'b0100;
  localparam logic [3:0] ST_STF_NONE   = 4'b1000;

  // Ring cycles for a register write or a status event to reach the other side.
  localparam int SETTLE = 16;

  // Short timeout used to probe which configuration the core holds.
  localparam logic [15:0] PROBE_TIMEOUT = 16'h0004;

  // With no report waiting, a timeout report is offered 16 * TIMEOUT + 7 cycles
  // after the descriptor transfer when nothing restarts the count, and
  // 16 * TIMEOUT + 5 cycles after the last tone or sample that restarts it.
  localparam int TIMEOUT_AFTER_TAKE    = 7;
  localparam int TIMEOUT_AFTER_RESTART = 5;

  // A tone pause that the reset TIMEOUT (4,096 cycles) outlasts and that
  // exceeds every TIMEOUT the both_resets test writes (at most 512 cycles).
  localparam int TONE_PAUSE = 700;

  // Cycles with a sample that restart the timeout before the first tone.
  localparam int SAMPLE_RESTARTS = 4095;

  // Input that goes on after a detection is short of tones
  localparam int SHORT_SAMPLES  = 0;
  localparam int SHORT_EXTRA    = 1;
  localparam int SHORT_SILENT   = 2;
  localparam int SHORT_NO_TONES = 3;

  function automatic logic [15:0] reset_value(int register);
    case (register)
      1:       return 16'h520c;
      2:       return 16'h0040;
      3:       return 16'h0100;
      4:       return 16'h009a;
      default: return 16'h0100;
    endcase
  endfunction

  function automatic logic [15:0] field_mask(int register);
    case (register)
      1:       return 16'h7fff;
      4:       return 16'h00ff;
      5:       return 16'h0fff;
      default: return 16'hffff;
    endcase
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                clk;
  logic                rst_n;
  logic [27:0]         smp_data   [ANTENNAS];
  logic [ANTENNAS-1:0] smp_valid;
  logic [31:0]         tone_data  [ANTENNAS];
  logic [ANTENNAS-1:0] tone_valid;
  logic [63:0]         trig_data;
  logic                trig_valid;
  logic                trig_ready;
  logic [63:0]         rpt_data;
  logic                rpt_valid;
  logic                rpt_ready;
  logic                ring_clk;
  logic                ring_rst_n;
  logic [7:0]          ring_in;
  logic [7:0]          ring_out;
  logic [53:0]         scan_out;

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
    .rpt_ready       (rpt_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (54'd0),
    .scan_out        (scan_out)
  );

  ring_host ring (
    .ring_clk   (ring_clk),
    .ring_out   (ring_out),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    string text;
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Odd phase so the two clock edges drift through each other.
  localparam real RING_START_NS = 3.37;
  localparam real RING_HALF_NS  = 5.0;

  initial begin
    ring_clk = 1'b0;
    #RING_START_NS;
    forever #RING_HALF_NS ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [63:0] descriptor;
    int          samples;
    int          tones;
    logic [15:0] settings [1:5];
    bit          write_config;
    int          stim_at;
    int          reports;
    int          expect_at;
    logic [63:0] own_report;
    logic [7:0]  found;
    logic [11:0] arrival;
    bit          stf_none;
    int          kind;
  } trigger_t;

  logic [255:0] stim        [STIM_WORDS];
  logic [63:0]  expect_word [EXPECT_WORDS];
  string        loaded_case;

  event        core_tick;
  int unsigned cycle;
  int          core_low;
  int          core_high;
  bit          judge_core;
  bit          sampled_trig_ready;
  int          ready_rise_cycle;
  realtime     ready_rise_time;
  int          errors;
  string       test_name;
  logic [31:0] prng;

  logic [63:0] expect_queue  [$];
  int          expect_serial [$];
  int          expected_of   [int];
  int          accepted_of   [int];
  bit          aborted_of    [int];
  bit          measure_of    [int];
  int          take_cycle_of [int];
  int          first_accept_of [int];
  int          first_offer_of  [int];
  int          last_accept_of  [int];
  int          last_tone_of    [int];
  int          next_serial;
  int          pending_serial;
  logic [63:0] pending_words [$];
  int          taken_count;
  int          current_serial;
  int          ready_since_take;
  int          accepted_total;
  bit          held_valid;
  logic [63:0] held_data;
  int          valid_rise_cycle;
  bit          last_trig_valid;

  bit          strict_handoff;
  bit          measure_detections;
  int          detect_max;
  int          detections_measured;

  int          rpt_mode;
  int          rpt_percent;

  bit          tone_gaps;
  bit          garbage;
  bit          verify_clear;

  logic [15:0] shadow [1:5];
  bit          det_valid;
  logic [15:0] det_base;

  bit          traffic_on;
  bit          traffic_done;
  int          traffic_reads;

  realtime     resets_asserted_at;

  bit          watch_on;
  bit          watch_done;
  logic [15:0] watch_first;
  int          watch_reads;
  int          watch_changes;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $time, text);
    if (errors + ring.errors > 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic stop(string text);
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $time, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until_cycle(int unsigned target);
    while (cycle < target)
      @(core_tick);
  endtask

  function automatic logic [63:0] descriptor(int a_ru, int a_count, int b_ru, int b_count, logic [7:0] tag);
    logic [63:0] word;
    word        = '0;
    word[6:0]   = 7'(a_ru);
    word[12:7]  = 6'(a_count);
    word[19:13] = 7'(b_ru);
    word[25:20] = 6'(b_count);
    word[39:32] = tag;
    return word;
  endfunction

  function automatic logic [63:0] error_report(logic [7:0] tag, logic [15:0] code);
    return {tag, 2'd1, 38'd0, code};
  endfunction

  function automatic logic [63:0] timeout_report(logic [7:0] tag);
    return {tag, 2'd2, 54'd0};
  endfunction

  function automatic trigger_t own_trigger(logic [63:0] word, logic [63:0] report, int kind);
    trigger_t t;
    t.descriptor   = word;
    t.samples      = 0;
    t.tones        = 0;
    t.write_config = 1'b0;
    t.stim_at      = 0;
    t.reports      = 1;
    t.expect_at    = -1;
    t.own_report   = report;
    t.found        = '0;
    t.arrival      = '0;
    t.stf_none     = 1'b0;
    t.kind         = kind;
    for (int r = 1; r <= 5; r++)
      t.settings[r] = shadow[r];
    return t;
  endfunction

  function automatic trigger_t malformed(logic [7:0] tag);
    return own_trigger(descriptor(0, 0, 0, 0, tag), error_report(tag, 16'd1), KIND_ERROR);
  endfunction

  function automatic trigger_t timeout_probe(logic [7:0] tag, int ru = 0);
    return own_trigger(descriptor(ru, 1, 0, 0, tag), timeout_report(tag), KIND_TIMEOUT);
  endfunction

  function automatic logic [63:0] report_of(trigger_t t, int index);
    if (t.expect_at < 0)
      return t.own_report;
    return expect_word[t.expect_at + index];
  endfunction

  function automatic int timeout_cycles(trigger_t t);
    return 16 * int'(t.settings[5] & 16'h0fff);
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(posedge clk) begin
    int          serial;
    logic [63:0] word;
    int          limit;
    bit          strict;

    cycle++;
    strict = strict_handoff && rpt_mode == READY_HIGH;
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (core_low >= 6)
      judge_core = 1'b1;
    if (trig_ready && !sampled_trig_ready) begin
      ready_rise_cycle = cycle;
      ready_rise_time  = $realtime;
    end
    sampled_trig_ready = trig_ready;
    if (trig_valid && !last_trig_valid)
      valid_rise_cycle = cycle;
    last_trig_valid = trig_valid;

    // ports in and after reset
    if (judge_core && core_low >= RESET_EDGE) begin
      if (trig_ready)
        fail($sformatf("trig_ready high with rst_n sampled low for %0d cycles", core_low));
      if (rpt_valid)
        fail($sformatf("rpt_valid high with rst_n sampled low for %0d cycles", core_low));
    end
    if (judge_core && core_low == 0 && core_high <= 4 && trig_ready)
      fail($sformatf("trig_ready high %0d cycles after rst_n was released", core_high));

    // a stalled report holds
    if (judge_core && core_low == 0 && held_valid && !(rpt_valid && rpt_data == held_data))
      fail($sformatf("report %016h withdrawn or changed to %016h while rpt_ready was low", held_data, rpt_data));
    if (judge_core && core_low == 0 && core_high > 1 && rpt_valid && expect_queue.size() == 0)
      fail($sformatf("rpt_valid with report %016h while none is expected", rpt_data));

    // trig_ready only once the current detection has written its reports
    if (judge_core && core_low == 0 && trig_ready && current_serial >= 0 && !aborted_of[current_serial]) begin
      limit = strict ? 2 : FIFO_DEPTH;
      if (expected_of[current_serial] - accepted_of[current_serial] > limit)
        fail($sformatf("trig_ready high with %0d reports of detection %0d still to come",
                       expected_of[current_serial] - accepted_of[current_serial], current_serial));
      if (ready_since_take < 0)
        ready_since_take = cycle;
    end

    // first cycle in which a detection's first report is offered
    if (judge_core && core_low == 0 && rpt_valid && expect_serial.size() > 0
        && accepted_of[expect_serial[0]] == 0 && !first_offer_of.exists(expect_serial[0]))
      first_offer_of[expect_serial[0]] = cycle;

    // report transfer
    if (judge_core && rpt_valid && rpt_ready) begin
      accepted_total++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("report %016h accepted while none is expected", rpt_data));
      end else begin
        word   = expect_queue.pop_front();
        serial = expect_serial.pop_front();
        if (rpt_data != word)
          fail($sformatf("detection %0d report %0d: expected %016h, seen %016h",
                         serial, accepted_of[serial], word, rpt_data));
        accepted_of[serial]++;
        if (accepted_of[serial] == 1)
          first_accept_of[serial] = cycle;
        if (accepted_of[serial] == expected_of[serial]) begin
          last_accept_of[serial] = cycle;
          if (measure_of[serial]) begin
            detections_measured++;
            if (int'(cycle) - last_tone_of[serial] > detect_max)
              detect_max = int'(cycle) - last_tone_of[serial];
            $display("detection %0d: %0d cycles from the last tone to the last report",
                     serial, int'(cycle) - last_tone_of[serial]);
          end

          // With rpt_ready held high, a report is offered in the cycle after
          // its write, which is also the cycle in which trig_ready rises.
          if (strict && serial == current_serial && core_low == 0) begin
            if (ready_since_take < 0)
              fail($sformatf("trig_ready still low at the last report of detection %0d", serial));
            else if (int'(cycle) != ready_since_take)
              fail($sformatf("trig_ready rose %0d cycles before the last report of detection %0d",
                             int'(cycle) - ready_since_take, serial));
          end
        end
      end
    end

    // descriptor transfer
    if (judge_core && trig_valid && trig_ready) begin
      if (pending_serial < 0) begin
        fail("descriptor taken while none is offered");
      end else begin
        if (strict && current_serial >= 0 && !aborted_of[current_serial]
            && accepted_of[current_serial] == expected_of[current_serial]
            && valid_rise_cycle <= last_accept_of[current_serial]
            && int'(cycle) != last_accept_of[current_serial])
          fail($sformatf("descriptor held since cycle %0d taken %0d cycles after the last report of detection %0d",
                         valid_rise_cycle, int'(cycle) - last_accept_of[current_serial], current_serial));
        foreach (pending_words[i]) begin
          expect_queue.push_back(pending_words[i]);
          expect_serial.push_back(pending_serial);
        end
        take_cycle_of[pending_serial] = cycle;
        current_serial   = pending_serial;
        pending_serial   = -1;
        ready_since_take = -1;
        taken_count++;
      end
    end

    // reset acted, FIFO emptied
    if (core_low == RESET_EDGE) begin
      foreach (expect_serial[i])
        aborted_of[expect_serial[i]] = 1'b1;
      expect_queue  = {};
      expect_serial = {};
      det_valid     = 1'b0;
    end

    held_valid = judge_core && core_low == 0 && rpt_valid && !rpt_ready;
    held_data  = rpt_data;
    -> core_tick;
  end

  // ==========================================================================
  // Report sink
  // ==========================================================================

  always @(core_tick) begin
    case (rpt_mode)
      READY_HIGH:   rpt_ready <= 1'b1;
      READY_RANDOM: rpt_ready <= chance(rpt_percent);
      default:      ;
    endcase
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case_body(input string name, output trigger_t plan [$]);
    int       count;
    int       position;
    int       expect_position;
    trigger_t t;
    logic [255:0] header;
    logic [63:0]  summary;

    stim[0]        = '1;
    expect_word[0] = '1;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_word);
    if (&stim[0] || &expect_word[0])
      stop($sformatf("case %s could not be read from tests/cases", name));
    count = int'(stim[0][15:0]);
    if (count == 0 || expect_word[0] != 64'(count))
      stop($sformatf("case %s: %0d triggers in the stimulus, %0d expected", name, count, expect_word[0]));

    plan            = {};
    position        = 1;
    expect_position = 1;
    for (int k = 0; k < count; k++) begin
      header = stim[position];
      summary = expect_word[expect_position];
      t.descriptor   = header[63:0];
      t.samples      = int'(header[79:64]);
      t.tones        = int'(header[95:80]);
      t.settings[1]  = header[111:96];
      t.settings[2]  = header[127:112];
      t.settings[3]  = header[143:128];
      t.settings[4]  = header[159:144];
      t.settings[5]  = header[175:160];
      t.write_config = header[176];
      t.stim_at      = position + 1;
      t.reports      = int'(summary[15:0]);
      t.expect_at    = expect_position + 1;
      t.own_report   = '0;
      t.found        = summary[23:16];
      t.arrival      = summary[35:24];
      t.stf_none     = summary[36];
      if (t.reports < 1 || t.tones > TONE_ROWS)
        stop($sformatf("case %s trigger %0d: bad header", name, k));
      t.kind = int'(expect_word[t.expect_at][55:54]);
      position        += 1 + t.samples + t.tones;
      expect_position += 1 + t.reports;
      if (position >= STIM_WORDS || expect_position >= EXPECT_WORDS)
        stop($sformatf("case %s does not fit the bench's buffers", name));
      plan.push_back(t);
    end
    loaded_case = name;
    $display("case %s: %0d triggers", name, count);
  endtask

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  task automatic set_shadow_to_reset();
    for (int r = 1; r <= 5; r++)
      shadow[r] = reset_value(r);
    det_valid = 1'b0;
  endtask

  task automatic write_setting(int register, logic [15:0] value);
    ring.write_reg(7'(register), value);
    shadow[register] = value & field_mask(register);
  endtask

  task automatic ensure_config_body(trigger_t t);
    bit wrote;
    wrote = 1'b0;
    for (int r = 1; r <= 5; r++) begin
      if (t.write_config || (t.settings[r] & field_mask(r)) != shadow[r]) begin
        write_setting(r, t.settings[r]);
        wrote = 1'b1;
      end
    end
    if (wrote)
      ring.wait_cycles(SETTLE);
  endtask

  // ==========================================================================
  // Descriptor, sample and tone sources
  // ==========================================================================

  task automatic offer_body(input trigger_t t, output int serial, input bit measure = 1'b0);
    int unsigned start;
    int          taken_before;

    serial = next_serial++;
    expected_of[serial]  = t.reports;
    accepted_of[serial]  = 0;
    aborted_of[serial]   = 1'b0;
    measure_of[serial]   = measure;
    last_tone_of[serial] = 0;
    pending_words = {};
    for (int i = 0; i < t.reports; i++)
      pending_words.push_back(report_of(t, i));
    pending_serial = serial;
    taken_before = taken_count;
    start  = cycle;
    trig_data  <= t.descriptor;
    trig_valid <= 1'b1;
    while (taken_count == taken_before) begin
      @(core_tick);
      if (cycle - start > 400000)
        stop($sformatf("descriptor %016h not taken after %0d cycles", t.descriptor, cycle - start));
    end
    trig_valid <= 1'b0;
    trig_data  <= {random32(), random32()};
  endtask

  // Offer until the descriptor is taken or the reset has acted.
  task automatic offer_into_reset(input trigger_t t, output int serial, output bit taken);
    int taken_before;

    serial = next_serial++;
    expected_of[serial] = t.reports;
    accepted_of[serial] = 0;
    aborted_of[serial]  = 1'b0;
    measure_of[serial]  = 1'b0;
    pending_words = {};
    for (int i = 0; i < t.reports; i++)
      pending_words.push_back(report_of(t, i));
    pending_serial = serial;
    taken_before = taken_count;
    trig_data  <= t.descriptor;
    trig_valid <= 1'b1;
    do
      @(core_tick);
    while (taken_count == taken_before && core_low < RESET_EDGE);
    taken = taken_count != taken_before;
    trig_valid <= 1'b0;
    if (!taken) begin
      pending_serial     = -1;
      aborted_of[serial] = 1'b1;
    end
  endtask

  task automatic idle_feeds();
    smp_valid  <= '0;
    tone_valid <= '0;
    if (tone_gaps) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        smp_data[a]  <= 28'(random32());
        tone_data[a] <= random32();
      end
    end
  endtask

  task automatic feed_samples_body(trigger_t t);
    logic [255:0] row;
    for (int n = 0; n < t.samples; n++) begin
      row = stim[t.stim_at + n];
      for (int a = 0; a < ANTENNAS; a++)
        smp_data[a] <= row[32*a +: 28];
      smp_valid <= '1;
      @(core_tick);
      idle_feeds();
      wait_core(3);
      if (tone_gaps && chance(10))
        wait_core(1 + random32() % 5);
    end
  endtask

  // Rows from up to to-1 on every antenna. With gaps, each antenna pauses on its own.
  task automatic feed_tones_body(trigger_t t, int from, int to, int serial);
    int           next [ANTENNAS];
    bit           busy;
    logic [255:0] row;

    for (int a = 0; a < ANTENNAS; a++)
      next[a] = from;
    busy = from < to;
    while (busy) begin
      busy = 1'b0;
      for (int a = 0; a < ANTENNAS; a++) begin
        if (next[a] < to && !(tone_gaps && chance(15))) begin
          row = stim[t.stim_at + t.samples + next[a]];
          tone_data[a]  <= row[32*a +: 32];
          tone_valid[a] <= 1'b1;
          next[a]++;
        end else begin
          tone_valid[a] <= 1'b0;
          if (tone_gaps)
            tone_data[a] <= random32();
        end
        if (next[a] < to)
          busy = 1'b1;
      end
      @(core_tick);
    end
    if (from < to && to == t.tones)
      last_tone_of[serial] = int'(cycle);
    idle_feeds();
  endtask

  // Samples and tones outside a detection window, which the block must ignore.
  task automatic drive_garbage(int count);
    for (int i = 0; i < count; i++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        smp_data[a]   <= 28'(random32());
        tone_data[a]  <= random32();
        smp_valid[a]  <= (i % 4) == 0;
        tone_valid[a] <= chance(70);
      end
      @(core_tick);
    end
    idle_feeds();
  endtask

  task automatic feed_body(trigger_t t, int serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples_body(t);
    feed_tones_body(t, 0, t.tones, serial);
  endtask

  // ==========================================================================
  // Completion and register checks
  // ==========================================================================

  task automatic wait_reports(int serial);
    int unsigned start;
    start = cycle;
    while (accepted_of[serial] < expected_of[serial] && !aborted_of[serial]) begin
      @(core_tick);
      if (cycle - start > 400000)
        stop($sformatf("detection %0d: %0d of %0d reports after %0d cycles",
                       serial, accepted_of[serial], expected_of[serial], cycle - start));
    end
  endtask

  task automatic check_registers_body(trigger_t t, int serial, bit next_error, bit skip_stf = 1'b0);
    logic [15:0] value;
    logic [3:0]  must;
    logic [3:0]  may;

    if (aborted_of[serial])
      return;
    ring.wait_cycles(SETTLE);

    if (t.kind == KIND_UNIT && !skip_stf) begin
      ring.expect_reg(REG_STF_FOUND, {8'h00, t.found}, $sformatf("(STF_FOUND after detection %0d)", serial));
      ring.expect_reg(REG_STF_ARRIVAL, {4'h0, t.arrival}, $sformatf("(STF_ARRIVAL after detection %0d)", serial));
    end

    // status events of this detection
    must = '0;
    may  = '0;
    case (t.kind)
      KIND_UNIT:  must = ST_DONE | (t.stf_none ? ST_STF_NONE : 4'b0000);
      KIND_ERROR: begin
        must = ST_DESC_ERROR;
        may  = ST_DONE;
      end
      default: begin
        must = ST_TIMEOUT;
        may  = ST_DONE | ST_STF_NONE;
      end
    endcase
    if (next_error)
      may |= ST_DESC_ERROR;
    ring.read_reg(REG_STATUS, value);
    if ((value[3:0] & must) != must || (value & ~{12'h000, must | may}) != 16'h0000)
      fail($sformatf("STATUS %04h after detection %0d, bits %04b must be set and only %04b more may be",
                     value, serial, must, may));
    if (value[3:0] & ~(next_error ? ST_DESC_ERROR : 4'b0000)) begin
      ring.write_reg(REG_STATUS, {12'h000, value[3:0] & ~(next_error ? ST_DESC_ERROR : 4'b0000)});
      if (verify_clear) begin
        ring.read_reg(REG_STATUS, value);
        if (value & ~{12'h000, next_error ? ST_DESC_ERROR : 4'b0000})
          fail($sformatf("STATUS %04h after writing ones to clear it", value));
      end
    end

    // detections completed
    ring.read_reg(REG_DET_COUNT, value);
    if (t.kind == KIND_UNIT) begin
      if (det_valid && value != det_base + 16'd1)
        fail($sformatf("DET_COUNT %0d after detection %0d, expected %0d", value, serial, det_base + 16'd1));
      det_base  = value;
      det_valid = !skip_stf;
    end else if (t.kind == KIND_ERROR) begin
      if (det_valid && value != det_base)
        fail($sformatf("DET_COUNT moved from %0d to %0d on a malformed descriptor", det_base, value));
    end else begin
      det_valid = 1'b0;
    end
  endtask

  task automatic finish_body(trigger_t t, int serial, bit next_error, bit skip_stf = 1'b0);
    wait_reports(serial);
    check_registers_body(t, serial, next_error, skip_stf);
  endtask

  // ==========================================================================
  // Trigger sequences
  // ==========================================================================

  // Each descriptor is offered while the previous detection still runs, and the
  // next trigger's registers are written during this one's passes.
  task automatic run_plan_body(trigger_t plan [$]);
    int       serial;
    int       previous;
    bit       early;
    trigger_t t;

    previous = -1;
    for (int k = 0; k < plan.size(); k++) begin
      t = plan[k];
      if (k == 0)
        ensure_config_body(t);

      // A short timeout would run out while the previous detection is checked.
      early = k > 0 && timeout_cycles(t) < 4096;
      if (early)
        finish_body(plan[k-1], previous, 1'b0);
      if (garbage && (k == 0 || plan[k-1].tones == TONE_ROWS || plan[k-1].tones == 0))
        drive_garbage(12 + random32() % 20);

      offer_body(t, serial, measure_detections && t.kind == KIND_UNIT);
      if (k > 0 && !early)
        finish_body(plan[k-1], previous, t.kind == KIND_ERROR);
      if (t.samples + t.tones > 0)
        feed_body(t, serial);
      if (k + 1 < plan.size())
        ensure_config_body(plan[k+1]);
      previous = serial;
    end
    finish_body(plan[plan.size()-1], previous, 1'b0);
  endtask

  // ==========================================================================
  // Worker
  // ==========================================================================

  // The long tasks run in this one process and are called through the thin
  // wrappers below, because Verilator would otherwise inline them at every
  // call site and the bench would take many minutes to compile.
  localparam int OP_NONE    = 0;
  localparam int OP_LOAD    = 1;
  localparam int OP_CONFIG  = 2;
  localparam int OP_OFFER   = 3;
  localparam int OP_SAMPLES = 4;
  localparam int OP_TONES   = 5;
  localparam int OP_FEED    = 6;
  localparam int OP_CHECK   = 7;
  localparam int OP_FINISH  = 8;
  localparam int OP_PLAN    = 9;

  int       op;
  string    op_name;
  trigger_t op_trigger;
  trigger_t op_plan [$];
  int       op_serial;
  int       op_from;
  int       op_to;
  bit       op_flag;
  bit       op_skip;

  initial begin
    op = OP_NONE;
    forever begin
      wait (op != OP_NONE);
      case (op)
        OP_LOAD:    load_case_body(op_name, op_plan);
        OP_CONFIG:  ensure_config_body(op_trigger);
        OP_OFFER:   offer_body(op_trigger, op_serial, op_flag);
        OP_SAMPLES: feed_samples_body(op_trigger);
        OP_TONES:   feed_tones_body(op_trigger, op_from, op_to, op_serial);
        OP_FEED:    feed_body(op_trigger, op_serial);
        OP_CHECK:   check_registers_body(op_trigger, op_serial, op_flag, op_skip);
        OP_FINISH:  finish_body(op_trigger, op_serial, op_flag, op_skip);
        OP_PLAN:    run_plan_body(op_plan);
        default:    ;
      endcase
      op = OP_NONE;
    end
  end

  task automatic call(int code);
    if (op != OP_NONE)
      stop("bench worker called while busy");
    op = code;
    wait (op == OP_NONE);
  endtask

  task automatic load_case(input string name, output trigger_t plan [$]);
    op_name = name;
    call(OP_LOAD);
    plan = op_plan;
  endtask

  task automatic ensure_config(trigger_t t);
    op_trigger = t;
    call(OP_CONFIG);
  endtask

  task automatic offer(input trigger_t t, output int serial, input bit measure = 1'b0);
    op_trigger = t;
    op_flag    = measure;
    call(OP_OFFER);
    serial = op_serial;
  endtask

  task automatic feed_samples(trigger_t t);
    op_trigger = t;
    call(OP_SAMPLES);
  endtask

  task automatic feed_tones(trigger_t t, int from, int to, int serial);
    op_trigger = t;
    op_from    = from;
    op_to      = to;
    op_serial  = serial;
    call(OP_TONES);
  endtask

  task automatic feed(trigger_t t, int serial);
    op_trigger = t;
    op_serial  = serial;
    call(OP_FEED);
  endtask

  task automatic check_registers(trigger_t t, int serial, bit next_error, bit skip_stf = 1'b0);
    op_trigger = t;
    op_serial  = serial;
    op_flag    = next_error;
    op_skip    = skip_stf;
    call(OP_CHECK);
  endtask

  task automatic finish(trigger_t t, int serial, bit next_error, bit skip_stf = 1'b0);
    op_trigger = t;
    op_serial  = serial;
    op_flag    = next_error;
    op_skip    = skip_stf;
    call(OP_FINISH);
  endtask

  task automatic run_plan(trigger_t plan [$]);
    op_plan = plan;
    call(OP_PLAN);
  endtask

  task automatic run_case(string name, int extra_errors = 0);
    trigger_t plan [$];
    load_case(name, plan);
    for (int i = 0; i < extra_errors; i++)
      plan.push_back(malformed(8'(8'hd0 + i)));
    run_plan(plan);
  endtask

  task automatic core_reset(int length);
    rst_n <= 1'b0;
    wait_core(length);
    rst_n <= 1'b1;
  endtask

  task automatic wait_trig_ready();
    int unsigned start;
    start = cycle;
    do begin
      @(core_tick);
      if (cycle - start > 4000)
        stop("trig_ready did not rise after reset");
    end while (!sampled_trig_ready);
  endtask

  task automatic ring_reset(int length);
    ring.reset(length);
    set_shadow_to_reset();
  endtask

  // Timeout report due exactly expected + TIMEOUT_AFTER_TAKE cycles after the
  // descriptor transfer.
  task automatic probe_timeout(logic [7:0] tag, int expected, int ru = 0);
    trigger_t t;
    int       serial;
    int       delay;

    t = timeout_probe(tag, ru);
    offer(t, serial);
    wait_reports(serial);
    if (aborted_of[serial])
      return;
    delay = first_offer_of[serial] - take_cycle_of[serial];
    if (delay != expected + TIMEOUT_AFTER_TAKE)
      fail($sformatf("timeout report offered %0d cycles after the descriptor, expected %0d",
                     delay, expected + TIMEOUT_AFTER_TAKE));
  endtask

  // No timeout may come within the window. The probe is then dropped by a core reset.
  task automatic probe_no_timeout(logic [7:0] tag, int window, int ru = 0);
    trigger_t t;
    int       serial;

    t = timeout_probe(tag, ru);
    offer(t, serial);
    wait_core(window);
    if (accepted_of[serial] != 0)
      fail($sformatf("timeout report within %0d cycles, with the default TIMEOUT in force", window));
    core_reset(6);
    wait_trig_ready();
  endtask

  // Probes leave status bits that the next detection's check would not expect.
  task automatic clear_status();
    ring.wait_cycles(SETTLE);
    ring.write_reg(REG_STATUS, 16'h000f);
    det_valid = 1'b0;
  endtask

  task automatic ring_traffic();
    traffic_done = 1'b0;
    while (traffic_on) begin
      ring.expect_reg(REG_ID, ID_VALUE, "(ring traffic)");
      ring.expect_reg(REG_STF_PMIN, shadow[2], "(ring traffic)");
      ring.write_reg(REG_IDLE_THR, shadow[3]);
      traffic_reads++;
    end
    traffic_done = 1'b1;
  endtask

  task automatic start_traffic();
    traffic_on    = 1'b1;
    traffic_reads = 0;
    fork
      ring_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (!traffic_done)
      ring.wait_cycles(1);
    if (traffic_reads == 0)
      fail("no ring access completed while the core was in reset");
  endtask

  task automatic first_trigger(input string name, output trigger_t t);
    trigger_t plan [$];
    load_case(name, plan);
    t = plan[0];
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    measure_detections = 1'b1;
    run_case("workload");
    if (detections_measured == 0)
      fail("no detection was measured");
    $display("FIGURE detect_cycles %0d", detect_max);
    if (detect_max > DETECT_LIMIT)
      fail($sformatf("detect_cycles %0d exceeds %0d", detect_max, DETECT_LIMIT));
  endtask

  task automatic test_units();
    tone_gaps        = 1'b1;
    garbage          = 1'b1;
    ring.random_fill = 1'b1;
    run_case("mix_26");
    run_case("centre_26");
    run_case("odd_counts");
  endtask

  task automatic test_wide();
    run_case("ru_484");
    run_case("ru_996");
    run_case("levels");
    run_case("level_edges");
  endtask

  // The other group is left unused with an RU that would itself be refused.
  task automatic edge_probe(int group, int ru, int count, logic [15:0] code,
                            inout logic [7:0] tag, output int serial);
    logic [63:0] word;
    trigger_t    t;

    if (group == 0)
      word = descriptor(ru, count, 85, 0, tag);
    else
      word = descriptor(85, 0, ru, count, tag);
    if (code == 16'd0)
      t = own_trigger(word, timeout_report(tag), KIND_TIMEOUT);
    else
      t = own_trigger(word, error_report(tag, code), KIND_ERROR);
    offer(t, serial);
    tag++;
  endtask

  // A valid descriptor with no samples or tones ends in a timeout report, so
  // TIMEOUT is cut short to keep each probe to about a hundred cycles.
  task automatic test_class_edges();
    int          first [6];
    int          last  [6];
    int          serial;
    logic [7:0]  tag;

    first = '{0, 37, 53, 61, 65, 67};
    last  = '{36, 52, 60, 64, 66, 67};
    write_setting(5, PROBE_TIMEOUT);
    ring.wait_cycles(SETTLE);
    tag = 8'h40;

    // each group alone
    for (int group = 0; group < 2; group++) begin
      for (int c = 0; c < 6; c++) begin
        edge_probe(group, first[c], last[c] - first[c] + 1, 16'd0, tag, serial);
        edge_probe(group, first[c], last[c] - first[c] + 2, 16'd2, tag, serial);
        edge_probe(group, last[c], 1, 16'd0, tag, serial);
        edge_probe(group, last[c], 2, 16'd2, tag, serial);
      end
      edge_probe(group, 68, 1, 16'd2, tag, serial);
      edge_probe(group, 127, 1, 16'd2, tag, serial);
    end

    // both groups, one class apart
    offer(own_trigger(descriptor(36, 1, 37, 1, 8'h90), timeout_report(8'h90), KIND_TIMEOUT), serial);
    offer(own_trigger(descriptor(60, 1, 0, 19, 8'h91), timeout_report(8'h91), KIND_TIMEOUT), serial);
    offer(own_trigger(descriptor(0, 1, 52, 2, 8'h92), error_report(8'h92, 16'd2), KIND_ERROR), serial);
    offer(own_trigger(descriptor(60, 2, 0, 1, 8'h93), error_report(8'h93, 16'd2), KIND_ERROR), serial);
    wait_reports(serial);

    write_setting(5, reset_value(5));
    clear_status();
  endtask

  // Samples on every antenna, then tones with the given antenna stopping after
  // count tones, then the input of the mode until a report or the deadline.
  // last_restart is the cycle of the last input that restarts the timeout.
  task automatic feed_short_of_tones(input trigger_t t, input int serial, input int mode,
                                     input int antenna, input int count, input int samples,
                                     output int last_restart);
    int           next  [ANTENNAS];
    int           limit [ANTENNAS];
    int           step;
    int           deadline;
    bit           tones_left;
    logic [255:0] row;

    wait_until_cycle(take_cycle_of[serial] + 8);
    last_restart = int'(cycle);

    // STF samples
    for (int n = 0; n < samples; n++) begin
      row = stim[t.stim_at + n % t.samples];
      for (int a = 0; a < ANTENNAS; a++)
        smp_data[a] <= row[32*a +: 28];
      smp_valid <= '1;
      @(core_tick);
      last_restart = int'(cycle);
      smp_valid <= '0;
      wait_core(3);
    end

    // tones, one antenna short
    for (int a = 0; a < ANTENNAS; a++) begin
      next[a]  = 0;
      limit[a] = a == antenna ? count : TONE_ROWS;
    end
    tones_left = mode != SHORT_NO_TONES;
    step       = 0;
    while (tones_left) begin
      tones_left = 1'b0;
      for (int a = 0; a < ANTENNAS; a++) begin
        if (next[a] < limit[a]) begin
          row = stim[t.stim_at + t.samples + next[a]];
          tone_data[a]  <= row[32*a +: 32];
          tone_valid[a] <= 1'b1;
          next[a]++;
        end else begin
          tone_valid[a] <= 1'b0;
        end
        if (next[a] < limit[a])
          tones_left = 1'b1;
      end
      if (mode == SHORT_SILENT) begin
        smp_data[antenna]  <= 28'(random32());
        smp_valid[antenna] <= step % 4 == 0;
      end
      @(core_tick);
      step++;
    end
    if (mode != SHORT_NO_TONES)
      last_restart = int'(cycle);

    // input that must not restart the count
    deadline = last_restart + timeout_cycles(t) + 64 + 200;
    step     = 0;
    while (accepted_of[serial] == 0 && !aborted_of[serial] && int'(cycle) < deadline) begin
      smp_valid  <= '0;
      tone_valid <= '0;
      for (int a = 0; a < ANTENNAS; a++) begin
        smp_data[a]  <= 28'(random32());
        tone_data[a] <= random32();
      end
      case (mode)
        SHORT_SAMPLES, SHORT_NO_TONES: smp_valid <= step % 4 == 0 ? '1 : '0;
        SHORT_EXTRA:                   tone_valid <= ~(ANTENNAS'(1) << antenna);
        default:                       smp_valid[antenna] <= step % 4 == 0;
      endcase
      @(core_tick);
      step++;
    end
    idle_feeds();
  endtask

  // A one-unit detection short of tones on one antenna, or on all of them,
  // while other input goes on. Each must end in one timeout report, timed from
  // the last input that restarts the count, and a normal detection follows.
  task automatic test_short_of_tones();
    trigger_t   plan [$];
    trigger_t   t;
    int         serial;
    int         antenna;
    int         count;
    int         samples;
    int         last;
    int         delay;
    int         expected;
    logic [7:0] tag;
    string      name [4];
    string      what;

    name = '{"samples after the tones", "tones past 1,992", "one antenna with samples only",
             "samples only"};
    load_case("short", plan);
    for (int mode = SHORT_SAMPLES; mode <= SHORT_NO_TONES; mode++) begin
      write_setting(5, PROBE_TIMEOUT);
      ring.wait_cycles(SETTLE);

      tag          = 8'(8'he0 + mode);
      t            = plan[0];
      t.descriptor = descriptor(0, 1, 0, 0, tag);
      t.reports    = 1;
      t.expect_at  = -1;
      t.own_report = timeout_report(tag);
      t.kind       = KIND_TIMEOUT;
      for (int r = 1; r <= 5; r++)
        t.settings[r] = shadow[r];
      antenna  = int'(random32() % ANTENNAS);
      count    = mode == SHORT_SILENT ? 0 : 500 + int'(random32() % 1001);
      samples  = mode == SHORT_NO_TONES ? SAMPLE_RESTARTS : 128;
      expected = timeout_cycles(t);
      case (mode)
        SHORT_NO_TONES: what = name[mode];
        SHORT_SILENT:   what = $sformatf("%s (antenna %0d)", name[mode], antenna);
        default:        what = $sformatf("%s (antenna %0d stops after %0d tones)", name[mode], antenna, count);
      endcase

      offer(t, serial);
      feed_short_of_tones(t, serial, mode, antenna, count, samples, last);
      if (accepted_of[serial] == 0) begin
        fail($sformatf("%s: no timeout report within %0d cycles of the last input that restarts the count",
                       what, int'(cycle) - last));
        core_reset(6);
        wait_trig_ready();
        clear_status();
      end else begin
        delay = first_offer_of[serial] - last;
        $display("%s: timeout report offered %0d cycles after the last restart", what, delay);
        if (delay != expected + TIMEOUT_AFTER_RESTART)
          fail($sformatf("%s: timeout report offered %0d cycles after the last input that restarts the count, expected %0d",
                         what, delay, expected + TIMEOUT_AFTER_RESTART));
        check_registers(t, serial, 1'b0);
      end

      run_plan(plan);
    end
  endtask

  task automatic test_errors();
    int          serial;
    logic [15:0] value;

    verify_clear = 1'b1;
    run_case("malformed");
    run_case("no_plateau", 2);
    run_case("few_tones");

    // error reports written while others are read, past a full FIFO
    rpt_percent = 40;
    rpt_mode    = READY_RANDOM;
    for (int i = 0; i < 12; i++)
      offer(malformed(8'(8'hb0 + i)), serial);
    wait_reports(serial);
    rpt_mode = READY_HIGH;
    ring.wait_cycles(SETTLE);
    ring.read_reg(REG_STATUS, value);
    if (value != {12'h000, ST_DESC_ERROR} && value != {12'h000, ST_DESC_ERROR | ST_DONE})
      fail($sformatf("STATUS %04h after a burst of malformed descriptors", value));
    ring.write_reg(REG_STATUS, 16'h000f);
    ring.expect_reg(REG_STATUS, 16'h0000, "(after clearing the burst)");

    test_class_edges();
    test_short_of_tones();
  endtask

  task automatic test_registers();
    logic [15:0] value;
    logic [7:0]  code;
    logic [7:0]  back [$];
    trigger_t    t;
    int          serial;

    // reset values
    ring.expect_reg(REG_ID, ID_VALUE);
    for (int r = 1; r <= 5; r++)
      ring.expect_reg(7'(r), reset_value(r), "(reset value)");
    ring.expect_reg(REG_STATUS, 16'h0000);
    ring.expect_reg(REG_STF_FOUND, 16'h0000);
    ring.expect_reg(REG_STF_ARRIVAL, 16'h0000);
    ring.expect_reg(REG_DET_COUNT, 16'h0000);

    // refused writes and unknown addresses
    ring.write_reg(REG_ID, 16'h1234, NACK);
    ring.write_reg(REG_STF_FOUND, 16'h00ff, NACK);
    ring.write_reg(REG_STF_ARRIVAL, 16'h0fff, NACK);
    ring.write_reg(REG_DET_COUNT, 16'h0007, NACK);
    ring.write_reg(7'h06, 16'h1111, NACK);
    ring.write_reg(7'h7f, 16'h2222, NACK);
    ring.expect_reg(REG_ID, ID_VALUE, "(after a refused write)");
    ring.expect_reg(REG_STF_FOUND, 16'h0000, "(after a refused write)");
    ring.expect_reg(REG_DET_COUNT, 16'h0000, "(after a refused write)");
    ring.access(1'b0, 7'h06, 16'h0000, value, code);
    if (code != NACK)
      fail($sformatf("read of unknown address 06 ended with %02h", code));
    ring.access(1'b0, 7'h14, 16'h0000, value, code);
    if (code != NACK)
      fail($sformatf("read of unknown address 14 ended with %02h", code));

    // unused bits read as zero
    for (int r = 1; r <= 5; r++) begin
      ring.write_reg(7'(r), 16'hffff);
      ring.expect_reg(7'(r), field_mask(r), "(all ones written)");
      ring.write_reg(7'(r), reset_value(r));
    end

    // frames for other nodes pass untouched
    ring.send({8'he5, 8'h02, 8'h7f, 8'h7f, 8'h03, 8'h81}, back);
    if (back[5] != 8'h81)
      fail($sformatf("end code of a frame for node 5 came back as %02h", back[5]));
    ring.send({8'hc1, 8'h00, 8'h00, 8'h00, 8'h00, 8'h81}, back);
    if (back[5] != 8'h81 || back[2] != 8'h00)
      fail("read frame for node 1 was changed");

    // broken frames are dropped
    ring.send({8'he0, 8'h02, 8'h11, 8'h22, 8'h81}, back);
    if (back[4] != 8'h81)
      fail($sformatf("early end code came back as %02h", back[4]));
    ring.send({8'he0, 8'h02, 8'h11, 8'h80, 8'h22, 8'h33, 8'h81}, back);
    if (back[6] != 8'h81)
      fail($sformatf("end code after an idle byte came back as %02h", back[6]));
    ring.expect_reg(REG_STF_PMIN, reset_value(2), "(after broken frames)");

    // STATUS clears only where a one is written
    t = malformed(8'h5e);
    offer(t, serial);
    wait_reports(serial);
    ring.wait_cycles(SETTLE);
    ring.read_reg(REG_STATUS, value);
    if (value[0] != 1'b1 || value[1] || value[3] || value[15:4] != 12'h000)
      fail($sformatf("STATUS %04h after a malformed descriptor", value));
    ring.write_reg(REG_STATUS, {12'h000, ST_TIMEOUT | ST_DONE | ST_STF_NONE});
    ring.expect_reg(REG_STATUS, {12'h000, ST_DESC_ERROR}, "(after clearing the other bits)");
    ring.write_reg(REG_STATUS, {12'h000, ST_DESC_ERROR});
    ring.expect_reg(REG_STATUS, 16'h0000, "(after clearing desc_error)");
  endtask

  // A TIMEOUT write during a detection must wait for the next descriptor.
  task automatic test_write_during_detection();
    trigger_t t;
    int       serial;

    first_trigger("short", t);
    ensure_config(t);
    offer(t, serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    feed_tones(t, 0, 600, serial);
    write_setting(5, PROBE_TIMEOUT);
    ring.wait_cycles(SETTLE);
    wait_core(200);
    feed_tones(t, 600, t.tones, serial);
    finish(t, serial, 1'b0);

    probe_timeout(8'h71, 16 * int'(PROBE_TIMEOUT));
    check_registers(timeout_probe(8'h71), current_serial, 1'b0);
    ensure_config(t);
  endtask

  task automatic watch_found();
    logic [15:0] value;
    logic [15:0] previous;

    watch_done = 1'b0;
    previous   = watch_first;
    while (watch_on) begin
      ring.read_reg(REG_STF_FOUND, value);
      watch_reads++;
      if (value != watch_first && value != 16'h0033 && value != 16'h00cc)
        fail($sformatf("STF_FOUND read as %04h while it changed between %04h, 0033 and 00cc",
                       value, watch_first));
      if (value != previous)
        watch_changes++;
      previous = value;
    end
    watch_done = 1'b1;
  endtask

  // STF_FOUND is read back to back while short detections move it between two
  // antenna sets. With stf_thr, stf_run and STF_PMIN at zero one sample finds a
  // plateau, and with no tones after the first the detection ends in a timeout.
  task automatic test_read_during_update();
    trigger_t    t;
    int          serial;
    logic [7:0]  mask;
    logic [7:0]  tag;

    write_setting(1, 16'h5000);
    write_setting(2, 16'h0000);
    write_setting(5, PROBE_TIMEOUT);
    ring.wait_cycles(SETTLE);
    ring.read_reg(REG_STF_FOUND, watch_first);
    watch_on      = 1'b1;
    watch_reads   = 0;
    watch_changes = 0;
    fork
      watch_found();
    join_none

    for (int i = 0; i < 64; i++) begin
      mask = i % 2 ? 8'hcc : 8'h33;
      tag  = 8'(8'ha0 + i);

      // spread the updates over the read frames
      wait_core((i * 13) % 80);
      t = own_trigger(descriptor(37, 1, 0, 0, tag), timeout_report(tag), KIND_TIMEOUT);
      offer(t, serial);

      wait_until_cycle(take_cycle_of[serial] + 8);
      for (int a = 0; a < ANTENNAS; a++)
        smp_data[a] <= 28'(32'h00100400 + a);
      smp_valid <= mask;
      @(core_tick);
      smp_valid <= '0;
      wait_core(3);
      tone_valid <= '1;
      @(core_tick);
      tone_valid <= '0;
      wait_reports(serial);
    end

    watch_on = 1'b0;
    while (!watch_done)
      ring.wait_cycles(1);
    $display("STF_FOUND read %0d times during updates, %0d changes seen", watch_reads, watch_changes);
    if (watch_changes < 32)
      fail($sformatf("only %0d changes of STF_FOUND seen over 64 updates", watch_changes));
    ring.wait_cycles(SETTLE);
    ring.expect_reg(REG_STF_FOUND, 16'h00cc, "(after the last update)");

    write_setting(1, reset_value(1));
    write_setting(2, reset_value(2));
    write_setting(5, reset_value(5));
    clear_status();
  endtask

  task automatic test_config();
    ring.random_fill = 1'b1;
    verify_clear     = 1'b1;
    test_registers();
    run_case("config");
    run_case("stf_edges");
    test_write_during_detection();
    test_read_during_update();
  endtask

  task automatic stall_script(int seed);
    int unsigned start;

    rpt_mode  = READY_MANUAL;
    rpt_ready <= 1'b1;
    while (accepted_total == 0)
      @(core_tick);
    rpt_ready <= 1'b0;
    wait_core(2500 + seed * 700);
    start = cycle;
    while (cycle - start < 1500) begin
      rpt_ready <= chance(20);
      @(core_tick);
    end
    rpt_ready <= 1'b0;
    wait_core(1800);
    rpt_percent = 10 + 20 * seed;
    rpt_mode    = READY_RANDOM;
  endtask

  task automatic test_stalls(int seed);
    strict_handoff = 1'b0;
    tone_gaps      = seed > 1;
    fork
      stall_script(seed);
    join_none
    run_case("mix_26");
    rpt_mode = READY_HIGH;
    run_case("short");
  endtask

  // Core reset alone, in the tone phase with the ring busy, in the passes,
  // before a first-cycle descriptor and around descriptor and report transfers.
  task automatic test_core_reset();
    trigger_t t;
    trigger_t plan [$];
    int       serial;
    int       taken;
    int       accepted;
    bit       was_taken;

    load_case("short", plan);
    t = plan[0];
    run_plan(plan);

    // reset in the tone phase while the ring is in use
    offer(t, serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    feed_tones(t, 0, 900, serial);
    start_traffic();
    fork
      core_reset(10);
      feed_tones(t, 900, 1300, serial);
    join
    if (!aborted_of[serial])
      fail("detection in progress was not dropped by the reset");
    wait_trig_ready();
    wait_core(200);
    stop_traffic();

    // Reset in the passes, then a descriptor in the first cycle after it. The
    // TIMEOUT written meanwhile must reach the working set before trig_ready.
    offer(t, serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    fork
      feed_tones(t, 0, t.tones, serial);
      write_setting(5, PROBE_TIMEOUT);
    join
    wait_core(150);
    core_reset(6);
    probe_timeout(8'h72, 16 * int'(PROBE_TIMEOUT));
    clear_status();

    // restore, then a real detection offered in the first cycle after release
    ensure_config(t);
    core_reset(6);
    offer(t, serial);
    feed(t, serial);
    finish(t, serial, 1'b0);

    // reset in each cycle around a descriptor transfer
    taken = 0;
    for (int d = -5; d <= 3; d++) begin
      wait_trig_ready();
      wait_core(2);
      fork
        begin
          wait_core(5 + d);
          core_reset(6);
        end
        begin
          wait_core(5);
          offer_into_reset(t, serial, was_taken);
          taken += was_taken;
        end
      join
      wait_trig_ready();
      wait_core(100);
    end
    $display("descriptor sweep: %0d of 9 descriptors taken before the reset acted", taken);

    // reset in each cycle around report transfers
    for (int d = -3; d <= 6; d++) begin
      wait_trig_ready();
      rpt_mode  = READY_MANUAL;
      rpt_ready <= 1'b0;
      for (int i = 0; i < 5; i++)
        offer(malformed(8'(8'h20 + 8 * (d + 3) + i)), serial);
      wait_core(30);
      accepted = accepted_total;
      fork
        begin
          wait_core(2);
          rpt_ready <= 1'b1;
        end
        begin
          wait_core(2 + d);
          core_reset(6);
        end
      join
      rpt_mode = READY_HIGH;
      wait_trig_ready();
      wait_core(50);
      $display("report sweep %0d: %0d reports taken before the reset acted", d, accepted_total - accepted);
    end

    // recovery
    clear_status();
    ensure_config(t);
    offer(t, serial);
    feed(t, serial);
    finish(t, serial, 1'b0);
  endtask

  // Ring reset alone, during a detection, before frames in the first cycles
  // after release and in each cycle of a frame.
  task automatic test_ring_reset();
    trigger_t t;
    trigger_t plan [$];
    int       serial;
    int       pause;
    int       delay;
    logic [7:0] back [$];

    // the working set keeps the short TIMEOUT through a ring reset
    first_trigger("short", t);
    t.reports   = 1;
    t.expect_at = -1;
    t.own_report = timeout_report(t.descriptor[39:32]);
    t.kind      = KIND_TIMEOUT;
    write_setting(5, PROBE_TIMEOUT);
    ring.wait_cycles(SETTLE);
    offer(t, serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    feed_tones(t, 0, 300, serial);
    fork
      ring_reset(6);
      feed_tones(t, 300, 1000, serial);
    join
    pause = int'(cycle);
    wait_reports(serial);
    delay = first_accept_of[serial] - pause;
    if (delay < 16 * int'(PROBE_TIMEOUT) - 16 || delay > 16 * int'(PROBE_TIMEOUT) + 48)
      fail($sformatf("timeout report %0d cycles after the tones stopped, the working set gave %0d",
                     delay, 16 * int'(PROBE_TIMEOUT)));
    check_registers(t, serial, 1'b0);

    // a ring reset in the passes of a detection with non-default thresholds
    load_case("config", plan);
    t = plan[0];
    ensure_config(t);
    offer(t, serial);
    feed(t, serial);
    wait_core(300);
    ring_reset(6);
    finish(t, serial, 1'b0, 1'b1);
    t = plan[1];
    ensure_config(t);
    offer(t, serial);
    feed(t, serial);
    finish(t, serial, 1'b0);

    // frames started in the first cycles after the release are lost
    ring.reset_then_send(6, {8'he0, 8'h60, 8'h01, 8'h7f, 8'h7f, 8'h03, 8'h81});
    set_shadow_to_reset();
    ring.wait_cycles(4);
    for (int r = 1; r <= 5; r++)
      ring.expect_reg(7'(r), reset_value(r), "(after a frame in the first cycle after ring reset)");
    ring.reset_then_send(6, {8'he0, 8'h03, 8'h09, 8'h0d, 8'h00, 8'h81});
    ring.wait_cycles(4);
    ring.expect_reg(REG_IDLE_THR, reset_value(3), "(write started in the first cycle after ring reset)");
    ring.reset_then_send(6, {8'h80, 8'h80, 8'he0, 8'h03, 8'h09, 8'h0d, 8'h00, 8'h81});
    ring.wait_cycles(4);
    ring.expect_reg(REG_IDLE_THR, reset_value(3), "(write started in the third cycle after ring reset)");
    write_setting(3, 16'h0155);
    ring.expect_reg(REG_IDLE_THR, 16'h0155, "(first proper write after ring reset)");
    write_setting(3, reset_value(3));

    // reset in each cycle of a write frame
    for (int d = 0; d <= 7; d++) begin
      ring.send({8'he0, 8'h03, 8'h00, 8'h1d, 8'h03, 8'h81}, back, d, 6);
      while (ring.reset_length > 0)
        ring.wait_cycles(1);
      set_shadow_to_reset();
      ring.wait_cycles(5);
      ring.expect_reg(REG_IDLE_THR, reset_value(3), $sformatf("(ring reset at byte %0d of a write)", d));
    end

    // the core still works
    load_case("short", plan);
    run_plan(plan);
  endtask

  // Both resets together, and each reset swept over a configuration transfer.
  task automatic test_reset_sweep();
    trigger_t t;
    trigger_t plan [$];
    int       serial;

    // both at their minimum length in the tone phase
    load_case("short", plan);
    t = plan[0];
    ensure_config(t);
    offer(t, serial);
    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    feed_tones(t, 0, 800, serial);
    fork
      core_reset(6);
      ring_reset(6);
      feed_tones(t, 800, 1200, serial);
    join
    if (!aborted_of[serial])
      fail("detection in progress was not dropped by the reset");
    wait_trig_ready();
    ring.wait_cycles(4);
    ring.expect_reg(REG_STATUS, 16'h0000, "(after both resets)");
    ring.expect_reg(REG_TIMEOUT, reset_value(5), "(after both resets)");
    run_plan(plan);

    // rst_n in each cycle of the transfer that follows trig_ready
    write_setting(5, PROBE_TIMEOUT);
    ring.wait_cycles(SETTLE);
    for (int d = 0; d < 64; d++) begin
      core_reset(6);
      wait_trig_ready();
      wait_until_cycle(ready_rise_cycle + d);
      core_reset(6);
      wait_trig_ready();
      probe_timeout(8'(d), 16 * int'(PROBE_TIMEOUT), d);
    end

    // ring_rst_n in each ring cycle after a configuration write
    for (int d = 0; d < 12; d++) begin
      write_setting(5, PROBE_TIMEOUT);
      ring.wait_cycles(d);
      ring_reset(6);
      ring.wait_cycles(SETTLE);
      ring.expect_reg(REG_TIMEOUT, reset_value(5), $sformatf("(ring reset %0d cycles after a write)", d));
      probe_no_timeout(8'(8'h80 + d), 300, 64 + d % 4);
    end

    clear_status();
    run_plan(plan);
  endtask

  // Both resets asserted in one instant at a random phase of the two clocks,
  // each released once its minimum length has been sampled. Returns at the
  // release of rst_n, while ring_rst_n may still be low.
  task automatic reset_both_now();
    real first_edge;
    real now;
    real phase;

    // Start between two clk edges and move off a ring_clk edge, so neither
    // reset races an edge that samples it.
    @(core_tick);
    #(0.01 + (period_ns - 0.15) * real'(random32() % 1000) / 1000.0);
    first_edge = RING_START_NS + RING_HALF_NS;
    now        = $realtime;
    phase      = now - first_edge - 2.0 * RING_HALF_NS * $floor((now - first_edge) / (2.0 * RING_HALF_NS));
    if (phase < 0.05 || phase > 2.0 * RING_HALF_NS - 0.05)
      #0.1;
    resets_asserted_at = $realtime;
    rst_n = 1'b0;
    fork
      ring.reset_now(6);
    join_none
    do
      @(core_tick);
    while (core_low < 6);
    rst_n <= 1'b1;
    set_shadow_to_reset();
  endtask

  // Random values away from the reset ones. IDLE_THR of 0x0200 or more makes
  // a weak station idle, and TIMEOUT stays below TONE_PAUSE.
  task automatic write_random_config();
    logic [15:0] value [1:5];

    value[1] = 16'(random32()) & field_mask(1);
    if (value[1] == reset_value(1))
      value[1] ^= 16'h0400;
    value[2] = 16'(random32());
    if (value[2] == reset_value(2))
      value[2] ^= 16'h0100;
    value[3] = 16'h0200 + 16'(random32() % 16'hfe00);
    value[4] = 16'(random32() % 256);
    if (value[4] == reset_value(4))
      value[4] ^= 16'h0001;
    value[5] = 16'(4 + random32() % 29);
    for (int r = 1; r <= 5; r++)
      write_setting(r, value[r]);
    ring.wait_cycles(SETTLE);
  endtask

  // The descriptor is offered before trig_ready can rise. The tones pause for
  // TONE_PAUSE cycles, so a TIMEOUT left from before the resets gives a
  // timeout report in place of the unit reports.
  task automatic check_first_detection(trigger_t t, int iteration);
    int          serial;
    int          split;
    int          released;
    int unsigned start;
    realtime     rise;

    released = int'(cycle);
    offer(t, serial);
    rise = ready_rise_time - period_ns;
    $display("both resets %0d: descriptor taken %0d cycles after rst_n rose", iteration, take_cycle_of[serial] - released);
    if (ring.reset_acted_at <= resets_asserted_at || ring.reset_acted_at >= rise)
      fail($sformatf("both resets %0d: trig_ready rose %0.1f ns after the resets were asserted, before the ring reset acted",
                     iteration, rise - resets_asserted_at));

    wait_until_cycle(take_cycle_of[serial] + 8);
    feed_samples(t);
    split = 100 + int'(random32() % 1700);
    feed_tones(t, 0, split, serial);
    wait_core(TONE_PAUSE);
    feed_tones(t, split, t.tones, serial);

    start = cycle;
    while (accepted_of[serial] < expected_of[serial] && !aborted_of[serial] && cycle - start < 6000)
      @(core_tick);
    if (accepted_of[serial] < expected_of[serial]) begin
      fail($sformatf("both resets %0d: %0d of %0d reports of the first detection", iteration,
                     accepted_of[serial], expected_of[serial]));
      core_reset(6);
      wait_trig_ready();
      clear_status();
    end else begin
      check_registers(t, serial, 1'b0);
    end
    for (int r = 1; r <= 5; r++)
      ring.expect_reg(7'(r), reset_value(r), $sformatf("(both resets %0d)", iteration));
  endtask

  // Both resets together at their minimum lengths, at power-up and from states
  // in mid-run: idle, in each phase of a detection and during a ring write.
  // The first detection after them must run on the reset values.
  task automatic test_both_resets();
    trigger_t    plan [$];
    trigger_t    running;
    trigger_t    first;
    trigger_t    cut;
    int          serial;
    int          state;
    int          register;
    logic [15:0] value;
    logic [7:0]  back [$];
    string       name [5];

    name = '{"idle", "in the samples", "in the tones", "in the passes", "during a ring write"};

    // power-up
    resets_asserted_at = 0.0;
    fork
      ring.reset_now(6);
    join_none
    do
      @(core_tick);
    while (core_low < 6);
    rst_n <= 1'b1;
    load_case("mix_26", plan);
    check_first_detection(plan[0], 0);

    load_case("config", plan);
    running = plan[0];
    first   = plan[1];
    for (int i = 1; i <= 22; i++) begin
      state = i % 5;

      // configuration before the resets
      if (state >= 1 && state <= 3) begin
        running.settings[5] = 16'(4 + random32() % 29);
        ensure_config(running);
      end else begin
        write_random_config();
      end

      case (state)
        0: wait_core(int'(random32() % 300));
        1: begin
          offer(running, serial);
          wait_until_cycle(take_cycle_of[serial] + 8);
          cut         = running;
          cut.samples = 1 + int'(random32() % (running.samples - 1));
          feed_samples(cut);
        end
        2: begin
          offer(running, serial);
          wait_until_cycle(take_cycle_of[serial] + 8);
          feed_samples(running);
          feed_tones(running, 0, 1 + int'(random32() % (TONE_ROWS - 1)), serial);
        end
        3: begin
          offer(running, serial);
          feed(running, serial);
          wait_core(int'(random32() % 600));
        end
        default: ;
      endcase
      $display("both resets %0d: asserted %s", i, name[state]);

      if (state == 4) begin
        register = 1 + int'(random32() % 5);
        value    = (reset_value(register) ^ 16'h0005) & field_mask(register);
        fork
          ring.send({8'he0, 8'(register), 8'(value[15:9]), 8'(value[8:2]), 8'(value[1:0]), 8'h81}, back);
          begin
            ring.wait_cycles(int'(random32() % 8));
            reset_both_now();
            check_first_detection(first, i);
          end
        join
      end else begin
        wait_core(int'(random32() % 4));
        reset_both_now();
        check_first_detection(first, i);
      end
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    int seed;

    errors              = 0;
    cycle               = 0;
    core_low            = 0;
    core_high           = 0;
    judge_core          = 1'b0;
    sampled_trig_ready  = 1'b0;
    ready_rise_cycle    = 0;
    ready_rise_time     = 0.0;
    next_serial         = 0;
    pending_serial      = -1;
    taken_count         = 0;
    current_serial      = -1;
    ready_since_take    = -1;
    accepted_total      = 0;
    held_valid          = 1'b0;
    held_data           = '0;
    valid_rise_cycle    = 0;
    last_trig_valid     = 1'b0;
    strict_handoff      = 1'b1;
    measure_detections  = 1'b0;
    detect_max          = 0;
    detections_measured = 0;
    rpt_mode            = READY_HIGH;
    rpt_percent         = 50;
    tone_gaps           = 1'b0;
    garbage             = 1'b0;
    verify_clear        = 1'b0;
    det_valid           = 1'b0;
    det_base            = '0;
    traffic_on          = 1'b0;
    traffic_done        = 1'b1;
    traffic_reads       = 0;
    resets_asserted_at  = 0.0;
    expect_queue        = {};
    expect_serial       = {};

    rst_n      = 1'b0;
    trig_valid = 1'b0;
    trig_data  = '0;
    rpt_ready  = 1'b1;
    smp_valid  = '0;
    tone_valid = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      smp_data[a]  = '0;
      tone_data[a] = '0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    set_shadow_to_reset();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets from the start. The both_resets test releases them itself.
    if (test_name != "both_resets") begin
      ring.wait_cycles(8);
      ring.release_reset();
      wait_core(4);
      rst_n <= 1'b1;
      wait_trig_ready();
      ring.wait_cycles(5);
    end

    case (test_name)
      "workload":    test_workload();
      "units":       test_units();
      "wide":        test_wide();
      "errors":      test_errors();
      "config":      test_config();
      "stalls":      test_stalls(seed);
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "both_resets": test_both_resets();
      default:       stop($sformatf("unknown test %s", test_name));
    endcase

    wait_core(100);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected reports never came", expect_queue.size()));
    if (pending_serial >= 0)
      fail("a descriptor is still offered");
    $display("test %s: %0d cycles, %0d reports, %0d errors", test_name, cycle, accepted_total, errors + ring.errors);
    if (errors + ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    wait_core(1);
    wait_core(2_000_000);
    stop("watchdog: run longer than 2,000,000 cycles");
  end

endmodule
