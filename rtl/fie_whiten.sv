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
  localparam logic signed [16:0] CORDIC_GAIN_INV  = 17'sd9949;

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
  // Normalization shift
  // ---------------------------------------------------------------------------
  // bitlen(max(|Pr|, |Pi|)) equals bitlen(|Pr| | |Pi|); |P| <= 2^31 fits 32 bits.
  logic [31:0] mag_re;
  logic [31:0] mag_im;
  logic [31:0] mag_or;
  logic [4:0]  norm_shift_d;

  assign mag_re = prod_re[32] ? 32'(-prod_re) : prod_re[31:0];
  assign mag_im = prod_im[32] ? 32'(-prod_im) : prod_im[31:0];
  assign mag_or = mag_re | mag_im;

  always_comb begin
    norm_shift_d = '0;
    for (int k = 16; k < 32; k++) begin
      if (mag_or[k]) begin
        norm_shift_d = 5'(k - 15);
      end
    end
  end

  logic               norm_valid;
  logic               norm_kill;
  logic [4:0]         norm_shift;
  logic signed [32:0] norm_re;
  logic signed [32:0] norm_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_kill  <= 1'b0;
      norm_shift <= '0;
      norm_re    <= '0;
      norm_im    <= '0;
    end else begin
      norm_valid <= prod_valid;
      norm_kill  <= prod_kill || (mag_or == '0);
      norm_shift <= norm_shift_d;
      norm_re    <= prod_re;
      norm_im    <= prod_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and quadrant flip
  // ---------------------------------------------------------------------------
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic signed [19:0] small_re;
  logic signed [19:0] small_im;
  logic               flip_d;

  assign shifted_re = norm_re >>> norm_shift;
  assign shifted_im = norm_im >>> norm_shift;
  assign small_re   = shifted_re[19:0];
  assign small_im   = shifted_im[19:0];
  assign flip_d     = norm_re[32];

  logic               start_valid;
  logic               start_kill;
  logic               start_flip;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_kill  <= 1'b0;
      start_flip  <= 1'b0;
      start_x     <= '0;
      start_y     <= '0;
    end else begin
      start_valid <= norm_valid;
      start_kill  <= norm_kill;
      start_flip  <= flip_d;
      start_x     <= flip_d ? -small_re : small_re;
      start_y     <= flip_d ? -small_im : small_im;
    end
  end

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------
  logic               cordic_valid [CORDIC_STAGES+1];
  logic               cordic_kill  [CORDIC_STAGES+1];
  logic               cordic_flip  [CORDIC_STAGES+1];
  logic signed [19:0] cordic_x     [CORDIC_STAGES+1];
  logic signed [19:0] cordic_y     [CORDIC_STAGES+1];
  logic signed [16:0] cordic_u     [CORDIC_STAGES+1];
  logic signed [16:0] cordic_v     [CORDIC_STAGES+1];

  assign cordic_valid[0] = start_valid;
  assign cordic_kill[0]  = start_kill;
  assign cordic_flip[0]  = start_flip;
  assign cordic_x[0]     = start_x;
  assign cordic_y[0]     = start_y;
  assign cordic_u[0]     = CORDIC_GAIN_INV;
  assign cordic_v[0]     = '0;

  for (genvar s = 0; s < CORDIC_STAGES; s++) begin : g_cordic
    fie_cordic_stage #(
      .FIRST (s * CORDIC_PER_STAGE),
      .COUNT (CORDIC_PER_STAGE)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cordic_valid[s]),
      .in_kill   (cordic_kill[s]),
      .in_flip   (cordic_flip[s]),
      .in_x      (cordic_x[s]),
      .in_y      (cordic_y[s]),
      .in_u      (cordic_u[s]),
      .in_v      (cordic_v[s]),
      .out_valid (cordic_valid[s+1]),
      .out_kill  (cordic_kill[s+1]),
      .out_flip  (cordic_flip[s+1]),
      .out_x     (cordic_x[s+1]),
      .out_y     (cordic_y[s+1]),
      .out_u     (cordic_u[s+1]),
      .out_v     (cordic_v[s+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Final flip and saturation
  // ---------------------------------------------------------------------------
  logic               last_kill;
  logic               last_flip;
  logic signed [17:0] last_u;
  logic signed [17:0] last_v;
  logic signed [17:0] turned_u;
  logic signed [17:0] turned_v;
  logic signed [15:0] sat_u;
  logic signed [15:0] sat_v;

  assign last_kill = cordic_kill[CORDIC_STAGES];
  assign last_flip = cordic_flip[CORDIC_STAGES];
  assign last_u    = 18'(cordic_u[CORDIC_STAGES]);
  assign last_v    = 18'(cordic_v[CORDIC_STAGES]);
  assign turned_u  = last_flip ? -last_u : last_u;
  assign turned_v  = last_flip ? -last_v : last_v;

  always_comb begin
    sat_u = turned_u[15:0];
    sat_v = turned_v[15:0];
    if (turned_u > 18'sd32767) begin
      sat_u = 16'sh7FFF;
    end else if (turned_u < -18'sd32768) begin
      sat_u = 16'sh8000;
    end
    if (turned_v > 18'sd32767) begin
      sat_v = 16'sh7FFF;
    end else if (turned_v < -18'sd32768) begin
      sat_v = 16'sh8000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      w         <= '0;
    end else begin
      out_valid <= cordic_valid[CORDIC_STAGES];
      w         <= last_kill ? 32'd0 : {sat_v, sat_u};
    end
  end

endmodule
