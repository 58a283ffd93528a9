// ============================================================================
// fie_fft_dot.sv : two-term Booth dot product, bits 32..14, two stages
// ============================================================================

module fie_fft_dot #(
  parameter bit SUBTRACT = 1'b0     // second product subtracted
) (
  input  logic        clk,
  input  logic [15:0] multiplicand0,
  input  logic [15:0] multiplier0,
  input  logic [15:0] multiplicand1,
  input  logic [15:0] multiplier1,
  input  logic [32:0] addend,
  output logic [18:0] result
);

  localparam int WIDTH  = 33;
  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 3;
  localparam int LEVELS = 6;

  // Each row's sign bit is inverted and this constant added instead of sign
  // extension: -2 * sum(2^(16 + 2i)) for i = 0..7, modulo 2^33.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 33'h1_5556_0000;

  // ---------------------------------------------------------------------------
  // Booth encoding and partial products
  // ---------------------------------------------------------------------------
  // A digit of -0 (bits 111) selects nothing and is not negated. Negating
  // every digit of a multiplier negates its product, which gives SUBTRACT.
  logic [15:0]      multiplicands [2];
  logic [16:0]      multipliers   [2];
  logic [WIDTH-1:0] rows [ROWS];

  assign multiplicands[0] = multiplicand0;
  assign multiplicands[1] = multiplicand1;
  assign multipliers[0]   = {multiplier0, 1'b0};
  assign multipliers[1]   = {multiplier1, 1'b0};

  always_comb begin
    rows[2 * DIGITS]     = SIGN_CONSTANT;
    rows[2 * DIGITS + 1] = '0;
    rows[2 * DIGITS + 2] = addend;
    for (int term = 0; term < 2; term++) begin
      for (int i = 0; i < DIGITS; i++) begin
        logic [2:0]  digit;
        logic        single;
        logic        double;
        logic        negative;
        logic [16:0] selected;
        logic [16:0] bits;

        digit    = multipliers[term][2*i +: 3];
        single   = digit[0] ^ digit[1];
        double   = (digit == 3'b100) | (digit == 3'b011);
        negative = (single | double) & (digit[2] ^ (SUBTRACT && term == 1));

        selected = ({17{single}} & {multiplicands[term][15], multiplicands[term]})
                 | ({17{double}} & {multiplicands[term], 1'b0});
        bits     = selected ^ {17{negative}};

        rows[term * DIGITS + i]        = WIDTH'({~bits[16], bits[15:0]}) << (2 * i);
        rows[2 * DIGITS + term][2 * i] = negative;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree, 19 rows to 2
  // ---------------------------------------------------------------------------
  function automatic int rows_at(int level);
    int count;

    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[level][3 * group];
      assign b = tree[level][3 * group + 1];
      assign c = tree[level][3 * group + 2];
      assign tree[level + 1][2 * group]     = a ^ b ^ c;
      assign tree[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign tree[level + 1][2 * GROUPS + rest] = tree[level][3 * GROUPS + rest];
    end

    for (genvar unused = 2 * GROUPS + COUNT % 3; unused < ROWS; unused++) begin : g_unused
      assign tree[level + 1][unused] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1 register, stage 2 final adder
  // ---------------------------------------------------------------------------
  // Only bits 32..14 of the result are used; the low 14 bits of the two rows
  // are reduced to their carry in stage 1.
  logic [14:0]         low_total;
  logic [WIDTH-15:0]   partial_sum;
  logic [WIDTH-15:0]   partial_carry;
  logic                low_carry;

  assign low_total = {1'b0, tree[LEVELS][0][13:0]} + {1'b0, tree[LEVELS][1][13:0]};

  always_ff @(posedge clk) begin
    partial_sum   <= tree[LEVELS][0][WIDTH-1:14];
    partial_carry <= tree[LEVELS][1][WIDTH-1:14];
    low_carry     <= low_total[14];
  end

  always_ff @(posedge clk) begin
    result <= partial_sum + partial_carry + (WIDTH-14)'(low_carry);
  end

endmodule
