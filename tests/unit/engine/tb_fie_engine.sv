// ============================================================================
// tb_fie_engine.sv : directed frame schedule test of the engine
// ============================================================================

module tb_fie_engine;
  import fie_pkg::*;

  localparam int FRAME_BUDGET = FRAME_CYCLES;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Engine and partitions
  // ---------------------------------------------------------------------------
  logic             frm_full;
  logic             frm_half;
  logic [1:0]       half_busy;
  logic [1:0]       frames_pending;
  logic             frame_start;
  logic             cfg_ref_reset;
  logic [15:0]      cfg_wt;
  logic [4:0]       cfg_shift;
  logic [5:0]       win_idx0;
  logic [5:0]       win_idx1;
  logic [14:0]      win_val0;
  logic [14:0]      win_val1;
  logic             readout_req;
  logic             readout_begin;
  logic             rd_valid;
  logic [31:0]      rd_data;
  logic             readout_done;
  logic [5:0]       out_room;
  logic             rec_valid;
  logic [9:0]       rec_dy;
  logic [9:0]       rec_dx;
  logic [15:0]      rec_peak;
  logic             rec_ref_valid;
  logic             rec_sat;
  logic             rec_fault;
  logic [3:0][3:0]  ctl_op;
  logic [3:0]       ctl_start;
  logic [3:0][19:0] ctl_arg;
  logic [WIN_COEF_W-1:0]  win_coef;
  logic [3:0][XBUS_W-1:0] xin_data;
  logic [3:0]             xin_valid;
  logic [3:0][XBUS_W-1:0] xout_data;
  logic [3:0][1:0]  xout_valid;
  logic [3:0]       sts_busy;

  fie_engine u_engine (.*);

  tb_part_model #(.P(0)) u_part0 (.clk, .rst_n, .ctl_op(ctl_op[0]), .ctl_start(ctl_start[0]),
    .ctl_arg(ctl_arg[0]), .sts_busy(sts_busy[0]), .win_coef, .xin_data(xin_data[0]),
    .xin_valid(xin_valid[0]), .xout_data(xout_data[0]), .xout_valid(xout_valid[0]));
  tb_part_model #(.P(1)) u_part1 (.clk, .rst_n, .ctl_op(ctl_op[1]), .ctl_start(ctl_start[1]),
    .ctl_arg(ctl_arg[1]), .sts_busy(sts_busy[1]), .win_coef, .xin_data(xin_data[1]),
    .xin_valid(xin_valid[1]), .xout_data(xout_data[1]), .xout_valid(xout_valid[1]));
  tb_part_model #(.P(2)) u_part2 (.clk, .rst_n, .ctl_op(ctl_op[2]), .ctl_start(ctl_start[2]),
    .ctl_arg(ctl_arg[2]), .sts_busy(sts_busy[2]), .win_coef, .xin_data(xin_data[2]),
    .xin_valid(xin_valid[2]), .xout_data(xout_data[2]), .xout_valid(xout_valid[2]));
  tb_part_model #(.P(3)) u_part3 (.clk, .rst_n, .ctl_op(ctl_op[3]), .ctl_start(ctl_start[3]),
    .ctl_arg(ctl_arg[3]), .sts_busy(sts_busy[3]), .win_coef, .xin_data(xin_data[3]),
    .xin_valid(xin_valid[3]), .xout_data(xout_data[3]), .xout_valid(xout_valid[3]));

  // ---------------------------------------------------------------------------
  // Window table, output FIFO room
  // ---------------------------------------------------------------------------
  int win [64];

  assign win_val0 = 15'(win[win_idx0]);
  assign win_val1 = 15'(win[win_idx1]);

  int fifo_level;
  longint cycle;

  always @(posedge clk) begin
    int level;
    level = fifo_level;
    if (rd_valid || readout_begin) level++;
    if (rec_valid) level += 3;
    if (level > 0 && cycle % 3 != 0) level--;
    if (level > 32) begin
      $display("ERROR cycle %0d: output FIFO overflow", cycle);
      failed++;
    end
    fifo_level <= level;
    cycle      <= cycle + 1;
  end

  assign out_room = 6'(32 - fifo_level);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frames: pixels and correlation surfaces
  // ---------------------------------------------------------------------------
  function automatic int pixel_of(input int id, input int r, input int c);
    return (id * 97 + r * 13 + c * 5 + (r * c) % 7) & 16'hFFF;
  endfunction

  task automatic load_frame(input int half, input int id);
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        u_part0.pixel[half][r][c] = pixel_of(id, r, c);
        u_part1.pixel[half][r][c] = pixel_of(id, r, c);
        u_part2.pixel[half][r][c] = pixel_of(id, r, c);
        u_part3.pixel[half][r][c] = pixel_of(id, r, c);
      end
    end
  endtask

  int surface [64][64];

  task automatic set_surface(input int py, input int px, input int v0, input int ym, input int yp,
                             input int xm, input int xp);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        surface[y][x] = ((y * 7 + x * 3) % 50) - 25;
      end
    end
    surface[py][px]           = v0;
    surface[(py + 63) % 64][px] = ym;
    surface[(py + 1) % 64][px]  = yp;
    surface[py][(px + 63) % 64] = xm;
    surface[py][(px + 1) % 64]  = xp;
    for (int a = 0; a < 1024; a++) begin
      u_part0.corr[a] = surface[a / 64][a % 64];
      u_part1.corr[a] = surface[16 + a / 64][a % 64];
      u_part2.corr[a] = surface[32 + a / 64][a % 64];
      u_part3.corr[a] = surface[48 + a / 64][a % 64];
    end
  endtask

  function automatic int floor_div(input int n, input int d);
    int q;
    q = n / d;
    if ((n % d != 0) && ((n < 0) != (d < 0))) q--;
    return q;
  endfunction

  function automatic int expected_drift(input int pos, input int v0, input int vm, input int vp);
    int d;
    int frac;
    int s;
    d    = 2 * v0 - vm - vp;
    frac = (d == 0) ? 0 : floor_div(16 * (vp - vm) + d, 2 * d);
    s    = (pos < 32) ? pos : pos - 64;
    return (s * 16 + frac) & 10'h3FF;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected accumulator (bilinear shift and weighted accumulate)
  // ---------------------------------------------------------------------------
  longint unsigned acc_model [64][64];
  bit              sat_model;

  function automatic longint raw_at(input int half, input int r, input int c);
    if (r < 0 || r > 63 || c < 0 || c > 63) return 0;
    return u_part0.pixel[half][r][c];
  endfunction

  task automatic accumulate(input int half, input int dy, input int dx, input bit ref_ok,
                            input int wt, input int shift);
    int iy;
    int ix;
    int fy;
    int fx;
    if (dy >= 512) dy -= 1024;
    if (dx >= 512) dx -= 1024;
    iy = floor_div(dy, 16);
    ix = floor_div(dx, 16);
    fy = dy - 16 * iy;
    fx = dx - 16 * ix;
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        longint a;
        longint b;
        longint bil;
        longint sum;
        a   = (16 - fx) * raw_at(half, r + iy, c + ix) + fx * raw_at(half, r + iy, c + ix + 1);
        b   = (16 - fx) * raw_at(half, r + iy + 1, c + ix) + fx * raw_at(half, r + iy + 1, c + ix + 1);
        bil = ((16 - fy) * a + fy * b + 128) >>> 8;
        sum = ref_ok ? acc_model[r][c] + wt * bil : wt * bil;
        if (sum > 64'hFFFF_FFFF) begin
          sum       = 64'hFFFF_FFFF;
          sat_model = 1;
        end
        acc_model[r][c] = sum;
        if ((sum >> shift) > 16'hFFFF) sat_model = 1;
      end
    end
  endtask

  task automatic compare_acc(input string tag, input int shift);
    int bad;
    int bad_slice;
    bad       = 0;
    bad_slice = 0;
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        longint unsigned got;
        longint unsigned expected_slice;
        int              got_slice;
        case (r / 16)
          0: begin
            got       = u_part0.acc[(r % 16) * 64 + c];
            got_slice = u_part0.slice[(r % 16) * 64 + c];
          end
          1: begin
            got       = u_part1.acc[(r % 16) * 64 + c];
            got_slice = u_part1.slice[(r % 16) * 64 + c];
          end
          2: begin
            got       = u_part2.acc[(r % 16) * 64 + c];
            got_slice = u_part2.slice[(r % 16) * 64 + c];
          end
          default: begin
            got       = u_part3.acc[(r % 16) * 64 + c];
            got_slice = u_part3.slice[(r % 16) * 64 + c];
          end
        endcase
        if (got != acc_model[r][c]) begin
          if (bad < 4) $display("  acc(%0d,%0d) = %0d, expected %0d", r, c, got, acc_model[r][c]);
          bad++;
        end
        expected_slice = acc_model[r][c] >> shift;
        if (expected_slice > 16'hFFFF) expected_slice = 16'hFFFF;
        if (longint'(got_slice) != expected_slice) begin
          if (bad_slice < 4) $display("  slice(%0d,%0d) = %0d, expected %0d", r, c, got_slice, expected_slice);
          bad_slice++;
        end
      end
    end
    check(bad == 0, $sformatf("%s: accumulator matches the model (%0d mismatches)", tag, bad));
    check(bad_slice == 0, $sformatf("%s: slices match the model (%0d mismatches)", tag, bad_slice));
  endtask

  task automatic set_white_ref(input bit valid);
    u_part0.white_ref = valid;
    u_part1.white_ref = valid;
    u_part2.white_ref = valid;
    u_part3.white_ref = valid;
  endtask

  // ---------------------------------------------------------------------------
  // Step log
  // ---------------------------------------------------------------------------
  longint frame_t0;
  longint frame_starts [$];
  int     frame_count;
  string  op_names [16];

  initial begin
    op_names[OP_FWD_ROW]        = "FWD_ROW";
    op_names[OP_CT]             = "CT";
    op_names[OP_FWD_COL]        = "FWD_COL";
    op_names[OP_WHITEN_INV_COL] = "WHITEN_INV_COL";
    op_names[OP_INV_ROW]        = "INV_ROW";
    op_names[OP_SHIFT]          = "SHIFT";
    op_names[OP_READ_ACC]       = "READ_ACC";
    op_names[OP_PEEK]           = "PEEK";
  end

  bit     log_steps;
  longint step_cycle [$];
  string  step_text [$];

  always @(posedge clk) begin
    if (rst_n && frame_start) begin
      frame_t0 = cycle + 1;
      frame_starts.push_back(cycle + 1);
    end
    if (rst_n && (ctl_start != 4'b0000) && log_steps && frame_starts.size() == 2) begin
      int p;
      p = 0;
      while (!ctl_start[p]) p++;
      step_cycle.push_back(cycle - frame_t0);
      step_text.push_back($sformatf("%-15s %b%b%b%b  %05h", op_names[ctl_op[p]], ctl_start[3], ctl_start[2],
                                    ctl_start[1], ctl_start[0], ctl_arg[p]));
    end
  end

  task automatic print_schedule(input longint frame_length);
    $display("  %-15s %-5s %-5s %6s %6s", "op", "parts", "arg", "T0", "length");
    for (int i = 0; i < step_cycle.size(); i++) begin
      longint next;
      next = (i + 1 < step_cycle.size()) ? step_cycle[i + 1] : frame_length;
      $display("  %s %6d %6d", step_text[i], step_cycle[i], next - step_cycle[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Records and readout
  // ---------------------------------------------------------------------------
  int     rec_count;
  int     rec_dy_q [$];
  int     rec_dx_q [$];
  int     rec_pk_q [$];
  bit     rec_rv_q [$];
  bit     rec_sat_q [$];
  bit     rec_fault_q [$];
  longint rec_cycle_q [$];

  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      rec_dy_q.push_back(int'(rec_dy));
      rec_dx_q.push_back(int'(rec_dx));
      rec_pk_q.push_back(int'($signed(rec_peak)));
      rec_rv_q.push_back(rec_ref_valid);
      rec_sat_q.push_back(rec_sat);
      rec_fault_q.push_back(rec_fault);
      rec_cycle_q.push_back(cycle);
    end
  end

  int          rd_words;
  int          rd_bad;
  int          rd_begin_count;
  int          rd_done_count;
  longint      rd_done_cycle;

  always @(posedge clk) begin
    if (rst_n && readout_begin) begin
      rd_begin_count++;
      rd_words = 0;
    end
    if (rst_n && rd_valid) begin
      longint unsigned expected;
      expected = acc_model[rd_words / 64][rd_words % 64];
      if (rd_data != 32'(expected)) begin
        if (rd_bad < 4) $display("  readout word %0d = %0d, expected %0d", rd_words, rd_data, expected);
        rd_bad++;
      end
      rd_words++;
    end
    if (rst_n && readout_done) begin
      rd_done_count++;
      rd_done_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic pulse_full(input int half);
    @(negedge clk);
    frm_full = 1'b1;
    frm_half = 1'(half);
    @(negedge clk);
    frm_full = 1'b0;
  endtask

  // starts into a busy partition (the condition of a_idle_at_start)
  int overrun_count;
  int overrun_mask;

  always @(posedge clk) begin
    if (rst_n && ((ctl_start & sts_busy) != 4'b0000)) begin
      overrun_count++;
      overrun_mask = overrun_mask | int'(ctl_start & sts_busy);
    end
  end

  task automatic wait_record(input int count);
    while (rec_dy_q.size() < count) @(posedge clk);
  endtask

  task automatic wait_frame_start(input int count);
    while (frame_starts.size() < count) @(posedge clk);
  endtask

  int wt;
  int shift;
  int exp_dy;
  int exp_dx;

  initial begin
    passed        = 0;
    failed        = 0;
    overrun_count = 0;
    overrun_mask  = 0;
    cycle         = 0;
    fifo_level    = 0;
    rst_n         = 1'b0;
    frm_full      = 1'b0;
    frm_half      = 1'b0;
    cfg_ref_reset = 1'b0;
    readout_req   = 1'b0;
    wt            = 3;
    shift         = 2;
    cfg_wt        = 16'(wt);
    cfg_shift     = 5'(shift);
    log_steps     = 1'b0;
    sat_model     = 0;
    for (int i = 0; i < 64; i++) begin
      win[i] = 16'h100 + 37 * i;
    end
    for (int i = 0; i < 64; i++) begin
      u_part0.win[i] = win[i];
      u_part1.win[i] = win[i];
      u_part2.win[i] = win[i];
      u_part3.win[i] = win[i];
    end
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        acc_model[r][c] = 0;
      end
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    check(half_busy == 2'b00 && frames_pending == 2'd0, "both halves free after reset");

    // frame 1 (reference not valid) and frame 2 stored back to back
    load_frame(0, 1);
    set_surface(16, 62, 1000, 400, 600, 300, 500);
    pulse_full(0);
    load_frame(1, 2);
    pulse_full(1);
    @(negedge clk);
    check(half_busy == 2'b11, "both halves busy with two stored frames");
    wait_frame_start(1);
    @(negedge clk);
    check(frames_pending == 2'd1, "one frame pending after the first start");

    wait_record(1);
    @(negedge clk);
    check(rec_dy_q[0] == 0 && rec_dx_q[0] == 0, "frame 1: drift forced to 0 (reference not valid)");
    check(rec_rv_q[0] == 1'b0, "frame 1: record says reference not valid");
    check(rec_pk_q[0] == 1000, $sformatf("frame 1: peak height %0d", rec_pk_q[0]));
    check(half_busy == 2'b10, "frame 1: half 0 released after SHIFT-ACC");
    accumulate(0, 0, 0, 0, wt, shift);
    compare_acc("frame 1", shift);
    set_white_ref(1);

    // frame 2 starts as early as the schedule allows: print its steps
    log_steps = 1'b1;
    wait_frame_start(2);
    $display("frame 2 (reference valid, peak at row 16 column 62):");
    set_surface(16, 62, 1000, 400, 600, 300, 500);
    load_frame(0, 3);
    pulse_full(0);
    wait_record(2);
    @(negedge clk);
    exp_dy = expected_drift(16, 1000, 400, 600);
    exp_dx = expected_drift(62, 1000, 300, 500);
    check(rec_dy_q[1] == exp_dy && rec_dx_q[1] == exp_dx,
          $sformatf("frame 2: drift %0d %0d, expected %0d %0d", rec_dy_q[1], rec_dx_q[1], exp_dy, exp_dx));
    check(rec_rv_q[1] == 1'b1, "frame 2: record says reference valid");
    accumulate(1, exp_dy, exp_dx, 1, wt, shift);
    compare_acc("frame 2", shift);
    wait_frame_start(3);
    log_steps = 1'b0;
    check(frame_starts[1] - frame_starts[0] <= FRAME_BUDGET,
          $sformatf("frame length %0d cycles within %0d", frame_starts[1] - frame_starts[0], FRAME_BUDGET));
    print_schedule(frame_starts[2] - frame_starts[1]);
    $display("frame length (frame_start to the earliest next frame_start): %0d cycles",
             frame_starts[2] - frame_starts[1]);
    check(frame_starts[2] - frame_starts[1] <= FRAME_BUDGET,
          $sformatf("frame 2 length %0d cycles within %0d", frame_starts[2] - frame_starts[1], FRAME_BUDGET));

    // frame 3: negative rows (destination 0 has no source row) and a readout behind it
    set_surface(47, 5, 2000, 1500, 100, 900, 1000);
    @(negedge clk);
    readout_req = 1'b1;
    wait_record(3);
    @(negedge clk);
    exp_dy = expected_drift(47, 2000, 1500, 100);
    exp_dx = expected_drift(5, 2000, 900, 1000);
    check(rec_dy_q[2] == exp_dy && rec_dx_q[2] == exp_dx,
          $sformatf("frame 3: drift %0d %0d, expected %0d %0d", rec_dy_q[2], rec_dx_q[2], exp_dy, exp_dx));
    accumulate(0, exp_dy, exp_dx, 1, wt, shift);
    compare_acc("frame 3", shift);
    while (rd_done_count == 0) @(posedge clk);
    @(negedge clk);
    readout_req = 1'b0;
    check(rd_begin_count == 1 && rd_words == 4096 && rd_bad == 0,
          $sformatf("readout: %0d header, %0d words, %0d wrong", rd_begin_count, rd_words, rd_bad));
    check(frame_starts.size() == 3, "no frame starts during the readout");

    // frame 4: reference reset, accumulator overwritten at zero drift
    set_surface(10, 20, 700, 100, 200, 300, 400);
    load_frame(1, 4);
    cfg_ref_reset = 1'b1;
    set_white_ref(0);
    pulse_full(1);
    wait_frame_start(4);
    @(negedge clk);
    cfg_ref_reset = 1'b0;
    check(frame_starts[3] > rd_done_cycle, "frame 4 starts after the readout is done");
    wait_record(4);
    @(negedge clk);
    check(rec_dy_q[3] == 0 && rec_dx_q[3] == 0 && rec_rv_q[3] == 1'b0,
          "frame 4: reference reset gives zero drift and a clear flag");
    accumulate(1, 0, 0, 0, wt, shift);
    compare_acc("frame 4", shift);
    check(rec_sat_q[3] == sat_model, "sticky saturation matches the model");
    repeat (3000) @(negedge clk);
    check(half_busy == 2'b00 && frames_pending == 2'd0, "both halves free at the end");

    // partition model checks
    check(u_part0.white_beats == 4096 && u_part1.white_beats == 4096 && u_part2.white_beats == 4096
          && u_part3.white_beats == 4096,
          $sformatf("whitening: %0d %0d %0d %0d W beats checked, expected 4096 each", u_part0.white_beats,
                    u_part1.white_beats, u_part2.white_beats, u_part3.white_beats));
    check(u_part0.errors + u_part1.errors + u_part2.errors + u_part3.errors == 0,
          $sformatf("partition models: %0d errors in %0d checks",
                    u_part0.errors + u_part1.errors + u_part2.errors + u_part3.errors,
                    u_part0.checks + u_part1.checks + u_part2.checks + u_part3.checks));
    check(overrun_count == 0 && rec_fault_q.size() == 4
          && rec_fault_q[0] == 0 && rec_fault_q[1] == 0 && rec_fault_q[2] == 0 && rec_fault_q[3] == 0,
          $sformatf("correct schedule: %0d starts into a busy partition, schedule fault clear in all records",
                    overrun_count));

    // frame 5: partition 1 stays busy 40 cycles past the end of its FWD_ROW,
    // so the CT step finds it busy. Verilator's $assertoff ignores its scope
    // argument: every assertion is off from the frame start to the
    // overrunning start, and the bench checks that start itself.
    u_part1.stretch_op       = int'(OP_FWD_ROW);
    u_part1.stretch_cycles   = 40;
    u_part1.overrun_expected = 1;
    set_surface(16, 62, 1000, 400, 600, 300, 500);
    set_white_ref(1);
    load_frame(0, 5);
    $assertoff;
    pulse_full(0);
    while (overrun_count == 0) @(posedge clk);
    @(negedge clk);
    $asserton;
    u_part1.overrun_expected = 0;
    check(overrun_count == 1 && overrun_mask == 4'b0010 && u_part1.overrun_starts == 1,
          $sformatf("frame 5: %0d start into a busy partition (mask %b), partition 1 saw %0d",
                    overrun_count, 4'(overrun_mask), u_part1.overrun_starts));
    wait_record(5);
    @(negedge clk);
    check(rec_fault_q[4] == 1, "frame 5: record shows the schedule fault");

    // frame 6 runs to schedule; the fault stays until rst_n
    load_frame(1, 6);
    pulse_full(1);
    wait_record(6);
    @(negedge clk);
    check(rec_fault_q[5] == 1 && overrun_count == 1, "frame 6: schedule fault still set, no new overrun");
    while (half_busy != 2'b00 || frames_pending != 2'd0) @(negedge clk);
    repeat (3000) @(negedge clk);

    // rst_n clears it
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    set_white_ref(0);
    load_frame(0, 7);
    pulse_full(0);
    wait_record(7);
    @(negedge clk);
    check(rec_fault_q[6] == 0 && overrun_count == 1, "frame 7 after rst_n: schedule fault clear");
    check(u_part0.errors + u_part1.errors + u_part2.errors + u_part3.errors == 0,
          $sformatf("partition models after the fault case: %0d errors",
                    u_part0.errors + u_part1.errors + u_part2.errors + u_part3.errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(8 * 400000 / SPC);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
