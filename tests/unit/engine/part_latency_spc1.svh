// ============================================================================
// part_latency_spc1.svh : stand-in partition latencies at SPC = 1
// ============================================================================
// run.sh puts these values in place of the package's partition latencies for
// an SPC = 1 run with PART_LATENCY=standin (its default at SPC = 1). They keep
// the structure of the SPC = 2 values: a 64-point pipeline at one sample a
// cycle flushes in 63 cycles plus 11 of pipeline registers, and a destination
// of the shift step takes the slice one cycle after its last xin beat.
  localparam int FLUSH_CYCLES        = 74;
  localparam int WIN_LAT             = 5;
  localparam int SRC_LAT             = 10;
  localparam int WHITEN_XOUT_LAT     = 5;
  localparam int READ_LAT            = 5;
  localparam int PEEK_LAT            = 6;
  localparam int DONE_FWD_ROW        = 1034 + FLUSH_CYCLES;
  localparam int DONE_CT             = 1031;
  localparam int DONE_FWD_COL        = 1034 + FLUSH_CYCLES;
  localparam int DONE_INV_ROW        = 1034 + FLUSH_CYCLES;
  localparam int DONE_AFTER_LAST_XIN = 7 + FLUSH_CYCLES;
