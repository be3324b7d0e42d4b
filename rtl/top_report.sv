// ============================================================================
// top_report.sv
// Report FIFO with entry reservation
// ============================================================================

module top_report
  import uora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        pin_rst_n,

  // Writers
  input  logic        unit_valid,
  input  logic [63:0] unit_data,
  input  logic        error_wait,
  input  logic [3:0]  error_code,
  input  logic        timeout_wait,
  input  logic [7:0]  tag,

  // Reservation
  input  logic [1:0]  pair_reserve,
  output logic        room_one,
  output logic        room_two,

  // Report port
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // --------------------------------------------------------------------------
  // Write word
  // --------------------------------------------------------------------------

  // The sequencer's error and timeout states write here as soon as an
  // entry is free. The decision is taken from the local room flag, so that
  // the entry enables do not wait for a round trip to the spine.
  logic        error_write;
  logic        timeout_write;
  logic        write;
  logic [63:0] write_data;

  assign error_write   = error_wait && room_one;
  assign timeout_write = timeout_wait && room_one;
  assign write         = unit_valid | error_write | timeout_write;

  always_comb begin
    if (unit_valid)
      write_data = unit_data;
    else if (error_write)
      write_data = {tag, KIND_ERROR, 38'd0, 12'd0, error_code};
    else
      write_data = {tag, KIND_TIMEOUT, 54'd0};
  end

  // --------------------------------------------------------------------------
  // Shift FIFO
  // --------------------------------------------------------------------------

  // Entry 0 is the head, so rpt_data comes straight from a register.
  logic [REPORT_DEPTH-1:0][63:0] entry;
  logic [3:0]                    count;
  logic [3:0]                    count_next;
  logic                          pop;

  assign pop        = rpt_valid && rpt_ready;
  assign count_next = count + 4'(write) - 4'(pop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < REPORT_DEPTH; index++) begin
      if (pop) begin
        if (write && index == int'(count) - 1)
          entry[index] <= write_data;
        else if (index < REPORT_DEPTH - 1)
          entry[index] <= entry[index + 1];
      end else if (write && index == int'(count)) begin
        entry[index] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!early_rst_n)
      rpt_valid <= 1'b0;
    else
      rpt_valid <= count_next != '0;
  end

  assign rpt_data = entry[0];

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------

  // An entry is counted from its reservation until its report is read. A
  // pair reserves two entries, or one for a lone unit, and each error or
  // timeout report one.
  logic [1:0] reserve;
  logic [3:0] committed;
  logic [3:0] committed_next;
  logic [3:0] free_next;

  assign reserve        = pair_reserve != '0 ? pair_reserve : 2'(error_write || timeout_write);
  assign committed_next = committed + 4'(reserve) - 4'(pop);
  assign free_next      = 4'(REPORT_DEPTH) - committed_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      committed <= '0;
    else
      committed <= committed_next;
  end

  // The room flags are the free count's compares, registered from the next
  // count, so that they hold the same values as compares on committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_one <= 4'(REPORT_DEPTH) != '0;
      room_two <= 4'(REPORT_DEPTH) >= 4'd2;
    end else begin
      room_one <= free_next != '0;
      room_two <= free_next >= 4'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks also wait for rst_n at the pin, because the synchronized
  // reset holds any value until a reset has passed through it.
  always_ff @(posedge clk) begin
    if (pin_rst_n && rst_n && write)
      assert (count < 4'(REPORT_DEPTH) || pop);
    if (pin_rst_n && rst_n)
      assert (committed <= 4'(REPORT_DEPTH) && count <= committed);
    if (pin_rst_n && rst_n)
      assert (room_one == (4'(REPORT_DEPTH) - committed != '0) && room_two == (4'(REPORT_DEPTH) - committed >= 4'd2));
    if (pin_rst_n && rst_n)
      assert (32'(unit_valid) + 32'(error_write) + 32'(timeout_write) <= 1);
  end

endmodule
