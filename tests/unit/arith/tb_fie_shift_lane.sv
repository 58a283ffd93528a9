// ============================================================================
// tb_fie_shift_lane.sv : vector bench of the shift-accumulate lane
// ============================================================================

// With DESTINATIONS = 2 every vector beat is followed by a beat of a second
// destination with random pixels and no accumulator word, which must not
// reach the first destination's interpolation.
module tb_fie_shift_lane #(
  parameter int DESTINATIONS = 1
);

  localparam int LATENCY   = fie_pkg::SHIFT_LANE_LAT;
  localparam int MAX_LINES = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        src_valid = 1'b0;
  logic [15:0] src_pix0 = '0;
  logic [15:0] src_pix1 = '0;
  logic        acc_valid = 1'b0;
  logic [31:0] acc_in = '0;
  logic [3:0]  fy = '0;
  logic [3:0]  fx = '0;
  logic [15:0] wt = '0;
  logic [4:0]  shift = '0;
  logic        ref_valid = 1'b0;
  logic        out_valid;
  logic [31:0] out_acc;
  logic [15:0] out_slice;
  logic        out_sat;

  always #5 clk = ~clk;

  fie_shift_lane #(
    .DESTINATIONS (DESTINATIONS)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .src_valid (src_valid),
    .src_pix0  (src_pix0),
    .src_pix1  (src_pix1),
    .acc_valid (acc_valid),
    .acc_in    (acc_in),
    .fy        (fy),
    .fx        (fx),
    .wt        (wt),
    .shift     (shift),
    .ref_valid (ref_valid),
    .out_valid (out_valid),
    .out_acc   (out_acc),
    .out_slice (out_slice),
    .out_sat   (out_sat)
  );

  // ---------------------------------------------------------------------------
  // Expected outputs
  // ---------------------------------------------------------------------------
  typedef struct {
    int          due;
    int          line;
    logic [48:0] value;
  } expect_t;

  expect_t      pending [$];
  logic [127:0] vectors [MAX_LINES];
  int           cycle  = 0;
  int           passed = 0;
  int           failed = 0;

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
        if (item.due != cycle || {out_acc, out_slice, out_sat} !== item.value) begin
          if (failed < 10) begin
            $display("FAIL line %0d: acc %08x slice %04x sat %0d at cycle %0d, expected %08x %04x %0d at cycle %0d",
                     item.line, out_acc, out_slice, out_sat, cycle,
                     item.value[48:17], item.value[16:1], item.value[0], item.due);
          end
          failed++;
        end else begin
          passed++;
        end
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    string        path;
    int           count;
    logic [127:0] item;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_fie_shift_lane: +vectors=FILE is required");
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
      if (item[127:124] == 4'd0) begin
        while (pending.size() != 0) begin
          next_cycle();
          src_valid = 1'b0;
          acc_valid = 1'b0;
        end
        next_cycle();
        fy        = item[3:0];
        fx        = item[7:4];
        wt        = item[23:8];
        shift     = item[28:24];
        ref_valid = item[32];
        next_cycle();
      end else begin
        next_cycle();
        src_valid = item[121];
        acc_valid = item[120];
        src_pix0  = item[121] ? item[119:104] : 16'($urandom());
        src_pix1  = item[121] ? item[103:88] : 16'($urandom());
        acc_in    = item[120] ? item[87:56] : $urandom();
        if (item[120]) begin
          pending.push_back('{due: cycle + LATENCY, line: line, value: {item[55:24], item[23:8], item[0]}});
        end
        if (DESTINATIONS == 2) begin
          next_cycle();
          src_valid = item[121];
          acc_valid = 1'b0;
          src_pix0  = 16'($urandom());
          src_pix1  = 16'($urandom());
          acc_in    = $urandom();
        end
      end
    end

    for (int tail = 0; tail < LATENCY + 4; tail++) begin
      next_cycle();
      src_valid = 1'b0;
      acc_valid = 1'b0;
    end
    if (pending.size() != 0) begin
      $display("FAIL %0d outputs missing", pending.size());
      failed += pending.size();
    end
    if (passed == 0) begin
      $display("FAIL nothing was checked");
      failed++;
    end

    $display("tb_fie_shift_lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
