// ============================================================================
// fie_fft_serial_tb.sv : bench of the single-lane FFT against vectors
// ============================================================================

module fie_fft_serial_tb #(
  parameter bit PAIR_INPUT = 1'b0
);

  localparam int    NO_CHECK       = 'hFFF;
  localparam int    MAX_TRANSFORMS = 4096;
  localparam int    FLUSH_CYCLES   = PAIR_INPUT ? 42 : 74;
  localparam string NAME           = PAIR_INPUT ? "fie_fft_serial_pair" : "fie_fft_serial";
  localparam string PREFIX         = PAIR_INPUT ? "fft_pair" : "fft_serial";

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        inverse = 1'b0;
  logic        in_valid = 1'b0;
  logic        flush = 1'b0;
  logic [31:0] in_data = '0;
  logic [31:0] in_pair = '0;
  logic        out_valid;
  logic [5:0]  out_index;
  logic [31:0] out_data;

  fie_fft_serial #(.PAIR_INPUT(PAIR_INPUT)) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .inverse   (inverse),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_pair   (in_pair),
    .flush     (flush),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_data  (out_data)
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
  logic [31:0] expected       [MAX_TRANSFORMS * 64];
  int          scenario_of    [MAX_TRANSFORMS];
  int          failed_in      [32];
  int          expected_count = 0;

  initial begin
    string       line;
    int          file;
    int          scenario;
    int          transform;
    int          k;
    logic [31:0] word;

    file = open_vectors({PREFIX, "_out.hex"});
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h", scenario, transform, k, word) != 4) begin
        $fatal(1, "unparsed line: %s", line);
      end
      expected[transform * 64 + k] = word;
      scenario_of[transform]       = scenario;
      expected_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Advances and latencies
  // ---------------------------------------------------------------------------
  int advances     = 0;
  int inputs       = 0;
  int first_in_at  [MAX_TRANSFORMS];
  int last_in_at   [MAX_TRANSFORMS];
  int first_out_at [MAX_TRANSFORMS];
  int last_out_at  [MAX_TRANSFORMS];

  always @(posedge clk) begin
    if (in_valid || flush) begin
      advances <= advances + 1;
    end
    if (in_valid) begin
      if (inputs % 64 == 0) begin
        first_in_at[inputs / 64] <= advances + 1;
      end
      if (inputs % 64 == 63) begin
        last_in_at[inputs / 64] <= advances + 1;
      end
      inputs <= inputs + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------
  // Every word and index is compared; outputs leave as k = bitrev6(count).
  int          received = 0;
  int          passed   = 0;
  int          failed   = 0;
  logic [63:0] seen;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      automatic int transform = received / 64;
      automatic int k         = int'(out_index);

      if (received % 64 == 0) begin
        seen = '0;
        first_out_at[transform] = advances;
      end
      last_out_at[transform] = advances;
      if (received >= expected_count) begin
        failed++;
        $display("fft_serial: output beyond the expected %0d", expected_count);
      end else if (seen[k]) begin
        failed++;
        failed_in[scenario_of[transform]]++;
        $display("fft_serial: transform %0d gives k = %0d twice", transform, k);
      end else if (out_index != bitrev6(6'(received % 64))) begin
        failed++;
        failed_in[scenario_of[transform]]++;
        $display("fft_serial: transform %0d output %0d has k = %0d", transform, received % 64, k);
      end else if (out_data === expected[transform * 64 + k]) begin
        passed++;
      end else begin
        failed++;
        failed_in[scenario_of[transform]]++;
        if (failed <= 20) begin
          $display("fft_serial mismatch: scenario %0d transform %0d k %0d got %08h expected %08h",
                   scenario_of[transform], transform, k, out_data, expected[transform * 64 + k]);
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
    int          last_latency;
    int          first_latency;
    logic [31:0] data;
    logic [31:0] pair;

    file = open_vectors({PREFIX, "_in.hex"});
    // a falling edge, so that a four-state simulator resets too
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    last_latency  = 0;
    first_latency = 1 << 30;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", valid_value, flush_value, inverse_value, check, data,
                  pair) != 6) begin
        $fatal(1, "unparsed line: %s", line);
      end
      @(negedge clk);
      in_valid = valid_value[0];
      flush    = flush_value[0];
      inverse  = inverse_value[0];
      in_data  = data;
      in_pair  = pair;
      // the monitor counts this edge's output first
      #1;
      if (check != NO_CHECK && received != check * 64) begin
        failed++;
        $display("fft_serial: %0d outputs after the flush, %0d expected", received, check * 64);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    flush    = 1'b0;

    // every transform takes the same number of advances to its last output
    for (int t = 0; t < received / 64; t++) begin
      if (last_out_at[t] - last_in_at[t] != FLUSH_CYCLES) begin
        failed++;
        $display("fft_serial: transform %0d: last input to last output %0d advances, %0d expected", t,
                 last_out_at[t] - last_in_at[t], FLUSH_CYCLES);
      end
      last_latency  = (last_out_at[t] - last_in_at[t] > last_latency) ? last_out_at[t] - last_in_at[t]
                                                                     : last_latency;
      first_latency = (first_out_at[t] - first_in_at[t] < first_latency) ? first_out_at[t] - first_in_at[t]
                                                                          : first_latency;
    end
    for (int s = 0; s < 32; s++) begin
      if (failed_in[s] != 0) begin
        $display("fft_serial: scenario %0d: %0d failed", s, failed_in[s]);
      end
    end
    if (received != expected_count) begin
      failed += expected_count - received;
      $display("fft_serial: %0d outputs received, %0d expected", received, expected_count);
    end
    $display("%s: first input to first output %0d advances, last input to last output %0d advances",
             NAME, first_latency, last_latency);
    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "%s failed", NAME);
    end
    $finish;
  end

endmodule
