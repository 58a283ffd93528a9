// ============================================================================
// fie_fft_tb.sv : bench of the FFT pipeline against vectors
// ============================================================================

module fie_fft_tb;

  localparam int NO_CHECK = 'hFFF;
  localparam int MAX_TRANSFORMS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        inverse = 1'b0;
  logic        in_valid = 1'b0;
  logic        flush = 1'b0;
  logic [31:0] in_lo = '0;
  logic [31:0] in_hi = '0;
  logic        out_valid;
  logic [4:0]  out_index;
  logic [31:0] out_lo;
  logic [31:0] out_hi;

  fie_fft u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .inverse   (inverse),
    .in_valid  (in_valid),
    .in_lo     (in_lo),
    .in_hi     (in_hi),
    .flush     (flush),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_lo    (out_lo),
    .out_hi    (out_hi)
  );

  always #5 clk = ~clk;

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

  // ---------------------------------------------------------------------------
  // Expected spectra
  // ---------------------------------------------------------------------------
  logic [63:0] expected       [MAX_TRANSFORMS * 32];
  int          scenario_of    [MAX_TRANSFORMS];
  int          failed_in      [32];
  int          expected_count = 0;

  initial begin
    string       line;
    int          file;
    int          scenario;
    int          transform;
    int          k;
    logic [31:0] low;
    logic [31:0] high;

    file = open_vectors("fft_out.hex");
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", scenario, transform, k, low, high) != 5) begin
        $fatal(1, "unparsed line: %s", line);
      end
      expected[transform * 32 + k] = {high, low};
      scenario_of[transform]       = scenario;
      expected_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Advances and latencies
  // ---------------------------------------------------------------------------
  int advances      = 0;
  int inputs        = 0;
  int first_in_at   [MAX_TRANSFORMS];
  int last_in_at    [MAX_TRANSFORMS];
  int first_out_at  [MAX_TRANSFORMS];
  int last_out_at   [MAX_TRANSFORMS];

  always @(posedge clk) begin
    if (in_valid || flush) begin
      advances <= advances + 1;
    end
    if (in_valid) begin
      if (inputs % 32 == 0) begin
        first_in_at[inputs / 32] <= advances + 1;
      end
      if (inputs % 32 == 31) begin
        last_in_at[inputs / 32] <= advances + 1;
      end
      inputs <= inputs + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  int          received = 0;
  int          passed   = 0;
  int          failed   = 0;
  logic [31:0] seen;

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      automatic int transform = received / 32;
      automatic int k         = int'(out_index);

      if (received % 32 == 0) begin
        seen = '0;
        first_out_at[transform] = advances;
      end
      last_out_at[transform] = advances;
      if (received >= expected_count) begin
        failed++;
        $display("fft: output beyond the expected %0d", expected_count);
      end else if (seen[k]) begin
        failed++;
        failed_in[scenario_of[transform]]++;
        $display("fft: transform %0d gives k = %0d twice", transform, k);
      end else if ({out_hi, out_lo} === expected[transform * 32 + k]) begin
        passed++;
      end else begin
        failed++;
        failed_in[scenario_of[transform]]++;
        if (failed <= 20) begin
          $display("fft mismatch: scenario %0d transform %0d k %0d got %08h %08h expected %016h",
                   scenario_of[transform], transform, k, out_hi, out_lo, expected[transform * 32 + k]);
        end
      end
      seen[k] = 1'b1;
      received++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    string       line;
    int          file;
    int          valid_value;
    int          flush_value;
    int          inverse_value;
    int          check;
    int          flush_needed;
    int          first_latency;
    logic [31:0] low;
    logic [31:0] high;

    file = open_vectors("fft_in.hex");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    flush_needed  = 0;
    first_latency = 1 << 30;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", valid_value, flush_value, inverse_value, check, low,
                  high) != 6) begin
        $fatal(1, "unparsed line: %s", line);
      end
      @(negedge clk);
      in_valid = valid_value[0];
      flush    = flush_value[0];
      inverse  = inverse_value[0];
      in_lo    = low;
      in_hi    = high;
      // the monitor counts this edge's output first
      #1;
      if (check != NO_CHECK && received != check * 32) begin
        failed++;
        $display("fft: %0d outputs after the flush, %0d expected", received, check * 32);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    flush    = 1'b0;

    for (int t = 0; t < received / 32; t++) begin
      flush_needed  = (last_out_at[t] - last_in_at[t] > flush_needed) ? last_out_at[t] - last_in_at[t]
                                                                      : flush_needed;
      first_latency = (first_out_at[t] - first_in_at[t] < first_latency) ? first_out_at[t] - first_in_at[t]
                                                                          : first_latency;
    end
    for (int s = 0; s < 32; s++) begin
      if (failed_in[s] != 0) begin
        $display("fft: scenario %0d: %0d failed", s, failed_in[s]);
      end
    end
    if (received != expected_count) begin
      failed += expected_count - received;
      $display("fft: %0d outputs received, %0d expected", received, expected_count);
    end
    $display("fie_fft: first input to first output %0d advances, last input to last output %0d advances",
             first_latency, flush_needed);
    $display("fie_fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "fie_fft failed");
    end
    $finish;
  end

endmodule
