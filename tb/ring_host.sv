// ============================================================================
// ring_host.sv
// Register ring host and node output checker
// ============================================================================

`timescale 1ns/1ps

module ring_host (
  input  logic       ring_clk,
  input  logic [7:0] ring_out,
  output logic       ring_rst_n,
  output logic [7:0] ring_in
);

  // --------------------------------------------------------------------------
  // Codes and sizes
  // --------------------------------------------------------------------------

  localparam int         RESET_EDGE = 5;

  localparam logic [7:0] IDLE    = 8'h80;
  localparam logic [7:0] END     = 8'h81;
  localparam logic [7:0] ACK     = 8'h82;
  localparam logic [7:0] NACK    = 8'h83;
  localparam int         LATENCY = 2;
  localparam int         DEPTH   = 1024;

  localparam int PLAIN     = 0;
  localparam int READ_DATA = 1;
  localparam int END_CODE  = 2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  event        tick;
  int unsigned edges;
  int          errors;
  bit          judge;
  bit          random_fill;
  int          low_count;
  int          high_count;
  logic [31:0] prng;

  logic [7:0]  sent_byte   [DEPTH];
  logic [7:0]  seen_byte   [DEPTH];
  int          role        [DEPTH];
  bit          settled     [DEPTH];
  bit          fuzzy       [DEPTH];

  logic [7:0]  tx          [$];
  int unsigned pushed;
  int unsigned popped;
  int unsigned popped_edge [DEPTH];
  bit          busy;

  int unsigned reset_edge;
  int          reset_length;
  realtime     reset_acted_at;

  int          position;
  bit          mine;
  bit          write_frame;

  logic [7:0]  request     [$];
  logic [7:0]  reply       [$];
  int          request_reset_at;
  int          request_reset_length;
  bit          requested;

  initial begin
    ring_rst_n   = 1'b0;
    ring_in      = IDLE;
    edges        = 0;
    errors       = 0;
    judge        = 1'b0;
    random_fill  = 1'b0;
    low_count    = 0;
    high_count   = 0;
    prng         = 32'h6d2b79f5;
    pushed       = 0;
    popped       = 0;
    busy         = 1'b0;
    reset_edge     = 0;
    reset_length   = 0;
    reset_acted_at = 0.0;
    position     = 0;
    mine         = 1'b0;
    write_frame  = 1'b0;
  end

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic logic [7:0] filler();
    logic [31:0] draw;
    if (!random_fill)
      return IDLE;
    draw = random32();
    if (draw[1:0] != 2'd0)
      return IDLE;
    return 8'h84 + 8'(draw[15:8] % 60);
  endfunction

  function automatic bit output_matches(int kind, logic [7:0] source, logic [7:0] value);
    case (kind)
      READ_DATA: return value[7] == 1'b0;
      END_CODE:  return value == ACK || value == NACK;
      default:   return value == source;
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR ring edge %0d (%0t): %s", edges, $time, text);
  endtask

  // --------------------------------------------------------------------------
  // Edge monitor and transmitter
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    int          slot;
    int          source;
    logic [7:0]  in_byte;

    edges++;
    slot    = int'(edges % DEPTH);
    in_byte = ring_in;

    if (!ring_rst_n) begin
      low_count++;
      high_count = 0;
    end else begin
      high_count++;
      low_count = 0;
    end
    if (low_count >= 6)
      judge = 1'b1;
    if (low_count == RESET_EDGE)
      reset_acted_at = $realtime;

    // node parse of the byte sampled now
    // The node may still act on a byte while its reset is in the synchronizer.
    sent_byte[slot] = in_byte;
    settled[slot]   = high_count >= RESET_EDGE || (low_count > 0 && low_count < RESET_EDGE);
    fuzzy[slot]     = !(high_count >= RESET_EDGE);
    role[slot]      = PLAIN;
    if (!settled[slot]) begin
      position = 0;
    end else if (in_byte[7:6] == 2'b11) begin
      position    = 1;
      mine        = in_byte[4:0] == 5'd0;
      write_frame = in_byte[5];
    end else if (in_byte[7]) begin
      if (position == 5 && mine && (in_byte == END || in_byte == ACK || in_byte == NACK))
        role[slot] = END_CODE;
      position = 0;
    end else if (position == 1) begin
      position = 2;
    end else if (position >= 2 && position <= 4) begin
      if (mine && !write_frame)
        role[slot] = READ_DATA;
      position++;
    end else begin
      position = 0;
    end

    // forwarded byte, two edges behind
    seen_byte[slot] = ring_out;
    if (judge && edges > LATENCY) begin
      source = int'((edges - LATENCY) % DEPTH);
      if (low_count >= RESET_EDGE) begin
        if (ring_out != IDLE)
          fail($sformatf("ring_out %02h while ring_rst_n has been low for %0d edges, idle expected", ring_out, low_count));
      end else if (low_count > 0 || fuzzy[source]) begin
        if (ring_out != IDLE && ring_out != sent_byte[source] && !output_matches(role[source], sent_byte[source], ring_out))
          fail($sformatf("ring_out %02h near a ring reset, expected idle or %02h", ring_out, sent_byte[source]));
      end else if (!output_matches(role[source], sent_byte[source], ring_out)) begin
        fail($sformatf("ring_out %02h, expected %02h forwarded after %0d cycles (role %0d)",
                       ring_out, sent_byte[source], LATENCY, role[source]));
      end
    end

    // scheduled reset
    if (reset_length > 0 && edges + 1 == reset_edge)
      ring_rst_n <= 1'b0;
    if (reset_length > 0 && edges + 1 == reset_edge + reset_length) begin
      ring_rst_n   <= 1'b1;
      reset_length = 0;
    end

    // next byte
    if (tx.size() > 0) begin
      ring_in <= tx.pop_front();
      popped_edge[popped % DEPTH] = edges + 1;
      popped++;
    end else begin
      ring_in <= filler();
    end

    -> tick;
  end

  // --------------------------------------------------------------------------
  // Host tasks
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic lock();
    while (busy)
      @(tick);
    busy = 1'b1;
  endtask

  // Reset sampled low from the given number of edges ahead (two at least), for length edges.
  task automatic schedule_reset(int ahead, int length);
    reset_edge   = edges + ahead;
    reset_length = length;
  endtask

  task automatic reset(int length);
    schedule_reset(2, length);
    while (reset_length > 0)
      @(tick);
    @(tick);
  endtask

  task automatic release_reset();
    ring_rst_n <= 1'b1;
  endtask

  // Asserted at once, between edges, and released after length edges have sampled it.
  task automatic reset_now(int length);
    ring_rst_n = 1'b0;
    do
      @(tick);
    while (low_count < length);
    ring_rst_n <= 1'b1;
  endtask

  // Frames are sent by one server process, so the sending code exists once.
  initial begin
    requested = 1'b0;
    forever begin
      wait (requested);
      serve();
      requested = 1'b0;
    end
  end

  task automatic serve();
    int unsigned first;
    int unsigned last_edge;

    if (request_reset_at >= 0)
      schedule_reset(2 + request_reset_at, request_reset_length);
    first = pushed;
    foreach (request[i])
      tx.push_back(request[i]);
    pushed += request.size();
    while (popped < pushed)
      @(tick);
    last_edge = popped_edge[(pushed - 1) % DEPTH];
    while (edges < last_edge + LATENCY)
      @(tick);
    reply = {};
    for (int i = 0; i < request.size(); i++)
      reply.push_back(seen_byte[(popped_edge[(first + i) % DEPTH] + LATENCY) % DEPTH]);
  endtask

  // The bytes leave on consecutive cycles and their forwarded copies come back.
  // A reset may be placed on byte reset_at of the frame, for reset_length edges.
  task automatic send(input logic [7:0] bytes [$], output logic [7:0] back [$],
                      input int reset_at = -1, input int reset_length = 6);
    lock();
    request              = bytes;
    request_reset_at     = reset_at;
    request_reset_length = reset_length;
    requested            = 1'b1;
    wait (!requested);
    back = reply;
    busy = 1'b0;
  endtask

  // Queue bytes right after a release, so the first is sampled in the first cycle after it.
  task automatic reset_then_send(input int length, input logic [7:0] bytes [$]);
    lock();
    schedule_reset(2, length);
    while (edges + 2 < reset_edge + reset_length)
      @(tick);
    foreach (bytes[i])
      tx.push_back(bytes[i]);
    pushed += bytes.size();
    while (popped < pushed || reset_length > 0)
      @(tick);
    repeat (LATENCY + 1)
      @(tick);
    busy = 1'b0;
  endtask

  task automatic access(input bit write, input logic [6:0] address, input logic [15:0] value,
                        output logic [15:0] data, output logic [7:0] code);
    logic [7:0] bytes [$];
    logic [7:0] back  [$];

    bytes.push_back(write ? 8'he0 : 8'hc0);
    bytes.push_back(8'(address));
    bytes.push_back(write ? 8'(value[15:9]) : 8'h00);
    bytes.push_back(write ? 8'(value[8:2]) : 8'h00);
    bytes.push_back(write ? 8'(value[1:0]) : 8'h00);
    bytes.push_back(END);
    send(bytes, back);
    data = {back[2][6:0], back[3][6:0], back[4][1:0]};
    code = back[5];
    if (!write && code == ACK && back[4][6:2] != 5'd0)
      fail($sformatf("read of %02h: third data byte %02h has bits above 1:0", address, back[4]));
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [15:0] value, input logic [7:0] expected = ACK);
    logic [15:0] data;
    logic [7:0]  code;
    access(1'b1, address, value, data, code);
    if (code != expected)
      fail($sformatf("write %04h to %02h ended with %02h, expected %02h", value, address, code, expected));
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] code;
    access(1'b0, address, 16'h0000, value, code);
    if (code != ACK)
      fail($sformatf("read of %02h ended with %02h, expected %02h", address, code, ACK));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected, input string what = "");
    logic [15:0] value;
    read_reg(address, value);
    if (value != expected)
      fail($sformatf("register %02h reads %04h, expected %04h %s", address, value, expected, what));
  endtask

endmodule
