// ============================================================================
// fie_whiten.sv : phase-only whitening of one cross-spectrum lane
// ============================================================================

module fie_whiten (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        ref_valid,
  input  logic [31:0] f,
  input  logic [31:0] r,
  output logic        out_valid,
  output logic [31:0] w
);

  localparam int                 CORDIC_ITERS     = 14;
  localparam int                 CORDIC_PER_STAGE = 2;
  localparam int                 CORDIC_STAGES    = CORDIC_ITERS / CORDIC_PER_STAGE;
  localparam int                 TABLE_ITERS      = 6;
  localparam int                 TABLE_STAGE      = TABLE_ITERS / CORDIC_PER_STAGE;
  localparam logic signed [15:0] CORDIC_GAIN_INV  = 16'sd9949;
  // largest max(|Pr|, |Pi|) that gives W = 0: the cross-power of two bins
  // that hold the forward transform's rounding residue alone
  localparam logic [17:0]        FLOOR_X          = 18'd2;
  localparam logic signed [17:0] FLOOR_Y          = 18'sd2;

  // ---------------------------------------------------------------------------
  // Input register with pre-adders
  // ---------------------------------------------------------------------------
  // P = F * conj(R) with three products: k1 = Rr (Fr + Fi), k2 = Fr (Rr + Ri),
  // k3 = Fi (Rr - Ri); Pr = k1 - k3, Pi = k1 - k2. The pre-adders sit before
  // the input register, so f and r must come straight from registers.
  logic signed [15:0] f_re;
  logic signed [15:0] f_im;
  logic signed [15:0] r_re;
  logic signed [15:0] r_im;

  assign f_re = f[15:0];
  assign f_im = f[31:16];
  assign r_re = r[15:0];
  assign r_im = r[31:16];

  logic               in_valid_q;
  logic               ref_valid_q;
  logic signed [15:0] f_re_q;
  logic signed [15:0] f_im_q;
  logic signed [15:0] r_re_q;
  logic signed [16:0] f_sum_q;
  logic signed [16:0] r_sum_q;
  logic signed [16:0] r_diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      ref_valid_q <= 1'b0;
      f_re_q      <= '0;
      f_im_q      <= '0;
      r_re_q      <= '0;
      f_sum_q     <= '0;
      r_sum_q     <= '0;
      r_diff_q    <= '0;
    end else begin
      in_valid_q  <= in_valid;
      ref_valid_q <= ref_valid;
      f_re_q      <= f_re;
      f_im_q      <= f_im;
      r_re_q      <= r_re;
      f_sum_q     <= 17'(f_re) + 17'(f_im);
      r_sum_q     <= 17'(r_re) + 17'(r_im);
      r_diff_q    <= 17'(r_re) - 17'(r_im);
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 17 x 16 product is split on its 16-bit operand into a signed high
  // byte and an unsigned low byte, registered, and summed in the next stage.
  logic signed [24:0] k1_hi_d;
  logic signed [24:0] k1_lo_d;
  logic signed [24:0] k2_hi_d;
  logic signed [24:0] k2_lo_d;
  logic signed [24:0] k3_hi_d;
  logic signed [24:0] k3_lo_d;

  assign k1_hi_d = f_sum_q * $signed(r_re_q[15:8]);
  assign k1_lo_d = f_sum_q * $signed({1'b0, r_re_q[7:0]});
  assign k2_hi_d = r_sum_q * $signed(f_re_q[15:8]);
  assign k2_lo_d = r_sum_q * $signed({1'b0, f_re_q[7:0]});
  assign k3_hi_d = r_diff_q * $signed(f_im_q[15:8]);
  assign k3_lo_d = r_diff_q * $signed({1'b0, f_im_q[7:0]});

  logic               part_valid;
  logic               part_kill;
  logic signed [24:0] k1_hi;
  logic signed [24:0] k1_lo;
  logic signed [24:0] k2_hi;
  logic signed [24:0] k2_lo;
  logic signed [24:0] k3_hi;
  logic signed [24:0] k3_lo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_kill  <= 1'b0;
      k1_hi      <= '0;
      k1_lo      <= '0;
      k2_hi      <= '0;
      k2_lo      <= '0;
      k3_hi      <= '0;
      k3_lo      <= '0;
    end else begin
      part_valid <= in_valid_q;
      part_kill  <= !ref_valid_q;
      k1_hi      <= k1_hi_d;
      k1_lo      <= k1_lo_d;
      k2_hi      <= k2_hi_d;
      k2_lo      <= k2_lo_d;
      k3_hi      <= k3_hi_d;
      k3_lo      <= k3_lo_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Cross-spectrum P = F * conj(R)
  // ---------------------------------------------------------------------------
  // The sums wrap in 33 bits on the way; the final values fit (|P| <= 2^31).
  logic signed [32:0] prod_re_d;
  logic signed [32:0] prod_im_d;

  assign prod_re_d = (33'(k1_hi) <<< 8) - (33'(k3_hi) <<< 8) + 33'(k1_lo) - 33'(k3_lo);
  assign prod_im_d = (33'(k1_hi) <<< 8) - (33'(k2_hi) <<< 8) + 33'(k1_lo) - 33'(k2_lo);

  logic               prod_valid;
  logic               prod_kill;
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_kill  <= 1'b0;
      prod_re    <= '0;
      prod_im    <= '0;
    end else begin
      prod_valid <= part_valid;
      prod_kill  <= part_kill;
      prod_re    <= prod_re_d;
      prod_im    <= prod_im_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization, shift and quadrant flip
  // ---------------------------------------------------------------------------
  // s = bitlen(max(|Pr|, |Pi|)) - 16, or 0, is the bit length of the OR of
  // both magnitudes' bits 31:16; |P| <= 2^31, so 16 bits hold them. For a
  // negative P, |P|[31:16] is ~P[31:16] plus the carry of ~P[15:0] + 1.
  function automatic logic [15:0] magnitude_high(input logic signed [32:0] value);
    logic carry;
    carry = (value[15:0] == '0);
    return value[32] ? (~value[31:16] + 16'(carry)) : value[31:16];
  endfunction

  logic [15:0] high_or;
  logic [4:0]  norm_shift;

  assign high_or = magnitude_high(prod_re) | magnitude_high(prod_im);

  always_comb begin
    norm_shift = '0;
    for (int k = 0; k < 16; k++) begin
      if (high_or[k]) begin
        norm_shift = 5'(k + 1);
      end
    end
  end

  // P >> s lies in -65536 .. 65535
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic signed [17:0] small_re;
  logic signed [17:0] small_im;
  logic               flip_d;

  assign shifted_re = prod_re >>> norm_shift;
  assign shifted_im = prod_im >>> norm_shift;
  assign small_re   = shifted_re[17:0];
  assign small_im   = shifted_im[17:0];
  assign flip_d     = prod_re[32];

  logic               start_valid;
  logic               start_kill;
  logic               start_flip;
  logic [17:0]        start_x;
  logic signed [17:0] start_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_kill  <= 1'b0;
      start_flip  <= 1'b0;
      start_x     <= '0;
      start_y     <= '0;
    end else begin
      start_valid <= prod_valid;
      start_kill  <= prod_kill;
      start_flip  <= flip_d;
      start_x     <= flip_d ? 18'(-small_re) : 18'(small_re);
      start_y     <= flip_d ? -small_im : small_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Floor of the cross-power
  // ---------------------------------------------------------------------------
  // W = 0 for max(|Pr|, |Pi|) <= 2. With s = 0, start_x = |Pr| and
  // |start_y| = |Pi|; with s > 0, max(|Pr|, |Pi|) >= 2^16 and
  // max(start_x, |start_y|) >= 2^15, so the compare on (start_x, start_y)
  // gives the same answer and stays out of the normalization stage.
  logic start_floor;

  assign start_floor = (start_x <= FLOOR_X) && (start_y >= -FLOOR_Y) && (start_y <= FLOOR_Y);

  // ---------------------------------------------------------------------------
  // CORDIC vectoring of (x, y)
  // ---------------------------------------------------------------------------
  logic               cordic_valid    [CORDIC_STAGES+1];
  logic               cordic_kill     [CORDIC_STAGES+1];
  logic               cordic_flip     [CORDIC_STAGES+1];
  logic [17:0]        cordic_x        [CORDIC_STAGES+1];
  logic signed [19:0] cordic_y        [CORDIC_STAGES+1];
  logic               cordic_positive [CORDIC_STAGES+1];

  assign cordic_valid[0]    = start_valid;
  assign cordic_kill[0]     = start_kill || start_floor;
  assign cordic_flip[0]     = start_flip;
  assign cordic_x[0]        = start_x;
  assign cordic_y[0]        = 20'(start_y);
  assign cordic_positive[0] = 1'b0;

  for (genvar s = 0; s < CORDIC_STAGES; s++) begin : g_cordic
    fie_cordic_stage #(
      .FIRST (s * CORDIC_PER_STAGE),
      .COUNT (CORDIC_PER_STAGE)
    ) u_stage (
      .clk               (clk),
      .rst_n             (rst_n),
      .in_valid          (cordic_valid[s]),
      .in_kill           (cordic_kill[s]),
      .in_flip           (cordic_flip[s]),
      .in_x              (cordic_x[s]),
      .in_y              (cordic_y[s]),
      .out_valid         (cordic_valid[s+1]),
      .out_kill          (cordic_kill[s+1]),
      .out_flip          (cordic_flip[s+1]),
      .out_x             (cordic_x[s+1]),
      .out_y             (cordic_y[s+1]),
      .out_last_positive (cordic_positive[s+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Rotation of (u, v), one stage behind
  // ---------------------------------------------------------------------------
  // The stage s register holds y before iteration 2s (its sign is decision
  // 2s) and decision 2s - 1. (u, v) depends on the decisions alone, so the
  // first six iterations are a table of 64 constants. |u|, |v| <= 16,388 for
  // every decision sequence, so 16 bits hold them and sat16 never clamps.
  function automatic logic [31:0] turn(input logic [31:0] uv, input int i, input logic positive);
    logic signed [15:0] u;
    logic signed [15:0] v;
    u = uv[15:0];
    v = uv[31:16];
    if (positive) begin
      return {v + (u >>> i), u - (v >>> i)};
    end
    return {v - (u >>> i), u + (v >>> i)};
  endfunction

  function automatic logic [31:0] table_entry(input int decisions);
    logic [31:0] uv;
    uv = {16'sd0, CORDIC_GAIN_INV};
    for (int i = 0; i < TABLE_ITERS; i++) begin
      uv = turn(uv, i, decisions[i]);
    end
    return uv;
  endfunction

  logic [31:0] uv_table [2**TABLE_ITERS];

  for (genvar k = 0; k < 2**TABLE_ITERS; k++) begin : g_table
    assign uv_table[k] = table_entry(k);
  end

  // decisions 0 .. 2s - 2, bit i = decision i
  logic [0:0] history1;
  logic [2:0] history2;
  logic [4:0] history3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1 <= '0;
      history2 <= '0;
      history3 <= '0;
    end else begin
      history1 <= !cordic_y[0][19];
      history2 <= {!cordic_y[1][19], cordic_positive[1], history1};
      history3 <= {!cordic_y[2][19], cordic_positive[2], history2};
    end
  end

  logic [31:0] uv_q [TABLE_STAGE+1:CORDIC_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = TABLE_STAGE + 1; s <= CORDIC_STAGES; s++) begin
        uv_q[s] <= '0;
      end
    end else begin
      uv_q[TABLE_STAGE+1] <= turn(uv_table[{cordic_positive[TABLE_STAGE], history3}], TABLE_ITERS,
                                  !cordic_y[TABLE_STAGE][19]);
      for (int s = TABLE_STAGE + 1; s < CORDIC_STAGES; s++) begin
        uv_q[s+1] <= turn(turn(uv_q[s], 2 * s - 1, cordic_positive[s]), 2 * s, !cordic_y[s][19]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Last iteration, flip and output
  // ---------------------------------------------------------------------------
  logic [31:0]        last_uv;
  logic signed [15:0] last_u;
  logic signed [15:0] last_v;

  assign last_uv = turn(uv_q[CORDIC_STAGES], CORDIC_ITERS - 1, cordic_positive[CORDIC_STAGES]);
  assign last_u  = last_uv[15:0];
  assign last_v  = last_uv[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      w         <= '0;
    end else begin
      out_valid <= cordic_valid[CORDIC_STAGES];
      if (cordic_kill[CORDIC_STAGES]) begin
        w <= '0;
      end else if (cordic_flip[CORDIC_STAGES]) begin
        w <= {-last_v, -last_u};
      end else begin
        w <= {last_v, last_u};
      end
    end
  end

endmodule
