// ============================================================================
// fie_win_stream.sv : window coefficients to the partitions
// ============================================================================

module fie_win_stream
  import fie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // full-rate passes
  input  logic         pass_start,
  input  logic         pass_inverse,

  // lane-fed passes
  input  logic [3:0]   mode,
  input  logic [5:0]   lane_index,

  // active window table
  output logic [5:0]   win_idx0,
  output logic [5:0]   win_idx1,
  input  logic [14:0]  win_val0,
  input  logic [14:0]  win_val1,

  output logic [WIN_COEF_W-1:0] win_coef
);

  // ---------------------------------------------------------------------------
  // Pair counter of the full-rate passes
  // ---------------------------------------------------------------------------
  // Counts pairs at SPC = 2 and samples at SPC = 1. Loaded in the issue cycle
  // so that it reads 0 in issue + WIN_LAT; the start pulse and the
  // coefficients both pass one output register, so pair i then reaches the
  // pins in T0 + WIN_LAT + i.
  localparam logic [9:0] PAIR_START = 10'(1 - WIN_LAT);

  logic [9:0] pair;
  logic       inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair    <= '0;
      inverse <= 1'b0;
    end else if (pass_start) begin
      pair    <= PAIR_START;
      inverse <= pass_inverse;
    end else begin
      pair    <= pair + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Table addresses
  // ---------------------------------------------------------------------------
  if (SPC == 2) begin : g_two_coefficients
    // Lane-fed passes put the coefficient of the beat that the crossbar
    // registers in this cycle on both lanes; the first pair reads lane 0, the
    // second lane 1.
    always_comb begin
      if (mode == OP_WHITEN_INV_COL) begin
        win_idx0 = {~lane_index[0], lane_index[5:1]};
        win_idx1 = {~lane_index[0], lane_index[5:1]};
      end else if (mode == OP_SHIFT) begin
        win_idx0 = lane_index;
        win_idx1 = lane_index;
      end else begin
        win_idx0 = {inverse, pair[4:0]};
        win_idx1 = {~inverse, pair[4:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_coef <= '0;
      end else begin
        win_coef <= {1'b0, win_val1, 1'b0, win_val0};
      end
    end
  end else begin : g_one_coefficient
    // Sample i = 64 b + m takes w(m), or w((m + 32) mod 64) in the inverse
    // pass; lane-fed passes take the coefficient of the beat that the
    // crossbar registers in this cycle, w((ky + 32) mod 64) for W and w(c)
    // for a slice. The second table port is not used.
    assign win_idx1 = '0;

    always_comb begin
      if (mode == OP_WHITEN_INV_COL) begin
        win_idx0 = {~lane_index[5], lane_index[4:0]};
      end else if (mode == OP_SHIFT) begin
        win_idx0 = lane_index;
      end else begin
        win_idx0 = {pair[5] ^ inverse, pair[4:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_coef <= '0;
      end else begin
        win_coef <= {1'b0, win_val0};
      end
    end
  end

endmodule
