// ============================================================================
// uora_pkg.sv
// Shared sizes, codes and bus formats
// ============================================================================

package uora_pkg;

  // --------------------------------------------------------------------------
  // Rate and sizes
  // --------------------------------------------------------------------------

  localparam int CYCLES_PER_TONE = 1;
  localparam int ANTENNAS        = 8;
  localparam int TONES           = 996;
  localparam int MAX_UNITS       = 37;
  localparam int PASSES          = 3;
  localparam int REPORT_DEPTH    = 8;

  localparam int SAMPLE_WIDTH    = 28;
  localparam int TONE_WIDTH      = 32;
  localparam int SUM_WIDTH       = 128;
  localparam int ANGLE_WIDTH     = 16;

  localparam int ANT_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS     = ANTENNAS * ANT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Command kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] CMD_TONE    = 2'd0;
  localparam logic [1:0] CMD_ARM     = 2'd1;
  localparam logic [1:0] CMD_STF_REQ = 2'd2;

  // --------------------------------------------------------------------------
  // Sum beats
  // --------------------------------------------------------------------------

  localparam logic [1:0] BEAT_LAG    = 2'd0;
  localparam logic [1:0] BEAT_POWER  = 2'd1;
  localparam logic [1:0] BEAT_STF    = 2'd2;

  // --------------------------------------------------------------------------
  // Report kinds, classes and descriptor error codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_UNIT    = 2'd0;
  localparam logic [1:0] KIND_ERROR   = 2'd1;
  localparam logic [1:0] KIND_TIMEOUT = 2'd2;

  localparam logic [1:0] CLASS_IDLE     = 2'd0;
  localparam logic [1:0] CLASS_SINGLE   = 2'd1;
  localparam logic [1:0] CLASS_COLLIDED = 2'd2;

  localparam logic [3:0] ERROR_EMPTY   = 4'd1;
  localparam logic [3:0] ERROR_GROUP   = 4'd2;
  localparam logic [3:0] ERROR_OVERLAP = 4'd3;

  // --------------------------------------------------------------------------
  // Register ring codes
  // --------------------------------------------------------------------------

  localparam logic [7:0] RING_IDLE   = 8'h80;
  localparam logic [7:0] RING_END    = 8'h81;
  localparam logic [7:0] RING_ACK    = 8'h82;
  localparam logic [7:0] RING_NACK   = 8'h83;
  localparam logic [1:0] RING_HEADER = 2'b11;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_STF_CTRL    = 7'h01;
  localparam logic [6:0] REG_STF_PMIN    = 7'h02;
  localparam logic [6:0] REG_IDLE_THR    = 7'h03;
  localparam logic [6:0] REG_SINGLE_THR  = 7'h04;
  localparam logic [6:0] REG_TIMEOUT     = 7'h05;
  localparam logic [6:0] REG_STATUS      = 7'h10;
  localparam logic [6:0] REG_STF_FOUND   = 7'h11;
  localparam logic [6:0] REG_STF_ARRIVAL = 7'h12;
  localparam logic [6:0] REG_DET_COUNT   = 7'h13;

  localparam logic [15:0] ID_VALUE = 16'h5541;

  // --------------------------------------------------------------------------
  // Configuration working set
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  stf_thr;
    logic [5:0]  stf_run;
    logic [4:0]  fscale;
    logic [15:0] stf_pmin;
    logic [15:0] idle_thr;
    logic [7:0]  single_thr;
    logic [11:0] timeout;
  } config_t;

  localparam config_t CONFIG_DEFAULT = {
    4'd12,
    6'd32,
    5'd20,
    16'h0040,
    16'h0100,
    8'h9a,
    12'h100
  };

  // --------------------------------------------------------------------------
  // Status carried from the core to the ring
  // --------------------------------------------------------------------------

  localparam int STATUS_EVENTS = 4;

  localparam int EVENT_DESC_ERROR = 0;
  localparam int EVENT_TIMEOUT    = 1;
  localparam int EVENT_DONE       = 2;
  localparam int EVENT_STF_NONE   = 3;

endpackage
