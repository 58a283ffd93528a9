// ============================================================================
// tb_part_model.sv : behavioural partition for the engine testbench
// ============================================================================

module tb_part_model
  import fie_pkg::*;
#(
  parameter int P = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ctl_op,
  input  logic        ctl_start,
  input  logic [19:0] ctl_arg,
  output logic        sts_busy,
  input  logic [31:0] win_coef,
  input  logic [63:0] xin_data,
  input  logic        xin_valid,
  output logic [63:0] xout_data,
  output logic [1:0]  xout_valid
);

  // latencies of the beats that the interface leaves free
  localparam int CT_LAT     = 3;
  localparam int WHITEN_LAT = WHITEN_XOUT_LAT;
  localparam int INV_LAT    = DONE_INV_ROW - 512;
  localparam longint NEVER  = 64'h7FFF_FFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Contents, written by the bench
  // ---------------------------------------------------------------------------
  int              win   [64];
  int              corr  [1024];
  int              pixel [2][64][64];
  longint unsigned acc   [1024];
  int              slice [1024];

  int              errors;
  int              checks;
  longint          now;

  logic [3:0]      op;
  logic [19:0]     arg;
  longint          t0;
  longint          busy_until;
  int              xin_count;
  bit              dst_role;
  bit              src_role;

  function automatic int lane_coef(input logic [31:0] coef, input bit lane);
    return lane ? int'(coef[31:16]) : int'(coef[15:0]);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR part%0d cycle %0d: %s", P, now, what);
  endtask

  initial begin
    errors     = 0;
    checks     = 0;
    now        = 0;
    op         = OP_NOP;
    arg        = '0;
    t0         = -100000;
    busy_until = -1;
    xin_count  = 0;
    dst_role   = 0;
    src_role   = 0;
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
    logic [1:0]  valid;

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
        if (now <= busy_until) begin
          fail($sformatf("start of op %0d while busy until %0d", ctl_op, busy_until));
        end
        if (ctl_op != OP_PEEK && ctl_arg[19:18] != 2'(P)) begin
          fail($sformatf("op %0d carries partition number %0d", ctl_op, ctl_arg[19:18]));
        end
        op        = ctl_op;
        arg       = ctl_arg;
        t0        = now;
        xin_count = 0;
        src_role  = (ctl_op == OP_SHIFT) && ctl_arg[0];
        dst_role  = (ctl_op == OP_SHIFT) && ctl_arg[3];
        case (ctl_op)
          OP_FWD_ROW:        busy_until = t0 + DONE_FWD_ROW;
          OP_CT:             busy_until = t0 + DONE_CT;
          OP_FWD_COL:        busy_until = t0 + DONE_FWD_COL;
          OP_INV_ROW:        busy_until = t0 + DONE_INV_ROW;
          OP_WHITEN_INV_COL: busy_until = NEVER;
          OP_SHIFT:          busy_until = dst_role ? NEVER : t0 + SRC_LAT + 1039;
          OP_READ_ACC:       busy_until = t0 + READ_LAT + 15;
          OP_PEEK:           busy_until = t0 + PEEK_LAT;
          default:           fail($sformatf("unknown op %0d", ctl_op));
        endcase
      end

      // window coefficients of the full-rate passes
      k = now - t0 - WIN_LAT;
      if ((op == OP_FWD_ROW || op == OP_FWD_COL || op == OP_INV_ROW) && k >= 0 && k < 512) begin
        int m;
        int lo;
        int hi;
        m  = int'(k % 32);
        lo = (op == OP_INV_ROW) ? win[m + 32] : win[m];
        hi = (op == OP_INV_ROW) ? win[m] : win[m + 32];
        checks++;
        if (lane_coef(win_coef, 0) != lo || lane_coef(win_coef, 1) != hi) begin
          fail($sformatf("op %0d pair %0d coefficients %h, expected %h %h", op, k, win_coef, hi, lo));
        end
      end

      // xin beats
      if (xin_valid) begin
        case (op)
          OP_CT: begin
            int src;
            src = P ^ (xin_count / 128);
            checks++;
            if (xin_data[63:48] != 16'(16'hCC00 + src) || xin_data[47:32] != 16'(xin_count)
                || xin_data[15:0] != 16'(xin_count)) begin
              fail($sformatf("CT beat %0d from %h/%0d, expected partition %0d",
                             xin_count, xin_data[63:48], xin_data[47:32], src));
            end
          end
          OP_WHITEN_INV_COL: begin
            int ky;
            ky = (xin_count % 64) / 2 + 32 * (xin_count % 2);
            checks++;
            if (lane_coef(win_coef, arg[0]) != win[(ky + 32) % 64]) begin
              fail($sformatf("whitening beat %0d coefficient %h, expected %h",
                             xin_count, win_coef, win[(ky + 32) % 64]));
            end
          end
          OP_SHIFT: begin
            checks++;
            if (!dst_role) begin
              fail("xin beat for a partition without the destination role");
            end else if (xin_count < 1024) begin
              acc[xin_count]   = xin_data[31:0];
              slice[xin_count] = int'(xin_data[47:32]);
              if (lane_coef(win_coef, arg[4]) != win[xin_count % 64]) begin
                fail($sformatf("shift beat %0d coefficient %h, expected %h",
                               xin_count, win_coef, win[xin_count % 64]));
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
        if (xin_count > 1024 || (op == OP_CT && xin_count > 512)) begin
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
          if (k >= CT_LAT && k < CT_LAT + 512) begin
            data  = {16'(16'hCC00 + P), 16'(k - CT_LAT), 16'(16'hCC00 + P), 16'(k - CT_LAT)};
            valid = 2'b01;
          end
        end
        OP_WHITEN_INV_COL: begin
          if (k >= WHITEN_LAT && k < WHITEN_LAT + 1024) begin
            data  = {16'(k), 16'(P), 16'(k), 16'(P)};
            valid = 2'b01;
          end
        end
        OP_INV_ROW: begin
          if (k >= INV_LAT && k < INV_LAT + 512) begin
            int i;
            int t;
            int m;
            i     = int'(k - INV_LAT);
            t     = i / 32;
            m     = i % 32;
            data  = {22'd0, 4'(t), 6'(m), 16'(corr[t * 64 + m + 32]), 16'(corr[t * 64 + m])};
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
            data  = {32'(acc[arg[9:0] + 10'(k - READ_LAT)]), 32'd0};
            valid = 2'b10;
          end
        end
        OP_SHIFT: begin
          k = k - SRC_LAT;
          if (k >= 0 && k < 1040) begin
            int t;
            int u;
            int r;
            int iy;
            int ix;
            int col;
            t   = int'(k / 65);
            u   = int'(k % 65);
            r   = 16 * int'(arg[2:1]) + t;
            iy  = int'($signed(arg[10:5]));
            ix  = int'($signed(arg[16:11]));
            col = ix + u;
            if (src_role) begin
              valid[0] = 1'b1;
              for (int h = 0; h < 2; h++) begin
                int row;
                row = r + iy + h;
                if (row >= 0 && row < 64 && row / 16 == P && col >= 0 && col < 64) begin
                  data[16*h +: 16] = 16'(pixel[arg[17]][row][col]);
                end
              end
            end
            if (dst_role && u >= 1) begin
              data[63:32] = 32'(acc[t * 64 + u - 1]);
              valid[1]    = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
      xout_data  <= data;
      xout_valid <= valid;
      sts_busy   <= (n > t0) && (n <= busy_until);
      now = now + 1;
    end
  end

endmodule
