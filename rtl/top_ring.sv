// ============================================================================
// top_ring.sv
// Register ring node
// ============================================================================

module top_ring
  import uora_pkg::*;
#(
  parameter int RING_NODE = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        early_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // Register access
  output logic [6:0]  address,
  input  logic [15:0] read_data,
  input  logic        known,
  input  logic        writable,
  output logic        write,
  output logic [15:0] write_data
);

  // Frame positions of the byte in the input register
  localparam logic [2:0] POS_NONE    = 3'd0;
  localparam logic [2:0] POS_ADDRESS = 3'd1;
  localparam logic [2:0] POS_DATA0   = 3'd2;
  localparam logic [2:0] POS_DATA1   = 3'd3;
  localparam logic [2:0] POS_DATA2   = 3'd4;
  localparam logic [2:0] POS_END     = 3'd5;

  logic [7:0]  in_byte;
  logic [2:0]  position;
  logic        mine;
  logic        frame_write;
  logic [6:0]  data0;
  logic [6:0]  data1;
  logic [1:0]  data2;
  logic [8:0]  read_value;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The register holds the idle code in reset. A header sampled in the last
  // cycle of the reset would otherwise be parsed at the first edge after it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_byte <= RING_IDLE;
    else
      in_byte <= ring_in;
  end

  // --------------------------------------------------------------------------
  // Byte classes
  // --------------------------------------------------------------------------

  logic is_control;
  logic is_header;
  logic is_end;
  logic in_data;

  assign is_control = in_byte[7];
  assign is_header  = in_byte[7:6] == RING_HEADER;
  assign is_end     = in_byte == RING_END || in_byte == RING_ACK || in_byte == RING_NACK;
  assign in_data    = position == POS_DATA0 || position == POS_DATA1 || position == POS_DATA2;

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  // A header always opens a new frame. Any other control code inside a
  // frame drops it, and the frame then passes unchanged.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= POS_NONE;
    end else if (is_header) begin
      position <= POS_ADDRESS;
    end else if (position == POS_NONE || position == POS_END || is_control) begin
      position <= POS_NONE;
    end else begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      mine        <= in_byte[4:0] == 5'(RING_NODE);
      frame_write <= in_byte[5];
    end
    if (position == POS_ADDRESS)
      address <= in_byte[6:0];
    if (position == POS_DATA0)
      data0 <= in_byte[6:0];
    if (position == POS_DATA1)
      data1 <= in_byte[6:0];
    if (position == POS_DATA2)
      data2 <= in_byte[1:0];
    if (position == POS_DATA0)
      read_value <= read_data[8:0];
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic frame_end;
  logic accepted;

  assign frame_end  = position == POS_END && is_end && mine;
  assign accepted   = known && (!frame_write || writable);
  assign write      = frame_end && frame_write && accepted;
  assign write_data = {data0, data1, data2};

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The value is latched at the first data byte, so the three bytes of a
  // read always come from one value.
  logic [7:0] out_next;

  always_comb begin
    out_next = in_byte;
    if (in_data && !is_control && mine && !frame_write) begin
      case (position)
        POS_DATA0: out_next = {1'b0, read_data[15:9]};
        POS_DATA1: out_next = {1'b0, read_value[8:2]};
        default:   out_next = {6'd0, read_value[1:0]};
      endcase
    end
    if (frame_end)
      out_next = accepted ? RING_ACK : RING_NACK;
  end

  always_ff @(posedge ring_clk) begin
    if (!early_rst_n)
      ring_out <= RING_IDLE;
    else
      ring_out <= out_next;
  end

endmodule
