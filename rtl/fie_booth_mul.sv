// ============================================================================
// fie_booth_mul.sv : radix-4 Booth multiplier, signed or unsigned
// ============================================================================

module fie_booth_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic        signed_mode,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic [32:0] addend,      // rounding constant, added in the tree
  output logic [32:0] product
);

  localparam int WIDTH = 33;
  localparam int ROWS  = 9;

  // Dropping the sign of every row and adding this constant replaces sign
  // extension: it is -sum(2^(17 + 2i)) for i = 0..7 modulo 2^33 (row 8 adds
  // a multiple of 2^33).
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 33'h1_5556_0000;

  // ---------------------------------------------------------------------------
  // Mode selectors
  // ---------------------------------------------------------------------------
  // Generalized Architecture for Signed and Unsigned Multiplication (modified
  // Booth thesis), chapter 3, section 3.4: one mode select chooses the
  // sign-extension bit of the multiplicand and of the multiplier. An even
  // multiplier width needs a ninth Booth digit for unsigned operands (section
  // 3.3.3); in signed mode its digit is always zero. A digit of -0 (bits 111)
  // is not negated, so that row vanishes for a constant signed mode.
  logic        multiplicand_sign;
  logic        multiplier_sign;
  logic [16:0] multiplicand_wide;
  logic [18:0] multiplier_wide;

  assign multiplicand_sign = signed_mode & multiplicand[15];
  assign multiplier_sign   = signed_mode & multiplier[15];
  assign multiplicand_wide = {multiplicand_sign, multiplicand};
  assign multiplier_wide   = {multiplier_sign, multiplier_sign, multiplier, 1'b0};

  // ---------------------------------------------------------------------------
  // Booth encoding and partial products
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] correction;

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int i = 0; i < ROWS; i++) begin
      logic [2:0]  digit;
      logic        single;
      logic        double;
      logic        negative;
      logic [17:0] selected;
      logic [17:0] bits;

      digit    = multiplier_wide[2*i +: 3];
      single   = digit[0] ^ digit[1];
      double   = (digit == 3'b100) | (digit == 3'b011);
      negative = digit[2] & ~(digit[1] & digit[0]);

      selected = ({18{single}} & {multiplicand_wide[16], multiplicand_wide})
               | ({18{double}} & {multiplicand_wide, 1'b0});
      bits     = selected ^ {18{negative}};

      rows[i]           = WIDTH'({~bits[17], bits[16:0]}) << (2 * i);
      correction[2 * i] = negative;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree, 11 rows to 2
  // ---------------------------------------------------------------------------
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] level5 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], correction, addend);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level3[3]);
  end

  // ---------------------------------------------------------------------------
  // Stage 1 register
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum   <= level5[0];
      partial_carry <= level5[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: final adder
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= partial_sum + partial_carry;
    end
  end

endmodule
