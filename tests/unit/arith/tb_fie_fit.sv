// ============================================================================
// tb_fie_fit.sv : vector bench of the sub-pixel fit
// ============================================================================

module tb_fie_fit;

  localparam int LATENCY   = fie_pkg::FIT_LAT;
  localparam int MAX_LINES = 1 << 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [15:0] v0 = '0;
  logic signed [15:0] vm = '0;
  logic signed [15:0] vp = '0;
  logic [5:0]         pos = '0;
  logic               busy;
  logic               done;
  logic signed [4:0]  frac;
  logic [9:0]         drift;

  always #5 clk = ~clk;

  fie_fit u_dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .v0    (v0),
    .vm    (vm),
    .vp    (vp),
    .pos   (pos),
    .busy  (busy),
    .done  (done),
    .frac  (frac),
    .drift (drift)
  );

  logic [63:0] vectors [MAX_LINES];
  int          cycle  = 0;
  int          passed = 0;
  int          failed = 0;

  initial begin
    string       path;
    int          count;
    logic [63:0] item;
    logic [9:0]  expect_drift;
    int          started;
    int          waited;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_fie_fit: +vectors=FILE is required");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count == 0) begin
      $display("FAIL no vectors in %s", path);
      failed++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 1; line + 1 <= count; line += 2) begin
      item         = vectors[line];
      expect_drift = vectors[line+1][41:32];

      @(negedge clk);
      cycle++;
      start   = 1'b1;
      v0      = item[63:48];
      vm      = item[47:32];
      vp      = item[31:16];
      pos     = item[15:10];
      started = cycle;

      @(negedge clk);
      cycle++;
      start = 1'b0;
      v0    = $urandom();
      vm    = $urandom();
      vp    = $urandom();
      pos   = $urandom();
      waited = 0;
      while (!done && waited < 4 * LATENCY) begin
        if (!busy) begin
          $display("FAIL line %0d: busy low before done", line);
          failed++;
        end
        @(negedge clk);
        cycle++;
        waited++;
      end

      if (!done || cycle != started + LATENCY || frac !== item[9:5] || drift !== expect_drift) begin
        $display("FAIL line %0d: v0 %0d vm %0d vp %0d pos %0d: done %0d at +%0d frac %0d drift %0d, expected frac %0d drift %0d",
                 line, $signed(item[63:48]), $signed(item[47:32]), $signed(item[31:16]), item[15:10],
                 done, cycle - started, frac, $signed(drift), $signed(item[9:5]), $signed(expect_drift));
        failed++;
      end else begin
        passed++;
      end
    end

    if (passed == 0) begin
      $display("FAIL nothing was checked");
      failed++;
    end
    $display("tb_fie_fit: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
