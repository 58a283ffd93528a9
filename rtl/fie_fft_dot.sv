// ============================================================================
// fie_fft_dot.sv : complex twiddle products from three real multiplies
// ============================================================================

module fie_fft_dot (
  input  logic        clk,
  input  logic [15:0] sample_re,
  input  logic [15:0] sample_im,
  input  logic [16:0] sample_sum,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_diff,
  input  logic [15:0] twiddle_sum,
  output logic [17:0] scaled_re,
  output logic [17:0] scaled_im
);

  localparam logic signed [31:0] ROUND = 32'sd8192;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  // With k1 = wr (xr + xi), k2 = xr (wi - wr) and k3 = xi (wr + wi), the real
  // part xr wr - xi wi is k1 - k3 and the imaginary part xr wi + xi wr is
  // k1 + k2, exactly. Every magnitude stays below 2^31.
  logic signed [31:0] shared;
  logic signed [31:0] imaginary_term;
  logic signed [31:0] real_term;
  logic signed [31:0] real_total;
  logic signed [31:0] imaginary_total;

  assign shared          = $signed(sample_sum) * $signed(twiddle_re);
  assign imaginary_term  = $signed(sample_re) * $signed(twiddle_diff);
  assign real_term       = $signed(sample_im) * $signed(twiddle_sum);
  assign real_total      = shared - real_term + ROUND;
  assign imaginary_total = shared + imaginary_term + ROUND;

  // ---------------------------------------------------------------------------
  // Rounded sums, bits 31..14
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    scaled_re <= real_total[31:14];
    scaled_im <= imaginary_total[31:14];
  end

endmodule
