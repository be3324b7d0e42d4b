// ============================================================================
// top_ru_table.sv
// RU index to tone ranges, 80 MHz
// ============================================================================

module top_ru_table
  import uora_pkg::*;
(
  input  logic [6:0] ru,
  output logic [9:0] first0,
  output logic [9:0] last0,
  output logic [9:0] first1,
  output logic [9:0] last1,
  output logic       two_ranges
);

  typedef struct packed {
    logic [9:0] first0;
    logic [9:0] last0;
    logic [9:0] first1;
    logic [9:0] last1;
    logic       two_ranges;
  } entry_t;

  // --------------------------------------------------------------------------
  // Lower edges of the units below the centre, in subcarriers
  // --------------------------------------------------------------------------

  localparam int LOW_26 [18] = '{
    -499, -473, -445, -419, -392, -365, -339, -311, -285,
    -257, -231, -203, -177, -150, -123,  -97,  -69,  -43
  };

  localparam int LOW_52 [8] = '{
    -499, -445, -365, -311, -257, -203, -123,  -69
  };

  localparam int LOW_106 [4] = '{
    -499, -365, -257, -123
  };

  // --------------------------------------------------------------------------
  // Table construction
  // --------------------------------------------------------------------------

  function automatic logic [9:0] tone(int subcarrier);
    if (subcarrier < 0)
      return 10'(subcarrier + 500);
    return 10'(subcarrier + 495);
  endfunction

  function automatic entry_t one_range(int low, int high);
    entry_t entry;
    entry.first0     = tone(low);
    entry.last0      = tone(high);
    entry.first1     = '0;
    entry.last1      = '0;
    entry.two_ranges = 1'b0;
    return entry;
  endfunction

  function automatic entry_t two_range(int low0, int high0, int low1, int high1);
    entry_t entry;
    entry.first0     = tone(low0);
    entry.last0      = tone(high0);
    entry.first1     = tone(low1);
    entry.last1      = tone(high1);
    entry.two_ranges = 1'b1;
    return entry;
  endfunction

  // A mirrored unit covers the negated range, and tone 995 - t is the
  // mirror of tone t.
  function automatic entry_t mirror(logic [9:0] base_first, logic [9:0] base_last);
    entry_t entry;
    entry.first0     = 10'd995 - base_last;
    entry.last0      = 10'd995 - base_first;
    entry.first1     = '0;
    entry.last1      = '0;
    entry.two_ranges = 1'b0;
    return entry;
  endfunction

  function automatic entry_t [127:0] build();
    entry_t [127:0] table_out;
    table_out = '0;
    for (int r = 0; r < 18; r++)
      table_out[r] = one_range(LOW_26[r], LOW_26[r] + 25);
    table_out[18] = two_range(-16, -4, 4, 16);
    for (int r = 19; r <= 36; r++)
      table_out[r] = mirror(table_out[36 - r].first0, table_out[36 - r].last0);
    for (int r = 37; r <= 44; r++)
      table_out[r] = one_range(LOW_52[r - 37], LOW_52[r - 37] + 51);
    for (int r = 45; r <= 52; r++)
      table_out[r] = mirror(table_out[89 - r].first0, table_out[89 - r].last0);
    for (int r = 53; r <= 56; r++)
      table_out[r] = one_range(LOW_106[r - 53], LOW_106[r - 53] + 105);
    for (int r = 57; r <= 60; r++)
      table_out[r] = mirror(table_out[113 - r].first0, table_out[113 - r].last0);
    table_out[61] = one_range(-500, -259);
    table_out[62] = one_range(-258, -17);
    table_out[63] = one_range(17, 258);
    table_out[64] = one_range(259, 500);
    table_out[65] = one_range(-500, -17);
    table_out[66] = one_range(17, 500);
    table_out[67] = two_range(-500, -3, 3, 500);
    return table_out;
  endfunction

  localparam entry_t [127:0] TABLE = build();

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  assign first0     = TABLE[ru].first0;
  assign last0      = TABLE[ru].last0;
  assign first1     = TABLE[ru].first1;
  assign last1      = TABLE[ru].last1;
  assign two_ranges = TABLE[ru].two_ranges;

endmodule
