// ============================================================================
// fie_fft_bf.sv : radix-2 butterfly with rounding and quarter turn
// ============================================================================

module fie_fft_bf (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        rotate,
  input  logic        inverse,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  // ---------------------------------------------------------------------------
  // Half sum, half difference
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] half_sum(input logic [15:0] x, input logic [15:0] y);
    logic [16:0] total;

    total = {x[15], x} + {y[15], y} + 17'd1;
    return total[16:1];
  endfunction

  // (x - y + round) >> 1, clamped to -32767 .. 32767. With round = 1 this is the
  // saturated half difference; with round = 0 and the operands swapped it is
  // its negation, so a quarter turn costs no second adder.
  function automatic logic [15:0] half_difference(input logic [15:0] x,
                                                  input logic [15:0] y,
                                                  input logic        round);
    logic [17:0] total;
    logic [16:0] half;

    total = {{2{x[15]}}, x} - {{2{y[15]}}, y} + {17'd0, round};
    half  = total[17:1];
    if (half[16] != half[15]) begin
      return 16'h7FFF;
    end
    if (half[15:0] == 16'h8000) begin
      return 16'h8001;
    end
    return half[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // -j (forward): (re, im) -> (im, -re); +j (inverse): (re, im) -> (-im, re).
  // Operands are chosen before the adder so that each part has one adder.
  logic        negate_re;
  logic        negate_im;
  logic [15:0] re_a;
  logic [15:0] re_b;
  logic [15:0] im_a;
  logic [15:0] im_b;

  assign negate_re = rotate & inverse;
  assign negate_im = rotate & ~inverse;
  assign re_a      = rotate ? a[31:16] : a[15:0];
  assign re_b      = rotate ? b[31:16] : b[15:0];
  assign im_a      = rotate ? a[15:0]  : a[31:16];
  assign im_b      = rotate ? b[15:0]  : b[31:16];

  always_comb begin
    sum[15:0]         = half_sum(a[15:0], b[15:0]);
    sum[31:16]        = half_sum(a[31:16], b[31:16]);
    difference[15:0]  = half_difference(negate_re ? re_b : re_a, negate_re ? re_a : re_b, ~negate_re);
    difference[31:16] = half_difference(negate_im ? im_b : im_a, negate_im ? im_a : im_b, ~negate_im);
  end

endmodule
