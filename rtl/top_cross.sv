// ============================================================================
// top_cross.sv
// Core side of the configuration and status crossings
// ============================================================================

module top_cross
  import uora_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,

  // Configuration from the ring domain
  input  logic                     cfg_req,
  input  config_t                  cfg_hold,
  output logic                     cfg_ack,
  output config_t                  cfg_core,
  output logic                     cfg_valid,

  // Status events and values
  input  logic [STATUS_EVENTS-1:0] events,
  input  logic                     stf_event,
  input  logic [7:0]               stf_found,
  input  logic [11:0]              stf_arrival,

  // Status to the ring domain
  output logic                     status_req,
  output logic [STATUS_EVENTS-1:0] status_events,
  output logic                     status_stf,
  output logic [7:0]               status_found,
  output logic [11:0]              status_arrival,
  input  logic                     status_ack
);

  // --------------------------------------------------------------------------
  // Configuration receiver
  // --------------------------------------------------------------------------

  logic cfg_req_sync;
  logic ring_rst_sync;
  logic cfg_capture;

  sync_bit u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  sync_bit u_ring_rst_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync)
  );

  // No capture while the ring reset pin reads low. The ring side has then
  // cleared its request before this copy rises, so the first capture after
  // both resets carries the reset values and never the registers' state from
  // before the ring reset acted. A transfer open meanwhile is acknowledged
  // and dropped.
  assign cfg_capture = cfg_req_sync && !cfg_ack && ring_rst_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_capture)
        cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture)
      cfg_core <= cfg_hold;
  end

  // --------------------------------------------------------------------------
  // Status sender
  // --------------------------------------------------------------------------

  // Events that arrive while a transfer is open wait in the pending bits and
  // go with the next transfer.
  logic                     status_ack_sync;
  logic [STATUS_EVENTS-1:0] pending;
  logic                     stf_pending;
  logic                     send;

  sync_bit u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign send = !status_req && !status_ack_sync && (pending != '0 || stf_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      stf_pending <= 1'b0;
      status_req  <= 1'b0;
    end else if (send) begin
      pending     <= events;
      stf_pending <= stf_event;
      status_req  <= 1'b1;
    end else begin
      pending     <= pending | events;
      stf_pending <= stf_pending | stf_event;
      if (status_ack_sync)
        status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      status_events  <= pending;
      status_stf     <= stf_pending;
      status_found   <= stf_found;
      status_arrival <= stf_arrival;
    end
  end

endmodule
