// ============================================================================
// fie_engine.sv : engine stand-in for the top control unit test
// ============================================================================

// Follows the engine's interface rules with a fixed processing time. Each
// record carries the frame serial (dy), a pixel count check (dx) and a pixel
// checksum (peak); the configuration seen by each frame is logged in queues.
// At SPC = 1 the partitions' 32-bit buses give the upper words of their sums
// a cycle before the record, with ctl_arg[1] set.
module fie_engine
  import fie_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         frm_full,
  input  logic                         frm_half,
  output logic [1:0]                   half_busy,
  output logic [1:0]                   frames_pending,
  output logic                         frame_start,
  input  logic                         cfg_ref_reset,
  input  logic [15:0]                  cfg_wt,
  input  logic [4:0]                   cfg_shift,
  output logic [5:0]                   win_idx0,
  output logic [5:0]                   win_idx1,
  input  logic [14:0]                  win_val0,
  input  logic [14:0]                  win_val1,
  input  logic                         readout_req,
  output logic                         readout_begin,
  output logic                         rd_valid,
  output logic [31:0]                  rd_data,
  output logic                         readout_done,
  input  logic [5:0]                   out_room,
  output logic                         rec_valid,
  output logic [9:0]                   rec_dy,
  output logic [9:0]                   rec_dx,
  output logic [15:0]                  rec_peak,
  output logic                         rec_ref_valid,
  output logic                         rec_sat,
  output logic                         rec_fault,
  output logic [PARTS-1:0][3:0]        ctl_op,
  output logic [PARTS-1:0]             ctl_start,
  output logic [PARTS-1:0][ARG_W-1:0]  ctl_arg,
  output logic [WIN_COEF_W-1:0]          win_coef,
  output logic [PARTS-1:0][XBUS_W-1:0] xin_data,
  output logic [PARTS-1:0]             xin_valid,
  input  logic [PARTS-1:0][XBUS_W-1:0] xout_data,
  input  logic [PARTS-1:0][1:0]        xout_valid,
  input  logic [PARTS-1:0]             sts_busy
);

  int  proc_cycles = 200;
  bit  hold_start  = 1'b0;
  // frames_pending falls one cycle ahead of frame_start
  bit  early_pending = 1'b0;

  int unsigned log_wt[$];
  int unsigned log_shift[$];
  int unsigned log_ref_reset[$];
  int unsigned log_win_hash[$];
  int unsigned starts;

  logic        busy;
  logic        launch;
  logic        cur_half;
  int          timer;
  int          serial;
  logic        ref_flag;
  logic        ref_used;
  logic [1:0]  order [$];
  int unsigned win_hash;
  int unsigned snap_wt;
  int unsigned snap_shift;
  int unsigned snap_ref_reset;

  logic        readout_active;
  int          readout_count;
  int          burst_left;
  int          burst_gap;
  int          readout_serial;
  int          cooldown;

  assign ctl_op    = '0;
  assign ctl_start = '0;
  assign win_coef  = '0;
  assign xin_data  = '0;
  assign xin_valid = '0;
  assign rec_sat   = 1'b0;
  assign rec_fault = 1'b0;
  assign win_idx0  = 6'((timer - 1) * 2);
  assign win_idx1  = 6'((timer - 1) * 2 + 1);

  logic                   read_upper;
  logic [PARTS-1:0][31:0] upper_words;

  assign read_upper = (SPC == 1) && busy && (timer == proc_cycles - 1);

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      ctl_arg[p] = ARG_W'({read_upper, cur_half});
    end
  end

  always @(posedge clk) begin
    if (read_upper) begin
      for (int p = 0; p < PARTS; p++) begin
        upper_words[p] <= 32'(xout_data[p]);
      end
    end
  end

  // A partition's 64-bit summary: the bus at SPC = 2, the upper word taken a
  // cycle earlier and the bus at SPC = 1
  function automatic logic [63:0] summary(int p);
    logic [63:0] whole;
    whole = 64'(xout_data[p]);
    if (SPC == 1) begin
      whole[63:32] = upper_words[p];
    end
    return whole;
  endfunction

  function automatic logic [15:0] checksum();
    logic [31:0] sum;
    logic [63:0] whole;
    sum = 0;
    for (int p = 0; p < PARTS; p++) begin
      whole = summary(p);
      sum += whole[31:0] + 32'(p) * 32'd1024 * 32'(whole[47:32]);
    end
    return sum[15:0];
  endfunction

  function automatic logic counts_ok();
    logic [63:0] whole;
    for (int p = 0; p < PARTS; p++) begin
      whole = summary(p);
      if (whole[58:48] != 11'd1024) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy      <= '0;
      frames_pending <= '0;
      frame_start    <= 1'b0;
      readout_begin  <= 1'b0;
      rd_valid       <= 1'b0;
      rd_data        <= '0;
      readout_done   <= 1'b0;
      rec_valid      <= 1'b0;
      rec_dy         <= '0;
      rec_dx         <= '0;
      rec_peak       <= '0;
      rec_ref_valid  <= 1'b0;
      busy           <= 1'b0;
      launch         <= 1'b0;
      cur_half       <= 1'b0;
      timer          <= 0;
      serial         <= 0;
      ref_flag       <= 1'b0;
      order.delete();
      readout_active      <= 1'b0;
      readout_count       <= 0;
      burst_left       <= 0;
      burst_gap         <= 0;
      readout_serial      <= 0;
      cooldown       <= 0;
    end else begin
      int pending;
      pending = int'(frames_pending);
      frame_start   <= 1'b0;
      readout_begin <= 1'b0;
      rd_valid      <= 1'b0;
      readout_done  <= 1'b0;
      rec_valid     <= 1'b0;
      if (cooldown > 0) cooldown <= cooldown - 1;

      if (frm_full) begin
        if (half_busy[frm_half]) $error("frm_full into a busy half %0d", frm_half);
        half_busy[frm_half] <= 1'b1;
        order.push_back(2'(frm_half));
        pending++;
      end

      if (!busy && !launch && !readout_active && cooldown == 0 && order.size() > 0 && !readout_req
          && out_room >= 6'd3 && !hold_start && !frm_full) begin
        launch   <= 1'b1;
        cur_half <= order.pop_front();
        if (early_pending) pending--;
      end else if (launch) begin
        launch      <= 1'b0;
        frame_start <= 1'b1;
        busy        <= 1'b1;
        timer       <= 0;
        if (!early_pending) pending--;
        starts++;
      end else if (busy) begin
        timer <= timer + 1;
        if (timer == 0) begin
          ref_used       <= ref_flag && !cfg_ref_reset;
          snap_ref_reset <= cfg_ref_reset;
          win_hash       <= 0;
        end
        if (timer == 1) begin
          snap_wt    <= cfg_wt;
          snap_shift <= cfg_shift;
        end
        if (timer >= 1 && timer <= 32) begin
          win_hash <= win_hash + win_val0 * (32'(win_idx0) + 1) + win_val1 * (32'(win_idx1) + 1);
        end
        if (timer == proc_cycles) begin
          rec_valid     <= 1'b1;
          rec_dy        <= 10'(serial);
          rec_dx        <= counts_ok() ? 10'd0 : 10'h3FF;
          rec_peak      <= checksum();
          rec_ref_valid <= ref_used;
          half_busy[cur_half] <= 1'b0;
          ref_flag      <= 1'b1;
          serial        <= serial + 1;
          log_wt.push_back(snap_wt);
          log_shift.push_back(snap_shift);
          log_ref_reset.push_back(snap_ref_reset);
          log_win_hash.push_back(win_hash);
        end
        if (timer == proc_cycles + 4) begin
          busy <= 1'b0;
        end
      end

      if (!busy && !launch && !readout_active && cooldown == 0 && readout_req && !frame_start) begin
        readout_active     <= 1'b1;
        readout_begin <= 1'b1;
        readout_count      <= 0;
        burst_left      <= 0;
        burst_gap        <= 2;
      end else if (readout_active) begin
        if (burst_left > 0) begin
          rd_valid <= 1'b1;
          rd_data  <= {8'(readout_serial), 12'd0, 12'(readout_count)};
          readout_count <= readout_count + 1;
          burst_left <= burst_left - 1;
          if (burst_left == 1) burst_gap <= 2;
        end else if (burst_gap > 0) begin
          burst_gap <= burst_gap - 1;
        end else if (readout_count == 4096) begin
          readout_done <= 1'b1;
          readout_active    <= 1'b0;
          readout_serial    <= readout_serial + 1;
          cooldown     <= 3;
        end else if (out_room >= 6'd16) begin
          burst_left <= 16;
        end
      end

      frames_pending <= 2'(pending);
    end
  end

endmodule
