// ============================================================================
// fie_fft.sv : 64-point radix-2^2 pipelined FFT, two samples a cycle
// ============================================================================

module fie_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        inverse,
  input  logic        in_valid,
  input  logic [31:0] in_lo,
  input  logic [31:0] in_hi,
  input  logic        flush,
  output logic        out_valid,
  output logic [4:0]  out_index,
  output logic [31:0] out_lo,
  output logic [31:0] out_hi
);

  localparam int CMUL_STAGES = 3;

  // ---------------------------------------------------------------------------
  // Advance clocks
  // ---------------------------------------------------------------------------
  // Every register but out_valid moves only on an advance, so the pipeline
  // runs on gated clocks, one gate a section. The last butterfly's two
  // holding registers have gates of their own for even and odd positions.
  logic advance;
  logic advance_even;
  logic advance_odd;
  logic odd;
  logic clk_stage0;
  logic clk_multiply0;
  logic clk_stage1;
  logic clk_multiply1;
  logic clk_stage2;
  logic clk_even;
  logic clk_odd;

  assign advance      = in_valid | flush;
  assign advance_even = advance & ~odd;
  assign advance_odd  = advance & odd;

  fie_clkgate u_gate_stage0 (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (clk_stage0)
  );

  fie_clkgate u_gate_multiply0 (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (clk_multiply0)
  );

  fie_clkgate u_gate_stage1 (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (clk_stage1)
  );

  fie_clkgate u_gate_multiply1 (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (clk_multiply1)
  );

  fie_clkgate u_gate_stage2 (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (clk_stage2)
  );

  fie_clkgate u_gate_even (
    .clk       (clk),
    .enable    (advance_even),
    .test_mode (test_mode),
    .gated_clk (clk_even)
  );

  fie_clkgate u_gate_odd (
    .clk       (clk),
    .enable    (advance_odd),
    .test_mode (test_mode),
    .gated_clk (clk_odd)
  );

  // ---------------------------------------------------------------------------
  // Input position
  // ---------------------------------------------------------------------------
  // Flush advances carry no data and keep counting positions, so the
  // delay-feedback stages drain in step; the first valid pair after a flush
  // restarts the count at 0.
  logic       restart;
  logic [4:0] count;
  logic [4:0] in_tag;

  assign in_tag = (restart & in_valid) ? 5'd0 : count;

  always_ff @(posedge clk_stage0 or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
      count   <= 5'd0;
    end else begin
      restart <= ~in_valid;
      count   <= in_tag + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0, BF I: x[n] with x[n+32], across the lanes
  // ---------------------------------------------------------------------------
  logic [31:0] bf0_sum;
  logic [31:0] bf0_difference;
  logic [31:0] r1_lo;
  logic [31:0] r1_hi;
  logic        r1_valid;
  logic        r1_inverse;
  logic [4:0]  r1_tag;

  fie_fft_bf u_bf0 (
    .a          (in_lo),
    .b          (in_hi),
    .rotate     (in_tag[4]),
    .inverse    (inverse),
    .sum        (bf0_sum),
    .difference (bf0_difference)
  );

  always_ff @(posedge clk_stage0) begin
    r1_lo <= bf0_sum;
    r1_hi <= bf0_difference;
  end

  always_ff @(posedge clk_stage0 or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid   <= 1'b0;
      r1_inverse <= 1'b0;
      r1_tag     <= 5'd0;
    end else begin
      r1_valid   <= in_valid;
      r1_inverse <= inverse;
      r1_tag     <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0, BF II: distance 16 in each lane
  // ---------------------------------------------------------------------------
  logic [31:0] s16_lo;
  logic [31:0] s16_hi;
  logic        s16_valid;
  logic        s16_inverse;
  logic [4:0]  s16_tag;

  fie_fft_sdf #(.DEPTH(16), .ROTATE(1'b0)) u_sdf16 (
    .clk         (clk_stage0),
    .rst_n       (rst_n),
    .in_valid    (r1_valid),
    .in_inverse  (r1_inverse),
    .in_tag      (r1_tag),
    .in_lo       (r1_lo),
    .in_hi       (r1_hi),
    .out_valid   (s16_valid),
    .out_inverse (s16_inverse),
    .out_tag     (s16_tag),
    .out_lo      (s16_lo),
    .out_hi      (s16_hi)
  );

  // ---------------------------------------------------------------------------
  // Stage 0 twiddle W64
  // ---------------------------------------------------------------------------
  // Position m of the lower lane is element m, of the upper lane element
  // 32 + m; e = [0, 2, 1, 3][q] * (m mod 16) with q = element / 16. The table
  // is read for the sample in s16, which the multiplier's first stage takes
  // on the same advance as the twiddle register. The register holds wr,
  // wi - wr and wr + wi for the three-product form.
  logic [4:0]  w64_position;
  logic [5:0]  w64_exponent_lo;
  logic [5:0]  w64_exponent_hi;
  logic [15:0] w64_rom_lo_re;
  logic [15:0] w64_rom_lo_im;
  logic [15:0] w64_rom_hi_re;
  logic [15:0] w64_rom_hi_im;
  logic [15:0] w64_lo_re;
  logic [15:0] w64_lo_diff;
  logic [15:0] w64_lo_sum;
  logic [15:0] w64_hi_re;
  logic [15:0] w64_hi_diff;
  logic [15:0] w64_hi_sum;

  assign w64_position    = s16_tag;
  assign w64_exponent_lo = w64_position[4] ? {1'b0, w64_position[3:0], 1'b0} : 6'd0;
  assign w64_exponent_hi = w64_position[4] ? 6'(3 * w64_position[3:0]) : {2'b00, w64_position[3:0]};

  fie_fft_twiddle_rom u_w64_lo (
    .inverse    (s16_inverse),
    .exponent   (w64_exponent_lo),
    .twiddle_re (w64_rom_lo_re),
    .twiddle_im (w64_rom_lo_im)
  );

  fie_fft_twiddle_rom u_w64_hi (
    .inverse    (s16_inverse),
    .exponent   (w64_exponent_hi),
    .twiddle_re (w64_rom_hi_re),
    .twiddle_im (w64_rom_hi_im)
  );

  // |wr| + |wi| stays below 23,200, so both sums fit 16 bits
  always_ff @(posedge clk_multiply0) begin
    w64_lo_re   <= w64_rom_lo_re;
    w64_lo_diff <= w64_rom_lo_im - w64_rom_lo_re;
    w64_lo_sum  <= w64_rom_lo_re + w64_rom_lo_im;
    w64_hi_re   <= w64_rom_hi_re;
    w64_hi_diff <= w64_rom_hi_im - w64_rom_hi_re;
    w64_hi_sum  <= w64_rom_hi_re + w64_rom_hi_im;
  end

  logic [31:0] c64_lo;
  logic [31:0] c64_hi;

  fie_cmul u_cmul64_lo (
    .clk          (clk_multiply0),
    .sample       (s16_lo),
    .twiddle_re   (w64_lo_re),
    .twiddle_diff (w64_lo_diff),
    .twiddle_sum  (w64_lo_sum),
    .product      (c64_lo)
  );

  fie_cmul u_cmul64_hi (
    .clk          (clk_multiply0),
    .sample       (s16_hi),
    .twiddle_re   (w64_hi_re),
    .twiddle_diff (w64_hi_diff),
    .twiddle_sum  (w64_hi_sum),
    .product      (c64_hi)
  );

  logic [CMUL_STAGES-1:0] c64_valid_pipe;
  logic [CMUL_STAGES-1:0] c64_inverse_pipe;
  logic [4:0]             c64_tag_pipe [CMUL_STAGES];

  always_ff @(posedge clk_multiply0 or negedge rst_n) begin
    if (!rst_n) begin
      c64_valid_pipe   <= '0;
      c64_inverse_pipe <= '0;
      for (int i = 0; i < CMUL_STAGES; i++) begin
        c64_tag_pipe[i] <= 5'd0;
      end
    end else begin
      c64_valid_pipe   <= {c64_valid_pipe[CMUL_STAGES-2:0], s16_valid};
      c64_inverse_pipe <= {c64_inverse_pipe[CMUL_STAGES-2:0], s16_inverse};
      c64_tag_pipe[0]  <= s16_tag;
      for (int i = 1; i < CMUL_STAGES; i++) begin
        c64_tag_pipe[i] <= c64_tag_pipe[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, BF I (distance 8, -j on 12..15) and BF II (distance 4)
  // ---------------------------------------------------------------------------
  logic [31:0] s8_lo;
  logic [31:0] s8_hi;
  logic        s8_valid;
  logic        s8_inverse;
  logic [4:0]  s8_tag;

  fie_fft_sdf #(.DEPTH(8), .ROTATE(1'b1)) u_sdf8 (
    .clk         (clk_stage1),
    .rst_n       (rst_n),
    .in_valid    (c64_valid_pipe[CMUL_STAGES-1]),
    .in_inverse  (c64_inverse_pipe[CMUL_STAGES-1]),
    .in_tag      (c64_tag_pipe[CMUL_STAGES-1]),
    .in_lo       (c64_lo),
    .in_hi       (c64_hi),
    .out_valid   (s8_valid),
    .out_inverse (s8_inverse),
    .out_tag     (s8_tag),
    .out_lo      (s8_lo),
    .out_hi      (s8_hi)
  );

  logic [31:0] s4_lo;
  logic [31:0] s4_hi;
  logic        s4_valid;
  logic        s4_inverse;
  logic [4:0]  s4_tag;

  fie_fft_sdf #(.DEPTH(4), .ROTATE(1'b0)) u_sdf4 (
    .clk         (clk_stage1),
    .rst_n       (rst_n),
    .in_valid    (s8_valid),
    .in_inverse  (s8_inverse),
    .in_tag      (s8_tag),
    .in_lo       (s8_lo),
    .in_hi       (s8_hi),
    .out_valid   (s4_valid),
    .out_inverse (s4_inverse),
    .out_tag     (s4_tag),
    .out_lo      (s4_lo),
    .out_hi      (s4_hi)
  );

  // ---------------------------------------------------------------------------
  // Stage 1 twiddle W16, shared by both lanes
  // ---------------------------------------------------------------------------
  // e = [0, 2, 1, 3][q] * m for position 4q + m in each block of 16.
  logic [3:0]  w16_position;
  logic [3:0]  w16_exponent;
  logic [31:0] c16_lo;
  logic [31:0] c16_hi;

  assign w16_position = s4_tag[3:0];

  always_comb begin
    case (w16_position[3:2])
      2'd0    : w16_exponent = 4'd0;
      2'd1    : w16_exponent = {1'b0, w16_position[1:0], 1'b0};
      2'd2    : w16_exponent = {2'b00, w16_position[1:0]};
      default : w16_exponent = 4'(3 * w16_position[1:0]);
    endcase
  end

  fie_fft_w16_mul u_mul16 (
    .clk        (clk_multiply1),
    .inverse    (s4_inverse),
    .exponent   (w16_exponent),
    .sample_lo  (s4_lo),
    .sample_hi  (s4_hi),
    .product_lo (c16_lo),
    .product_hi (c16_hi)
  );

  logic [CMUL_STAGES-1:0] c16_valid_pipe;
  logic [CMUL_STAGES-1:0] c16_inverse_pipe;
  logic [4:0]             c16_tag_pipe [CMUL_STAGES];

  always_ff @(posedge clk_multiply1 or negedge rst_n) begin
    if (!rst_n) begin
      c16_valid_pipe   <= '0;
      c16_inverse_pipe <= '0;
      for (int i = 0; i < CMUL_STAGES; i++) begin
        c16_tag_pipe[i] <= 5'd0;
      end
    end else begin
      c16_valid_pipe   <= {c16_valid_pipe[CMUL_STAGES-2:0], s4_valid};
      c16_inverse_pipe <= {c16_inverse_pipe[CMUL_STAGES-2:0], s4_inverse};
      c16_tag_pipe[0]  <= s4_tag;
      for (int i = 1; i < CMUL_STAGES; i++) begin
        c16_tag_pipe[i] <= c16_tag_pipe[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, BF I (distance 2, -j on 3)
  // ---------------------------------------------------------------------------
  logic [31:0] s2_lo;
  logic [31:0] s2_hi;
  logic        s2_valid;
  logic        s2_inverse;
  logic [4:0]  s2_tag;

  fie_fft_sdf #(.DEPTH(2), .ROTATE(1'b1)) u_sdf2 (
    .clk         (clk_stage2),
    .rst_n       (rst_n),
    .in_valid    (c16_valid_pipe[CMUL_STAGES-1]),
    .in_inverse  (c16_inverse_pipe[CMUL_STAGES-1]),
    .in_tag      (c16_tag_pipe[CMUL_STAGES-1]),
    .in_lo       (c16_lo),
    .in_hi       (c16_hi),
    .out_valid   (s2_valid),
    .out_inverse (s2_inverse),
    .out_tag     (s2_tag),
    .out_lo      (s2_lo),
    .out_hi      (s2_hi)
  );

  // ---------------------------------------------------------------------------
  // Stage 2, BF II: positions 2i and 2i+1, both results at once
  // ---------------------------------------------------------------------------
  // Positions 2i and 2i+1 of the lower lane are X[k] and X[k+32] with
  // k = bitrev6(2i) (even); those of the upper lane give k + 1. Both lanes
  // finish a pair on the odd position; the upper lane's pair waits one advance.
  logic [31:0] first_lo;
  logic [31:0] first_hi;
  logic [31:0] last_sum_lo;
  logic [31:0] last_sum_hi;
  logic [31:0] last_difference_lo;
  logic [31:0] last_difference_hi;
  logic [4:0]  pair_index;

  assign odd        = s2_tag[0];
  assign pair_index = {s2_tag[1], s2_tag[2], s2_tag[3], s2_tag[4], 1'b0};

  always_ff @(posedge clk_even) begin
    first_lo <= s2_lo;
    first_hi <= s2_hi;
  end

  fie_fft_bf u_bf_last_lo (
    .a          (first_lo),
    .b          (s2_lo),
    .rotate     (1'b0),
    .inverse    (s2_inverse),
    .sum        (last_sum_lo),
    .difference (last_difference_lo)
  );

  fie_fft_bf u_bf_last_hi (
    .a          (first_hi),
    .b          (s2_hi),
    .rotate     (1'b0),
    .inverse    (s2_inverse),
    .sum        (last_sum_hi),
    .difference (last_difference_hi)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic [31:0] waiting_lo;
  logic [31:0] waiting_hi;
  logic [4:0]  waiting_index;
  logic        waiting_valid;
  logic [31:0] result_lo;
  logic [31:0] result_hi;
  logic [4:0]  result_index;
  logic        result_valid;

  always_ff @(posedge clk_odd) begin
    waiting_lo    <= last_sum_hi;
    waiting_hi    <= last_difference_hi;
    waiting_index <= pair_index | 5'd1;
  end

  always_ff @(posedge clk_stage2) begin
    result_lo    <= odd ? last_sum_lo : waiting_lo;
    result_hi    <= odd ? last_difference_lo : waiting_hi;
    result_index <= odd ? pair_index : waiting_index;
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= odd & s2_valid;
    end
  end

  // out_valid is high for one cycle per advance that produced a pair, so it
  // runs on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= advance & (odd ? s2_valid : waiting_valid);
    end
  end

  assign out_valid = result_valid;
  assign out_index = result_index;
  assign out_lo    = result_lo;
  assign out_hi    = result_hi;

endmodule
