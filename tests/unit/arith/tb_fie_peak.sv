// ============================================================================
// tb_fie_peak.sv : vector bench of the peak tracker
// ============================================================================

module tb_fie_peak;

  localparam int LATENCY   = fie_pkg::PEAK_LAT;
  localparam int MAX_LINES = 1 << 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic [3:0]       in_valid = '0;
  logic [3:0][15:0] re_lo = '0;
  logic [3:0][15:0] re_hi = '0;
  logic [3:0][9:0]  addr = '0;
  logic             peak_found;
  logic [5:0]       peak_y;
  logic [5:0]       peak_x;
  logic [15:0]      peak_v;

  always #5 clk = ~clk;

  fie_peak u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .in_valid   (in_valid),
    .re_lo      (re_lo),
    .re_hi      (re_hi),
    .addr       (addr),
    .peak_found (peak_found),
    .peak_y     (peak_y),
    .peak_x     (peak_x),
    .peak_v     (peak_v)
  );

  logic [187:0] vectors [MAX_LINES];
  int           cycle      = 0;
  int           last_valid = 0;
  int           passed     = 0;
  int           failed     = 0;

  initial begin
    string        path;
    int           count;
    logic [187:0] item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_fie_peak: +vectors=FILE is required");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count == 0) begin
      $display("FAIL no vectors in %s", path);
      failed++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 1; line <= count; line++) begin
      item = vectors[line];
      if (item[187:184] == 4'd0) begin
        @(negedge clk);
        cycle++;
        clear    = item[180];
        in_valid = item[179:176];
        for (int p = 0; p < 4; p++) begin
          re_lo[p] = item[44*p +: 16];
          re_hi[p] = item[44*p + 16 +: 16];
          addr[p]  = item[44*p + 32 +: 10];
        end
        if (item[179:176] != '0) begin
          last_valid = cycle;
        end
      end else begin
        while (cycle < last_valid + LATENCY) begin
          @(negedge clk);
          cycle++;
          clear    = 1'b0;
          in_valid = '0;
          re_lo    = {$urandom(), $urandom()};
          re_hi    = {$urandom(), $urandom()};
          addr     = {$urandom(), $urandom()};
        end
        if ({peak_found, peak_y, peak_x, peak_v} !== item[28:0]) begin
          $display("FAIL line %0d: found %0d y %0d x %0d v %0d, expected found %0d y %0d x %0d v %0d",
                   line, peak_found, peak_y, peak_x, $signed(peak_v),
                   item[28], item[27:22], item[21:16], $signed(item[15:0]));
          failed++;
        end else begin
          passed++;
        end
      end
    end

    if (passed == 0) begin
      $display("FAIL nothing was checked");
      failed++;
    end
    $display("tb_fie_peak: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
