// ============================================================================
// fie_fft_w16_mul_tb.sv : bench of the W16 constant multiplier
// ============================================================================

module fie_fft_w16_mul_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        inverse = 1'b0;
  logic [3:0]  exponent = '0;
  logic [31:0] sample_lo = '0;
  logic [31:0] sample_hi = '0;
  logic [31:0] product_lo;
  logic [31:0] product_hi;

  fie_fft_w16_mul u_dut (
    .clk        (clk),
    .inverse    (inverse),
    .exponent   (exponent),
    .sample_lo  (sample_lo),
    .sample_hi  (sample_hi),
    .product_lo (product_lo),
    .product_hi (product_hi)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------
  // A vector driven before an edge is in the output register LATENCY - 1
  // edges later.
  logic [31:0] vector_inverse  [$];
  logic [31:0] vector_exponent [$];
  logic [31:0] vector_low      [$];
  logic [31:0] vector_high     [$];
  logic [63:0] expected        [$];
  int          passed = 0;
  int          failed = 0;

  initial begin
    string       path;
    string       line;
    int          file;
    int          inverse_value;
    int          exponent_value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] expected_low;
    logic [31:0] expected_high;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    file = $fopen({path, "/w16.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/w16.hex", path);
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", inverse_value, exponent_value, low, high,
                  expected_low, expected_high) != 6) begin
        $fatal(1, "unparsed line: %s", line);
      end
      vector_inverse.push_back(inverse_value);
      vector_exponent.push_back(exponent_value);
      vector_low.push_back(low);
      vector_high.push_back(high);
      expected.push_back({expected_high, expected_low});
    end

    for (int i = 0; i < expected.size() + LATENCY - 1; i++) begin
      if (i < expected.size()) begin
        inverse   = vector_inverse[i][0];
        exponent  = vector_exponent[i][3:0];
        sample_lo = vector_low[i];
        sample_hi = vector_high[i];
      end
      @(posedge clk);
      #1;
      if (i >= LATENCY - 1) begin
        automatic int j = i - (LATENCY - 1);

        if ({product_hi, product_lo} === expected[j]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("w16 mismatch: vector %0d got %08h %08h expected %016h", j, product_hi,
                     product_lo, expected[j]);
          end
        end
      end
    end
    $display("fie_fft_w16_mul: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "fie_fft_w16_mul failed");
    end
    $finish;
  end

endmodule
