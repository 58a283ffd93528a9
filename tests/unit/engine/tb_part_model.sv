// ============================================================================
// tb_part_model.sv : behavioural partition for the engine testbench
// ============================================================================

// Sends and takes the beats of interface sections 6.3 (SPC = 2) and 6.5
// (SPC = 1) on the latencies of fie_pkg, and checks what the engine sends.
module tb_part_model
  import fie_pkg::*;
#(
  parameter int P = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            ctl_op,
  input  logic                  ctl_start,
  input  logic [19:0]           ctl_arg,
  output logic                  sts_busy,
  input  logic [WIN_COEF_W-1:0] win_coef,
  input  logic [XBUS_W-1:0]     xin_data,
  input  logic                  xin_valid,
  output logic [XBUS_W-1:0]     xout_data,
  output logic [1:0]            xout_valid
);

  // latencies of the beats that the interface leaves free
  localparam int CT_LAT     = 3;
  localparam int WHITEN_LAT = WHITEN_XOUT_LAT;
  localparam int INV_LAT    = DONE_INV_ROW - SLOT_CYCLES;
  localparam longint NEVER  = 64'h7FFF_FFFF_FFFF;

  // cycles between source beats of the shift step
  localparam int SRC_STEP   = 2 / SPC;

  // whitening test samples: with c = 1024 P + i and the step d = 2 pi / 4096,
  // F = A exp(10 j c d) and R = A exp(5 j c d), so W must lie at 5 c d. The
  // angles of W differ by 5 d (7.7e-3 rad) from sample to sample, and by
  // pi / 2 or pi between partitions; an F with the R of another sample moves
  // W by a multiple of 5 d as well. The CORDIC is within 6e-4 rad.
  localparam real PI        = 3.14159265358979;
  localparam real AMPLITUDE = 16000.0;
  localparam real ANGLE_TOL = 1.0e-3;

  // ---------------------------------------------------------------------------
  // Contents, written by the bench
  // ---------------------------------------------------------------------------
  int              win   [64];
  int              corr  [1024];
  int              pixel [2][64][64];
  longint unsigned acc   [1024];
  int              slice [1024];
  bit              white_ref;

  int              errors;
  int              checks;

  // a longer operation: the next start of op stretch_op stays busy
  // stretch_cycles more cycles; with overrun_expected a start while busy is
  // counted in overrun_starts instead of failing
  int              stretch_op;
  int              stretch_cycles;
  bit              overrun_expected;
  int              overrun_starts;
  int              white_beats;
  longint          now;

  logic [3:0]      op;
  logic [19:0]     arg;
  longint          t0;
  longint          busy_until;
  int              xin_count;
  bit              dst_role;
  bit              src_role;
  bit              slice_next;

  function automatic int lane_coef(input logic [WIN_COEF_W-1:0] coef, input bit lane);
    logic [31:0] wide;
    wide = 32'(coef);
    return lane ? int'(wide[31:16]) : int'(wide[15:0]);
  endfunction

  function automatic real sample_angle(input int code);
    return 2.0 * PI * real'(code % 4096) / 4096.0;
  endfunction

  function automatic logic [31:0] phasor(input real angle);
    int re;
    int im;
    re = int'($rtoi($floor(AMPLITUDE * $cos(angle) + 0.5)));
    im = int'($rtoi($floor(AMPLITUDE * $sin(angle) + 0.5)));
    return {16'(im), 16'(re)};
  endfunction

  function automatic int bitrev6(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++) begin
      result = result | (((value >> b) & 1) << (5 - b));
    end
    return result;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR part%0d cycle %0d: %s", P, now, what);
  endtask

  // W of whitening beat j: zero without a reference, else at angle 5 c d
  task automatic check_white(input int j, input logic [31:0] w);
    real re;
    real im;
    real diff;
    real size;
    checks++;
    white_beats++;
    re = real'($signed(w[15:0]));
    im = real'($signed(w[31:16]));
    if (!white_ref) begin
      if (w != '0) begin
        fail($sformatf("whitening beat %0d: W %h without a valid reference", j, w));
      end
      return;
    end
    diff = $atan2(im, re) - sample_angle(5 * (1024 * P + j));
    while (diff > PI) diff = diff - 2.0 * PI;
    while (diff < -PI) diff = diff + 2.0 * PI;
    size = $sqrt(re * re + im * im);
    if (diff > ANGLE_TOL || diff < -ANGLE_TOL || size < 16368.0 || size > 16400.0) begin
      fail($sformatf("whitening beat %0d: W %h off by %f rad, magnitude %f", j, w, diff, size));
    end
  endtask

  initial begin
    errors      = 0;
    checks      = 0;
    white_beats = 0;
    white_ref   = 0;
    now         = 0;
    op          = OP_NOP;
    arg         = '0;
    t0          = -100000;
    busy_until  = -1;
    xin_count   = 0;
    dst_role    = 0;
    src_role    = 0;
    slice_next  = 0;

    stretch_op       = -1;
    stretch_cycles   = 0;
    overrun_expected = 0;
    overrun_starts   = 0;
    for (int a = 0; a < 1024; a++) begin
      acc[a]   = 0;
      slice[a] = 0;
      corr[a]  = 0;
    end
    sts_busy   = 1'b0;
    xout_data  = '0;
    xout_valid = '0;
  end

  // ---------------------------------------------------------------------------
  // Cycle model: inputs of cycle now, outputs for cycle now + 1
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    longint      n;
    longint      k;
    logic [63:0] data;
    logic [63:0] xin;
    logic [1:0]  valid;

    xin = 64'(xin_data);

    if (!rst_n) begin
      now        = now + 1;
      busy_until = -1;
      xout_data  <= '0;
      xout_valid <= '0;
      sts_busy   <= 1'b0;
    end else begin
      // start
      if (ctl_start) begin
        checks++;
        if (now <= busy_until && overrun_expected) begin
          overrun_starts++;
        end else if (now <= busy_until) begin
          fail($sformatf("start of op %0d while busy until %0d", ctl_op, busy_until));
        end
        if (ctl_op != OP_PEEK && ctl_arg[19:18] != 2'(P)) begin
          fail($sformatf("op %0d carries partition number %0d", ctl_op, ctl_arg[19:18]));
        end
        op         = ctl_op;
        arg        = ctl_arg;
        t0         = now;
        xin_count  = 0;
        slice_next = 0;
        src_role   = (ctl_op == OP_SHIFT) && ctl_arg[0];
        dst_role   = (ctl_op == OP_SHIFT) && ctl_arg[3];
        case (ctl_op)
          OP_FWD_ROW:        busy_until = t0 + DONE_FWD_ROW;
          OP_CT:             busy_until = t0 + DONE_CT;
          OP_FWD_COL:        busy_until = t0 + DONE_FWD_COL;
          OP_INV_ROW:        busy_until = t0 + DONE_INV_ROW;
          OP_WHITEN_INV_COL: busy_until = NEVER;
          OP_SHIFT:          busy_until = dst_role ? NEVER : t0 + SRC_LAT + SRC_STEP * 1039;
          OP_READ_ACC:       busy_until = t0 + READ_LAT + 15;
          OP_PEEK:           busy_until = t0 + PEEK_LAT;
          default:           fail($sformatf("unknown op %0d", ctl_op));
        endcase
        if (int'(ctl_op) == stretch_op && stretch_cycles > 0) begin
          busy_until     = busy_until + stretch_cycles;
          stretch_cycles = 0;
        end
      end

      // window coefficients of the full-rate passes
      k = now - t0 - WIN_LAT;
      if ((op == OP_FWD_ROW || op == OP_FWD_COL || op == OP_INV_ROW) && k >= 0 && k < SLOT_CYCLES) begin
        checks++;
        if (SPC == 2) begin
          int m;
          int lo;
          int hi;
          m  = int'(k % 32);
          lo = (op == OP_INV_ROW) ? win[m + 32] : win[m];
          hi = (op == OP_INV_ROW) ? win[m] : win[m + 32];
          if (lane_coef(win_coef, 0) != lo || lane_coef(win_coef, 1) != hi) begin
            fail($sformatf("op %0d pair %0d coefficients %h, expected %h %h", op, k, win_coef, hi, lo));
          end
        end else begin
          int m;
          int expected;
          m        = int'(k % 64);
          expected = (op == OP_INV_ROW) ? win[(m + 32) % 64] : win[m];
          if (lane_coef(win_coef, 0) != expected) begin
            fail($sformatf("op %0d sample %0d coefficient %h, expected %h", op, k, win_coef, expected));
          end
        end
      end

      // slice of the shift step at SPC = 1, the cycle after its value
      if (slice_next) begin
        checks++;
        slice_next           = 0;
        slice[xin_count - 1] = int'(xin[15:0]);
        if (xin_valid) begin
          fail($sformatf("xin beat in the slice cycle of output %0d", xin_count - 1));
        end
        if (lane_coef(win_coef, 0) != win[(xin_count - 1) % 64]) begin
          fail($sformatf("slice %0d coefficient %h, expected %h",
                         xin_count - 1, win_coef, win[(xin_count - 1) % 64]));
        end
      end

      // xin beats
      if (xin_valid) begin
        case (op)
          OP_CT: begin
            int src;
            int phase_beats;
            phase_beats = SLOT_CYCLES / 4;
            src         = P ^ (xin_count / phase_beats);
            checks++;
            if (SPC == 2) begin
              if (xin[63:48] != 16'(16'hCC00 + src) || xin[47:32] != 16'(xin_count)
                  || xin[15:0] != 16'(xin_count)) begin
                fail($sformatf("CT beat %0d from %h/%0d, expected partition %0d",
                               xin_count, xin[63:48], xin[47:32], src));
              end
            end else begin
              if (xin[31:16] != 16'(16'hCC00 + src) || xin[15:0] != 16'(xin_count)) begin
                fail($sformatf("CT beat %0d from %h/%0d, expected partition %0d",
                               xin_count, xin[31:16], xin[15:0], src));
              end
            end
            // read register, xout, crossbar, xin: the sender's beat j is on
            // xout in t0 + CT_LAT + j and on xin one cycle later
            if (now != t0 + CT_LAT + xin_count + 1) begin
              fail($sformatf("CT beat %0d in cycle %0d after the start, expected %0d",
                             xin_count, now - t0, CT_LAT + xin_count + 1));
            end
          end
          OP_WHITEN_INV_COL: begin
            int ky;
            ky = (SPC == 2) ? (xin_count % 64) / 2 + 32 * (xin_count % 2) : xin_count % 64;
            checks++;
            if (lane_coef(win_coef, (SPC == 2) ? arg[0] : 1'b0) != win[(ky + 32) % 64]) begin
              fail($sformatf("whitening beat %0d coefficient %h, expected %h",
                             xin_count, win_coef, win[(ky + 32) % 64]));
            end
            check_white(xin_count, xin[31:0]);
          end
          OP_SHIFT: begin
            checks++;
            if (!dst_role) begin
              fail("xin beat for a partition without the destination role");
            end else if (xin_count < 1024) begin
              acc[xin_count] = xin[31:0];
              if (SPC == 2) begin
                slice[xin_count] = int'(xin[47:32]);
                if (lane_coef(win_coef, arg[4]) != win[xin_count % 64]) begin
                  fail($sformatf("shift beat %0d coefficient %h, expected %h",
                                 xin_count, win_coef, win[xin_count % 64]));
                end
              end else begin
                slice_next = 1;
              end
            end
          end
          default: begin
            fail($sformatf("xin beat during op %0d", op));
          end
        endcase
        xin_count++;
        if ((op == OP_WHITEN_INV_COL || (op == OP_SHIFT && dst_role)) && xin_count == 1024) begin
          busy_until = now + DONE_AFTER_LAST_XIN;
        end
        if (xin_count > 1024 || (op == OP_CT && xin_count > SLOT_CYCLES)) begin
          fail("too many xin beats");
        end
      end

      // outputs of the next cycle
      n     = now + 1;
      data  = '0;
      valid = '0;
      k     = n - t0;
      case (op)
        OP_CT: begin
          if (k >= CT_LAT && k < CT_LAT + SLOT_CYCLES) begin
            if (SPC == 2) begin
              data = {16'(16'hCC00 + P), 16'(k - CT_LAT), 16'(16'hCC00 + P), 16'(k - CT_LAT)};
            end else begin
              data = {32'd0, 16'(16'hCC00 + P), 16'(k - CT_LAT)};
            end
            valid = 2'b01;
          end
        end
        OP_WHITEN_INV_COL: begin
          k = k - WHITEN_LAT;
          if (SPC == 2 && k >= 0 && k < 1024) begin
            int c;
            c     = 1024 * P + int'(k);
            data  = {phasor(sample_angle(5 * c)), phasor(sample_angle(10 * c))};
            valid = 2'b01;
          end else if (SPC == 1 && k >= 0 && k < 2048) begin
            int c;
            c = 1024 * P + int'(k / 2);
            if (k % 2 == 0) begin
              data  = {32'd0, phasor(sample_angle(10 * c))};
              valid = 2'b01;
            end else begin
              data  = {32'd0, phasor(sample_angle(5 * c))};
              valid = 2'b10;
            end
          end
        end
        OP_INV_ROW: begin
          k = k - INV_LAT;
          if (SPC == 2 && k >= 0 && k < 512) begin
            int i;
            int t;
            int m;
            i     = int'(k);
            t     = i / 32;
            m     = i % 32;
            data  = {22'd0, 4'(t), 6'(m), 16'(corr[t * 64 + m + 32]), 16'(corr[t * 64 + m])};
            valid = 2'b01;
          end else if (SPC == 1 && k >= 0 && k < 1024) begin
            // outputs in the bit-reversed order of the transform
            int i;
            int t;
            int x;
            i     = int'(k);
            t     = i / 64;
            x     = bitrev6(i % 64);
            data  = {38'd0, 4'(t), 6'(x), 16'(corr[t * 64 + x])};
            valid = 2'b01;
          end
        end
        OP_PEEK: begin
          if (k == PEEK_LAT) begin
            data  = {32'd0, 16'(corr[arg[19:10]]), 16'(corr[arg[9:0]])};
            valid = 2'b01;
          end
        end
        OP_READ_ACC: begin
          if (k >= READ_LAT && k < READ_LAT + 16) begin
            data  = {32'(acc[arg[9:0] + 10'(k - READ_LAT)]), 32'(acc[arg[9:0] + 10'(k - READ_LAT)])};
            data  = (SPC == 2) ? {data[63:32], 32'd0} : {32'd0, data[31:0]};
            valid = 2'b10;
          end
        end
        OP_SHIFT: begin
          // SPC = 2: source beat and accumulator word in one cycle; SPC = 1:
          // source beat b in cycle 2 b, its accumulator word in 2 b + 1
          int b;
          bit word;
          k    = k - SRC_LAT;
          b    = int'(k / SRC_STEP);
          word = (SPC == 1) && (k % 2 == 1);
          if (k >= 0 && b < 1040) begin
            int t;
            int u;
            int r;
            int iy;
            int ix;
            int col;
            t   = b / 65;
            u   = b % 65;
            r   = 16 * int'(arg[2:1]) + t;
            iy  = int'($signed(arg[10:5]));
            ix  = int'($signed(arg[16:11]));
            col = ix + u;
            if (src_role && !word) begin
              valid[0] = 1'b1;
              for (int h = 0; h < 2; h++) begin
                int row;
                row = r + iy + h;
                if (row >= 0 && row < 64 && row / 16 == P && col >= 0 && col < 64) begin
                  data[16*h +: 16] = 16'(pixel[arg[17]][row][col]);
                end
              end
            end
            if (dst_role && u >= 1 && (SPC == 2 || word)) begin
              if (SPC == 2) begin
                data[63:32] = 32'(acc[t * 64 + u - 1]);
              end else begin
                data[31:0] = 32'(acc[t * 64 + u - 1]);
              end
              valid[1] = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
      xout_data  <= data[XBUS_W-1:0];
      xout_valid <= valid;
      sts_busy   <= (n > t0) && (n <= busy_until);
      now = now + 1;
    end
  end

endmodule
