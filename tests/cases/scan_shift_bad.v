// ============================================================================
// scan_shift_bad.v
// Three short chains, two of them broken
// ============================================================================

// Chain 0 is sound. Chain 1 skips its second flop, so it is one stage short
// of its listed length. Chain 2 has an extra inverter, so its parity is
// wrong. Each chain crosses a late clock branch and a gated one, as on a
// block with its clock tree built.

module scan_shift_bad (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input        clk;
  input        rst_n;
  input        scan_en;
  input        test_mode;
  input  [2:0] scan_in;
  output [2:0] scan_out;

  wire clk_1, clk_2, clk_3, clk_late, clk_gated;
  wire data;
  wire q0_0, q0_1, q0_2, q0_3;
  wire q1_0, q1_1, q1_2, q1_3;
  wire q2_0, q2_1, q2_1_bar, q2_2, q2_3;

  // Clocks
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk),   .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clk_3), .Y(clk_late));
  ICGx1_ASAP7_75t_L clock_gate (.ENA(rst_n), .SE(test_mode), .CLK(clk), .GCLK(clk_gated));

  // Functional data
  NAND2xp5_ASAP7_75t_SL data_gate (.A(rst_n), .B(q0_3), .Y(data));

  // Chain 0
  SDFHx1_ASAP7_75t_L f0_0 (.CLK(clk),       .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(clk_late),  .D(data), .SE(scan_en), .SI(q0_0),        .QN(q0_1));
  SDFHx2_ASAP7_75t_R f0_2 (.CLK(clk_gated), .D(data), .SE(scan_en), .SI(q0_1),        .QN(q0_2));
  SDFHx1_ASAP7_75t_SL f0_3 (.CLK(clk),      .D(data), .SE(scan_en), .SI(q0_2),        .QN(q0_3));
  BUFx2_ASAP7_75t_L out_buffer_0 (.A(q0_3), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L f1_0 (.CLK(clk),       .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk_late),  .D(data), .SE(scan_en), .SI(q1_0),        .QN(q1_1));
  SDFHx1_ASAP7_75t_L f1_2 (.CLK(clk),       .D(data), .SE(scan_en), .SI(q1_0),        .QN(q1_2));
  SDFHx1_ASAP7_75t_L f1_3 (.CLK(clk_gated), .D(data), .SE(scan_en), .SI(q1_2),        .QN(q1_3));
  BUFx2_ASAP7_75t_L out_buffer_1 (.A(q1_3), .Y(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_L f2_0 (.CLK(clk),       .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_L f2_1 (.CLK(clk_late),  .D(data), .SE(scan_en), .SI(q2_0),        .QN(q2_1));
  INVx1_ASAP7_75t_R extra_inverter (.A(q2_1), .Y(q2_1_bar));
  SDFHx1_ASAP7_75t_L f2_2 (.CLK(clk),       .D(data), .SE(scan_en), .SI(q2_1_bar),    .QN(q2_2));
  SDFHx1_ASAP7_75t_L f2_3 (.CLK(clk_gated), .D(data), .SE(scan_en), .SI(q2_2),        .QN(q2_3));
  BUFx2_ASAP7_75t_L out_buffer_2 (.A(q2_3), .Y(scan_out[2]));

  // Physical only
  TAPCELL_ASAP7_75t_L tap_0 ();
  DECAPx2_ASAP7_75t_SL decap_0 ();

endmodule
