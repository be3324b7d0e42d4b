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

  function automatic int low_26(int index);
    case (index)
      0 : return  -499;
      1 : return  -473;
      2 : return  -445;
      3 : return  -419;
      4 : return  -392;
      5 : return  -365;
      6 : return  -339;
      7 : return  -311;
      8 : return  -285;
      9 : return  -257;
      10: return  -231;
      11: return  -203;
      12: return  -177;
      13: return  -150;
      14: return  -123;
      15: return   -97;
      16: return   -69;
      17: return   -43;
      default: return 0;
    endcase
  endfunction

  function automatic int low_52(int index);
    case (index)
      0 : return  -499;
      1 : return  -445;
      2 : return  -365;
      3 : return  -311;
      4 : return  -257;
      5 : return  -203;
      6 : return  -123;
      7 : return   -69;
      default: return 0;
    endcase
  endfunction

  function automatic int low_106(int index);
    case (index)
      0 : return  -499;
      1 : return  -365;
      2 : return  -257;
      3 : return  -123;
      default: return 0;
    endcase
  endfunction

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
  function automatic entry_t mirror(int low, int high);
    entry_t entry;
    entry.first0     = 10'd995 - tone(high);
    entry.last0      = 10'd995 - tone(low);
    entry.first1     = '0;
    entry.last1      = '0;
    entry.two_ranges = 1'b0;
    return entry;
  endfunction

  function automatic entry_t [127:0] build();
    entry_t [127:0] table_out;
    table_out = '0;
    for (int r = 0; r < 18; r++)
      table_out[r] = one_range(low_26(r), low_26(r) + 25);
    table_out[18] = two_range(-16, -4, 4, 16);
    for (int r = 19; r <= 36; r++)
      table_out[r] = mirror(low_26(36 - r), low_26(36 - r) + 25);
    for (int r = 37; r <= 44; r++)
      table_out[r] = one_range(low_52(r - 37), low_52(r - 37) + 51);
    for (int r = 45; r <= 52; r++)
      table_out[r] = mirror(low_52(52 - r), low_52(52 - r) + 51);
    for (int r = 53; r <= 56; r++)
      table_out[r] = one_range(low_106(r - 53), low_106(r - 53) + 105);
    for (int r = 57; r <= 60; r++)
      table_out[r] = mirror(low_106(60 - r), low_106(60 - r) + 105);
    table_out[61] = one_range(-500, -259);
    table_out[62] = one_range(-258, -17);
    table_out[63] = one_range(17, 258);
    table_out[64] = one_range(259, 500);
    table_out[65] = one_range(-500, -17);
    table_out[66] = one_range(17, 500);
    table_out[67] = two_range(-500, -3, 3, 500);
    return table_out;
  endfunction

  // Kept as one flat vector because Icarus cannot index a parameter that is
  // an array of structures.
  localparam int ENTRY_BITS = $bits(entry_t);
  localparam logic [128*ENTRY_BITS-1:0] TABLE = build();

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  entry_t entry;

  assign entry      = TABLE[ru*ENTRY_BITS +: ENTRY_BITS];
  assign first0     = entry.first0;
  assign last0      = entry.last0;
  assign first1     = entry.first1;
  assign last1      = entry.last1;
  assign two_ranges = entry.two_ranges;

endmodule
