// ============================================================================
// top_seq.sv
// Detection control and pass sequencer
// ============================================================================

module top_seq
  import uora_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pin_rst_n,

  // Descriptor
  input  logic            taken,
  input  logic            decode_done,
  input  logic [3:0]      error_code,
  input  logic [6:0]      a_ru,
  input  logic [5:0]      a_count,
  input  logic [6:0]      b_ru,
  input  logic [6:0]      unit_total,
  input  logic [11:0]     timeout,
  output logic            open_next,

  // Antenna feeds
  input  logic [7:0]      first_tone,
  input  logic [7:0]      all_tones,
  input  logic [7:0]      tone_captured,
  input  logic [7:0]      sample_valid,
  output logic            start,

  // Corrections
  input  logic            stf_done,
  input  logic [1:0]      ready,
  input  logic [1:0]      busy,
  input  logic [1:0][1:0] passes,
  output logic [1:0]      assign_slot,

  // Reports
  input  logic            report_room_one,
  input  logic            report_room_two,
  input  logic            unit_written,
  output logic [1:0]      pair_reserve,
  output logic            error_wait,
  output logic            timeout_wait,
  output logic            error_write,
  output logic            timeout_write,
  output logic            done_event,

  // Centre command register
  output logic            cmd_valid,
  output logic [1:0]      cmd_kind,
  output logic [9:0]      cmd_tone,
  output logic            cmd_slot,
  output logic            cmd_unit_first,
  output logic            cmd_range_first,
  output logic            cmd_last
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_ERROR,
    S_ARM,
    S_STF,
    S_TONES,
    S_PAIR,
    S_RUN,
    S_DRAIN,
    S_TIMEOUT
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Antenna progress and tone timeout
  // --------------------------------------------------------------------------

  // The copies are cleared with the feed counters, so a flag left from the
  // previous detection is never seen after the arm command.
  logic        all_first_q;
  logic        all_tones_q;
  logic        any_first_q;
  logic        captured_q;
  logic        sampled_q;
  logic [11:0] sample_cycles;
  logic        sample_restart;
  logic [15:0] idle_count;
  logic        timed_out;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      all_first_q <= 1'b0;
      all_tones_q <= 1'b0;
      any_first_q <= 1'b0;
      captured_q  <= 1'b0;
      sampled_q   <= 1'b0;
    end else begin
      all_first_q <= &first_tone;
      all_tones_q <= &all_tones;
      any_first_q <= |first_tone;
      captured_q  <= |tone_captured;
      sampled_q   <= |sample_valid;
    end
  end

  // Only input that can still complete the detection restarts the count.
  // Samples stop counting at the first tone on any antenna, since an antenna
  // without tones holds the STF request, and after 4,095 cycles with samples.
  assign sample_restart = sampled_q && !any_first_q && sample_cycles != '1;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      sample_cycles <= '0;
    else if (sample_restart)
      sample_cycles <= sample_cycles + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || captured_q || sample_restart)
      idle_count <= '0;
    else if (idle_count != '1)
      idle_count <= idle_count + 16'd1;
  end

  assign timed_out = (state == S_STF || (state == S_TONES && !all_tones_q)) && idle_count >= {timeout, 4'd0};

  // --------------------------------------------------------------------------
  // Next pair
  // --------------------------------------------------------------------------

  logic [5:0] next_unit;
  logic [6:0] units_left;
  logic       lone_next;
  logic [1:0] need;
  logic       room;
  logic       more;
  logic [6:0] ru_a;
  logic [6:0] ru_b;

  // The group fields are arguments, so that an event-driven simulator
  // evaluates the assignments again when a descriptor loads them.
  function automatic logic [6:0] unit_ru(logic [5:0] unit, logic [5:0] first_count,
                                         logic [6:0] first_ru, logic [6:0] second_ru);
    if (unit < first_count)
      return first_ru + 7'(unit);
    return second_ru + 7'(unit - first_count);
  endfunction

  assign units_left = unit_total - 7'(next_unit);
  assign more       = units_left != '0;
  assign lone_next  = units_left == 7'd1;
  assign need       = lone_next ? 2'd1 : 2'd2;
  assign room       = lone_next ? report_room_one : report_room_two;
  assign ru_a       = unit_ru(next_unit, a_count, a_ru, b_ru);
  assign ru_b       = unit_ru(next_unit + 6'd1, a_count, a_ru, b_ru);

  logic [9:0] a_first0;
  logic [9:0] a_last0;
  logic [9:0] a_first1;
  logic [9:0] a_last1;
  logic       a_two;
  logic [9:0] b_first0;
  logic [9:0] b_last0;
  logic [9:0] b_first1;
  logic [9:0] b_last1;
  logic       b_two;

  top_ru_table u_table_a (
    .ru         (ru_a),
    .first0     (a_first0),
    .last0      (a_last0),
    .first1     (a_first1),
    .last1      (a_last1),
    .two_ranges (a_two)
  );

  top_ru_table u_table_b (
    .ru         (ru_b),
    .first0     (b_first0),
    .last0      (b_last0),
    .first1     (b_first1),
    .last1      (b_last1),
    .two_ranges (b_two)
  );

  // --------------------------------------------------------------------------
  // Slot ranges
  // --------------------------------------------------------------------------

  logic [1:0][9:0] range_first0;
  logic [1:0][9:0] range_last0;
  logic [1:0][9:0] range_first1;
  logic [1:0][9:0] range_final;
  logic [1:0]      range_two;
  logic            assign_now;

  always_ff @(posedge clk) begin
    if (assign_now) begin
      range_first0[0] <= a_first0;
      range_last0[0]  <= a_last0;
      range_first1[0] <= a_first1;
      range_final[0]  <= a_two ? a_last1 : a_last0;
      range_two[0]    <= a_two;
      range_first0[1] <= b_first0;
      range_last0[1]  <= b_last0;
      range_first1[1] <= b_first1;
      range_final[1]  <= b_two ? b_last1 : b_last0;
      range_two[1]    <= b_two;
    end
  end

  // --------------------------------------------------------------------------
  // Tone commands
  // --------------------------------------------------------------------------

  // Steps run A1 B1 A2 B2 A3 B3 for a pair and A1 A2 A3 for a lone unit.
  // The first command of a pass waits until the slot's correction has
  // entered the broadcast register, which inserts the bubbles.
  localparam logic [1:0] PACE_RELOAD = 2'(CYCLES_PER_TONE - 1);

  logic [2:0] step;
  logic       lone;
  logic       fresh;
  logic [9:0] tone;
  logic [1:0] pace;
  logic       slot;
  logic [1:0] pass;
  logic [2:0] last_step;
  logic       next_slot;
  logic       issue;
  logic       tone_last;
  logic       tone_range_first;
  logic [9:0] tone_after;
  logic       pair_end;

  assign slot             = lone ? 1'b0 : step[0];
  assign pass             = lone ? step[1:0] : step[2:1];
  assign last_step        = lone ? 3'(PASSES - 1) : 3'(2 * PASSES - 1);
  assign next_slot        = lone ? 1'b0 : !step[0];
  assign issue            = state == S_RUN && pace == '0 && (!fresh || ready[slot]);
  assign tone_last        = tone == range_final[slot];
  assign tone_range_first = tone == range_first0[slot] || (range_two[slot] && tone == range_first1[slot]);
  assign tone_after       = (range_two[slot] && tone == range_last0[slot]) ? range_first1[slot] : tone + 10'd1;
  assign pair_end         = issue && tone_last && step == last_step;
  assign assign_now       = more && room && (state == S_PAIR || (state == S_RUN && pair_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step  <= '0;
      lone  <= 1'b0;
      fresh <= 1'b1;
      pace  <= '0;
    end else begin
      if (issue)
        pace <= PACE_RELOAD;
      else if (pace != '0)
        pace <= pace - 2'd1;

      if (assign_now) begin
        step  <= '0;
        lone  <= lone_next;
        fresh <= 1'b1;
      end else if (issue && tone_last) begin
        step  <= step + 3'd1;
        fresh <= 1'b1;
      end else if (issue) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_now)
      tone <= a_first0;
    else if (issue && tone_last)
      tone <= range_first0[next_slot];
    else if (issue)
      tone <= tone_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      next_unit <= '0;
    else if (assign_now)
      next_unit <= next_unit + 6'(need);
  end

  assign assign_slot = assign_now ? {!lone_next, 1'b1} : 2'b00;

  // --------------------------------------------------------------------------
  // Reports written
  // --------------------------------------------------------------------------

  logic [5:0] written;
  logic [6:0] written_next;

  assign written_next = 7'(written) + 7'(unit_written);

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      written <= '0;
    else
      written <= written_next[5:0];
  end

  // --------------------------------------------------------------------------
  // Detection state
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:
        if (taken)
          state_next = S_DECODE;
      S_DECODE:
        if (decode_done && error_code != '0)
          state_next = S_ERROR;
        else if (decode_done)
          state_next = S_ARM;
      S_ERROR:
        if (report_room_one)
          state_next = S_IDLE;
      S_ARM:
        state_next = S_STF;
      S_STF:
        if (timed_out)
          state_next = S_TIMEOUT;
        else if (all_first_q)
          state_next = S_TONES;
      S_TONES:
        if (timed_out)
          state_next = S_TIMEOUT;
        else if (all_tones_q && stf_done)
          state_next = S_PAIR;
      S_PAIR:
        if (assign_now)
          state_next = S_RUN;
      S_RUN:
        if (pair_end && !more)
          state_next = S_DRAIN;
        else if (pair_end && !assign_now)
          state_next = S_PAIR;
      S_DRAIN:
        if (written_next == unit_total)
          state_next = S_IDLE;
      S_TIMEOUT:
        if (report_room_one)
          state_next = S_IDLE;
      default:
        state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= S_IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= state == S_DECODE && state_next == S_ARM;
  end

  // The idle state still holds in the cycle after a take, and taken keeps
  // a second descriptor out of that cycle.
  assign open_next     = (state == S_IDLE && !taken)
                      || (state == S_ERROR && report_room_one)
                      || (state == S_TIMEOUT && report_room_one)
                      || (state == S_DRAIN && written_next == unit_total);
  assign error_write   = state == S_ERROR && report_room_one;
  assign timeout_write = state == S_TIMEOUT && report_room_one;
  assign done_event    = state == S_DRAIN && written_next == unit_total;

  // The report FIFO adds its own one-entry reservation for an error or
  // timeout report, which it decides from the same room flag.
  assign pair_reserve = assign_now ? need : 2'd0;
  assign error_wait   = state == S_ERROR;
  assign timeout_wait = state == S_TIMEOUT;

  // --------------------------------------------------------------------------
  // Centre command register
  // --------------------------------------------------------------------------

  logic arm_issue;
  logic stf_issue;

  assign arm_issue = state == S_ARM;
  assign stf_issue = state == S_STF && !timed_out && all_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= issue || arm_issue || stf_issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_kind        <= CMD_TONE;
      cmd_tone        <= tone;
      cmd_slot        <= slot;
      cmd_unit_first  <= fresh;
      cmd_range_first <= tone_range_first;
      cmd_last        <= tone_last;
    end else if (arm_issue || stf_issue) begin
      cmd_kind        <= arm_issue ? CMD_ARM : CMD_STF_REQ;
      cmd_unit_first  <= 1'b0;
      cmd_range_first <= 1'b0;
      cmd_last        <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every tone command of a pass follows the slot's correction for that
  // pass into the broadcast register. The checks wait for rst_n at the pin
  // as well, since the synchronized reset starts from any value.
  always_ff @(posedge clk) begin
    if (pin_rst_n && rst_n && issue)
      assert (busy[slot] && passes[slot] == pass);
    if (pin_rst_n && rst_n && state == S_DECODE && decode_done && error_code == '0)
      assert (unit_total <= 7'(MAX_UNITS));
  end

endmodule
