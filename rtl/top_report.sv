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
  input  logic        error_write,
  input  logic [3:0]  error_code,
  input  logic        timeout_write,
  input  logic [7:0]  tag,

  // Reservation
  input  logic [1:0]  reserve,
  output logic [3:0]  free,

  // Report port
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  // --------------------------------------------------------------------------
  // Write word
  // --------------------------------------------------------------------------

  logic        write;
  logic [63:0] write_data;

  assign write = unit_valid | error_write | timeout_write;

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

  // An entry is counted from its reservation until its report is read.
  logic [3:0] committed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      committed <= '0;
    else
      committed <= committed + 4'(reserve) - 4'(pop);
  end

  assign free = 4'(REPORT_DEPTH) - committed;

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
      assert (32'(unit_valid) + 32'(error_write) + 32'(timeout_write) <= 1);
  end

endmodule
