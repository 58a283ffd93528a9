// ============================================================================
// fie_cmul.sv : complex multiply by a Q1.14 twiddle, three stages
// ============================================================================

module fie_cmul (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_diff,   // wi - wr
  input  logic [15:0] twiddle_sum,    // wr + wi
  output logic [31:0] product
);

  // ---------------------------------------------------------------------------
  // Stage 1: sample parts and their sum
  // ---------------------------------------------------------------------------
  // The twiddle inputs belong to the sample held here.
  logic [15:0] sample_re;
  logic [15:0] sample_im;
  logic [16:0] sample_sum;

  always_ff @(posedge clk) begin
    sample_re  <= sample[15:0];
    sample_im  <= sample[31:16];
    sample_sum <= {sample[15], sample[15:0]} + {sample[31], sample[31:16]};
  end

  // ---------------------------------------------------------------------------
  // Stage 2: three products, sums and rounding
  // ---------------------------------------------------------------------------
  logic [17:0] scaled_re;
  logic [17:0] scaled_im;

  fie_fft_dot u_dot (
    .clk          (clk),
    .sample_re    (sample_re),
    .sample_im    (sample_im),
    .sample_sum   (sample_sum),
    .twiddle_re   (twiddle_re),
    .twiddle_diff (twiddle_diff),
    .twiddle_sum  (twiddle_sum),
    .scaled_re    (scaled_re),
    .scaled_im    (scaled_im)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: saturate
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] scale_saturate(input logic [17:0] scaled);
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      return scaled[15:0];
    end
    return scaled[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    product[15:0]  <= scale_saturate(scaled_re);
    product[31:16] <= scale_saturate(scaled_im);
  end

endmodule
