// ============================================================================
// top_regs.sv
// Ring-domain register file and crossing ends
// ============================================================================

module top_regs
  import uora_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  // Register access from the ring node
  input  logic [6:0]               address,
  output logic [15:0]              read_data,
  output logic                     known,
  output logic                     writable,
  input  logic                     write,
  input  logic [15:0]              write_data,

  // Configuration to the core
  output logic                     cfg_req,
  output config_t                  cfg_hold,
  input  logic                     cfg_ack,

  // Status from the core
  input  logic                     status_req,
  input  logic [STATUS_EVENTS-1:0] status_events,
  input  logic                     status_stf,
  input  logic [7:0]               status_found,
  input  logic [11:0]              status_arrival,
  output logic                     status_ack
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [3:0]               stf_thr;
  logic [5:0]               stf_run;
  logic [4:0]               fscale;
  logic [15:0]              stf_pmin;
  logic [15:0]              idle_thr;
  logic [7:0]               single_thr;
  logic [11:0]              timeout;
  logic [STATUS_EVENTS-1:0] status;
  logic [7:0]               stf_found;
  logic [11:0]              stf_arrival;
  logic [15:0]              det_count;

  logic                     status_req_sync;
  logic                     status_capture;
  logic [STATUS_EVENTS-1:0] status_clear;

  always_comb begin
    status_clear = '0;
    if (write && address == REG_STATUS)
      status_clear = write_data[STATUS_EVENTS-1:0];
  end

  config_t defaults;

  assign defaults = CONFIG_DEFAULT;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stf_thr     <= defaults.stf_thr;
      stf_run     <= defaults.stf_run;
      fscale      <= defaults.fscale;
      stf_pmin    <= defaults.stf_pmin;
      idle_thr    <= defaults.idle_thr;
      single_thr  <= defaults.single_thr;
      timeout     <= defaults.timeout;
      status      <= '0;
      stf_found   <= '0;
      stf_arrival <= '0;
      det_count   <= '0;
    end else begin
      if (write && address == REG_STF_CTRL) begin
        stf_thr <= write_data[3:0];
        stf_run <= write_data[9:4];
        fscale  <= write_data[14:10];
      end
      if (write && address == REG_STF_PMIN)
        stf_pmin <= write_data;
      if (write && address == REG_IDLE_THR)
        idle_thr <= write_data;
      if (write && address == REG_SINGLE_THR)
        single_thr <= write_data[7:0];
      if (write && address == REG_TIMEOUT)
        timeout <= write_data[11:0];

      // A new event wins over a clear of the same bit.
      status <= (status & ~status_clear) | (status_capture ? status_events : '0);

      if (status_capture && status_stf) begin
        stf_found   <= status_found;
        stf_arrival <= status_arrival;
      end
      if (status_capture && status_events[EVENT_DONE])
        det_count <= det_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    known     = 1'b1;
    writable  = 1'b1;
    case (address)
      REG_ID: begin
        read_data = ID_VALUE;
        writable  = 1'b0;
      end
      REG_STF_CTRL:
        read_data = {1'b0, fscale, stf_run, stf_thr};
      REG_STF_PMIN:
        read_data = stf_pmin;
      REG_IDLE_THR:
        read_data = idle_thr;
      REG_SINGLE_THR:
        read_data = {8'd0, single_thr};
      REG_TIMEOUT:
        read_data = {4'd0, timeout};
      REG_STATUS:
        read_data = {12'd0, status};
      REG_STF_FOUND: begin
        read_data = {8'd0, stf_found};
        writable  = 1'b0;
      end
      REG_STF_ARRIVAL: begin
        read_data = {4'd0, stf_arrival};
        writable  = 1'b0;
      end
      REG_DET_COUNT: begin
        read_data = det_count;
        writable  = 1'b0;
      end
      default: begin
        known    = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Configuration sender
  // --------------------------------------------------------------------------

  // The six registers are sent again as soon as the previous transfer has
  // closed, so the core always converges on the current values.
  logic cfg_ack_sync;
  logic cfg_send;

  sync_bit u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  assign cfg_send = !cfg_req && !cfg_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      cfg_req <= 1'b0;
    else if (cfg_send)
      cfg_req <= 1'b1;
    else if (cfg_ack_sync)
      cfg_req <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_send) begin
      cfg_hold.stf_thr    <= stf_thr;
      cfg_hold.stf_run    <= stf_run;
      cfg_hold.fscale     <= fscale;
      cfg_hold.stf_pmin   <= stf_pmin;
      cfg_hold.idle_thr   <= idle_thr;
      cfg_hold.single_thr <= single_thr;
      cfg_hold.timeout    <= timeout;
    end
  end

  // --------------------------------------------------------------------------
  // Status receiver
  // --------------------------------------------------------------------------

  sync_bit u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_req_sync;
  end

endmodule
