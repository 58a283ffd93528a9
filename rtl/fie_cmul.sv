// ============================================================================
// fie_cmul.sv : complex multiply by a Q1.14 twiddle, three stages
// ============================================================================

module fie_cmul (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  output logic [31:0] product
);

  localparam logic [32:0] ROUND = 33'd8192;

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: two dot products, rounding constant included
  // ---------------------------------------------------------------------------
  logic [18:0] real_part;
  logic [18:0] imaginary_part;

  fie_fft_dot #(.SUBTRACT(1'b1)) u_real (
    .clk           (clk),
    .multiplicand0 (sample[15:0]),
    .multiplier0   (twiddle_re),
    .multiplicand1 (sample[31:16]),
    .multiplier1   (twiddle_im),
    .addend        (ROUND),
    .result        (real_part)
  );

  fie_fft_dot #(.SUBTRACT(1'b0)) u_imaginary (
    .clk           (clk),
    .multiplicand0 (sample[15:0]),
    .multiplier0   (twiddle_im),
    .multiplicand1 (sample[31:16]),
    .multiplier1   (twiddle_re),
    .addend        (ROUND),
    .result        (imaginary_part)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: saturate
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] scale_saturate(input logic [18:0] scaled);
    if (scaled[18:15] == 4'b0000 || scaled[18:15] == 4'b1111) begin
      return scaled[15:0];
    end
    return scaled[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    product[15:0]  <= scale_saturate(real_part);
    product[31:16] <= scale_saturate(imaginary_part);
  end

endmodule
