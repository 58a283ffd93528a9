// ============================================================================
// fie_fft_w16_mul.sv : W16 twiddle multiply by constants, one or two lanes
// ============================================================================

module fie_fft_w16_mul #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        inverse,
  input  logic [3:0]  exponent,
  input  logic [31:0] sample_lo,
  input  logic [31:0] sample_hi,
  output logic [31:0] product_lo,
  output logic [31:0] product_hi
);

  // ---------------------------------------------------------------------------
  // Stage 1: signed constant products
  // ---------------------------------------------------------------------------
  // W16^e has |re| = C(k) and |im| = C(4 - k) with k = e mod 8 folded to
  // 0..4 and C = 16384, 15137, 11585, 6270, 0 (Q1.14), so the signs and k
  // select among products of the samples by the three constants. The products
  // are formed and signed here, so that the next stage holds only the sum.
  function automatic logic signed [30:0] by_constant(input logic signed [15:0] value,
                                                     input logic [2:0]          index);
    case (index)
      3'd0    : return 31'(value) <<< 14;
      3'd1    : return 31'(value) * 31'sd15137;
      3'd2    : return 31'(value) * 31'sd11585;
      3'd3    : return 31'(value) * 31'sd6270;
      default : return '0;
    endcase
  endfunction

  logic [2:0] fold;
  logic       negate_re;
  logic       negate_im;

  assign fold      = exponent[2] ? 3'(8 - exponent[2:0]) : {1'b0, exponent[1:0]};
  assign negate_re = (exponent >= 4'd5) && (exponent <= 4'd11);
  assign negate_im = exponent[3] ~^ inverse;

  logic [16:0] rounded_re [LANES];
  logic [16:0] rounded_im [LANES];

  // With LANES = 1 the upper lane is absent and product_hi is 0.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [30:0] re_by_re;
    logic signed [30:0] im_by_im;
    logic signed [30:0] re_by_im;
    logic signed [30:0] im_by_re;

    assign x_re     = lane == 0 ? sample_lo[15:0]  : sample_hi[15:0];
    assign x_im     = lane == 0 ? sample_lo[31:16] : sample_hi[31:16];
    assign re_by_re = by_constant(x_re, fold);
    assign im_by_im = by_constant(x_im, 3'(4 - fold));
    assign re_by_im = by_constant(x_re, 3'(4 - fold));
    assign im_by_re = by_constant(x_im, fold);

    // re = xr*wr - xi*wi, im = xr*wi + xi*wr. The signs are applied in the
    // next stage as an inversion and a carry, so this stage holds only the
    // constant products.
    logic signed [30:0] real_first;
    logic signed [30:0] real_second;
    logic signed [30:0] imaginary_first;
    logic signed [30:0] imaginary_second;
    logic               invert_re;
    logic               invert_im;

    always_ff @(posedge clk) begin
      real_first       <= re_by_re;
      real_second      <= im_by_im;
      imaginary_first  <= re_by_im;
      imaginary_second <= im_by_re;
      invert_re        <= negate_re;
      invert_im        <= negate_im;
    end

    // -------------------------------------------------------------------------
    // Stage 2: sum and round
    // -------------------------------------------------------------------------
    // -v = ~v + 1: each inverted term brings its 1 into the rounding constant.
    logic signed [30:0] real_sum;
    logic signed [30:0] imaginary_sum;
    logic signed [30:0] real_carry;
    logic signed [30:0] imaginary_carry;

    assign real_carry      = 31'sd8192 + 31'(invert_re) + 31'(!invert_im);
    assign imaginary_carry = 31'sd8192 + 31'(invert_im) + 31'(invert_re);
    assign real_sum        = (real_first ^ {31{invert_re}}) + (real_second ^ {31{!invert_im}})
                           + real_carry;
    assign imaginary_sum   = (imaginary_first ^ {31{invert_im}}) + (imaginary_second ^ {31{invert_re}})
                           + imaginary_carry;

    always_ff @(posedge clk) begin
      rounded_re[lane] <= real_sum[30:14];
      rounded_im[lane] <= imaginary_sum[30:14];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: saturate
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    product_lo <= {saturate(rounded_im[0]), saturate(rounded_re[0])};
  end

  if (LANES == 2) begin : g_upper
    always_ff @(posedge clk) begin
      product_hi <= {saturate(rounded_im[1]), saturate(rounded_re[1])};
    end
  end else begin : g_single
    assign product_hi = '0;
  end

endmodule
