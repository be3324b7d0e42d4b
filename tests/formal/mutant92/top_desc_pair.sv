// ============================================================================
// top_desc_pair.sv
// Descriptor intake against its mutant, side by side
// ============================================================================

module top_desc_pair
  import uora_pkg::*;
#(
  parameter bit SYNC_RESETS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n_free,
  input  logic [63:0] trig_data,
  input  logic        trig_valid,
  input  logic        open_next,
  input  logic        cfg_valid,
  input  config_t     cfg_core
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic early_rst_n;

  // With SYNC_RESETS at 0 both resets are free inputs, as a control that the
  // proof rests on the synchronizer's order of release.
  if (SYNC_RESETS) begin : g_sync
    reset_sync u_sync (
      .clk         (clk),
      .rst_n_in    (rst_n),
      .rst_n_out   (core_rst_n),
      .rst_n_early (early_rst_n)
    );
  end else begin : g_free
    assign core_rst_n  = rst_n;
    assign early_rst_n = early_rst_n_free;
  end

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic       trig_ready_a;
  logic       taken_a;
  logic       decode_done_a;
  logic [3:0] error_code_a;
  config_t    work_cfg_a;
  logic [7:0] tag_a;
  logic [6:0] a_ru_a;
  logic [5:0] a_count_a;
  logic [6:0] b_ru_a;
  logic [6:0] unit_total_a;

  logic       trig_ready_b;
  logic       taken_b;
  logic       decode_done_b;
  logic [3:0] error_code_b;
  config_t    work_cfg_b;
  logic [7:0] tag_b;
  logic [6:0] a_ru_b;
  logic [5:0] a_count_b;
  logic [6:0] b_ru_b;
  logic [6:0] unit_total_b;

  top_desc u_original (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (early_rst_n),
    .trig_data   (trig_data),
    .trig_valid  (trig_valid),
    .trig_ready  (trig_ready_a),
    .open_next   (open_next),
    .cfg_valid   (cfg_valid),
    .cfg_core    (cfg_core),
    .taken       (taken_a),
    .decode_done (decode_done_a),
    .error_code  (error_code_a),
    .work_cfg    (work_cfg_a),
    .tag         (tag_a),
    .a_ru        (a_ru_a),
    .a_count     (a_count_a),
    .b_ru        (b_ru_a),
    .unit_total  (unit_total_a)
  );

  top_desc_mutant u_mutant (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (early_rst_n),
    .trig_data   (trig_data),
    .trig_valid  (trig_valid),
    .trig_ready  (trig_ready_b),
    .open_next   (open_next),
    .cfg_valid   (cfg_valid),
    .cfg_core    (cfg_core),
    .taken       (taken_b),
    .decode_done (decode_done_b),
    .error_code  (error_code_b),
    .work_cfg    (work_cfg_b),
    .tag         (tag_b),
    .a_ru        (a_ru_b),
    .a_count     (a_count_b),
    .b_ru        (b_ru_b),
    .unit_total  (unit_total_b)
  );

  // --------------------------------------------------------------------------
  // Every output equal
  // --------------------------------------------------------------------------

  always_comb begin
    assert ({trig_ready_a, taken_a, decode_done_a, error_code_a, work_cfg_a, tag_a, a_ru_a, a_count_a, b_ru_a, unit_total_a}
         == {trig_ready_b, taken_b, decode_done_b, error_code_b, work_cfg_b, tag_b, a_ru_b, a_count_b, b_ru_b, unit_total_b});
  end

endmodule
