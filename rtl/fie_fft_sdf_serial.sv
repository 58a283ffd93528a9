// ============================================================================
// fie_fft_sdf_serial.sv : delay-feedback butterfly stage, one lane
// ============================================================================

module fie_fft_sdf_serial #(
  parameter int DEPTH  = 16,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic [5:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_inverse,
  output logic [5:0]  out_tag,
  output logic [31:0] out_data
);

  localparam int LEVEL = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------
  // The tag is the sample's element index (0..63). The first DEPTH samples of
  // each 2*DEPTH block are stored; each of the next DEPTH meets the stored
  // one DEPTH positions earlier. The difference is stored and leaves while
  // the next block's first samples come in.
  logic second;
  logic rotate;

  assign second = in_tag[LEVEL];
  assign rotate = ROTATE & in_tag[LEVEL-1];

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  logic [31:0] line       [DEPTH];
  // Yosys's read_slang puts element 0 of an unpacked array at its most
  // significant bit, and synthesis names element i as bit [i]. The valid
  // bits are a packed vector, which gives bit i the same name in both.
  logic [DEPTH-1:0] line_valid;
  logic [31:0] sum;
  logic [31:0] difference;

  fie_fft_bf u_bf (
    .a          (line[DEPTH-1]),
    .b          (in_data),
    .rotate     (rotate),
    .inverse    (in_inverse),
    .sum        (sum),
    .difference (difference)
  );

  always_ff @(posedge clk) begin
    line[0] <= second ? difference : in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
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
    out_data <= second ? sum : line[DEPTH-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_inverse <= 1'b0;
      out_tag     <= 6'd0;
    end else begin
      out_valid   <= second ? in_valid : line_valid[DEPTH-1];
      out_inverse <= in_inverse;
      out_tag     <= in_tag - 6'(DEPTH);
    end
  end

endmodule
