// ============================================================================
// tb_outroom.sv : result FIFO room at readout starts, on the whole top
// ============================================================================
// The engine with its partitions and SRAM models, driven cycle by cycle on
// res_tready. After a frame and a reference readout with res_tready at 1:
//   - two readout packets back to back, with one stall of 200 cycles that
//     starts when 33 words of the first readout are still to be taken (they
//     fill the 32-word FIFO and the port register as the second readout is
//     due);
//   - for each slow consumer in SLOW_EVERY, res_tready at 1 in one cycle of
//     N, two readout packets back to back (at one in 33 the last burst of
//     the first readout fills the FIFO before the second is due);
//   - a frame after them, whose record must follow the last readout.
// Every readout must be whole (4,097 words, res_tlast on the last alone) and
// equal to the reference readout; each record has three words, res_tlast on
// the third, and the next frame number. The design's own assertions
// (interface, section 3.3: no word is written into a full result FIFO) stay
// on.

`timescale 1ps/1ps

module tb_outroom;
  import fie_pkg::*;

  localparam int CLK_HALF      = 3905;
  localparam int ACQ_HALF      = 8000;
  localparam int READOUT_WORDS = 4097;
  localparam int STALL_AT_LEFT = 33;
  localparam int STALL_CYCLES  = 200;
  localparam int SLOW_EVERY [2] = '{3, 33};

  // ---------------------------------------------------------------------------
  // Clocks, pins and the design
  // ---------------------------------------------------------------------------
  logic        clk        = 1'b0;
  logic        acq_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        acq_rst_n  = 1'b0;
  logic [15:0] acq_tdata  = '0;
  logic        acq_tvalid = 1'b0;
  logic        acq_tlast  = 1'b0;
  logic        acq_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b1;
  logic [9:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(ACQ_HALF) acq_clk = ~acq_clk;

  fie_top u_top (
    .clk        (clk),
    .acq_clk    (acq_clk),
    .rst_n      (rst_n),
    .acq_rst_n  (acq_rst_n),
    .acq_tdata  (acq_tdata),
    .acq_tvalid (acq_tvalid),
    .acq_tlast  (acq_tlast),
    .acq_tready (acq_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int passed;
  int failed;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Acquisition: one word at a time, changed on the falling edge
  // ---------------------------------------------------------------------------
  task automatic send_word(input logic [15:0] data, input bit last);
    acq_tdata  = data;
    acq_tlast  = last;
    acq_tvalid = 1'b1;
    do begin
      @(posedge acq_clk);
    end while (!acq_tready);
    @(negedge acq_clk);
    acq_tvalid = 1'b0;
  endtask

  task automatic send_frame(input int seed);
    send_word(16'h1000, 1'b0);
    for (int i = 0; i < 4096; i++) begin
      int r;
      int c;
      r = i / 64;
      c = i % 64;
      send_word(16'(20000 + 97 * ((r * 7 + c * 3 + seed) % 61) + 13 * ((r * c) % 29)), i == 4095);
    end
  endtask

  task automatic send_readout();
    send_word(16'h5000, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // res_tready: every cycle (every = 1), one cycle in every, or a stall
  // ---------------------------------------------------------------------------
  int every      = 1;
  int phase      = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      res_tready = 1'b0;
    end else begin
      phase      = (phase + 1 >= every) ? 0 : phase + 1;
      res_tready = (phase == 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Output words, and the stall trigger
  // ---------------------------------------------------------------------------
  logic [32:0] got [$];
  longint      cycle       = 0;
  int          stall_after = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && res_tvalid && res_tready) begin
      got.push_back({res_tlast, res_tdata});
      if (got.size() == stall_after) begin
        stall_left  = STALL_CYCLES;
        stall_after = -1;
      end
    end
  end

  task automatic wait_words(input int count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (got.size() < count && cycle - start < limit) begin
      @(posedge clk);
    end
    check(got.size() >= count, $sformatf("%s: %0d of %0d words within %0d cycles", what, got.size(), count, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Packet checks
  // ---------------------------------------------------------------------------
  logic [31:0] reference [4096];
  int          next_frame = 0;

  // A record at got[at]; returns the index after it.
  function automatic int check_record(input int at, input string what);
    bit ok;
    ok = (at + 3 <= got.size())
         && (got[at][31:28] == 4'h1) && (int'(got[at][27:16]) == next_frame)
         && !got[at][32] && !got[at + 1][32] && got[at + 2][32];
    check(ok, $sformatf("%s: record of frame %0d at output word %0d (word 0 0x%08h)", what, next_frame, at,
                        (at < got.size()) ? got[at][31:0] : 32'h0));
    next_frame++;
    return at + 3;
  endfunction

  // A readout at got[at], compared with the reference (or taken as it);
  // returns the index after it.
  function automatic int check_readout(input int at, input bit take, input string what);
    int lasts;
    int wrong;
    int first_wrong;
    bit ok;
    lasts       = 0;
    wrong       = 0;
    first_wrong = -1;
    ok          = (at + READOUT_WORDS <= got.size()) && (got[at] == {1'b0, 32'h2000_0000});
    if (ok) begin
      for (int k = 0; k < READOUT_WORDS; k++) begin
        if (got[at + k][32]) begin
          lasts++;
        end
        if (k > 0 && take) begin
          reference[k - 1] = got[at + k][31:0];
        end else if (k > 0 && got[at + k][31:0] != reference[k - 1]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = k;
          end
        end
      end
      ok = (lasts == 1) && got[at + READOUT_WORDS - 1][32] && (wrong == 0);
    end
    check(ok, $sformatf("%s: readout at output word %0d: header 0x%08h, %0d words with res_tlast, %0d values unequal (first at word %0d)",
                        what, at, (at < got.size()) ? got[at][31:0] : 32'h0, lasts, wrong, first_wrong));
    return at + READOUT_WORDS;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam longint FRAME_LIMIT   = 200_000;
  localparam longint READOUT_LIMIT = 40_000;

  int at;

  initial begin
    $display("tb_outroom: SPC = %0d", SPC);
    repeat (10) @(posedge clk);
    @(negedge acq_clk);
    rst_n     = 1'b1;
    acq_rst_n = 1'b1;
    repeat (10) @(posedge acq_clk);
    @(negedge acq_clk);

    // A frame and the reference readout, res_tready at 1
    send_frame(1);
    send_readout();
    wait_words(3 + READOUT_WORDS, FRAME_LIMIT, "frame and reference readout");
    at = check_record(0, "reference");
    at = check_readout(at, 1'b1, "reference");

    // Two readouts; a stall of 200 cycles with 33 words of the first left
    stall_after = at + READOUT_WORDS - STALL_AT_LEFT;
    send_readout();
    send_readout();
    wait_words(at + 2 * READOUT_WORDS, 2 * READOUT_LIMIT, "stall with 33 words left");
    at = check_readout(at, 1'b0, "stall, first readout");
    at = check_readout(at, 1'b0, "stall, second readout");

    // Slow consumers, two readouts each
    foreach (SLOW_EVERY[n]) begin
      every = SLOW_EVERY[n];
      send_readout();
      send_readout();
      wait_words(at + 2 * READOUT_WORDS, 2 * READOUT_LIMIT * SLOW_EVERY[n],
                 $sformatf("one ready in %0d", SLOW_EVERY[n]));
      at = check_readout(at, 1'b0, $sformatf("one ready in %0d, first readout", SLOW_EVERY[n]));
      at = check_readout(at, 1'b0, $sformatf("one ready in %0d, second readout", SLOW_EVERY[n]));
    end

    // A frame after the readouts, still one ready in the last setting
    send_frame(2);
    wait_words(at + 3, FRAME_LIMIT, "record after the readouts");
    at = check_record(at, "after the readouts");

    repeat (200) @(posedge clk);
    check(got.size() == at, $sformatf("%0d output words, %0d expected", got.size(), at));
    finish();
  end

endmodule
