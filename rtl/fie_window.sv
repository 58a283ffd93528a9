// ============================================================================
// fie_window.sv : window multiply of one or two lanes
// ============================================================================

module fie_window #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        signed_mode,
  input  logic [31:0] in_lo,
  input  logic [31:0] in_hi,
  input  logic [15:0] coef_lo,
  input  logic [15:0] coef_hi,
  output logic        out_valid,
  output logic [31:0] out_lo,
  output logic [31:0] out_hi
);

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  // Signed: (s * w + 2^14) >> 15. Unsigned: (x * w + 2^15) >> 16. Each
  // multiplier adds the rounding bit of its mode and gives bits 31..15. A
  // single lane uses in_lo, coef_lo and out_lo; out_hi is then 0.
  logic [31:0] samples      [2];
  logic [15:0] coefficients [2];
  logic [16:0] products_re  [LANES];
  logic [16:0] products_im  [LANES];

  assign samples[0]      = in_lo;
  assign samples[1]      = in_hi;
  assign coefficients[0] = coef_lo;
  assign coefficients[1] = coef_hi;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fie_booth_mul u_mul_re (
      .clk          (clk),
      .signed_mode  (signed_mode),
      .multiplicand (samples[lane][15:0]),
      .multiplier   (coefficients[lane][14:0]),
      .product      (products_re[lane])
    );

    fie_booth_mul u_mul_im (
      .clk          (clk),
      .signed_mode  (signed_mode),
      .multiplicand (samples[lane][31:16]),
      .multiplier   (coefficients[lane][14:0]),
      .product      (products_im[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Mode and valid, two stages
  // ---------------------------------------------------------------------------
  logic [1:0] valid_pipe;
  logic [1:0] signed_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe  <= 2'b00;
      signed_pipe <= 2'b00;
    end else begin
      valid_pipe  <= {valid_pipe[0], in_valid};
      signed_pipe <= {signed_pipe[0], signed_mode};
    end
  end

  assign out_valid = valid_pipe[1];

  // ---------------------------------------------------------------------------
  // Output alignment
  // ---------------------------------------------------------------------------
  // signed: bits 30..15; unsigned: bits 31..16
  function automatic logic [31:0] align(input logic [16:0] product_re,
                                        input logic [15:0] product_im,
                                        input logic        signed_product);
    if (signed_product) begin
      return {product_im, product_re[15:0]};
    end
    return {16'd0, product_re[16:1]};
  endfunction

  assign out_lo = align(products_re[0], products_im[0][15:0], signed_pipe[1]);

  if (LANES == 2) begin : g_out_hi
    assign out_hi = align(products_re[1], products_im[1][15:0], signed_pipe[1]);
  end else begin : g_no_hi
    assign out_hi = '0;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Window entries are clamped to 0x7FFF before they reach the partition
  a_coefficient_range : assert property (@(posedge clk) disable iff (!rst_n)
                                         in_valid |-> !coef_lo[15] && (LANES == 1 || !coef_hi[15]));

endmodule
