// ============================================================================
// tb_fie_whiten.sv : vector bench of the whitening lane
// ============================================================================

module tb_fie_whiten;

  localparam int LATENCY   = fie_pkg::WHITEN_LAT;
  localparam int MAX_LINES = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        ref_valid = 1'b0;
  logic [31:0] f = '0;
  logic [31:0] r = '0;
  logic        out_valid;
  logic [31:0] w;

  always #5 clk = ~clk;

  fie_whiten u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .ref_valid (ref_valid),
    .f         (f),
    .r         (r),
    .out_valid (out_valid),
    .w         (w)
  );

  // ---------------------------------------------------------------------------
  // Expected outputs
  // ---------------------------------------------------------------------------
  typedef struct {
    int          due;
    int          line;
    logic [31:0] value;
  } expect_t;

  expect_t     pending [$];
  logic [103:0] vectors [MAX_LINES];
  int          cycle  = 0;
  int          passed = 0;
  int          failed = 0;

  task automatic check_outputs();
    expect_t item;

    if (pending.size() > 0 && pending[0].due < cycle) begin
      $display("FAIL line %0d: no output at cycle %0d", pending[0].line, pending[0].due);
      failed++;
      void'(pending.pop_front());
    end
    if (out_valid) begin
      if (pending.size() == 0) begin
        $display("FAIL unexpected output at cycle %0d", cycle);
        failed++;
      end else begin
        item = pending.pop_front();
        if (item.due != cycle || w !== item.value) begin
          if (failed < 10) begin
            $display("FAIL line %0d: w %08x at cycle %0d, expected %08x at cycle %0d",
                     item.line, w, cycle, item.value, item.due);
          end
          failed++;
        end else begin
          passed++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    int    count;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_fie_whiten: +vectors=FILE is required");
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
      for (int idle = 0; idle < int'(vectors[line][103:100]); idle++) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        in_valid = 1'b0;
        f        = $urandom();
        r        = $urandom();
      end
      @(negedge clk);
      cycle++;
      check_outputs();
      in_valid  = 1'b1;
      ref_valid = vectors[line][96];
      f         = vectors[line][95:64];
      r         = vectors[line][63:32];
      pending.push_back('{due: cycle + LATENCY, line: line, value: vectors[line][31:0]});
    end

    for (int tail = 0; tail < LATENCY + 4; tail++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      in_valid = 1'b0;
    end
    if (pending.size() != 0) begin
      $display("FAIL %0d outputs missing", pending.size());
      failed += pending.size();
    end

    if (passed == 0) begin
      $display("FAIL nothing was checked");
      failed++;
    end
    $display("tb_fie_whiten: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
