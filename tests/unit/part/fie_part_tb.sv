// ============================================================================
// fie_part_tb.sv : partition bench, every operation through loop-back lanes
// ============================================================================

module fie_part_tb;
  import fie_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, cycle count, DUT
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  int          cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic [3:0]  ctl_op = '0;
  logic        ctl_start = 1'b0;
  logic [19:0] ctl_arg = '0;
  logic        sts_busy;
  logic [31:0] win_coef = '0;
  logic [15:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_first = 1'b0;
  logic        pix_half = 1'b0;
  logic [63:0] xin_data = '0;
  logic        xin_valid = 1'b0;
  logic [63:0] xout_data;
  logic [1:0]  xout_valid;
  logic [1:0]  scan_out;

  fie_part u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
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
  // Vectors
  // ---------------------------------------------------------------------------
  string       folder;
  int          log_file;
  logic [15:0] window [64];
  logic [15:0] pixels0 [1024];
  logic [15:0] pixels1 [1024];
  logic [15:0] pixels2 [1024];
  logic [63:0] ct_in [512];
  logic [31:0] whiten_w [1024];
  logic [31:0] params [32];

  initial begin
    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    $readmemh({folder, "/window.hex"}, window);
    $readmemh({folder, "/pixels0.hex"}, pixels0);
    $readmemh({folder, "/pixels1.hex"}, pixels1);
    $readmemh({folder, "/pixels2.hex"}, pixels2);
    $readmemh({folder, "/ct_in.hex"}, ct_in);
    $readmemh({folder, "/whiten_w.hex"}, whiten_w);
    $readmemh({folder, "/params.hex"}, params);
    log_file = $fopen({folder, "/observed.txt"}, "w");
  end

  // ---------------------------------------------------------------------------
  // Operation state seen by the lanes
  // ---------------------------------------------------------------------------
  string       tag = "idle";
  int          t0 = 0;
  logic [3:0]  current_op = OP_NOP;
  logic [19:0] current_arg = '0;
  int          ct_loop_all = 0;
  int          beat_count = 0;
  int          last_write = 0;
  int          last_xin = 0;
  int          lane_fy, lane_fx, lane_shift, lane_ref_valid;
  longint      lane_wt;

  // ---------------------------------------------------------------------------
  // Scheduled xin beats and coefficients
  // ---------------------------------------------------------------------------
  logic [63:0] xin_at [int];
  logic [15:0] coef_at [int];
  logic [31:0] full_coef_at [int];

  // Inputs change at the falling edge: the value then holds for the cycle
  always @(negedge clk) begin
    if (xin_at.exists(cycle)) begin
      xin_data  = xin_at[cycle];
      xin_valid = 1'b1;
      last_xin  = cycle;
      xin_at.delete(cycle);
    end else begin
      xin_valid = 1'b0;
    end
    if (full_coef_at.exists(cycle)) begin
      win_coef = full_coef_at[cycle];
      full_coef_at.delete(cycle);
    end else if (coef_at.exists(cycle)) begin
      win_coef = current_op == OP_WHITEN_INV_COL && current_arg[0] || current_op == OP_SHIFT && current_arg[4]
                 ? {coef_at[cycle], 16'h0} : {16'h0, coef_at[cycle]};
      coef_at.delete(cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Observation and loop-back lanes
  // ---------------------------------------------------------------------------
  logic [31:0] previous_source;
  int          lane_outputs;

  function automatic longint bilinear(logic [31:0] left, logic [31:0] right);
    longint a, b;
    a = (16 - lane_fx) * longint'(left[15:0]) + lane_fx * longint'(right[15:0]);
    b = (16 - lane_fx) * longint'(left[31:16]) + lane_fx * longint'(right[31:16]);
    return ((16 - lane_fy) * a + lane_fy * b + 128) >>> 8;
  endfunction

  always @(posedge clk) begin
    if (u_dut.bank_write != 2'b00 || u_dut.acc_write || u_dut.ref_write) begin
      last_write <= cycle;
    end
    if (xout_valid != 2'b00) begin
      $fdisplay(log_file, "%s beat %0d %0d %016h", tag, cycle - t0, xout_valid, xout_data);
      if (current_op == OP_CT) begin
        xin_at[cycle + 1] = (ct_loop_all != 0 || beat_count < 128) ? xout_data : ct_in[beat_count];
        beat_count++;
      end else if (current_op == OP_WHITEN_INV_COL) begin
        int ky;
        ky = ((beat_count % 64) / 2) + 32 * (beat_count % 2);
        xin_at[cycle + 23]  = {32'd0, whiten_w[beat_count]};
        coef_at[cycle + 23] = window[(ky + 32) % 64];
        beat_count++;
      end else if (current_op == OP_SHIFT) begin
        if (xout_valid[1]) begin
          longint bil, total, slice;
          bil = bilinear(previous_source, xout_data[31:0]);
          total = lane_wt * bil + (lane_ref_valid != 0 ? longint'(xout_data[63:32]) : 0);
          if (total > 64'hFFFF_FFFF) total = 64'hFFFF_FFFF;
          slice = total >>> lane_shift;
          if (slice > 65535) slice = 65535;
          xin_at[cycle + 6]  = {16'd0, slice[15:0], total[31:0]};
          coef_at[cycle + 6] = window[lane_outputs % 64];
          lane_outputs++;
        end
        if (xout_valid[0]) begin
          previous_source = xout_data[31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel stream
  // ---------------------------------------------------------------------------
  int pixel_image = -1;
  int pixel_half  = 0;
  int pixel_index = 0;

  always @(negedge clk) begin
    if (pixel_image >= 0 && pixel_index < 1024) begin
      pix_valid   = 1'b1;
      pix_first   = pixel_index == 0;
      pix_half    = pixel_half[0];
      pix_data    = pixel_image == 0 ? pixels0[pixel_index] : pixel_image == 1 ? pixels1[pixel_index] : pixels2[pixel_index];
      pixel_index = pixel_index + 1;
    end else begin
      pix_valid = 1'b0;
      pix_first = 1'b0;
    end
  end

  task automatic stream_pixels(int image, int half);
    @(posedge clk);
    #1;
    pixel_image = image;
    pixel_half  = half;
    pixel_index = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------
  task automatic start(string name, logic [3:0] op, logic [19:0] arg);
    @(negedge clk);
    tag         = name;
    current_op  = op;
    current_arg = arg;
    beat_count  = 0;
    lane_outputs = 0;
    ctl_op    = op;
    ctl_arg   = arg;
    ctl_start = 1'b1;
    t0 = cycle;
    if (op == OP_FWD_ROW || op == OP_FWD_COL || op == OP_INV_ROW) begin
      for (int i = 0; i < 512; i++) begin
        int m;
        m = i % 32;
        if (op == OP_INV_ROW) begin
          full_coef_at[t0 + WIN_LAT + i] = {window[m], window[m + 32]};
        end else begin
          full_coef_at[t0 + WIN_LAT + i] = {window[m + 32], window[m]};
        end
      end
    end
    @(negedge clk);
    ctl_start = 1'b0;
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic report_done(int value);
    $fdisplay(log_file, "%s done %0d", tag, value);
    $fflush(log_file);
  endtask

  task automatic full_pass(string name, logic [3:0] op, logic [19:0] arg, int done);
    start(name, op, arg);
    wait_until(t0 + done);
    report_done(last_write - t0 + 1);
  endtask

  task automatic xin_pass(string name, logic [3:0] op, logic [19:0] arg);
    start(name, op, arg);
    wait_until(t0 + 100);
    while (xin_at.num() != 0 || xin_valid) @(negedge clk);
    wait_until(last_xin + DONE_AFTER_LAST_XIN);
    report_done(last_write - last_xin + 1);
  endtask

  task automatic dump(string name);
    ct_loop_all = 1;
    full_pass(name, OP_CT, {params[0][1:0], 18'd0}, DONE_CT);
    ct_loop_all = 0;
  endtask

  task automatic shift_pass(int number);
    lane_fy        = int'(params[2 + 6 * number]);
    lane_fx        = int'(params[3 + 6 * number]);
    lane_wt        = longint'(params[4 + 6 * number]);
    lane_shift     = int'(params[5 + 6 * number]);
    lane_ref_valid = int'(params[6 + 6 * number]);
    xin_pass($sformatf("shift%0d", number), OP_SHIFT, params[1 + 6 * number][19:0]);
  endtask

  initial begin
    logic [19:0] part_arg;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    part_arg = {params[0][1:0], 18'd0};

    stream_pixels(0, 0);
    repeat (1030) @(negedge clk);

    stream_pixels(1, 1);
    full_pass("fwd_row0", OP_FWD_ROW, part_arg, DONE_FWD_ROW);
    full_pass("ct1", OP_CT, part_arg, DONE_CT);
    full_pass("fwd_col0", OP_FWD_COL, part_arg, DONE_FWD_COL);
    dump("dump1");
    full_pass("fwd_col1", OP_FWD_COL, part_arg | 20'd1, DONE_FWD_COL);
    xin_pass("whiten", OP_WHITEN_INV_COL, part_arg | 20'd1);
    dump("dump2");
    full_pass("inv_row", OP_INV_ROW, part_arg, DONE_INV_ROW);
    dump("dump3");
    start("peek", OP_PEEK, params[13][19:0]);
    wait_until(t0 + 20);

    shift_pass(0);
    dump("dump4");
    stream_pixels(2, 0);
    shift_pass(1);
    dump("dump5");

    for (int n = 0; n < 4; n++) begin
      start($sformatf("read%0d", n), OP_READ_ACC, params[14 + n][19:0]);
      wait_until(t0 + 30);
    end

    full_pass("fwd_row2", OP_FWD_ROW, part_arg, DONE_FWD_ROW);
    dump("dump6");

    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

  initial begin
    #50_000_000;
    $fdisplay(log_file, "error timeout");
    $fclose(log_file);
    $finish;
  end

endmodule
