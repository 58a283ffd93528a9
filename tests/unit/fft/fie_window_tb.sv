// ============================================================================
// fie_window_tb.sv : bench of the window multiply against vectors
// ============================================================================

module fie_window_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        signed_mode = 1'b0;
  logic [31:0] in_lo = '0;
  logic [31:0] in_hi = '0;
  logic [15:0] coef_lo = '0;
  logic [15:0] coef_hi = '0;
  logic        out_valid;
  logic [31:0] out_lo;
  logic [31:0] out_hi;

  fie_window u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .signed_mode (signed_mode),
    .in_lo       (in_lo),
    .in_hi       (in_hi),
    .coef_lo     (coef_lo),
    .coef_hi     (coef_hi),
    .out_valid   (out_valid),
    .out_lo      (out_lo),
    .out_hi      (out_hi)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Expected outputs, in order
  // ---------------------------------------------------------------------------
  logic [63:0] expected [$];
  int          passed = 0;
  int          failed = 0;
  int          sent   = 0;
  int          cycles = 0;
  int          latency_cycles = -1;
  int          first_input_cycle = -1;

  function automatic int open_vectors(string name);
    string path;
    int    file;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    file = $fopen({path, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/%s", path, name);
    end
    return file;
  endfunction

  initial begin
    string       line;
    int          file;
    logic [31:0] low;
    logic [31:0] high;

    file = open_vectors("window_out.hex");
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h", low, high) != 2) begin
        $fatal(1, "unparsed line: %s", line);
      end
      expected.push_back({high, low});
    end
  end

  always @(negedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && out_valid) begin
      if (latency_cycles < 0) begin
        latency_cycles = cycles - first_input_cycle;
      end
      if (expected.size() == 0) begin
        failed++;
        $display("window: output without an expected value");
      end else if ({out_hi, out_lo} === expected[0]) begin
        passed++;
        void'(expected.pop_front());
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("window mismatch: got %08h %08h expected %016h", out_hi, out_lo, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  initial begin
    string line;
    int    file;
    int          valid_value;
    int          mode_value;
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] coefficient_low;
    logic [15:0] coefficient_high;

    file = open_vectors("window_in.hex");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", valid_value, mode_value, low, high, coefficient_low,
                  coefficient_high) != 6) begin
        $fatal(1, "unparsed line: %s", line);
      end
      @(negedge clk);
      in_valid    = valid_value[0];
      signed_mode = mode_value[0];
      in_lo       = low;
      in_hi       = high;
      coef_lo     = coefficient_low;
      coef_hi     = coefficient_high;
      if (in_valid && first_input_cycle < 0) begin
        first_input_cycle = cycles;
      end
      sent += valid_value;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (6) @(negedge clk);

    if (expected.size() != 0) begin
      failed += expected.size();
      $display("window: %0d expected outputs missing", expected.size());
    end
    $display("fie_window: latency %0d cycles", latency_cycles);
    $display("fie_window: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0 || latency_cycles != 2) begin
      $fatal(1, "fie_window failed");
    end
    $finish;
  end

endmodule
