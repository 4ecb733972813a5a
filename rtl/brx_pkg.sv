// ----------------------------------------------------------------------------
// brx_pkg.sv : shared sizes, formats and reset values
// ----------------------------------------------------------------------------
package brx_pkg;

  // Equalizer length
  localparam int TAPS      = 4;
  localparam int MAX_TAPS  = 7;
  localparam int TAP_BITS  = 11;
  localparam int CENTER    = (TAPS - 1) / 2;

  // Burst format
  localparam int PREAMBLE_LEN   = 256;
  localparam int EST_LEN        = 128;
  localparam int CHECK_FIRST    = 192;
  localparam int MIN_BURST_LEN  = 512;
  localparam int MIN_BURST_GAP  = 64;

  // Fixed delays in clk cycles
  localparam int FE_LATENCY     = 8;
  localparam int REPLAY_DELAY   = 160;
  localparam int EST_LATENCY    = 24;
  localparam int LOOP_LATENCY   = 6;
  localparam int PACK_DELAY     = 8;

  // ONU record, 192 bits over the two record SRAMs
  localparam int ONUS           = 256;
  localparam int REC_BITS       = 192;
  localparam int REC_TAPS_LO    = 0;     // taps 0 to 4, 22 bits each, I in the low 11
  localparam int REC_OFFSET_LO  = 110;   // IF offset, 16 bits
  localparam int REC_TAPS_HI    = 128;   // taps 5 and 6
  localparam int REC_DRIFT_LO   = 172;   // phase drift, 16 bits
  localparam int SEED_TAP_BITS  = MAX_TAPS * 2 * TAP_BITS;

  // Register defaults, datapath
  localparam logic [3:0] MU_TRAIN_RESET  = 4'd6;
  localparam logic [3:0] MU_TRACK_RESET  = 4'd8;
  localparam logic [3:0] KP_RESET        = 4'd3;
  localparam logic [3:0] KI_RESET        = 4'd8;
  localparam logic [6:0] PASS_LIMIT_RESET = 7'd8;

  // Tag that travels with the replayed samples from the shifter on
  typedef struct packed {
    logic valid;      // symbol belongs to a burst
    logic first;      // preamble symbol 0
    logic train;      // preamble symbol, index 0 to 255
    logic check;      // preamble symbol 192 to 255, counted by the pass test
    logic payload;    // payload symbol, index 256 on
    logic last;       // last symbol of the burst
  } brx_tag_t;

endpackage
