// ============================================================================
// fie_booth_mul_tb.sv : bench of the Booth multiplier against vectors
// ============================================================================

module fie_booth_mul_tb;

  logic        clk = 1'b0;
  logic        signed_mode;
  logic [15:0] multiplicand;
  logic [14:0] multiplier;
  logic [16:0] product;

  fie_booth_mul u_dut (
    .clk          (clk),
    .signed_mode  (signed_mode),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Expected values, two stages deep
  // ---------------------------------------------------------------------------
  logic [16:0] expected_next;
  logic [16:0] expected_pipe [2];
  logic [1:0]  filled = 2'b00;
  int          passed = 0;
  int          failed = 0;

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    mode_value;
    int    multiplier_value;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    file = $fopen({path, "/booth.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/booth.hex", path);
    end

    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", mode_value, multiplicand, multiplier_value, expected_next);
      if (fields != 4) begin
        $fatal(1, "unparsed line: %s", line);
      end
      signed_mode = mode_value[0];
      multiplier  = multiplier_value[14:0];

      @(posedge clk);
      expected_pipe[1] = expected_pipe[0];
      expected_pipe[0] = expected_next;
      filled           = {filled[0], 1'b1};
      @(negedge clk);
      if (filled[1]) begin
        if (product === expected_pipe[1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("booth mismatch: got %05h expected %05h", product, expected_pipe[1]);
          end
        end
      end
    end

    $display("fie_booth_mul: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "fie_booth_mul failed");
    end
    $finish;
  end

endmodule
