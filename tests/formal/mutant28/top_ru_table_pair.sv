// ============================================================================
// top_ru_table_pair.sv
// RU table against its mutant, side by side
// ============================================================================

module top_ru_table_pair (
  input  logic [6:0] ru,
  output logic       same_used,
  output logic       same_last1
);

  logic [9:0] first0_a;
  logic [9:0] last0_a;
  logic [9:0] first1_a;
  logic [9:0] last1_a;
  logic       two_ranges_a;
  logic [9:0] first0_b;
  logic [9:0] last0_b;
  logic [9:0] first1_b;
  logic [9:0] last1_b;
  logic       two_ranges_b;

  top_ru_table u_original (
    .ru         (ru),
    .first0     (first0_a),
    .last0      (last0_a),
    .first1     (first1_a),
    .last1      (last1_a),
    .two_ranges (two_ranges_a)
  );

  top_ru_table_mutant u_mutant (
    .ru         (ru),
    .first0     (first0_b),
    .last0      (last0_b),
    .first1     (first1_b),
    .last1      (last1_b),
    .two_ranges (two_ranges_b)
  );

  // The sequencer reads last1 only through the final tone of a slot, which
  // is last0 for a unit with one range.
  assign same_used  = {first0_a, last0_a, first1_a, two_ranges_a, two_ranges_a ? last1_a : last0_a}
                   == {first0_b, last0_b, first1_b, two_ranges_b, two_ranges_b ? last1_b : last0_b};
  assign same_last1 = last1_a == last1_b;

endmodule
