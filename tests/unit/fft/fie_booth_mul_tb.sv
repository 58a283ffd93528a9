// ============================================================================
// fie_booth_mul_tb.sv : bench of the Booth multiplier against vectors
// ============================================================================

module fie_booth_mul_tb;

  logic        clk = 1'b0;
  logic        enable;
  logic        signed_mode;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [32:0] addend;
  logic [32:0] product;

  fie_booth_mul u_dut (
    .clk          (clk),
    .enable       (enable),
    .signed_mode  (signed_mode),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .product      (product)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Expected values, two stages deep, moving on enabled edges
  // ---------------------------------------------------------------------------
  logic [32:0] expected_next;
  logic [32:0] expected_pipe [2];
  logic [1:0]  filled = 2'b00;
  int          passed = 0;
  int          failed = 0;

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    enable_value;
    int    mode_value;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    file = $fopen({path, "/booth.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/booth.hex", path);
    end

    enable = 1'b0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", enable_value, mode_value, multiplicand, multiplier,
                       addend, expected_next);
      if (fields != 6) begin
        $fatal(1, "unparsed line: %s", line);
      end
      enable      = enable_value[0];
      signed_mode = mode_value[0];

      @(posedge clk);
      if (enable) begin
        expected_pipe[1] = expected_pipe[0];
        expected_pipe[0] = expected_next;
        filled           = {filled[0], 1'b1};
      end
      @(negedge clk);
      if (enable && filled[1]) begin
        if (product === expected_pipe[1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("booth mismatch: got %09h expected %09h", product, expected_pipe[1]);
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
