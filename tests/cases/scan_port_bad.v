// ============================================================================
// scan_port_bad.v
// Two chains, one capturing its scan input in function
// ============================================================================

// The first flop of chain 1 has SE on a tie cell instead of scan_en, so it
// loads scan_in[1] in every cycle and passes it to data_out. Chain 0 is
// sound and runs through a gated clock branch.

module scan_port_bad (clk, rst_n, scan_en, test_mode, scan_in, data_in, scan_out, data_out);
  input        clk;
  input        rst_n;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  input        data_in;
  output [1:0] scan_out;
  output       data_out;

  wire clk_gated;
  wire enable_high;
  wire data_0, data_1;
  wire q0_0, q0_1;
  wire q1_0, q1_1;

  // Clocks
  ICGx1_ASAP7_75t_L clock_gate (.ENA(rst_n), .SE(test_mode), .CLK(clk), .GCLK(clk_gated));

  // Functional data
  NAND2xp5_ASAP7_75t_R data_gate_0 (.A(rst_n), .B(data_in), .Y(data_0));
  NAND2xp5_ASAP7_75t_R data_gate_1 (.A(rst_n), .B(q0_1), .Y(data_1));
  TIEHIx1_ASAP7_75t_R tie_high (.H(enable_high));

  // Chain 0
  SDFHx1_ASAP7_75t_L f0_0 (.CLK(clk),       .D(data_0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(clk_gated), .D(q0_0),   .SE(scan_en), .SI(q0_0),       .QN(q0_1));
  BUFx2_ASAP7_75t_L out_buffer_0 (.A(q0_1), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L f1_0 (.CLK(clk),       .D(data_1), .SE(enable_high), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk),       .D(q1_0),   .SE(scan_en),     .SI(q1_0),       .QN(q1_1));
  BUFx2_ASAP7_75t_L out_buffer_1 (.A(q1_1), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R out_inverter (.A(q1_1), .Y(data_out));

  // Physical only
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
