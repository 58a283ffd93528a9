// ============================================================================
// fie_fft_serial.sv : 64-point radix-2^2 pipelined FFT, one sample a cycle
// ============================================================================

module fie_fft_serial #(
  parameter bit PAIR_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        inverse,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [31:0] in_pair,
  input  logic        flush,
  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic [31:0] out_data
);

  localparam int CMUL_STAGES = 3;

  // ---------------------------------------------------------------------------
  // Advance clocks
  // ---------------------------------------------------------------------------
  // Every register but out_valid moves only on an advance, so the pipeline
  // runs on gated clocks, one gate a section.
  logic advance;
  logic clk_stage0;
  logic clk_multiply0;
  logic clk_stage1;
  logic clk_multiply1;
  logic clk_stage2;

  assign advance = in_valid | flush;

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

  // ---------------------------------------------------------------------------
  // Input position
  // ---------------------------------------------------------------------------
  // Flush advances carry no data and keep counting positions, so the
  // delay-feedback stages drain in step; the first valid sample after a
  // flush restarts the count at 0.
  logic       restart;
  logic [5:0] count;
  logic [5:0] in_tag;

  assign in_tag = (restart & in_valid) ? 6'd0 : count;

  always_ff @(posedge clk_stage0 or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
      count   <= 6'd0;
    end else begin
      restart <= ~in_valid;
      count   <= in_tag + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0, BF I: x[n] with x[n+32]
  // ---------------------------------------------------------------------------
  // Both forms give element m in position m: the sums 0..31, then the
  // differences 32..63.
  logic [31:0] s32_data;
  logic        s32_valid;
  logic        s32_inverse;
  logic [5:0]  s32_tag;

  if (PAIR_INPUT) begin : g_pair
    // Positions 0..31 carry pair n = position and take the sum; positions
    // 32..63 carry pair n = position - 32 again and take the difference.
    logic [31:0] bf0_sum;
    logic [31:0] bf0_difference;

    fie_fft_bf u_bf0 (
      .a          (in_data),
      .b          (in_pair),
      .rotate     (in_tag[4]),
      .inverse    (inverse),
      .sum        (bf0_sum),
      .difference (bf0_difference)
    );

    always_ff @(posedge clk_stage0) begin
      s32_data <= in_tag[5] ? bf0_difference : bf0_sum;
    end

    always_ff @(posedge clk_stage0 or negedge rst_n) begin
      if (!rst_n) begin
        s32_valid   <= 1'b0;
        s32_inverse <= 1'b0;
        s32_tag     <= 6'd0;
      end else begin
        s32_valid   <= in_valid;
        s32_inverse <= inverse;
        s32_tag     <= in_tag;
      end
    end
  end else begin : g_line
    fie_fft_sdf_serial #(.DEPTH(32), .ROTATE(1'b1)) u_sdf32 (
      .clk         (clk_stage0),
      .rst_n       (rst_n),
      .in_valid    (in_valid),
      .in_inverse  (inverse),
      .in_tag      (in_tag),
      .in_data     (in_data),
      .out_valid   (s32_valid),
      .out_inverse (s32_inverse),
      .out_tag     (s32_tag),
      .out_data    (s32_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 0, BF II: distance 16
  // ---------------------------------------------------------------------------
  logic [31:0] s16_data;
  logic        s16_valid;
  logic        s16_inverse;
  logic [5:0]  s16_tag;

  fie_fft_sdf_serial #(.DEPTH(16), .ROTATE(1'b0)) u_sdf16 (
    .clk         (clk_stage0),
    .rst_n       (rst_n),
    .in_valid    (s32_valid),
    .in_inverse  (s32_inverse),
    .in_tag      (s32_tag),
    .in_data     (s32_data),
    .out_valid   (s16_valid),
    .out_inverse (s16_inverse),
    .out_tag     (s16_tag),
    .out_data    (s16_data)
  );

  // ---------------------------------------------------------------------------
  // Stage 0 twiddle W64
  // ---------------------------------------------------------------------------
  // Element 16q + m takes e = [0, 2, 1, 3][q] * m. The table is read for the
  // sample in s16, which the multiplier's first stage takes on the same
  // advance as the twiddle register. The register holds wr, wi - wr and
  // wr + wi for the three-product form.
  logic [3:0]  w64_position;
  logic [5:0]  w64_exponent;
  logic [15:0] w64_rom_re;
  logic [15:0] w64_rom_im;
  logic [15:0] w64_re;
  logic [15:0] w64_diff;
  logic [15:0] w64_sum;

  assign w64_position = s16_tag[3:0];

  always_comb begin
    case (s16_tag[5:4])
      2'd0    : w64_exponent = 6'd0;
      2'd1    : w64_exponent = {1'b0, w64_position, 1'b0};
      2'd2    : w64_exponent = {2'b00, w64_position};
      default : w64_exponent = 6'(3 * w64_position);
    endcase
  end

  fie_fft_twiddle_rom u_w64 (
    .inverse    (s16_inverse),
    .exponent   (w64_exponent),
    .twiddle_re (w64_rom_re),
    .twiddle_im (w64_rom_im)
  );

  // |wr| + |wi| stays below 23,200, so both sums fit 16 bits
  always_ff @(posedge clk_multiply0) begin
    w64_re   <= w64_rom_re;
    w64_diff <= w64_rom_im - w64_rom_re;
    w64_sum  <= w64_rom_re + w64_rom_im;
  end

  logic [31:0] c64_data;

  fie_cmul u_cmul64 (
    .clk          (clk_multiply0),
    .sample       (s16_data),
    .twiddle_re   (w64_re),
    .twiddle_diff (w64_diff),
    .twiddle_sum  (w64_sum),
    .product      (c64_data)
  );

  logic [CMUL_STAGES-1:0] c64_valid_pipe;
  logic [CMUL_STAGES-1:0] c64_inverse_pipe;
  logic [5:0]             c64_tag_pipe [CMUL_STAGES];

  always_ff @(posedge clk_multiply0 or negedge rst_n) begin
    if (!rst_n) begin
      c64_valid_pipe   <= '0;
      c64_inverse_pipe <= '0;
      for (int i = 0; i < CMUL_STAGES; i++) begin
        c64_tag_pipe[i] <= 6'd0;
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
  logic [31:0] s8_data;
  logic        s8_valid;
  logic        s8_inverse;
  logic [5:0]  s8_tag;

  fie_fft_sdf_serial #(.DEPTH(8), .ROTATE(1'b1)) u_sdf8 (
    .clk         (clk_stage1),
    .rst_n       (rst_n),
    .in_valid    (c64_valid_pipe[CMUL_STAGES-1]),
    .in_inverse  (c64_inverse_pipe[CMUL_STAGES-1]),
    .in_tag      (c64_tag_pipe[CMUL_STAGES-1]),
    .in_data     (c64_data),
    .out_valid   (s8_valid),
    .out_inverse (s8_inverse),
    .out_tag     (s8_tag),
    .out_data    (s8_data)
  );

  logic [31:0] s4_data;
  logic        s4_valid;
  logic        s4_inverse;
  logic [5:0]  s4_tag;

  fie_fft_sdf_serial #(.DEPTH(4), .ROTATE(1'b0)) u_sdf4 (
    .clk         (clk_stage1),
    .rst_n       (rst_n),
    .in_valid    (s8_valid),
    .in_inverse  (s8_inverse),
    .in_tag      (s8_tag),
    .in_data     (s8_data),
    .out_valid   (s4_valid),
    .out_inverse (s4_inverse),
    .out_tag     (s4_tag),
    .out_data    (s4_data)
  );

  // ---------------------------------------------------------------------------
  // Stage 1 twiddle W16
  // ---------------------------------------------------------------------------
  // e = [0, 2, 1, 3][q] * m for position 4q + m in each block of 16.
  logic [3:0]  w16_position;
  logic [3:0]  w16_exponent;
  logic [31:0] c16_data;

  assign w16_position = s4_tag[3:0];

  always_comb begin
    case (w16_position[3:2])
      2'd0    : w16_exponent = 4'd0;
      2'd1    : w16_exponent = {1'b0, w16_position[1:0], 1'b0};
      2'd2    : w16_exponent = {2'b00, w16_position[1:0]};
      default : w16_exponent = 4'(3 * w16_position[1:0]);
    endcase
  end

  fie_fft_w16_mul #(.LANES(1)) u_mul16 (
    .clk        (clk_multiply1),
    .inverse    (s4_inverse),
    .exponent   (w16_exponent),
    .sample_lo  (s4_data),
    .sample_hi  (32'd0),
    .product_lo (c16_data),
    .product_hi ()
  );

  logic [CMUL_STAGES-1:0] c16_valid_pipe;
  logic [CMUL_STAGES-1:0] c16_inverse_pipe;
  logic [5:0]             c16_tag_pipe [CMUL_STAGES];

  always_ff @(posedge clk_multiply1 or negedge rst_n) begin
    if (!rst_n) begin
      c16_valid_pipe   <= '0;
      c16_inverse_pipe <= '0;
      for (int i = 0; i < CMUL_STAGES; i++) begin
        c16_tag_pipe[i] <= 6'd0;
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
  logic [31:0] s2_data;
  logic        s2_valid;
  logic        s2_inverse;
  logic [5:0]  s2_tag;

  fie_fft_sdf_serial #(.DEPTH(2), .ROTATE(1'b1)) u_sdf2 (
    .clk         (clk_stage2),
    .rst_n       (rst_n),
    .in_valid    (c16_valid_pipe[CMUL_STAGES-1]),
    .in_inverse  (c16_inverse_pipe[CMUL_STAGES-1]),
    .in_tag      (c16_tag_pipe[CMUL_STAGES-1]),
    .in_data     (c16_data),
    .out_valid   (s2_valid),
    .out_inverse (s2_inverse),
    .out_tag     (s2_tag),
    .out_data    (s2_data)
  );

  // ---------------------------------------------------------------------------
  // Stage 2, BF II: distance 1
  // ---------------------------------------------------------------------------
  // Element p is X[bitrev6(p)]. The even element waits in held; the odd one
  // gives the sum at once and leaves its difference in held for the next
  // advance, so the output register takes element p - 1 at position p.
  logic        second;
  logic [31:0] held;
  logic        held_valid;
  logic [31:0] last_sum;
  logic [31:0] last_difference;
  logic [5:0]  element;

  assign second  = s2_tag[0];
  assign element = s2_tag - 6'd1;

  fie_fft_bf u_bf_last (
    .a          (held),
    .b          (s2_data),
    .rotate     (1'b0),
    .inverse    (s2_inverse),
    .sum        (last_sum),
    .difference (last_difference)
  );

  always_ff @(posedge clk_stage2) begin
    held <= second ? last_difference : s2_data;
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= s2_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic [31:0] result_data;
  logic [5:0]  result_index;
  logic        result_valid;

  always_ff @(posedge clk_stage2) begin
    result_data  <= second ? last_sum : held;
    result_index <= {element[0], element[1], element[2], element[3], element[4], element[5]};
  end

  // out_valid is high for one cycle per advance that produced an element, so
  // it runs on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= advance & (second ? s2_valid : held_valid);
    end
  end

  assign out_valid = result_valid;
  assign out_index = result_index;
  assign out_data  = result_data;

endmodule
