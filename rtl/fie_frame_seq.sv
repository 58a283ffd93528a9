// ============================================================================
// fie_frame_seq.sv : frame schedule, raw halves, flags and readout
// ============================================================================

module fie_frame_seq
  import fie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // raw halves
  input  logic                frm_full,
  input  logic                frm_half,
  output logic [1:0]          half_busy,
  output logic [1:0]          frames_pending,
  output logic                frame_start,

  // configuration and flags
  input  logic                cfg_ref_reset,
  output logic                ref_valid,

  // readout
  input  logic                readout_req,
  output logic                readout_begin,
  output logic                readout_done,
  input  logic                rd_valid,
  input  logic [5:0]          out_room,

  // drift record
  output logic                rec_valid,
  output logic [9:0]          rec_dy,
  output logic [9:0]          rec_dx,
  output logic [15:0]         rec_peak,
  output logic                rec_ref_valid,
  output logic                rec_sat,
  output logic                rec_fault,

  // partition control
  output logic [3:0][3:0]     ctl_op,
  output logic [3:0]          ctl_start,
  output logic [3:0][19:0]    ctl_arg,
  input  logic [3:0]          sts_busy,
  input  logic [3:0][1:0]     xout_valid,

  // window stream
  output logic                win_pass_start,
  output logic                win_pass_inverse,

  // crossbar
  output logic [3:0]          xbar_mode,
  output logic                xbar_clear,
  output logic                shift_pair,
  output logic [3:0]          shift_src_mask0,
  output logic [3:0]          shift_src_mask1,
  output logic [1:0]          peek_sel_lo,
  output logic [1:0]          peek_sel_hi,
  input  logic                peek_valid,
  input  logic [15:0]         peek_lo,
  input  logic [15:0]         peek_hi,
  input  logic                lane_pair_last,
  input  logic                lane_pair,

  // peak tracker and fit
  output logic                peak_clear,
  input  logic                peak_found,
  input  logic [5:0]          peak_y,
  input  logic [5:0]          peak_x,
  input  logic [15:0]         peak_v,
  output logic                fit_start,
  output logic [15:0]         fit_v0,
  output logic [5:0]          fit_y_pos,
  output logic [15:0]         fit_y_minus,
  output logic [15:0]         fit_y_plus,
  output logic [5:0]          fit_x_pos,
  output logic [15:0]         fit_x_minus,
  output logic [15:0]         fit_x_plus,
  input  logic                fit_y_done,
  input  logic                fit_x_done,
  input  logic [9:0]          fit_y_drift,
  input  logic [9:0]          fit_x_drift,

  // shift lanes
  output logic [3:0]          shift_fy,
  output logic [3:0]          shift_fx,
  input  logic                shift_sat
);

  // ---------------------------------------------------------------------------
  // Step lengths (issue to next issue)
  // ---------------------------------------------------------------------------
  // A partition may take its next start in T0 + DONE_* + 1. Lane-fed steps end
  // DONE_AFTER_LAST_XIN + 1 cycles after their last xin beat, which the
  // crossbar reports as it registers it, so the lane latencies need no
  // constant here (at SPC = 1 a shift destination takes its last slice in the
  // cycle after that beat). The second whitening pair starts two slots (1,024 cycles
  // at SPC = 2, 2,048 at SPC = 1) after the first: both pairs send with the
  // same latency, so the lanes see one unbroken stream. The second shift pair
  // waits for the first to finish, because its source partitions include a
  // destination of the first pair. INV_ROW beats end by T0 + DONE_INV_ROW;
  // PEAK_LAT more cycles pass them through the peak tracker. A PEEK
  // partition is free again after its beat.
  localparam int WAIT_FWD_ROW  = DONE_FWD_ROW + 1;
  localparam int WAIT_CT       = DONE_CT + 1;
  localparam int WAIT_FWD_COL  = DONE_FWD_COL + 1;
  localparam int WAIT_PAIR     = 2 * SLOT_CYCLES;
  localparam int WAIT_INV_ROW  = DONE_INV_ROW + 1 + PEAK_LAT;
  localparam int WAIT_PEEK     = PEEK_LAT + 2;
  localparam int WAIT_READ     = READ_LAT + 16;
  localparam int WAIT_XIN_DONE = DONE_AFTER_LAST_XIN;

  localparam int TIMER_W = (SPC == 2) ? 11 : 12;

  // A word given to the formatter shows in out_room within ROOM_LAG cycles
  localparam int ROOM_LAG = 4;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_FWD_ROW,
    ST_CT1,
    ST_FWD_COL,
    ST_WHITEN_A,
    ST_WHITEN_B,
    ST_CT2,
    ST_INV_ROW,
    ST_PEEK_ROW,
    ST_PEEK_COL,
    ST_FIT,
    ST_DRIFT,
    ST_SHIFT_A,
    ST_SHIFT_B,
    ST_CT3,
    ST_REF_COL,
    ST_READ,
    ST_READ_DRAIN
  } step_t;

  step_t               state;
  step_t               next_state;
  logic                advance;
  logic [TIMER_W-1:0]  timer;
  logic                hold;
  logic                timer_done;

  assign timer_done = (timer == '0) && !hold;

  // ---------------------------------------------------------------------------
  // Readout credit
  // ---------------------------------------------------------------------------
  logic [5:0]          owed;
  logic [ROOM_LAG-1:0] sent_history;
  logic [2:0]          recent;
  logic                settled;
  logic [7:0]          burst;
  logic                read_issue;
  logic                room_for_burst;

  always_comb begin
    recent = '0;
    for (int k = 0; k < ROOM_LAG; k++) begin
      recent = recent + 3'(sent_history[k]);
    end
  end

  assign settled        = (recent == '0) && (owed == '0);
  assign room_for_burst = (7'(out_room) >= 7'd16 + 7'(owed) + 7'(recent));
  assign read_issue     = (state == ST_READ) && timer_done && room_for_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed         <= '0;
      sent_history <= '0;
    end else begin
      owed         <= owed + (read_issue ? 6'd16 : 6'd0) - (rd_valid ? 6'd1 : 6'd0);
      sent_history <= {sent_history[ROOM_LAG-2:0], rd_valid || readout_begin};
    end
  end

  // ---------------------------------------------------------------------------
  // Start rules
  // ---------------------------------------------------------------------------
  logic start_frame;
  logic start_readout;
  logic frame_over;

  // A readout starts only when the output FIFO has an entry free for its
  // header, a frame only when it has three for its record (written before the
  // next start). Once settled, out_room counts every word given to the
  // formatter.
  assign frame_over    = (state == ST_IDLE) || ((state == ST_REF_COL) && timer_done);
  assign start_readout = frame_over && settled && readout_req && (out_room != 6'd0);
  assign start_frame   = frame_over && settled && !readout_req && (frames_pending != 2'd0)
                         && (out_room >= 6'd3);

  // ---------------------------------------------------------------------------
  // Step sequence
  // ---------------------------------------------------------------------------
  always_comb begin
    next_state = state;
    advance    = 1'b0;
    case (state)
      ST_IDLE, ST_REF_COL: begin
        if (start_frame) begin
          next_state = ST_FWD_ROW;
          advance    = 1'b1;
        end else if (start_readout) begin
          next_state = ST_READ;
          advance    = 1'b1;
        end else if (state == ST_REF_COL && timer_done) begin
          next_state = ST_IDLE;
          advance    = 1'b1;
        end
      end
      ST_FWD_ROW: begin
        next_state = ST_CT1;
        advance    = timer_done;
      end
      ST_CT1: begin
        next_state = ST_FWD_COL;
        advance    = timer_done;
      end
      ST_FWD_COL: begin
        next_state = ST_WHITEN_A;
        advance    = timer_done;
      end
      ST_WHITEN_A: begin
        next_state = ST_WHITEN_B;
        advance    = timer_done;
      end
      ST_WHITEN_B: begin
        next_state = ST_CT2;
        advance    = timer_done;
      end
      ST_CT2: begin
        next_state = ST_INV_ROW;
        advance    = timer_done;
      end
      ST_INV_ROW: begin
        next_state = ST_PEEK_ROW;
        advance    = timer_done;
      end
      ST_PEEK_ROW: begin
        next_state = ST_PEEK_COL;
        advance    = timer_done;
      end
      ST_PEEK_COL: begin
        next_state = ST_FIT;
        advance    = timer_done;
      end
      ST_FIT: begin
        next_state = ST_DRIFT;
        advance    = timer_done;
      end
      ST_DRIFT: begin
        next_state = ST_SHIFT_A;
        advance    = 1'b1;
      end
      ST_SHIFT_A: begin
        next_state = ST_SHIFT_B;
        advance    = timer_done;
      end
      ST_SHIFT_B: begin
        next_state = ST_CT3;
        advance    = timer_done;
      end
      ST_CT3: begin
        next_state = ST_REF_COL;
        advance    = timer_done;
      end
      ST_READ: begin
        if (read_issue && (burst == 8'd255)) begin
          next_state = ST_READ_DRAIN;
          advance    = 1'b1;
        end
      end
      ST_READ_DRAIN: begin
        next_state = ST_IDLE;
        advance    = readout_done;
      end
      default: begin
        next_state = ST_IDLE;
        advance    = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else if (advance) begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Step timer
  // ---------------------------------------------------------------------------
  // Lane-fed steps hold the timer until the crossbar reports the last beat of
  // the pair; the fit holds it until both axes are done.
  logic fit_y_seen;
  logic fit_x_seen;
  logic second_pair;

  assign second_pair = (state == ST_WHITEN_B) || (state == ST_SHIFT_B);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      hold  <= 1'b0;
    end else if (advance || read_issue) begin
      hold <= 1'b0;
      case (next_state)
        ST_FWD_ROW:  timer <= TIMER_W'(WAIT_FWD_ROW - 1);
        ST_CT1:      timer <= TIMER_W'(WAIT_CT - 1);
        ST_FWD_COL:  timer <= TIMER_W'(WAIT_FWD_COL - 1);
        ST_WHITEN_A: timer <= TIMER_W'(WAIT_PAIR - 1);
        ST_CT2:      timer <= TIMER_W'(WAIT_CT - 1);
        ST_INV_ROW:  timer <= TIMER_W'(WAIT_INV_ROW - 1);
        ST_PEEK_ROW: timer <= TIMER_W'(WAIT_PEEK - 1);
        ST_PEEK_COL: timer <= TIMER_W'(WAIT_PEEK - 1);
        ST_CT3:      timer <= TIMER_W'(WAIT_CT - 1);
        ST_REF_COL:  timer <= TIMER_W'(WAIT_FWD_COL - 1);
        ST_READ:     timer <= read_issue ? TIMER_W'(WAIT_READ - 1) : '0;
        ST_WHITEN_B, ST_SHIFT_A, ST_SHIFT_B, ST_FIT: begin
          timer <= '0;
          hold  <= 1'b1;
        end
        default:     timer <= '0;
      endcase
    end else if (hold && (state == ST_FIT)) begin
      hold <= !(fit_y_seen && fit_x_seen);
    end else if (hold && lane_pair_last && (lane_pair == second_pair)) begin
      timer <= TIMER_W'(WAIT_XIN_DONE);
      hold  <= 1'b0;
    end else if (timer != '0) begin
      timer <= timer - TIMER_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Raw halves
  // ---------------------------------------------------------------------------
  logic [1:0] pend_half;
  logic       frame_half;
  logic       release_half;

  assign frame_start  = advance && (next_state == ST_FWD_ROW);
  assign release_half = advance && (state == ST_SHIFT_B);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_pending <= '0;
      pend_half      <= '0;
    end else begin
      case ({frm_full, frame_start})
        2'b10: begin
          frames_pending               <= frames_pending + 2'd1;
          pend_half[frames_pending[0]] <= frm_half;
        end
        2'b01: begin
          frames_pending <= frames_pending - 2'd1;
          pend_half[0]   <= pend_half[1];
        end
        2'b11: begin
          pend_half[0] <= (frames_pending == 2'd1) ? frm_half : pend_half[1];
          pend_half[1] <= frm_half;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_half <= 1'b0;
    end else if (frame_start) begin
      frame_half <= pend_half[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (frm_full && (frm_half == 1'(h))) begin
          half_busy[h] <= 1'b1;
        end else if (release_half && (frame_half == 1'(h))) begin
          half_busy[h] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference-valid flag and sticky saturation
  // ---------------------------------------------------------------------------
  logic sat_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else if (frame_start && cfg_ref_reset) begin
      ref_valid <= 1'b0;
    end else if ((state == ST_REF_COL) && timer_done) begin
      ref_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_sticky <= 1'b0;
    end else if (shift_sat) begin
      sat_sticky <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky schedule fault
  // ---------------------------------------------------------------------------
  // A start that finds its partition busy breaks the fixed schedule
  // (a_idle_at_start); a correct schedule never sets this flag.
  logic schedule_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_fault <= 1'b0;
    end else if ((ctl_start & sts_busy) != 4'b0000) begin
      schedule_fault <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Peak and neighbours
  // ---------------------------------------------------------------------------
  logic [5:0] py;
  logic [5:0] px;
  logic [5:0] row_minus;
  logic [5:0] row_plus;

  assign row_minus = py - 6'd1;
  assign row_plus  = py + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      py     <= '0;
      px     <= '0;
      fit_v0 <= '0;
    end else if (advance && (next_state == ST_PEEK_ROW)) begin
      py     <= peak_y;
      px     <= peak_x;
      fit_v0 <= peak_v;
    end
  end

  assign fit_y_pos = py;
  assign fit_x_pos = px;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_x_minus <= '0;
      fit_x_plus  <= '0;
      fit_y_minus <= '0;
      fit_y_plus  <= '0;
    end else if (peek_valid && (state == ST_PEEK_ROW)) begin
      fit_x_minus <= peek_lo;
      fit_x_plus  <= peek_hi;
    end else if (peek_valid && (state == ST_PEEK_COL)) begin
      fit_y_minus <= peek_lo;
      fit_y_plus  <= peek_hi;
    end
  end

  // ---------------------------------------------------------------------------
  // Fit and drift
  // ---------------------------------------------------------------------------
  logic [9:0] drift_y;
  logic [9:0] drift_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start  <= 1'b0;
      fit_y_seen <= 1'b0;
      fit_x_seen <= 1'b0;
    end else begin
      fit_start <= advance && (next_state == ST_FIT);
      if (advance && (next_state == ST_FIT)) begin
        fit_y_seen <= 1'b0;
        fit_x_seen <= 1'b0;
      end else begin
        fit_y_seen <= fit_y_seen || fit_y_done;
        fit_x_seen <= fit_x_seen || fit_x_done;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_y <= '0;
      drift_x <= '0;
    end else if (advance && (state == ST_FIT)) begin
      drift_y <= ref_valid ? fit_y_drift : 10'd0;
      drift_x <= ref_valid ? fit_x_drift : 10'd0;
    end
  end

  assign shift_fy = drift_y[3:0];
  assign shift_fx = drift_x[3:0];

  // ---------------------------------------------------------------------------
  // Shift sources
  // ---------------------------------------------------------------------------
  // Destination d needs rows 16d + iy .. 16d + iy + 16, held by partitions
  // d + (iy >>> 4) and the one after it, where they exist. A destination with
  // no source row at all gets partition d ^ 2 (free in that pair), which sends
  // zeros on every beat and so still times the lane.
  function automatic logic serves(input logic [1:0] part, input logic [1:0] dest,
                                  input logic [1:0] iy_high);
    logic [3:0] offset;
    offset = {2'b00, part} - {2'b00, dest} - {{2{iy_high[1]}}, iy_high};
    return (offset == 4'd0) || (offset == 4'd1);
  endfunction

  logic            pair_d;
  logic [1:0][1:0] dest;
  logic [1:0][3:0] mask_d;

  assign pair_d = (next_state == ST_SHIFT_B);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      dest[l]   = {1'(l), pair_d};
      mask_d[l] = '0;
      for (int p = 0; p < 4; p++) begin
        mask_d[l][p] = serves(2'(p), dest[l], drift_y[9:8]);
      end
      if (mask_d[l] == '0) begin
        mask_d[l][dest[l] ^ 2'd2] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation issue
  // ---------------------------------------------------------------------------
  logic              issue;
  logic [3:0]        op_d;
  logic [3:0]        start_d;
  logic [3:0][19:0]  arg_d;
  logic [9:0]        peek_row_a;
  logic [9:0]        peek_row_b;
  logic [9:0]        peek_col_a;
  logic [9:0]        peek_col_b;

  assign peek_row_a = {peak_y[3:0], peak_x - 6'd1};
  assign peek_row_b = {peak_y[3:0], peak_x + 6'd1};
  assign peek_col_a = {row_minus[3:0], px};
  assign peek_col_b = {row_plus[3:0], px};

  assign issue = advance || read_issue;

  always_comb begin
    op_d    = OP_NOP;
    start_d = '0;
    arg_d   = '0;
    case (next_state)
      ST_FWD_ROW: begin
        op_d    = OP_FWD_ROW;
        start_d = 4'b1111;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][0] = pend_half[0];
        end
      end
      ST_CT1, ST_CT2, ST_CT3: begin
        op_d    = OP_CT;
        start_d = 4'b1111;
      end
      ST_FWD_COL: begin
        op_d    = OP_FWD_COL;
        start_d = 4'b1111;
      end
      ST_REF_COL: begin
        op_d    = OP_FWD_COL;
        start_d = 4'b1111;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][0] = 1'b1;
        end
      end
      ST_WHITEN_A: begin
        op_d    = OP_WHITEN_INV_COL;
        start_d = 4'b0011;
      end
      ST_WHITEN_B: begin
        op_d    = OP_WHITEN_INV_COL;
        start_d = 4'b1100;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][0] = 1'b1;
        end
      end
      ST_INV_ROW: begin
        op_d    = OP_INV_ROW;
        start_d = 4'b1111;
      end
      ST_PEEK_ROW: begin
        op_d                 = OP_PEEK;
        start_d[peak_y[5:4]] = 1'b1;
        for (int p = 0; p < 4; p++) begin
          arg_d[p] = {peek_row_b, peek_row_a};
        end
      end
      ST_PEEK_COL: begin
        op_d                    = OP_PEEK;
        start_d[row_minus[5:4]] = 1'b1;
        start_d[row_plus[5:4]]  = 1'b1;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][9:0]   = (2'(p) == row_minus[5:4]) ? peek_col_a : peek_col_b;
          arg_d[p][19:10] = (2'(p) == row_plus[5:4])  ? peek_col_b : peek_col_a;
        end
      end
      ST_SHIFT_A, ST_SHIFT_B: begin
        op_d = OP_SHIFT;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][0]     = mask_d[0][p] || mask_d[1][p];
          arg_d[p][2:1]   = mask_d[1][p] ? dest[1] : dest[0];
          arg_d[p][3]     = (2'(p) == dest[0]) || (2'(p) == dest[1]);
          arg_d[p][4]     = pair_d;
          arg_d[p][10:5]  = drift_y[9:4];
          arg_d[p][16:11] = drift_x[9:4];
          arg_d[p][17]    = frame_half;
          start_d[p]      = arg_d[p][0] || arg_d[p][3];
        end
      end
      ST_READ, ST_READ_DRAIN: begin
        op_d                = OP_READ_ACC;
        start_d[burst[7:6]] = read_issue;
        for (int p = 0; p < 4; p++) begin
          arg_d[p][9:0] = {burst[5:0], 4'd0};
        end
      end
      default: begin
      end
    endcase

    // A partition learns its own number from arg[19:18]; PEEK uses those bits
    // for its second address.
    if (op_d != OP_PEEK) begin
      for (int p = 0; p < 4; p++) begin
        arg_d[p][19:18] = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_op    <= '0;
      ctl_start <= '0;
      ctl_arg   <= '0;
    end else begin
      ctl_start <= issue ? start_d : 4'b0000;
      if (issue) begin
        for (int p = 0; p < 4; p++) begin
          ctl_op[p]  <= op_d;
          ctl_arg[p] <= arg_d[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar and window stream control
  // ---------------------------------------------------------------------------
  assign win_pass_start   = advance && ((next_state == ST_FWD_ROW) || (next_state == ST_FWD_COL)
                            || (next_state == ST_INV_ROW) || (next_state == ST_REF_COL));
  assign win_pass_inverse = (next_state == ST_INV_ROW);
  assign peak_clear       = advance && (next_state == ST_INV_ROW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_mode       <= OP_NOP;
      xbar_clear      <= 1'b0;
      shift_pair      <= 1'b0;
      shift_src_mask0 <= '0;
      shift_src_mask1 <= '0;
      peek_sel_lo     <= '0;
      peek_sel_hi     <= '0;
    end else begin
      xbar_clear <= advance && ((next_state == ST_CT1) || (next_state == ST_CT2)
                    || (next_state == ST_CT3) || (next_state == ST_WHITEN_A)
                    || (next_state == ST_SHIFT_A));
      if (advance) begin
        case (next_state)
          ST_CT1, ST_CT2, ST_CT3:   xbar_mode <= OP_CT;
          ST_WHITEN_A, ST_WHITEN_B: xbar_mode <= OP_WHITEN_INV_COL;
          ST_INV_ROW:               xbar_mode <= OP_INV_ROW;
          ST_PEEK_ROW, ST_PEEK_COL: xbar_mode <= OP_PEEK;
          ST_SHIFT_A, ST_SHIFT_B:   xbar_mode <= OP_SHIFT;
          ST_READ:                  xbar_mode <= OP_READ_ACC;
          ST_READ_DRAIN:            xbar_mode <= OP_READ_ACC;
          default:                  xbar_mode <= OP_NOP;
        endcase
      end
      if (advance && ((next_state == ST_SHIFT_A) || (next_state == ST_SHIFT_B))) begin
        shift_pair      <= pair_d;
        shift_src_mask0 <= mask_d[0];
        shift_src_mask1 <= mask_d[1];
      end
      if (advance && (next_state == ST_PEEK_ROW)) begin
        peek_sel_lo <= peak_y[5:4];
        peek_sel_hi <= peak_y[5:4];
      end else if (advance && (next_state == ST_PEEK_COL)) begin
        peek_sel_lo <= row_minus[5:4];
        peek_sel_hi <= row_plus[5:4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout bursts
  // ---------------------------------------------------------------------------
  logic [11:0] rd_count;

  assign readout_begin = advance && (next_state == ST_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst        <= '0;
      rd_count     <= '0;
      readout_done <= 1'b0;
    end else begin
      if (readout_begin) begin
        burst <= '0;
      end else if (read_issue) begin
        burst <= burst + 8'd1;
      end
      if (readout_begin) begin
        rd_count <= '0;
      end else if (rd_valid) begin
        rd_count <= rd_count + 12'd1;
      end
      readout_done <= rd_valid && (rd_count == 12'd4095);
    end
  end

  // ---------------------------------------------------------------------------
  // Drift record
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid     <= 1'b0;
      rec_dy        <= '0;
      rec_dx        <= '0;
      rec_peak      <= '0;
      rec_ref_valid <= 1'b0;
      rec_sat       <= 1'b0;
      rec_fault     <= 1'b0;
    end else begin
      rec_valid <= release_half;
      if (release_half) begin
        rec_dy        <= drift_y;
        rec_dx        <= drift_x;
        rec_peak      <= fit_v0;
        rec_ref_valid <= ref_valid;
        rec_sat       <= sat_sticky;
        rec_fault     <= schedule_fault;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Steps start on fixed counts, never on a returned status: a partition that
  // is told to start must already be idle.
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_idle_at_start : assert property (@(posedge clk) disable iff (!rst_n)
      ctl_start[p] |-> !sts_busy[p]);

    a_inv_row_beats_in_time : assert property (@(posedge clk) disable iff (!rst_n)
      ((state == ST_INV_ROW) && (timer < TIMER_W'(PEAK_LAT))) |-> !xout_valid[p][0]);
  end

  a_peak_seen : assert property (@(posedge clk) disable iff (!rst_n)
    (advance && (next_state == ST_PEEK_ROW)) |-> peak_found);

  a_pending_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    frames_pending <= 2'd2);

endmodule
