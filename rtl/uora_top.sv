// ============================================================================
// uora_top.sv
// Imatra-UORA top level
// ============================================================================

module uora_top
  import uora_pkg::*;
#(
  parameter int RING_NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] ant0_smp_data,
  input  logic        ant0_smp_valid,
  input  logic [31:0] ant0_tone_data,
  input  logic        ant0_tone_valid,
  input  logic [27:0] ant1_smp_data,
  input  logic        ant1_smp_valid,
  input  logic [31:0] ant1_tone_data,
  input  logic        ant1_tone_valid,
  input  logic [27:0] ant2_smp_data,
  input  logic        ant2_smp_valid,
  input  logic [31:0] ant2_tone_data,
  input  logic        ant2_tone_valid,
  input  logic [27:0] ant3_smp_data,
  input  logic        ant3_smp_valid,
  input  logic [31:0] ant3_tone_data,
  input  logic        ant3_tone_valid,
  input  logic [27:0] ant4_smp_data,
  input  logic        ant4_smp_valid,
  input  logic [31:0] ant4_tone_data,
  input  logic        ant4_tone_valid,
  input  logic [27:0] ant5_smp_data,
  input  logic        ant5_smp_valid,
  input  logic [31:0] ant5_tone_data,
  input  logic        ant5_tone_valid,
  input  logic [27:0] ant6_smp_data,
  input  logic        ant6_smp_valid,
  input  logic [31:0] ant6_tone_data,
  input  logic        ant6_tone_valid,
  input  logic [27:0] ant7_smp_data,
  input  logic        ant7_smp_valid,
  input  logic [31:0] ant7_tone_data,
  input  logic        ant7_tone_valid,
  input  logic [63:0] trig_data,
  input  logic        trig_valid,
  output logic        trig_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_early_rst_n;
  logic ring_core_rst_n;
  logic ring_early_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_out   (core_rst_n),
    .rst_n_early (core_early_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .rst_n_out   (ring_core_rst_n),
    .rst_n_early (ring_early_rst_n)
  );

  // --------------------------------------------------------------------------
  // Antenna feeds
  // --------------------------------------------------------------------------

  logic [7:0][SAMPLE_WIDTH-1:0] port_smp_data;
  logic [7:0]                   port_smp_valid;
  logic [7:0][TONE_WIDTH-1:0]   port_tone_data;
  logic [7:0]                   port_tone_valid;
  logic [7:0][SAMPLE_WIDTH-1:0] feed_smp_data;
  logic [7:0]                   feed_smp_valid;
  logic [7:0][TONE_WIDTH-1:0]   feed_tone_data;
  logic [7:0]                   feed_tone_valid;
  logic [7:0]                   feed_first_tone;
  logic [7:0]                   feed_all_tones;
  logic [7:0]                   feed_captured;
  logic                         start;

  assign port_smp_data[0]   = ant0_smp_data;
  assign port_smp_data[1]   = ant1_smp_data;
  assign port_smp_data[2]   = ant2_smp_data;
  assign port_smp_data[3]   = ant3_smp_data;
  assign port_smp_data[4]   = ant4_smp_data;
  assign port_smp_data[5]   = ant5_smp_data;
  assign port_smp_data[6]   = ant6_smp_data;
  assign port_smp_data[7]   = ant7_smp_data;

  assign port_smp_valid[0]  = ant0_smp_valid;
  assign port_smp_valid[1]  = ant1_smp_valid;
  assign port_smp_valid[2]  = ant2_smp_valid;
  assign port_smp_valid[3]  = ant3_smp_valid;
  assign port_smp_valid[4]  = ant4_smp_valid;
  assign port_smp_valid[5]  = ant5_smp_valid;
  assign port_smp_valid[6]  = ant6_smp_valid;
  assign port_smp_valid[7]  = ant7_smp_valid;

  assign port_tone_data[0]  = ant0_tone_data;
  assign port_tone_data[1]  = ant1_tone_data;
  assign port_tone_data[2]  = ant2_tone_data;
  assign port_tone_data[3]  = ant3_tone_data;
  assign port_tone_data[4]  = ant4_tone_data;
  assign port_tone_data[5]  = ant5_tone_data;
  assign port_tone_data[6]  = ant6_tone_data;
  assign port_tone_data[7]  = ant7_tone_data;

  assign port_tone_valid[0] = ant0_tone_valid;
  assign port_tone_valid[1] = ant1_tone_valid;
  assign port_tone_valid[2] = ant2_tone_valid;
  assign port_tone_valid[3] = ant3_tone_valid;
  assign port_tone_valid[4] = ant4_tone_valid;
  assign port_tone_valid[5] = ant5_tone_valid;
  assign port_tone_valid[6] = ant6_tone_valid;
  assign port_tone_valid[7] = ant7_tone_valid;

  top_feed u_feed0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[0]),
    .smp_valid    (port_smp_valid[0]),
    .tone_data    (port_tone_data[0]),
    .tone_valid   (port_tone_valid[0]),
    .smp_data_q   (feed_smp_data[0]),
    .smp_valid_q  (feed_smp_valid[0]),
    .tone_data_q  (feed_tone_data[0]),
    .tone_valid_q (feed_tone_valid[0]),
    .first_tone   (feed_first_tone[0]),
    .all_tones    (feed_all_tones[0]),
    .captured     (feed_captured[0])
  );

  top_feed u_feed1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[1]),
    .smp_valid    (port_smp_valid[1]),
    .tone_data    (port_tone_data[1]),
    .tone_valid   (port_tone_valid[1]),
    .smp_data_q   (feed_smp_data[1]),
    .smp_valid_q  (feed_smp_valid[1]),
    .tone_data_q  (feed_tone_data[1]),
    .tone_valid_q (feed_tone_valid[1]),
    .first_tone   (feed_first_tone[1]),
    .all_tones    (feed_all_tones[1]),
    .captured     (feed_captured[1])
  );

  top_feed u_feed2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[2]),
    .smp_valid    (port_smp_valid[2]),
    .tone_data    (port_tone_data[2]),
    .tone_valid   (port_tone_valid[2]),
    .smp_data_q   (feed_smp_data[2]),
    .smp_valid_q  (feed_smp_valid[2]),
    .tone_data_q  (feed_tone_data[2]),
    .tone_valid_q (feed_tone_valid[2]),
    .first_tone   (feed_first_tone[2]),
    .all_tones    (feed_all_tones[2]),
    .captured     (feed_captured[2])
  );

  top_feed u_feed3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[3]),
    .smp_valid    (port_smp_valid[3]),
    .tone_data    (port_tone_data[3]),
    .tone_valid   (port_tone_valid[3]),
    .smp_data_q   (feed_smp_data[3]),
    .smp_valid_q  (feed_smp_valid[3]),
    .tone_data_q  (feed_tone_data[3]),
    .tone_valid_q (feed_tone_valid[3]),
    .first_tone   (feed_first_tone[3]),
    .all_tones    (feed_all_tones[3]),
    .captured     (feed_captured[3])
  );

  top_feed u_feed4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[4]),
    .smp_valid    (port_smp_valid[4]),
    .tone_data    (port_tone_data[4]),
    .tone_valid   (port_tone_valid[4]),
    .smp_data_q   (feed_smp_data[4]),
    .smp_valid_q  (feed_smp_valid[4]),
    .tone_data_q  (feed_tone_data[4]),
    .tone_valid_q (feed_tone_valid[4]),
    .first_tone   (feed_first_tone[4]),
    .all_tones    (feed_all_tones[4]),
    .captured     (feed_captured[4])
  );

  top_feed u_feed5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[5]),
    .smp_valid    (port_smp_valid[5]),
    .tone_data    (port_tone_data[5]),
    .tone_valid   (port_tone_valid[5]),
    .smp_data_q   (feed_smp_data[5]),
    .smp_valid_q  (feed_smp_valid[5]),
    .tone_data_q  (feed_tone_data[5]),
    .tone_valid_q (feed_tone_valid[5]),
    .first_tone   (feed_first_tone[5]),
    .all_tones    (feed_all_tones[5]),
    .captured     (feed_captured[5])
  );

  top_feed u_feed6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[6]),
    .smp_valid    (port_smp_valid[6]),
    .tone_data    (port_tone_data[6]),
    .tone_valid   (port_tone_valid[6]),
    .smp_data_q   (feed_smp_data[6]),
    .smp_valid_q  (feed_smp_valid[6]),
    .tone_data_q  (feed_tone_data[6]),
    .tone_valid_q (feed_tone_valid[6]),
    .first_tone   (feed_first_tone[6]),
    .all_tones    (feed_all_tones[6]),
    .captured     (feed_captured[6])
  );

  top_feed u_feed7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (start),
    .smp_data     (port_smp_data[7]),
    .smp_valid    (port_smp_valid[7]),
    .tone_data    (port_tone_data[7]),
    .tone_valid   (port_tone_valid[7]),
    .smp_data_q   (feed_smp_data[7]),
    .smp_valid_q  (feed_smp_valid[7]),
    .tone_data_q  (feed_tone_data[7]),
    .tone_valid_q (feed_tone_valid[7]),
    .first_tone   (feed_first_tone[7]),
    .all_tones    (feed_all_tones[7]),
    .captured     (feed_captured[7])
  );

  // --------------------------------------------------------------------------
  // Register ring and crossings
  // --------------------------------------------------------------------------

  logic [6:0]               reg_address;
  logic [15:0]              reg_read_data;
  logic                     reg_known;
  logic                     reg_writable;
  logic                     reg_write;
  logic [15:0]              reg_write_data;
  logic                     cfg_req;
  config_t                  cfg_hold;
  logic                     cfg_ack;
  config_t                  cfg_core;
  logic                     cfg_valid;
  logic                     status_req;
  logic [STATUS_EVENTS-1:0] status_events;
  logic                     status_stf;
  logic [7:0]               status_found;
  logic [11:0]              status_arrival;
  logic                     status_ack;
  logic [STATUS_EVENTS-1:0] core_events;
  logic                     stf_event;
  logic                     stf_none_event;
  logic [7:0]               stf_found;
  logic [11:0]              stf_arrival;
  logic                     error_write;
  logic                     timeout_write;
  logic                     done_event;

  top_ring #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .early_rst_n (ring_early_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .address     (reg_address),
    .read_data   (reg_read_data),
    .known       (reg_known),
    .writable    (reg_writable),
    .write       (reg_write),
    .write_data  (reg_write_data)
  );

  top_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .address        (reg_address),
    .read_data      (reg_read_data),
    .known          (reg_known),
    .writable       (reg_writable),
    .write          (reg_write),
    .write_data     (reg_write_data),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_events  (status_events),
    .status_stf     (status_stf),
    .status_found   (status_found),
    .status_arrival (status_arrival),
    .status_ack     (status_ack)
  );

  always_comb begin
    core_events                   = '0;
    core_events[EVENT_DESC_ERROR] = error_write;
    core_events[EVENT_TIMEOUT]    = timeout_write;
    core_events[EVENT_DONE]       = done_event;
    core_events[EVENT_STF_NONE]   = stf_none_event;
  end

  top_cross u_cross (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack        (cfg_ack),
    .cfg_core       (cfg_core),
    .cfg_valid      (cfg_valid),
    .events         (core_events),
    .stf_event      (stf_event),
    .stf_found      (stf_found),
    .stf_arrival    (stf_arrival),
    .status_req     (status_req),
    .status_events  (status_events),
    .status_stf     (status_stf),
    .status_found   (status_found),
    .status_arrival (status_arrival),
    .status_ack     (status_ack)
  );

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  logic        open_next;
  logic        taken;
  logic        decode_done;
  logic [3:0]  error_code;
  config_t     work_cfg;
  logic [7:0]  tag;
  logic [6:0]  a_ru;
  logic [5:0]  a_count;
  logic [6:0]  b_ru;
  logic [6:0]  unit_total;

  top_desc u_desc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (core_early_rst_n),
    .trig_data   (trig_data),
    .trig_valid  (trig_valid),
    .trig_ready  (trig_ready),
    .open_next   (open_next),
    .cfg_valid   (cfg_valid),
    .cfg_core    (cfg_core),
    .taken       (taken),
    .decode_done (decode_done),
    .error_code  (error_code),
    .work_cfg    (work_cfg),
    .tag         (tag),
    .a_ru        (a_ru),
    .a_count     (a_count),
    .b_ru        (b_ru),
    .unit_total  (unit_total)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic            stf_done;
  logic [1:0]      slot_ready;
  logic [1:0]      slot_busy;
  logic [1:0][1:0] slot_passes;
  logic [1:0]      assign_slot;
  logic            report_room_one;
  logic            report_room_two;
  logic            unit_report_valid;
  logic [63:0]     unit_report_data;
  logic [1:0]      pair_reserve;
  logic            error_wait;
  logic            timeout_wait;
  logic            cmd_valid;
  logic [1:0]      cmd_kind;
  logic [9:0]      cmd_tone;
  logic            cmd_slot;
  logic            cmd_unit_first;
  logic            cmd_range_first;
  logic            cmd_last;

  top_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pin_rst_n       (rst_n),
    .taken           (taken),
    .decode_done     (decode_done),
    .error_code      (error_code),
    .a_ru            (a_ru),
    .a_count         (a_count),
    .b_ru            (b_ru),
    .unit_total      (unit_total),
    .timeout         (work_cfg.timeout),
    .open_next       (open_next),
    .first_tone      (feed_first_tone),
    .all_tones       (feed_all_tones),
    .tone_captured   (feed_captured),
    .sample_valid    (feed_smp_valid),
    .start           (start),
    .stf_done        (stf_done),
    .ready           (slot_ready),
    .busy            (slot_busy),
    .passes          (slot_passes),
    .assign_slot     (assign_slot),
    .report_room_one (report_room_one),
    .report_room_two (report_room_two),
    .unit_written    (unit_report_valid),
    .pair_reserve    (pair_reserve),
    .error_wait      (error_wait),
    .timeout_wait    (timeout_wait),
    .error_write     (error_write),
    .timeout_write   (timeout_write),
    .done_event      (done_event),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_tone        (cmd_tone),
    .cmd_slot        (cmd_slot),
    .cmd_unit_first  (cmd_unit_first),
    .cmd_range_first (cmd_range_first),
    .cmd_last        (cmd_last)
  );

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  logic                  cor_valid;
  logic                  cor_slot;
  logic [15:0]           cor_timing;
  logic [15:0]           cor_freq;

  logic [7:0]            ant_rst_n;
  logic [3:0]            ant_cmd_valid;
  logic [3:0][1:0]       ant_cmd_kind;
  logic [3:0][9:0]       ant_cmd_tone;
  logic [3:0]            ant_cmd_slot;
  logic [3:0]            ant_cmd_unit_first;
  logic [3:0]            ant_cmd_range_first;
  logic [3:0]            ant_cmd_last;
  logic [3:0]            ant_cor_valid;
  logic [3:0]            ant_cor_slot;
  logic [3:0][15:0]      ant_cor_timing;
  logic [3:0][15:0]      ant_cor_freq;
  logic [3:0][3:0]       ant_cfg_stf_thr;
  logic [3:0][5:0]       ant_cfg_stf_run;
  logic [3:0][15:0]      ant_cfg_stf_pmin;
  logic [7:0]            ant_sum_valid;
  logic [7:0][1:0]       ant_sum_beat;
  logic [7:0]            ant_sum_slot;
  logic [7:0][127:0]     ant_sum_data;

  logic [3:0]            col_valid;
  logic [3:0][1:0]       col_beat;
  logic [3:0]            col_slot;
  logic [3:0][3:0][33:0] col_lanes;
  logic [3:0][1:0]       col_found;
  logic [3:0]            col_any;
  logic [3:0][11:0]      col_arrival;

  top_column u_column0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pin_rst_n           (rst_n),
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
    .cfg_stf_thr         (work_cfg.stf_thr),
    .cfg_stf_run         (work_cfg.stf_run),
    .cfg_stf_pmin        (work_cfg.stf_pmin),
    .ant_rst_n           (ant_rst_n[1:0]),
    .ant_cmd_valid       (ant_cmd_valid[0]),
    .ant_cmd_kind        (ant_cmd_kind[0]),
    .ant_cmd_tone        (ant_cmd_tone[0]),
    .ant_cmd_slot        (ant_cmd_slot[0]),
    .ant_cmd_unit_first  (ant_cmd_unit_first[0]),
    .ant_cmd_range_first (ant_cmd_range_first[0]),
    .ant_cmd_last        (ant_cmd_last[0]),
    .ant_cor_valid       (ant_cor_valid[0]),
    .ant_cor_slot        (ant_cor_slot[0]),
    .ant_cor_timing      (ant_cor_timing[0]),
    .ant_cor_freq        (ant_cor_freq[0]),
    .ant_cfg_stf_thr     (ant_cfg_stf_thr[0]),
    .ant_cfg_stf_run     (ant_cfg_stf_run[0]),
    .ant_cfg_stf_pmin    (ant_cfg_stf_pmin[0]),
    .north_sum_valid     (ant_sum_valid[0]),
    .north_sum_beat      (ant_sum_beat[0]),
    .north_sum_slot      (ant_sum_slot[0]),
    .north_sum_data      (ant_sum_data[0]),
    .south_sum_valid     (ant_sum_valid[1]),
    .south_sum_beat      (ant_sum_beat[1]),
    .south_sum_slot      (ant_sum_slot[1]),
    .south_sum_data      (ant_sum_data[1]),
    .sum_valid           (col_valid[0]),
    .sum_beat            (col_beat[0]),
    .sum_slot            (col_slot[0]),
    .sum_lanes           (col_lanes[0]),
    .sum_found           (col_found[0]),
    .sum_any             (col_any[0]),
    .sum_arrival         (col_arrival[0])
  );

  top_column u_column1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pin_rst_n           (rst_n),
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
    .cfg_stf_thr         (work_cfg.stf_thr),
    .cfg_stf_run         (work_cfg.stf_run),
    .cfg_stf_pmin        (work_cfg.stf_pmin),
    .ant_rst_n           (ant_rst_n[3:2]),
    .ant_cmd_valid       (ant_cmd_valid[1]),
    .ant_cmd_kind        (ant_cmd_kind[1]),
    .ant_cmd_tone        (ant_cmd_tone[1]),
    .ant_cmd_slot        (ant_cmd_slot[1]),
    .ant_cmd_unit_first  (ant_cmd_unit_first[1]),
    .ant_cmd_range_first (ant_cmd_range_first[1]),
    .ant_cmd_last        (ant_cmd_last[1]),
    .ant_cor_valid       (ant_cor_valid[1]),
    .ant_cor_slot        (ant_cor_slot[1]),
    .ant_cor_timing      (ant_cor_timing[1]),
    .ant_cor_freq        (ant_cor_freq[1]),
    .ant_cfg_stf_thr     (ant_cfg_stf_thr[1]),
    .ant_cfg_stf_run     (ant_cfg_stf_run[1]),
    .ant_cfg_stf_pmin    (ant_cfg_stf_pmin[1]),
    .north_sum_valid     (ant_sum_valid[2]),
    .north_sum_beat      (ant_sum_beat[2]),
    .north_sum_slot      (ant_sum_slot[2]),
    .north_sum_data      (ant_sum_data[2]),
    .south_sum_valid     (ant_sum_valid[3]),
    .south_sum_beat      (ant_sum_beat[3]),
    .south_sum_slot      (ant_sum_slot[3]),
    .south_sum_data      (ant_sum_data[3]),
    .sum_valid           (col_valid[1]),
    .sum_beat            (col_beat[1]),
    .sum_slot            (col_slot[1]),
    .sum_lanes           (col_lanes[1]),
    .sum_found           (col_found[1]),
    .sum_any             (col_any[1]),
    .sum_arrival         (col_arrival[1])
  );

  top_column u_column2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pin_rst_n           (rst_n),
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
    .cfg_stf_thr         (work_cfg.stf_thr),
    .cfg_stf_run         (work_cfg.stf_run),
    .cfg_stf_pmin        (work_cfg.stf_pmin),
    .ant_rst_n           (ant_rst_n[5:4]),
    .ant_cmd_valid       (ant_cmd_valid[2]),
    .ant_cmd_kind        (ant_cmd_kind[2]),
    .ant_cmd_tone        (ant_cmd_tone[2]),
    .ant_cmd_slot        (ant_cmd_slot[2]),
    .ant_cmd_unit_first  (ant_cmd_unit_first[2]),
    .ant_cmd_range_first (ant_cmd_range_first[2]),
    .ant_cmd_last        (ant_cmd_last[2]),
    .ant_cor_valid       (ant_cor_valid[2]),
    .ant_cor_slot        (ant_cor_slot[2]),
    .ant_cor_timing      (ant_cor_timing[2]),
    .ant_cor_freq        (ant_cor_freq[2]),
    .ant_cfg_stf_thr     (ant_cfg_stf_thr[2]),
    .ant_cfg_stf_run     (ant_cfg_stf_run[2]),
    .ant_cfg_stf_pmin    (ant_cfg_stf_pmin[2]),
    .north_sum_valid     (ant_sum_valid[4]),
    .north_sum_beat      (ant_sum_beat[4]),
    .north_sum_slot      (ant_sum_slot[4]),
    .north_sum_data      (ant_sum_data[4]),
    .south_sum_valid     (ant_sum_valid[5]),
    .south_sum_beat      (ant_sum_beat[5]),
    .south_sum_slot      (ant_sum_slot[5]),
    .south_sum_data      (ant_sum_data[5]),
    .sum_valid           (col_valid[2]),
    .sum_beat            (col_beat[2]),
    .sum_slot            (col_slot[2]),
    .sum_lanes           (col_lanes[2]),
    .sum_found           (col_found[2]),
    .sum_any             (col_any[2]),
    .sum_arrival         (col_arrival[2])
  );

  top_column u_column3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pin_rst_n           (rst_n),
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
    .cfg_stf_thr         (work_cfg.stf_thr),
    .cfg_stf_run         (work_cfg.stf_run),
    .cfg_stf_pmin        (work_cfg.stf_pmin),
    .ant_rst_n           (ant_rst_n[7:6]),
    .ant_cmd_valid       (ant_cmd_valid[3]),
    .ant_cmd_kind        (ant_cmd_kind[3]),
    .ant_cmd_tone        (ant_cmd_tone[3]),
    .ant_cmd_slot        (ant_cmd_slot[3]),
    .ant_cmd_unit_first  (ant_cmd_unit_first[3]),
    .ant_cmd_range_first (ant_cmd_range_first[3]),
    .ant_cmd_last        (ant_cmd_last[3]),
    .ant_cor_valid       (ant_cor_valid[3]),
    .ant_cor_slot        (ant_cor_slot[3]),
    .ant_cor_timing      (ant_cor_timing[3]),
    .ant_cor_freq        (ant_cor_freq[3]),
    .ant_cfg_stf_thr     (ant_cfg_stf_thr[3]),
    .ant_cfg_stf_run     (ant_cfg_stf_run[3]),
    .ant_cfg_stf_pmin    (ant_cfg_stf_pmin[3]),
    .north_sum_valid     (ant_sum_valid[6]),
    .north_sum_beat      (ant_sum_beat[6]),
    .north_sum_slot      (ant_sum_slot[6]),
    .north_sum_data      (ant_sum_data[6]),
    .south_sum_valid     (ant_sum_valid[7]),
    .south_sum_beat      (ant_sum_beat[7]),
    .south_sum_slot      (ant_sum_slot[7]),
    .south_sum_data      (ant_sum_data[7]),
    .sum_valid           (col_valid[3]),
    .sum_beat            (col_beat[3]),
    .sum_slot            (col_slot[3]),
    .sum_lanes           (col_lanes[3]),
    .sum_found           (col_found[3]),
    .sum_any             (col_any[3]),
    .sum_arrival         (col_arrival[3])
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // Antenna p sits in column p / 2, the even ones in the north row. Chains
  // 6p to 6p + 5 belong to u_antp.

  uora_ant u_ant0 (
    .clk             (clk),
    .rst_n           (ant_rst_n[0]),
    .smp_data        (feed_smp_data[0]),
    .smp_valid       (feed_smp_valid[0]),
    .tone_data       (feed_tone_data[0]),
    .tone_valid      (feed_tone_valid[0]),
    .cmd_valid       (ant_cmd_valid[0]),
    .cmd_kind        (ant_cmd_kind[0]),
    .cmd_tone        (ant_cmd_tone[0]),
    .cmd_slot        (ant_cmd_slot[0]),
    .cmd_unit_first  (ant_cmd_unit_first[0]),
    .cmd_range_first (ant_cmd_range_first[0]),
    .cmd_last        (ant_cmd_last[0]),
    .cor_valid       (ant_cor_valid[0]),
    .cor_slot        (ant_cor_slot[0]),
    .cor_timing      (ant_cor_timing[0]),
    .cor_freq        (ant_cor_freq[0]),
    .cfg_stf_thr     (ant_cfg_stf_thr[0]),
    .cfg_stf_run     (ant_cfg_stf_run[0]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[0]),
    .sum_valid       (ant_sum_valid[0]),
    .sum_beat        (ant_sum_beat[0]),
    .sum_slot        (ant_sum_slot[0]),
    .sum_data        (ant_sum_data[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0])
  );

  uora_ant u_ant1 (
    .clk             (clk),
    .rst_n           (ant_rst_n[1]),
    .smp_data        (feed_smp_data[1]),
    .smp_valid       (feed_smp_valid[1]),
    .tone_data       (feed_tone_data[1]),
    .tone_valid      (feed_tone_valid[1]),
    .cmd_valid       (ant_cmd_valid[0]),
    .cmd_kind        (ant_cmd_kind[0]),
    .cmd_tone        (ant_cmd_tone[0]),
    .cmd_slot        (ant_cmd_slot[0]),
    .cmd_unit_first  (ant_cmd_unit_first[0]),
    .cmd_range_first (ant_cmd_range_first[0]),
    .cmd_last        (ant_cmd_last[0]),
    .cor_valid       (ant_cor_valid[0]),
    .cor_slot        (ant_cor_slot[0]),
    .cor_timing      (ant_cor_timing[0]),
    .cor_freq        (ant_cor_freq[0]),
    .cfg_stf_thr     (ant_cfg_stf_thr[0]),
    .cfg_stf_run     (ant_cfg_stf_run[0]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[0]),
    .sum_valid       (ant_sum_valid[1]),
    .sum_beat        (ant_sum_beat[1]),
    .sum_slot        (ant_sum_slot[1]),
    .sum_data        (ant_sum_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6])
  );

  uora_ant u_ant2 (
    .clk             (clk),
    .rst_n           (ant_rst_n[2]),
    .smp_data        (feed_smp_data[2]),
    .smp_valid       (feed_smp_valid[2]),
    .tone_data       (feed_tone_data[2]),
    .tone_valid      (feed_tone_valid[2]),
    .cmd_valid       (ant_cmd_valid[1]),
    .cmd_kind        (ant_cmd_kind[1]),
    .cmd_tone        (ant_cmd_tone[1]),
    .cmd_slot        (ant_cmd_slot[1]),
    .cmd_unit_first  (ant_cmd_unit_first[1]),
    .cmd_range_first (ant_cmd_range_first[1]),
    .cmd_last        (ant_cmd_last[1]),
    .cor_valid       (ant_cor_valid[1]),
    .cor_slot        (ant_cor_slot[1]),
    .cor_timing      (ant_cor_timing[1]),
    .cor_freq        (ant_cor_freq[1]),
    .cfg_stf_thr     (ant_cfg_stf_thr[1]),
    .cfg_stf_run     (ant_cfg_stf_run[1]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[1]),
    .sum_valid       (ant_sum_valid[2]),
    .sum_beat        (ant_sum_beat[2]),
    .sum_slot        (ant_sum_slot[2]),
    .sum_data        (ant_sum_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12])
  );

  uora_ant u_ant3 (
    .clk             (clk),
    .rst_n           (ant_rst_n[3]),
    .smp_data        (feed_smp_data[3]),
    .smp_valid       (feed_smp_valid[3]),
    .tone_data       (feed_tone_data[3]),
    .tone_valid      (feed_tone_valid[3]),
    .cmd_valid       (ant_cmd_valid[1]),
    .cmd_kind        (ant_cmd_kind[1]),
    .cmd_tone        (ant_cmd_tone[1]),
    .cmd_slot        (ant_cmd_slot[1]),
    .cmd_unit_first  (ant_cmd_unit_first[1]),
    .cmd_range_first (ant_cmd_range_first[1]),
    .cmd_last        (ant_cmd_last[1]),
    .cor_valid       (ant_cor_valid[1]),
    .cor_slot        (ant_cor_slot[1]),
    .cor_timing      (ant_cor_timing[1]),
    .cor_freq        (ant_cor_freq[1]),
    .cfg_stf_thr     (ant_cfg_stf_thr[1]),
    .cfg_stf_run     (ant_cfg_stf_run[1]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[1]),
    .sum_valid       (ant_sum_valid[3]),
    .sum_beat        (ant_sum_beat[3]),
    .sum_slot        (ant_sum_slot[3]),
    .sum_data        (ant_sum_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18])
  );

  uora_ant u_ant4 (
    .clk             (clk),
    .rst_n           (ant_rst_n[4]),
    .smp_data        (feed_smp_data[4]),
    .smp_valid       (feed_smp_valid[4]),
    .tone_data       (feed_tone_data[4]),
    .tone_valid      (feed_tone_valid[4]),
    .cmd_valid       (ant_cmd_valid[2]),
    .cmd_kind        (ant_cmd_kind[2]),
    .cmd_tone        (ant_cmd_tone[2]),
    .cmd_slot        (ant_cmd_slot[2]),
    .cmd_unit_first  (ant_cmd_unit_first[2]),
    .cmd_range_first (ant_cmd_range_first[2]),
    .cmd_last        (ant_cmd_last[2]),
    .cor_valid       (ant_cor_valid[2]),
    .cor_slot        (ant_cor_slot[2]),
    .cor_timing      (ant_cor_timing[2]),
    .cor_freq        (ant_cor_freq[2]),
    .cfg_stf_thr     (ant_cfg_stf_thr[2]),
    .cfg_stf_run     (ant_cfg_stf_run[2]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[2]),
    .sum_valid       (ant_sum_valid[4]),
    .sum_beat        (ant_sum_beat[4]),
    .sum_slot        (ant_sum_slot[4]),
    .sum_data        (ant_sum_data[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:24]),
    .scan_out        (scan_out[29:24])
  );

  uora_ant u_ant5 (
    .clk             (clk),
    .rst_n           (ant_rst_n[5]),
    .smp_data        (feed_smp_data[5]),
    .smp_valid       (feed_smp_valid[5]),
    .tone_data       (feed_tone_data[5]),
    .tone_valid      (feed_tone_valid[5]),
    .cmd_valid       (ant_cmd_valid[2]),
    .cmd_kind        (ant_cmd_kind[2]),
    .cmd_tone        (ant_cmd_tone[2]),
    .cmd_slot        (ant_cmd_slot[2]),
    .cmd_unit_first  (ant_cmd_unit_first[2]),
    .cmd_range_first (ant_cmd_range_first[2]),
    .cmd_last        (ant_cmd_last[2]),
    .cor_valid       (ant_cor_valid[2]),
    .cor_slot        (ant_cor_slot[2]),
    .cor_timing      (ant_cor_timing[2]),
    .cor_freq        (ant_cor_freq[2]),
    .cfg_stf_thr     (ant_cfg_stf_thr[2]),
    .cfg_stf_run     (ant_cfg_stf_run[2]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[2]),
    .sum_valid       (ant_sum_valid[5]),
    .sum_beat        (ant_sum_beat[5]),
    .sum_slot        (ant_sum_slot[5]),
    .sum_data        (ant_sum_data[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[35:30]),
    .scan_out        (scan_out[35:30])
  );

  uora_ant u_ant6 (
    .clk             (clk),
    .rst_n           (ant_rst_n[6]),
    .smp_data        (feed_smp_data[6]),
    .smp_valid       (feed_smp_valid[6]),
    .tone_data       (feed_tone_data[6]),
    .tone_valid      (feed_tone_valid[6]),
    .cmd_valid       (ant_cmd_valid[3]),
    .cmd_kind        (ant_cmd_kind[3]),
    .cmd_tone        (ant_cmd_tone[3]),
    .cmd_slot        (ant_cmd_slot[3]),
    .cmd_unit_first  (ant_cmd_unit_first[3]),
    .cmd_range_first (ant_cmd_range_first[3]),
    .cmd_last        (ant_cmd_last[3]),
    .cor_valid       (ant_cor_valid[3]),
    .cor_slot        (ant_cor_slot[3]),
    .cor_timing      (ant_cor_timing[3]),
    .cor_freq        (ant_cor_freq[3]),
    .cfg_stf_thr     (ant_cfg_stf_thr[3]),
    .cfg_stf_run     (ant_cfg_stf_run[3]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[3]),
    .sum_valid       (ant_sum_valid[6]),
    .sum_beat        (ant_sum_beat[6]),
    .sum_slot        (ant_sum_slot[6]),
    .sum_data        (ant_sum_data[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[41:36]),
    .scan_out        (scan_out[41:36])
  );

  uora_ant u_ant7 (
    .clk             (clk),
    .rst_n           (ant_rst_n[7]),
    .smp_data        (feed_smp_data[7]),
    .smp_valid       (feed_smp_valid[7]),
    .tone_data       (feed_tone_data[7]),
    .tone_valid      (feed_tone_valid[7]),
    .cmd_valid       (ant_cmd_valid[3]),
    .cmd_kind        (ant_cmd_kind[3]),
    .cmd_tone        (ant_cmd_tone[3]),
    .cmd_slot        (ant_cmd_slot[3]),
    .cmd_unit_first  (ant_cmd_unit_first[3]),
    .cmd_range_first (ant_cmd_range_first[3]),
    .cmd_last        (ant_cmd_last[3]),
    .cor_valid       (ant_cor_valid[3]),
    .cor_slot        (ant_cor_slot[3]),
    .cor_timing      (ant_cor_timing[3]),
    .cor_freq        (ant_cor_freq[3]),
    .cfg_stf_thr     (ant_cfg_stf_thr[3]),
    .cfg_stf_run     (ant_cfg_stf_run[3]),
    .cfg_stf_pmin    (ant_cfg_stf_pmin[3]),
    .sum_valid       (ant_sum_valid[7]),
    .sum_beat        (ant_sum_beat[7]),
    .sum_slot        (ant_sum_slot[7]),
    .sum_data        (ant_sum_data[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:42]),
    .scan_out        (scan_out[47:42])
  );

  // Top chains are stitched after synthesis.
  assign scan_out[53:48] = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in[53:48];

  // --------------------------------------------------------------------------
  // Combine and angles
  // --------------------------------------------------------------------------

  logic        fin_valid;
  logic [1:0]  fin_beat;
  logic        fin_slot;
  logic [34:0] fin_dx;
  logic [34:0] fin_dy;
  logic [34:0] fin_sx;
  logic [34:0] fin_sy;
  logic [7:0]  fin_found;
  logic        fin_any;
  logic [11:0] fin_arrival;
  logic        angle_valid;
  logic [1:0]  angle_beat;
  logic        angle_slot;
  logic [15:0] angle_d;
  logic [15:0] angle_s;
  logic [22:0] magnitude_s;
  logic [3:0]  magnitude_shift;

  top_combine u_combine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pin_rst_n   (rst_n),
    .col_valid   (col_valid),
    .col_beat    (col_beat),
    .col_slot    (col_slot),
    .col_lanes   (col_lanes),
    .col_found   (col_found),
    .col_any     (col_any),
    .col_arrival (col_arrival),
    .fin_valid   (fin_valid),
    .fin_beat    (fin_beat),
    .fin_slot    (fin_slot),
    .fin_dx      (fin_dx),
    .fin_dy      (fin_dy),
    .fin_sx      (fin_sx),
    .fin_sy      (fin_sy),
    .fin_found   (fin_found),
    .fin_any     (fin_any),
    .fin_arrival (fin_arrival)
  );

  top_angle u_angle (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fin_valid       (fin_valid),
    .fin_beat        (fin_beat),
    .fin_slot        (fin_slot),
    .fin_dx          (fin_dx),
    .fin_dy          (fin_dy),
    .fin_sx          (fin_sx),
    .fin_sy          (fin_sy),
    .angle_valid     (angle_valid),
    .angle_beat      (angle_beat),
    .angle_slot      (angle_slot),
    .angle_d         (angle_d),
    .angle_s         (angle_s),
    .magnitude_s     (magnitude_s),
    .magnitude_shift (magnitude_shift)
  );

  // --------------------------------------------------------------------------
  // Corrections, classification and reports
  // --------------------------------------------------------------------------

  logic        final_valid;
  logic [15:0] final_timing;
  logic [15:0] final_freq;

  top_correct u_correct (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .fscale         (work_cfg.fscale),
    .assign_slot    (assign_slot),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_slot       (cmd_slot),
    .cmd_unit_first (cmd_unit_first),
    .ready          (slot_ready),
    .busy           (slot_busy),
    .passes         (slot_passes),
    .stf_done       (stf_done),
    .fin_valid      (fin_valid),
    .fin_beat       (fin_beat),
    .fin_found      (fin_found),
    .fin_any        (fin_any),
    .fin_arrival    (fin_arrival),
    .angle_valid    (angle_valid),
    .angle_beat     (angle_beat),
    .angle_slot     (angle_slot),
    .angle_d        (angle_d),
    .angle_s        (angle_s),
    .cor_valid      (cor_valid),
    .cor_slot       (cor_slot),
    .cor_timing     (cor_timing),
    .cor_freq       (cor_freq),
    .final_valid    (final_valid),
    .final_timing   (final_timing),
    .final_freq     (final_freq),
    .stf_event      (stf_event),
    .stf_none_event (stf_none_event),
    .stf_found      (stf_found),
    .stf_arrival    (stf_arrival)
  );

  top_class u_class (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (start),
    .tag             (tag),
    .a_ru            (a_ru),
    .a_count         (a_count),
    .b_ru            (b_ru),
    .idle_thr        (work_cfg.idle_thr),
    .single_thr      (work_cfg.single_thr),
    .fin_valid       (fin_valid),
    .fin_beat        (fin_beat),
    .fin_power       (fin_dx),
    .angle_valid     (angle_valid),
    .angle_beat      (angle_beat),
    .magnitude_s     (magnitude_s),
    .magnitude_shift (magnitude_shift),
    .final_valid     (final_valid),
    .final_timing    (final_timing),
    .final_freq      (final_freq),
    .report_valid    (unit_report_valid),
    .report_data     (unit_report_data)
  );

  top_report u_report (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (core_early_rst_n),
    .pin_rst_n     (rst_n),
    .unit_valid    (unit_report_valid),
    .unit_data     (unit_report_data),
    .error_wait    (error_wait),
    .error_code    (error_code),
    .timeout_wait  (timeout_wait),
    .tag           (tag),
    .pair_reserve  (pair_reserve),
    .room_one      (report_room_one),
    .room_two      (report_room_two),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The turnaround runs from a partition's last sum (C9, two cycles before
  // the lag beat reaches the column combine register) to the correction in
  // the partition's input register (one cycle after the column broadcast
  // register).
  logic [31:0]      check_cycle;
  logic [1:0][31:0] check_sum_cycle;
  logic [1:0]       check_waiting;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_cycle   <= '0;
      check_waiting <= '0;
    end else begin
      check_cycle <= check_cycle + 32'd1;
      for (int slot = 0; slot < 2; slot++) begin
        if (col_valid[0] && col_beat[0] == BEAT_LAG && col_slot[0] == 1'(slot) && slot_passes[slot] != 2'd2) begin
          check_waiting[slot]   <= 1'b1;
          check_sum_cycle[slot] <= check_cycle - 32'd2;
        end else if (ant_cor_valid[0] && ant_cor_slot[0] == 1'(slot) && check_waiting[slot]) begin
          check_waiting[slot] <= 1'b0;
          if (rst_n)
            assert (check_cycle + 32'd1 - check_sum_cycle[slot] <= 32'd18);
        end
      end
    end
  end

endmodule
