// ============================================================================
// fie_fft_w16_mul.sv : W16 twiddle multiply by constants, two lanes
// ============================================================================

module fie_fft_w16_mul (
  input  logic        clk,
  input  logic        inverse,
  input  logic [3:0]  exponent,
  input  logic [31:0] sample_lo,
  input  logic [31:0] sample_hi,
  output logic [31:0] product_lo,
  output logic [31:0] product_hi
);

  // ---------------------------------------------------------------------------
  // Stage 1: twiddle class and samples
  // ---------------------------------------------------------------------------
  // W16^e has |re| = C(k) and |im| = C(4 - k) with k = e mod 8 folded to
  // 0..4 and C = 16384, 15137, 11585, 6270, 0 (Q1.14), so the signs and k
  // select among products of the samples by the three constants.
  logic [2:0]  fold;
  logic [2:0]  magnitude;
  logic        negate_re;
  logic        negate_im;
  logic [31:0] sample [2];

  assign fold = exponent[2] ? 3'(8 - exponent[2:0]) : {1'b0, exponent[1:0]};

  always_ff @(posedge clk) begin
    magnitude <= fold;
    negate_re <= (exponent >= 4'd5) && (exponent <= 4'd11);
    negate_im <= exponent[3] ~^ inverse;
    sample[0] <= sample_lo;
    sample[1] <= sample_hi;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: constant products, select, sum and round
  // ---------------------------------------------------------------------------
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

  logic [16:0] rounded_re [2];
  logic [16:0] rounded_im [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [30:0] re_by_re;
    logic signed [30:0] im_by_im;
    logic signed [30:0] re_by_im;
    logic signed [30:0] im_by_re;
    logic signed [30:0] real_sum;
    logic signed [30:0] imaginary_sum;

    assign x_re     = sample[lane][15:0];
    assign x_im     = sample[lane][31:16];
    assign re_by_re = by_constant(x_re, magnitude);
    assign im_by_im = by_constant(x_im, 3'(4 - magnitude));
    assign re_by_im = by_constant(x_re, 3'(4 - magnitude));
    assign im_by_re = by_constant(x_im, magnitude);

    // re = xr*wr - xi*wi, im = xr*wi + xi*wr, rounding constant included
    assign real_sum      = (negate_re ? -re_by_re : re_by_re) + (negate_im ? im_by_im : -im_by_im)
                         + 31'sd8192;
    assign imaginary_sum = (negate_im ? -re_by_im : re_by_im) + (negate_re ? -im_by_re : im_by_re)
                         + 31'sd8192;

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
    product_hi <= {saturate(rounded_im[1]), saturate(rounded_re[1])};
  end

endmodule
