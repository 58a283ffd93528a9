// ============================================================================
// fie_booth_mul.sv : radix-4 Booth window multiplier, signed or unsigned
// ============================================================================

module fie_booth_mul (
  input  logic        clk,
  input  logic        signed_mode,
  input  logic [15:0] multiplicand,
  input  logic [14:0] multiplier,    // window entry, 0 .. 0x7FFF
  output logic [16:0] product        // bits 31..15 of x * w + round
);

  localparam int WIDTH = 32;
  localparam int ROWS  = 8;
  localparam int LOW   = 15;

  // Dropping the sign of every row and adding this constant replaces sign
  // extension: it is -sum(2^(17 + 2i)) for i = 0..7 modulo 2^32.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 32'h5556_0000;

  // ---------------------------------------------------------------------------
  // Mode selector
  // ---------------------------------------------------------------------------
  // Generalized Architecture for Signed and Unsigned Multiplication (modified
  // Booth thesis), chapter 3, section 3.4: the mode select chooses the
  // sign-extension bit of the multiplicand. The window entry is never
  // negative, so its eight Booth digits need no ninth for unsigned operands
  // (section 3.3.3), and no digit of a constant signed mode is -0 (bits 111).
  logic        multiplicand_sign;
  logic [16:0] multiplicand_wide;
  logic [16:0] multiplier_wide;

  assign multiplicand_sign = signed_mode & multiplicand[15];
  assign multiplicand_wide = {multiplicand_sign, multiplicand};
  assign multiplier_wide   = {1'b0, multiplier, 1'b0};

  // ---------------------------------------------------------------------------
  // Booth encoding and partial products
  // ---------------------------------------------------------------------------
  // The +1 of a negated row i goes into the free bit 2i of row i + 1; that of
  // the last row shares the constant row with the rounding bit (2^14 signed,
  // 2^15 unsigned), whose sum with it needs no carry.
  logic [WIDTH-1:0] rows [ROWS + 1];
  logic [ROWS-1:0]  negative;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [2:0]  digit;
      logic        single;
      logic        double;
      logic [17:0] selected;
      logic [17:0] bits;

      digit       = multiplier_wide[2*i +: 3];
      single      = digit[0] ^ digit[1];
      double      = (digit == 3'b100) | (digit == 3'b011);
      negative[i] = digit[2] & ~(digit[1] & digit[0]);

      selected = ({18{single}} & {multiplicand_wide[16], multiplicand_wide})
               | ({18{double}} & {multiplicand_wide, 1'b0});
      bits     = selected ^ {18{negative[i]}};

      rows[i] = WIDTH'({~bits[17], bits[16:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = negative[i - 1];
      end
    end

    rows[ROWS]     = SIGN_CONSTANT;
    rows[ROWS][14] = negative[ROWS - 1] ^ signed_mode;
    rows[ROWS][15] = negative[ROWS - 1] | ~signed_mode;
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree, 9 rows to 2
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
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  // ---------------------------------------------------------------------------
  // Stage 1 register: upper bits and the carry out of the lower 15
  // ---------------------------------------------------------------------------
  logic [LOW:0]         low_total;
  logic [WIDTH-LOW-1:0] partial_sum;
  logic [WIDTH-LOW-1:0] partial_carry;
  logic                 low_carry;

  assign low_total = {1'b0, level4[0][LOW-1:0]} + {1'b0, level4[1][LOW-1:0]};

  always_ff @(posedge clk) begin
    partial_sum   <= level4[0][WIDTH-1:LOW];
    partial_carry <= level4[1][WIDTH-1:LOW];
    low_carry     <= low_total[LOW];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: final adder
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry + (WIDTH-LOW)'(low_carry);
  end

endmodule
