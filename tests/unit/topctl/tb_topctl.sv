// ============================================================================
// tb_topctl.sv : unit test of the top's input, decoder, config and output
// ============================================================================

`timescale 1ps/1ps

module tb_topctl;
  import fie_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, pins and the design
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 3905;
  localparam int ACQ_HALF = 8000;

  logic        clk        = 1'b0;
  logic        acq_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        acq_rst_n  = 1'b1;
  logic [15:0] acq_tdata  = '0;
  logic        acq_tvalid = 1'b0;
  logic        acq_tlast  = 1'b0;
  logic        acq_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b0;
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

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Acquisition driver
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [15:0] data;
    logic        last;
    int          packet;
  } beat_t;

  beat_t beat_q[$];
  beat_t current;
  bit    have_current;
  int    idle_pct;
  int    packet_serial;
  longint accepted;

  always @(posedge acq_clk) begin
    if (acq_tvalid && acq_tready) begin
      have_current = 1'b0;
      accepted++;
    end
    if (!acq_rst_n) begin
      have_current = 1'b0;
    end else if (!have_current && beat_q.size() > 0 && $urandom_range(99) >= idle_pct) begin
      current      = beat_q.pop_front();
      have_current = 1'b1;
    end
    acq_tvalid <= have_current;
    acq_tdata  <= have_current ? current.data : 16'hxxxx;
    acq_tlast  <= have_current ? current.last : 1'bx;
  end

  // ---------------------------------------------------------------------------
  // Reference model of the control path
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          readout;
    int          frame_no;
    logic [15:0] peak;
    bit          ref_used;
    int          err_low;
    int          readout_serial;
    int unsigned wt;
    int unsigned shift;
    int unsigned ref_reset;
    int unsigned win_hash;
  } item_t;

  int unsigned model_active_win[64];
  int unsigned model_pending_win[64];
  bit          model_pending_win_valid;
  int unsigned model_wt;
  int unsigned model_shift;
  int unsigned model_pending_wt;
  int unsigned model_pending_shift;
  bit          model_pending_weight_valid;
  bit          model_ref_flag;
  bit          model_ref_reset_pending;
  int          model_err;
  int          model_frame_no;
  int          model_readout_serial;
  item_t       expect_q[$];
  bit          corrupt_pixel;

  task automatic model_reset();
    for (int i = 0; i < 64; i++) begin
      model_active_win[i]  = 'h7FFF;
      model_pending_win[i] = 'h7FFF;
    end
    model_pending_win_valid    = 0;
    model_wt                   = 1;
    model_shift                = 0;
    model_pending_weight_valid = 0;
    model_ref_flag             = 0;
    model_ref_reset_pending    = 0;
    model_err                  = 0;
    model_frame_no             = 0;
    model_readout_serial            = 0;
  endtask

  task automatic model_error();
    if (model_err < 255) model_err++;
  endtask

  function automatic int unsigned window_hash();
    int unsigned hash;
    hash = 0;
    for (int i = 0; i < 64; i++) hash += model_active_win[i] * (i + 1);
    return hash;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet senders (enqueue beats and update the model)
  // ---------------------------------------------------------------------------
  // CUT: sent in full by the driver but interrupted by a reset in the test
  typedef enum int {GOOD, SHORT, LONG, HEAD_LAST, CUT} shape_t;

  function automatic logic [15:0] pixel_value(int seed, int i);
    return 16'((seed * 40503 + i * 2654435 + (i >> 6) * 977) >> 3);
  endfunction

  task automatic push(input logic [15:0] data, input bit last);
    beat_t beat;
    beat.data   = data;
    beat.last   = last;
    beat.packet = packet_serial;
    beat_q.push_back(beat);
  endtask

  task automatic send_frame(input int seed, input shape_t shape = GOOD, input int length = 4096);
    logic [31:0] sum;
    int          count;
    item_t       entry;
    packet_serial++;
    count = shape == GOOD || shape == CUT ? 4096 : length;
    push(16'h1000 | 16'(seed & 'hFFF), shape == HEAD_LAST);
    sum = 0;
    if (shape != HEAD_LAST) begin
      for (int i = 0; i < count; i++) begin
        logic [15:0] value;
        value = pixel_value(seed, i);
        sum += value * (i + 1);
        if (corrupt_pixel && i == 777) value ^= 16'h0100;
        push(value, i == count - 1);
      end
    end
    if (shape == CUT) return;
    if (shape != GOOD) begin
      model_error();
      return;
    end
    corrupt_pixel = 0;
    if (model_pending_win_valid) model_active_win = model_pending_win;
    if (model_pending_weight_valid) begin
      model_wt    = model_pending_wt;
      model_shift = model_pending_shift;
    end
    entry.readout   = 0;
    entry.frame_no  = model_frame_no;
    entry.peak      = sum[15:0];
    entry.ref_used  = model_ref_flag && !model_ref_reset_pending;
    entry.err_low   = model_err;
    entry.wt        = model_wt;
    entry.shift     = model_shift;
    entry.ref_reset = model_ref_reset_pending;
    entry.win_hash  = window_hash();
    expect_q.push_back(entry);
    model_pending_win_valid    = 0;
    model_pending_weight_valid = 0;
    model_ref_reset_pending    = 0;
    model_ref_flag             = 1;
    model_frame_no             = (model_frame_no + 1) % 4096;
  endtask

  task automatic send_window(input int unsigned entries[64], input shape_t shape = GOOD, input int length = 64);
    int count;
    packet_serial++;
    count = shape == GOOD || shape == CUT ? 64 : length;
    push(16'h2ABC, shape == HEAD_LAST);
    if (shape != HEAD_LAST) begin
      for (int i = 0; i < count; i++) push(16'(entries[i % 64]), i == count - 1);
    end
    model_pending_win_valid = 0;
    if (shape == CUT) return;
    if (shape != GOOD) begin
      model_error();
      return;
    end
    for (int i = 0; i < 64; i++) model_pending_win[i] = entries[i] > 'h7FFF ? 'h7FFF : entries[i];
    model_pending_win_valid = 1;
  endtask

  task automatic send_weight(input logic [15:0] wt, input logic [15:0] shift_word, input shape_t shape = GOOD);
    packet_serial++;
    push(16'h3000, shape == HEAD_LAST);
    if (shape == SHORT) push(wt, 1);
    if (shape == GOOD) begin
      push(wt, 0);
      push(shift_word, 1);
    end
    if (shape == LONG) begin
      push(wt, 0);
      push(shift_word, 0);
      push(16'h5555, 1);
    end
    if (shape != GOOD) begin
      model_error();
      return;
    end
    model_pending_wt           = wt;
    model_pending_shift        = shift_word[4:0] > 16 ? 16 : shift_word[4:0];
    model_pending_weight_valid = 1;
  endtask

  task automatic send_ref_reset(input shape_t shape = GOOD);
    packet_serial++;
    push(16'h4000, shape != LONG);
    if (shape == LONG) push(16'h0, 1);
    if (shape != GOOD) begin
      model_error();
      return;
    end
    model_ref_reset_pending = 1;
  endtask

  task automatic send_readout(input shape_t shape = GOOD);
    item_t entry;
    packet_serial++;
    push(16'h5000, shape != LONG);
    if (shape == LONG) begin
      push(16'h0, 0);
      push(16'h0, 1);
    end
    if (shape != GOOD) begin
      model_error();
      return;
    end
    entry.readout   = 1;
    entry.err_low   = model_err;
    entry.readout_serial = model_readout_serial;
    expect_q.push_back(entry);
    model_readout_serial++;
  endtask

  task automatic send_bad_type(input logic [3:0] kind, input int length);
    packet_serial++;
    push({kind, 12'h123}, length == 0);
    for (int i = 0; i < length; i++) push(16'(i), i == length - 1);
    model_error();
  endtask

  // ---------------------------------------------------------------------------
  // Result monitor
  // ---------------------------------------------------------------------------
  int    ready_pct = 100;
  item_t item;
  bit    have_item;
  int    word_index;
  int    mismatches;
  int    unexpected;
  logic [32:0] held_word;
  bit    held;

  always @(posedge clk) begin
    res_tready <= $urandom_range(99) < ready_pct;
  end

  task automatic compare(input bit ok, input string what);
    if (!ok) begin
      mismatches++;
      if (mismatches <= 10) $display("MISMATCH %0t: %s (word %0d = %08h last %0d)", $time, what, word_index, res_tdata, res_tlast);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && held) begin
      compare(res_tvalid && {res_tlast, res_tdata} == held_word, "result word changed while not taken");
    end
    held      = res_tvalid && !res_tready;
    held_word = {res_tlast, res_tdata};
    if (rst_n && res_tvalid && res_tready) begin
      if (!have_item) begin
        if (expect_q.size() == 0) begin
          unexpected++;
          $display("UNEXPECTED %0t: %08h", $time, res_tdata);
        end else begin
          item       = expect_q.pop_front();
          have_item  = 1;
          word_index = 0;
        end
      end
      if (have_item) begin
        if (item.readout) begin
          if (word_index == 0) begin
            compare(res_tdata[31:16] == 16'h2000 && res_tdata[7:0] == 8'h00, "readout header type");
            compare(int'(res_tdata[15:8]) >= item.err_low && int'(res_tdata[15:8]) <= model_err, "readout header error count");
            compare(!res_tlast, "readout header tlast");
          end else begin
            compare(res_tdata == {8'(item.readout_serial), 12'd0, 12'(word_index - 1)}, "readout value");
            compare(res_tlast == (word_index == 4096), "readout tlast");
          end
          if (word_index == 4096) have_item = 0;
        end else begin
          if (word_index == 0) begin
            compare(res_tdata[31:28] == 4'h1, "record type");
            compare(res_tdata[27:16] == 12'(item.frame_no), "record frame number");
            compare(int'(res_tdata[15:8]) >= item.err_low && int'(res_tdata[15:8]) <= model_err, "record error count");
            compare(res_tdata[7:0] == {6'd0, item.ref_used, 1'b0}, "record flags");
            compare(!res_tlast, "record word 0 tlast");
          end else if (word_index == 1) begin
            compare(res_tdata == {{6{1'b0}}, 10'(item.frame_no), 16'd0}, "record dy/dx");
            compare(!res_tlast, "record word 1 tlast");
          end else begin
            compare(res_tdata == {16'd0, item.peak}, "record peak (pixel checksum)");
            compare(res_tlast, "record word 2 tlast");
            compare(u_top.u_engine.log_wt.size() > 0, "configuration log entry");
            if (u_top.u_engine.log_wt.size() > 0) begin
              compare(u_top.u_engine.log_wt.pop_front() == item.wt, "frame weight");
              compare(u_top.u_engine.log_shift.pop_front() == item.shift, "frame shift");
              compare(u_top.u_engine.log_ref_reset.pop_front() == item.ref_reset, "frame reference reset");
              begin
                int unsigned seen;
                seen = u_top.u_engine.log_win_hash.pop_front();
                compare(seen == item.win_hash, $sformatf("frame window hash %0h, expected %0h", seen, item.win_hash));
              end
            end
            have_item = 0;
          end
        end
        word_index++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset-time checks on the ports
  // ---------------------------------------------------------------------------
  int ready_in_reset;
  int valid_in_reset;

  // A reset that falls during the 1 ps wait after an edge is checked from
  // the next edge on.
  bit in_reset;

  always @(posedge acq_clk or negedge rst_n or negedge acq_rst_n) begin
    in_reset = !rst_n || !acq_rst_n;
    #1;
    if (in_reset && (!rst_n || !acq_rst_n) && acq_tready) ready_in_reset++;
  end

  always @(posedge clk or negedge rst_n) begin
    #1;
    if (!rst_n && res_tvalid) valid_in_reset++;
  end

  // ---------------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------------
  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input string what, input int limit = 400000);
    int cycles;
    cycles = 0;
    while ((beat_q.size() > 0 || have_current || expect_q.size() > 0 || have_item
            || u_top.u_decoder.state_q != 0 || u_top.u_engine.busy
            || u_top.u_engine.readout_active) && cycles < limit) begin
      wait_clk(1);
      cycles++;
    end
    wait_clk(50);
    check(cycles < limit, {what, ": drained"});
    check(mismatches == 0, {what, ": result words match"});
    check(unexpected == 0, {what, ": no unexpected result words"});
    check(u_top.err_count == 8'(model_err), $sformatf("%s: error count %0d, expected %0d", what, u_top.err_count, model_err));
    mismatches = 0;
    unexpected = 0;
  endtask

  // Registers behind clock gates reset only on the falling edge of rst_n, so
  // the reset is applied after time zero.
  task automatic pulse_both_resets();
    #(1000);
    rst_n     = 1'b0;
    acq_rst_n = 1'b0;
    beat_q.delete();
    #(100000);
    @(negedge acq_clk);
    rst_n     = 1'b1;
    acq_rst_n = 1'b1;
    model_reset();
    wait_clk(20);
  endtask

  // The front end drops its packet at once when its link reset is asserted
  task automatic assert_link_reset();
    acq_rst_n    = 1'b0;
    have_current = 1'b0;
    acq_tvalid   = 1'b0;
    beat_q.delete();
  endtask

  // The first word is on the pins from the first cycle after release, and
  // ready rises only after both synchronizers have released.
  task automatic check_release(input string what);
    int edges;
    edges = 0;
    @(posedge acq_clk);
    #1;
    check(acq_tvalid, {what, ": word driven in the first cycle after release"});
    while (!acq_tready && edges < 20) begin
      @(posedge acq_clk);
      #1;
      edges++;
    end
    check(edges >= 1 && edges <= 3, $sformatf("%s: ready %0d cycles after release", what, edges + 1));
  endtask

  task automatic wait_accepted(input longint count);
    while (accepted < count) @(posedge acq_clk);
  endtask

  // Both resets, with the bench's expectations cleared, so that each case
  // starts from the defaults whatever the case before it left.
  task automatic restart();
    pulse_both_resets();
    expect_q.delete();
    have_item = 0;
    u_top.u_engine.log_wt.delete();
    u_top.u_engine.log_shift.delete();
    u_top.u_engine.log_ref_reset.delete();
    u_top.u_engine.log_win_hash.delete();
    mismatches = 0;
    unexpected = 0;
  endtask

  // Waits for the acq_clk edge E that takes a packet's last word, then for
  // offset_ps after it (0: in the time step of E itself).
  task automatic wait_last_taken(input int offset_ps);
    do begin
      @(posedge acq_clk);
      #1;
    end while (!(acq_tvalid && acq_tready && acq_tlast));
    if (offset_ps == 0) begin
      @(posedge acq_clk);
    end else begin
      #(2 * ACQ_HALF - 1 + offset_ps);
    end
  endtask

  // A frame, then a second packet (a frame or a readout) whose last word is
  // taken at edge E, acq_rst_n asserted offset_ps after E for three cycles,
  // then a third frame. Every packet gives its record or readout.
  task automatic link_reset_after_last(input int offset_ps, input bit readout, input int seed);
    string what;
    string kind;
    kind = readout ? "readout" : "frame";
    what = $sformatf("acq_rst_n %0d ps after the last word of a %s", offset_ps, kind);
    restart();
    send_frame(seed);
    drain({what, ": first frame"});
    if (readout) begin
      send_readout();
    end else begin
      send_frame(seed + 1);
    end
    wait_last_taken(offset_ps);
    assert_link_reset();
    repeat (3) @(negedge acq_clk);
    send_frame(seed + 2);
    acq_rst_n = 1'b1;
    check_release(what);
    drain(what);
  endtask

  // rst_n asserted offset_ps after the edge E that offers a frame's last word
  // (negative: before E, so the word is not taken and is offered again after
  // the release). The frame is lost, and the next frame after the release is
  // decoded, not discarded.
  task automatic core_reset_at_last(input int offset_ps, input int seed);
    string what;
    what = $sformatf("rst_n %0d ps from the edge of a frame's last word", offset_ps);
    restart();
    send_frame(seed);
    drain({what, ": first frame"});
    send_frame(seed + 1, CUT);
    if (offset_ps < 0) begin
      do begin
        @(posedge acq_clk);
        #1;
      end while (!(acq_tvalid && acq_tready && acq_tlast));
      #(2 * ACQ_HALF - 1 + offset_ps);
    end else begin
      wait_last_taken(offset_ps);
    end
    rst_n = 1'b0;
    model_reset();
    expect_q.delete();
    repeat (3) @(negedge acq_clk);
    send_frame(seed + 2);
    rst_n = 1'b1;
    check_release(what);
    drain(what);
  endtask

  // Counts the acq_clk edges from the release of the named resets to the
  // edge after which acq_tready is 1 (the first edge at or after the release
  // is edge 1). offset_ps places the release after an edge (0: in the edge's
  // own time step).
  task automatic ready_edge_after_release(input bit core, input int offset_ps, output int edge_no);
    string which;
    which = core ? "both resets" : "acq_rst_n";
    #(1000);
    if (core) rst_n = 1'b0;
    acq_rst_n = 1'b0;
    if (core) model_reset();
    repeat (4) @(negedge acq_clk);
    @(posedge acq_clk);
    if (offset_ps != 0) #(offset_ps);
    if (core) rst_n = 1'b1;
    acq_rst_n = 1'b1;
    edge_no = 0;
    if (offset_ps == 0) begin
      edge_no = 1;
      #1;
    end
    while (!acq_tready && edge_no < 20) begin
      @(posedge acq_clk);
      #1;
      edge_no++;
    end
    $display("MEASURE acq_tready rises at acq_clk edge %0d after the release of %s, %0d ps after an edge",
             edge_no, which, offset_ps);
  endtask

  function automatic int unsigned window_entry(int i, int variant);
    return variant == 0 ? 'h7FFF - i * 300 : (i % 5 == 0 ? 'h8000 + i : 'h1000 + i * 77 + variant);
  endfunction

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  int unsigned win_a[64];
  int unsigned win_b[64];
  int unsigned win_c[64];
  int unsigned starts_before;
  int          link_offsets[]    = '{1, 2000, 8000, 15999, 18000, 34000, 50000};
  int          core_offsets[]    = '{-1, 0, 1, 2000};
  int          release_offsets[] = '{0, 1, 8000, 15999};

  initial begin
    for (int i = 0; i < 64; i++) begin
      win_a[i] = window_entry(i, 0);
      win_b[i] = window_entry(i, 1);
      win_c[i] = window_entry(i, 2);
    end
    corrupt_pixel = $test$plusargs("bad_pixel");
    model_reset();
    pulse_both_resets();

    // defaults, then every packet type
    send_frame(1);
    send_frame(2);
    drain("defaults");
    send_window(win_a);
    send_weight(16'h1234, 16'hFFF4);
    send_frame(3);
    send_ref_reset();
    send_frame(4);
    send_frame(5);
    send_readout();
    send_weight(16'h0042, 16'h0007);
    send_frame(6);
    drain("packet types");

    // lengths and errors, then a dropped window discards the pending one
    idle_pct = 20;
    ready_pct = 40;
    send_bad_type(4'h0, 3);
    send_bad_type(4'h9, 0);
    send_bad_type(4'hF, 70);
    send_frame(7, HEAD_LAST);
    send_frame(8, SHORT, 100);
    send_frame(9, LONG, 4100);
    send_window(win_b, SHORT, 10);
    send_window(win_b, LONG, 65);
    send_window(win_b, HEAD_LAST);
    send_weight(16'h7777, 16'h0003, SHORT);
    send_weight(16'h7777, 16'h0003, LONG);
    send_weight(16'h7777, 16'h0003, HEAD_LAST);
    send_ref_reset(LONG);
    send_readout(LONG);
    send_frame(10);
    send_window(win_b);
    send_window(win_c, SHORT, 30);
    send_frame(11);
    send_frame(12);
    drain("lengths and errors");

    // back to back at full rate with a stalled result port in between
    idle_pct = 0;
    ready_pct = 100;
    send_window(win_c);
    send_frame(13);
    send_weight(16'h0100, 16'h0010);
    send_ref_reset();
    send_frame(14);
    send_readout();
    send_frame(15);
    ready_pct = 10;
    drain("back to back");
    ready_pct = 100;

    // configuration and readout held behind stored frames
    u_top.u_engine.hold_start = 1'b1;
    send_frame(16);
    send_frame(17);
    send_frame(18);
    send_readout();
    send_weight(16'h0055, 16'h0002);
    send_frame(19);
    while (u_top.u_engine.frames_pending != 2'd2) wait_clk(1);
    wait_clk(3000);
    check(u_top.u_decoder.state_q == 0 && u_top.u_decoder.word_valid
          && u_top.u_decoder.word_data[15:12] == 4'd1 && !u_top.u_decoder.word_ready,
          "third frame header waits while both halves are busy");
    check(!acq_tready, "acq_tready low while the input FIFO is full");
    starts_before = u_top.u_engine.starts;
    u_top.u_engine.hold_start = 1'b0;
    while (u_top.u_engine.starts < starts_before + 2) wait_clk(1);
    u_top.u_engine.hold_start = 1'b1;
    while (u_top.u_engine.frames_pending != 2'd1) wait_clk(1);
    wait_clk(3000);
    check(u_top.u_decoder.word_valid && u_top.u_decoder.word_data[15:12] == 4'd5
          && !u_top.u_decoder.readout_req, "readout header held while a frame is pending");
    u_top.u_engine.hold_start = 1'b0;
    drain("configuration held behind frames");

    // a reference reset accepted in the cycle that the previous frame starts
    u_top.u_engine.early_pending = 1'b1;
    u_top.u_engine.hold_start    = 1'b1;
    send_frame(29);
    send_frame(30);
    send_ref_reset();
    send_frame(31);
    while (u_top.u_engine.frames_pending != 2'd2) wait_clk(1);
    wait_clk(100);
    u_top.u_engine.hold_start = 1'b0;
    drain("reference reset beside a frame start");
    u_top.u_engine.early_pending = 1'b0;

    // core reset alone in mid-frame: the rest of the frame is discarded
    send_weight(16'h0099, 16'h0001);
    send_frame(20);
    drain("before core reset");
    idle_pct = 10;
    send_frame(21, CUT);
    wait_accepted(accepted + 1500);
    #(1234);
    rst_n = 1'b0;
    model_reset();
    expect_q.delete();
    #(160000);
    @(negedge acq_clk);
    rst_n = 1'b1;
    check_release("core reset");
    send_frame(22);
    drain("core reset alone in mid-frame");

    // link reset alone in mid-frame, next packet from the first cycle after release
    idle_pct = 0;
    send_frame(23, CUT);
    wait_accepted(accepted + 2000);
    @(negedge acq_clk);
    assert_link_reset();
    repeat (3) @(negedge acq_clk);
    send_frame(24);
    acq_rst_n = 1'b1;
    check_release("link reset");
    drain("link reset alone in mid-frame");

    // link reset alone in mid-window: the pending window is discarded
    send_window(win_a);
    send_window(win_b, CUT);
    wait_accepted(accepted + 65 + 31);
    // a pulse shorter than one acquisition clock cycle
    #(3000);
    assert_link_reset();
    @(negedge acq_clk);
    send_frame(25);
    acq_rst_n = 1'b1;
    check_release("short link reset");
    drain("link reset alone in mid-window");

    // acq_rst_n between the edge E that takes a packet's last word and the
    // next edge, and one to three cycles after E: the packet completes
    idle_pct = 0;
    ready_pct = 100;
    foreach (link_offsets[i]) begin
      link_reset_after_last(link_offsets[i], 1'b0, 40 + 3 * i);
      link_reset_after_last(link_offsets[i], 1'b1, 80 + 3 * i);
    end

    // rst_n just before, at and after the edge that offers a last word: the
    // next packet after the release is decoded
    foreach (core_offsets[i]) begin
      core_reset_at_last(core_offsets[i], 120 + 3 * i);
    end

    // the acq_clk edge at which acq_tready rises after the later release
    foreach (release_offsets[i]) begin
      int edge_no;
      ready_edge_after_release(1'b0, release_offsets[i], edge_no);
      if (release_offsets[i] == 0) begin
        check(edge_no == 3 || edge_no == 4, $sformatf("acq_tready after acq_rst_n released at an edge: edge %0d", edge_no));
      end else begin
        check(edge_no == 3, $sformatf("acq_tready after acq_rst_n released %0d ps after an edge: edge %0d", release_offsets[i], edge_no));
      end
      ready_edge_after_release(1'b1, release_offsets[i], edge_no);
      if (release_offsets[i] == 0) begin
        check(edge_no == 3 || edge_no == 4, $sformatf("acq_tready after both resets released at an edge: edge %0d", edge_no));
      end else begin
        check(edge_no == 3, $sformatf("acq_tready after both resets released %0d ps after an edge: edge %0d", release_offsets[i], edge_no));
      end
    end
    send_frame(135);
    drain("after the release measurements");

    // error count saturates
    ready_pct = 60;
    for (int i = 0; i < 260; i++) send_bad_type(4'h7, 0);
    send_readout();
    send_frame(28);
    drain("error count saturation");

    check(ready_in_reset == 0, $sformatf("acq_tready low while a reset is asserted (%0d violations)", ready_in_reset));
    check(valid_in_reset == 0, $sformatf("res_tvalid low while rst_n is asserted (%0d violations)", valid_in_reset));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "topctl unit test failed");
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
