// ============================================================================
// fie_pkg.sv : engine-wide sizes, operation codes and latencies
// ============================================================================

package fie_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Samples a cycle in each FFT pipeline and in the top's pointwise units,
  // 1 or 2; a build may set it with the define FIE_SPC.
`ifdef FIE_SPC
  localparam int SPC          = `FIE_SPC;
`else
  localparam int SPC          = 1;
`endif
  localparam int PARTS        = 4;
  localparam int SAMPLE_W     = 16;
  localparam int CPLX_W       = 32;
  localparam int XBUS_W       = 32 * SPC;
  localparam int ARG_W        = 20;
  localparam int SCAN_PART    = 2;
  localparam int SCAN_TOP     = 10;

  // ---------------------------------------------------------------------------
  // Partition operations
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP            = 4'd0;
  localparam logic [3:0] OP_FWD_ROW        = 4'd1;
  localparam logic [3:0] OP_CT             = 4'd2;
  localparam logic [3:0] OP_FWD_COL        = 4'd3;
  localparam logic [3:0] OP_WHITEN_INV_COL = 4'd4;
  localparam logic [3:0] OP_INV_ROW        = 4'd5;
  localparam logic [3:0] OP_SHIFT          = 4'd6;
  localparam logic [3:0] OP_READ_ACC       = 4'd7;
  localparam logic [3:0] OP_PEEK           = 4'd8;

  // ---------------------------------------------------------------------------
  // Partition latencies (cycles from the start pulse at the partition pin)
  // ---------------------------------------------------------------------------
  // The FFT is assumed to show its last output at the latest in the cycle after
  // its last flush cycle; every DONE figure includes that cycle. At SPC = 1 a
  // full-rate pass streams 1,024 samples instead of 512 pairs, and a lane-fed
  // step ends one cycle later, after the slice that follows the last value.
  localparam int FLUSH_CYCLES        = (SPC == 2) ? 42 : 74;
  localparam int WIN_LAT             = 5;
  localparam int SRC_LAT             = 10;
  localparam int WHITEN_XOUT_LAT     = 5;
  localparam int READ_LAT            = 5;
  localparam int PEEK_LAT            = 6;
  localparam int DONE_FWD_ROW        = (SPC == 2) ? 522 + FLUSH_CYCLES : 1034 + FLUSH_CYCLES;
  localparam int DONE_CT             = (SPC == 2) ? 519 : 1031;
  localparam int DONE_FWD_COL        = (SPC == 2) ? 522 + FLUSH_CYCLES : 1034 + FLUSH_CYCLES;
  localparam int DONE_INV_ROW        = (SPC == 2) ? 522 + FLUSH_CYCLES : 1034 + FLUSH_CYCLES;
  localparam int DONE_AFTER_LAST_XIN = (SPC == 2) ? 6 + FLUSH_CYCLES : 7 + FLUSH_CYCLES;

  // ---------------------------------------------------------------------------
  // Top unit latencies (cycles from the input on the unit's pins)
  // ---------------------------------------------------------------------------
  localparam int WHITEN_LAT          = 12;
  localparam int PEAK_LAT            = 3;
  localparam int FIT_LAT             = 9;
  localparam int SHIFT_LANE_LAT      = 6;

  // ---------------------------------------------------------------------------
  // Top sizes that follow SPC
  // ---------------------------------------------------------------------------
  // A slot streams a partition's 1,024 samples; a paired step takes two slots
  // for each pair. At SPC = 1 one lane of each kind serves both partitions of
  // a pair on alternate cycles, so a pair gives it 2,048 outputs.
  localparam int SLOT_CYCLES         = 1024 / SPC;
  localparam int FRAME_CYCLES        = 16 * SLOT_CYCLES;
  localparam int LANES               = SPC;
  localparam int LANE_PAIR_BEATS     = 2048 / SPC;
  localparam int WIN_COEF_W          = 16 * SPC;

endpackage
