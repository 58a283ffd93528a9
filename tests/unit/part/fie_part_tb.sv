// ============================================================================
// fie_part_tb.sv : self-checking partition bench on cycle vectors
// ============================================================================

`timescale 1ns/1ps

module fie_part_tb;

  import fie_pkg::SPC;
  import fie_pkg::XBUS_W;

  // ---------------------------------------------------------------------------
  // Vector formats
  // ---------------------------------------------------------------------------
  localparam int IN_DEPTH  = 1 << 16;
  localparam int OUT_DEPTH = 1 << 15;

  localparam logic [3:0] IN_CONTROL   = 4'd0;
  localparam logic [3:0] IN_COEF      = 4'd1;
  localparam logic [3:0] IN_PIXEL     = 4'd2;
  localparam logic [3:0] IN_XIN       = 4'd3;
  localparam logic [3:0] IN_RESET     = 4'd4;
  localparam logic [3:0] IN_BUSY      = 4'd5;
  localparam logic [3:0] IN_XIN_DATA  = 4'd6;
  localparam logic [3:0] IN_TEST_MODE = 4'd7;
  localparam logic [3:0] IN_END       = 4'd15;

  localparam logic [3:0] EXPECT_TIMED     = 4'd0;
  localparam logic [3:0] EXPECT_ORDERED   = 4'd1;
  localparam logic [3:0] EXPECT_UNORDERED = 4'd2;

  localparam logic [91:0] IN_FREE  = '1;
  localparam logic [99:0] OUT_FREE = '1;

  // Bits of xout_data that the interface defines for a beat; an INV_ROW beat
  // holds its local address in [41:32] (SPC = 2) or [25:16] (SPC = 1)
  localparam int ADDRESS_LSB = (SPC == 2) ? 32 : 16;

  function automatic logic [63:0] defined_bits(logic [3:0] code);
    case (code)
      4'd0:    return 64'h0000_0000_0000_0000;
      4'd1:    return 64'h0000_0000_FFFF_FFFF;
      4'd2:    return 64'hFFFF_FFFF_0000_0000;
      4'd3:    return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return (64'h3FF << ADDRESS_LSB) | 64'hFFFF_FFFF;
    endcase
  endfunction

  // Vector files of an SPC = 1 build carry the suffix _spc1
  localparam string VECTOR_SUFFIX = (SPC == 2) ? "" : "_spc1";

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic [3:0]  ctl_op    = '0;
  logic        ctl_start = 1'b0;
  logic [19:0] ctl_arg   = '0;
  logic [16*SPC-1:0] win_coef = '0;
  logic [15:0] pix_data  = '0;
  logic        pix_valid = 1'b0;
  logic        pix_first = 1'b0;
  logic        pix_half  = 1'b0;
  logic [XBUS_W-1:0] xin_data = '0;
  logic        xin_valid = 1'b0;
  wire         sts_busy;
  wire  [XBUS_W-1:0] xout_data;
  wire  [1:0]  xout_valid;
  wire  [1:0]  scan_out;

  fie_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .ctl_op     (ctl_op),
    .ctl_start  (ctl_start),
    .ctl_arg    (ctl_arg),
    .sts_busy   (sts_busy),
    .win_coef   (win_coef),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_first  (pix_first),
    .pix_half   (pix_half),
    .xin_data   (xin_data),
    .xin_valid  (xin_valid),
    .xout_data  (xout_data),
    .xout_valid (xout_valid)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string       test_name;
  real         period_ns;
  logic [91:0] in_lines [IN_DEPTH];
  logic [99:0] out_lines [OUT_DEPTH];
  int          in_count   = 0;
  int          out_count  = 0;
  int          end_cycle  = -1;
  int          cycle      = 0;
  int          in_next    = 0;
  int          out_next   = 0;
  int          beats_seen = 0;
  bit          finished   = 1'b0;
  bit          busy_seen  = 1'b1;
  logic [3:0]  op_started = '0;
  logic [99:0] unordered [int];
  int          unordered_deadline;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", reason);
      $display("run %s, cycle %0d, input line %0d of %0d, expected beat %0d of %0d",
               test_name, cycle, in_next, in_count, out_next, out_count);
      $display("BENCH FAIL");
      $error("%s", reason);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector loading
  // ---------------------------------------------------------------------------
  task automatic load_vectors();
    string in_file  = {"tests/cases/part/", test_name, VECTOR_SUFFIX, ".in.hex"};
    string out_file = {"tests/cases/part/", test_name, VECTOR_SUFFIX, ".out.hex"};

    foreach (in_lines[i]) begin
      in_lines[i] = IN_FREE;
    end
    foreach (out_lines[i]) begin
      out_lines[i] = OUT_FREE;
    end
    $readmemh(in_file, in_lines);
    $readmemh(out_file, out_lines);

    while (in_count < IN_DEPTH && in_lines[in_count] != IN_FREE) begin
      if (in_lines[in_count][91:88] == IN_END) begin
        end_cycle = int'(in_lines[in_count][87:64]);
      end else if (in_lines[in_count][91:88] > IN_TEST_MODE) begin
        fail($sformatf("bad vector: %s line %0d has an unknown kind", in_file, in_count));
      end
      if (in_count > 0 && in_lines[in_count][87:64] < in_lines[in_count - 1][87:64]) begin
        fail($sformatf("bad vector: %s line %0d is out of cycle order", in_file, in_count));
      end
      in_count++;
    end
    while (out_count < OUT_DEPTH && out_lines[out_count] != OUT_FREE) begin
      if (out_lines[out_count][99:96] > EXPECT_UNORDERED) begin
        fail($sformatf("bad vector: %s line %0d has an unknown kind", out_file, out_count));
      end
      out_count++;
    end

    if (end_cycle < 0) begin
      fail($sformatf("bad vector: %s has no end line (missing or cut file)", in_file));
    end
    if (out_count == 0) begin
      fail($sformatf("bad vector: %s holds no beats (missing or empty file)", out_file));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checks, at the falling edge of each cycle
  // ---------------------------------------------------------------------------
  function automatic string beat_text(logic [1:0] valid, logic [63:0] data);
    return $sformatf("valid %b data %016h", valid, data);
  endfunction

  logic [63:0] xout_wide;

  assign xout_wide = 64'(xout_data);

  task automatic compare(logic [99:0] line, string what);
    logic [63:0] mask = defined_bits(line[67:64]);

    if (xout_valid != line[69:68] || (xout_wide & mask) != (line[63:0] & mask)) begin
      fail($sformatf("%s beat %0d in cycle %0d: got %s, expected %s under mask %016h", what, out_next, cycle,
                     beat_text(xout_valid, xout_wide), beat_text(line[69:68], line[63:0]), mask));
    end
  endtask

  // The interface leaves the order of the INV_ROW beats free: they are
  // matched by the local address
  task automatic open_unordered();
    unordered.delete();
    unordered_deadline = int'(out_lines[out_next][95:72]);
    while (out_next < out_count && out_lines[out_next][99:96] == EXPECT_UNORDERED) begin
      unordered[int'(out_lines[out_next][ADDRESS_LSB +: 10])] = out_lines[out_next];
      out_next++;
    end
  endtask

  task automatic check_outputs();
    logic [99:0] line = out_lines[out_next];
    bit          head = out_next < out_count;
    int          line_cycle = int'(line[95:72]);

    if (sts_busy) begin
      busy_seen = 1'b1;
    end

    if (unordered.num() != 0) begin
      if (xout_valid != 2'b00) begin
        int key = int'(xout_wide[ADDRESS_LSB +: 10]);
        if (!unordered.exists(key)) begin
          fail($sformatf("unordered beat in cycle %0d: got %s, which no pending beat has", cycle,
                         beat_text(xout_valid, xout_wide)));
        end else begin
          compare(unordered[key], "unordered");
          unordered.delete(key);
          beats_seen++;
        end
      end else if (cycle > unordered_deadline) begin
        fail($sformatf("%0d unordered beats still missing at their deadline, cycle %0d", unordered.num(),
                       unordered_deadline));
      end
      return;
    end

    if (head && line[99:96] == EXPECT_UNORDERED) begin
      open_unordered();
      check_outputs();
      return;
    end

    if (xout_valid != 2'b00) begin
      if (!head || (line[99:96] == EXPECT_TIMED && line_cycle != cycle)) begin
        fail($sformatf("unexpected beat in cycle %0d: %s", cycle, beat_text(xout_valid, xout_wide)));
      end else begin
        compare(line, line[99:96] == EXPECT_TIMED ? "timed" : "ordered");
        out_next++;
        beats_seen++;
      end
    end else if (head && line_cycle <= cycle) begin
      fail($sformatf("missing beat %0d: expected %s %s cycle %0d, none came", out_next,
                     beat_text(line[69:68], line[63:0]), line[99:96] == EXPECT_TIMED ? "in" : "by", line_cycle));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Inputs, set at the falling edge for the next rising edge
  // ---------------------------------------------------------------------------
  task automatic drive_inputs();
    ctl_start = 1'b0;
    pix_valid = 1'b0;
    pix_first = 1'b0;
    xin_valid = 1'b0;

    while (in_next < in_count && int'(in_lines[in_next][87:64]) == cycle) begin
      logic [63:0] payload = in_lines[in_next][63:0];
      case (in_lines[in_next][91:88])
        IN_CONTROL: begin
          if (!busy_seen && op_started != 4'd0) begin
            fail($sformatf("sts_busy never rose during operation %0d", op_started));
          end
          ctl_op     = payload[23:20];
          ctl_arg    = payload[19:0];
          ctl_start  = 1'b1;
          op_started = payload[23:20];
          busy_seen  = 1'b0;
        end
        IN_COEF: begin
          win_coef = payload[16*SPC-1:0];
        end
        IN_PIXEL: begin
          pix_data  = payload[15:0];
          pix_half  = payload[16];
          pix_first = payload[17];
          pix_valid = 1'b1;
        end
        IN_XIN: begin
          xin_data  = payload[XBUS_W-1:0];
          xin_valid = 1'b1;
        end
        IN_XIN_DATA: begin
          xin_data = payload[XBUS_W-1:0];
        end
        IN_RESET: begin
          rst_n     = payload[0];
          busy_seen = 1'b1;
        end
        IN_TEST_MODE: begin
          test_mode = payload[0];
        end
        IN_BUSY: begin
          if (sts_busy != payload[0]) begin
            fail($sformatf("sts_busy is %0d in cycle %0d, expected %0d", sts_busy, cycle, payload[0]));
          end
        end
        default: ;
      endcase
      in_next++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "passes";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.81;
    end
    load_vectors();
    $display("run %s at SPC = %0d: clk %0.3f ns, %0d input lines, %0d expected beats, %0d cycles", test_name, SPC, period_ns,
             in_count, out_count, end_cycle);

    // The reset falls before the first clock edge, so that a run from random
    // register contents clears every flop before the design's assertions see it
    rst_n = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    for (cycle = 0; cycle <= end_cycle && !finished; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_outputs();
      end
      drive_inputs();
    end

    if (out_next != out_count || unordered.num() != 0) begin
      fail($sformatf("run ended with %0d of %0d expected beats seen", beats_seen, out_count));
    end
    if (!finished) begin
      finished = 1'b1;
      $display("run %s: %0d beats matched in %0d cycles", test_name, beats_seen, end_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

  // The cycle loop ends the run; this catches a clock that stops
  initial begin
    #1;
    wait (end_cycle >= 0 || finished);
    #(period_ns * real'(end_cycle + 1000));
    fail("time-out: watchdog expired before the last cycle");
  end

endmodule
