// ============================================================================
// fie_fft_sdf.sv : delay-feedback butterfly stage, two lanes
// ============================================================================

module fie_fft_sdf #(
  parameter int DEPTH  = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic [4:0]  in_tag,
  input  logic [31:0] in_lo,
  input  logic [31:0] in_hi,
  output logic        out_valid,
  output logic        out_inverse,
  output logic [4:0]  out_tag,
  output logic [31:0] out_lo,
  output logic [31:0] out_hi
);

  localparam int LEVEL = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------
  // The tag is the sample's position in its lane (0..31). The first DEPTH
  // samples of each 2*DEPTH block are stored; each of the next DEPTH meets the
  // stored one DEPTH positions earlier. The difference is stored and leaves
  // while the next block's first samples come in.
  logic second;
  logic rotate;

  assign second = in_tag[LEVEL];
  assign rotate = ROTATE & in_tag[LEVEL-1];

  // ---------------------------------------------------------------------------
  // Delay lines
  // ---------------------------------------------------------------------------
  logic [31:0] line_lo    [DEPTH];
  logic [31:0] line_hi    [DEPTH];
  // Yosys's read_slang puts element 0 of an unpacked array at its most
  // significant bit, and synthesis names element i as bit [i]. The valid
  // bits are a packed vector, which gives bit i the same name in both.
  logic [DEPTH-1:0] line_valid;
  logic [31:0] sum_lo;
  logic [31:0] sum_hi;
  logic [31:0] difference_lo;
  logic [31:0] difference_hi;

  fie_fft_bf u_bf_lo (
    .a          (line_lo[DEPTH-1]),
    .b          (in_lo),
    .rotate     (rotate),
    .inverse    (in_inverse),
    .sum        (sum_lo),
    .difference (difference_lo)
  );

  fie_fft_bf u_bf_hi (
    .a          (line_hi[DEPTH-1]),
    .b          (in_hi),
    .rotate     (rotate),
    .inverse    (in_inverse),
    .sum        (sum_hi),
    .difference (difference_hi)
  );

  always_ff @(posedge clk) begin
    line_lo[0] <= second ? difference_lo : in_lo;
    line_hi[0] <= second ? difference_hi : in_hi;
    for (int i = 1; i < DEPTH; i++) begin
      line_lo[i] <= line_lo[i-1];
      line_hi[i] <= line_hi[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_lo <= second ? sum_lo : line_lo[DEPTH-1];
    out_hi <= second ? sum_hi : line_hi[DEPTH-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_inverse <= 1'b0;
      out_tag     <= 5'd0;
    end else begin
      out_valid   <= second ? in_valid : line_valid[DEPTH-1];
      out_inverse <= in_inverse;
      out_tag     <= in_tag - 5'(DEPTH);
    end
  end

endmodule
