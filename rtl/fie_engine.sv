// ============================================================================
// fie_engine.sv : frame sequencer, crossbar and top datapath units
// ============================================================================

module fie_engine
  import fie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // raw halves
  input  logic                    frm_full,
  input  logic                    frm_half,
  output logic [1:0]              half_busy,
  output logic [1:0]              frames_pending,
  output logic                    frame_start,

  // configuration
  input  logic                    cfg_ref_reset,
  input  logic [15:0]             cfg_wt,
  input  logic [4:0]              cfg_shift,
  output logic [5:0]              win_idx0,
  output logic [5:0]              win_idx1,
  input  logic [14:0]             win_val0,
  input  logic [14:0]             win_val1,

  // readout
  input  logic                    readout_req,
  output logic                    readout_begin,
  output logic                    rd_valid,
  output logic [31:0]             rd_data,
  output logic                    readout_done,
  input  logic [5:0]              out_room,

  // drift record
  output logic                    rec_valid,
  output logic [9:0]              rec_dy,
  output logic [9:0]              rec_dx,
  output logic [15:0]             rec_peak,
  output logic                    rec_ref_valid,
  output logic                    rec_sat,
  output logic                    rec_fault,

  // partitions
  output logic [3:0][3:0]         ctl_op,
  output logic [3:0]              ctl_start,
  output logic [3:0][19:0]        ctl_arg,
  output logic [WIN_COEF_W-1:0]   win_coef,
  output logic [3:0][XBUS_W-1:0]  xin_data,
  output logic [3:0]              xin_valid,
  input  logic [3:0][XBUS_W-1:0]  xout_data,
  input  logic [3:0][1:0]         xout_valid,
  input  logic [3:0]              sts_busy
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic                    ref_valid;
  logic                    win_pass_start;
  logic                    win_pass_inverse;
  logic [3:0]              xbar_mode;
  logic                    xbar_clear;
  logic                    shift_pair;
  logic [3:0]              shift_src_mask0;
  logic [3:0]              shift_src_mask1;
  logic [1:0]              peek_sel_lo;
  logic [1:0]              peek_sel_hi;
  logic                    peek_valid;
  logic [15:0]             peek_lo;
  logic [15:0]             peek_hi;
  logic [5:0]              lane_index;
  logic                    lane_pair;
  logic                    lane_pair_last;

  logic [LANES-1:0]        white_in_valid;
  logic [LANES-1:0][31:0]  white_f;
  logic [LANES-1:0][31:0]  white_r;
  logic [LANES-1:0]        white_out_valid;
  logic [LANES-1:0][31:0]  white_w;

  logic [LANES-1:0]        shift_src_valid;
  logic [LANES-1:0][15:0]  shift_pix0;
  logic [LANES-1:0][15:0]  shift_pix1;
  logic [LANES-1:0]        shift_acc_valid;
  logic [LANES-1:0][31:0]  shift_acc;
  logic [LANES-1:0]        shift_out_valid;
  logic [LANES-1:0][31:0]  shift_out_acc;
  logic [LANES-1:0][15:0]  shift_out_slice;
  logic [LANES-1:0]        shift_out_sat;
  logic [3:0]              shift_fy;
  logic [3:0]              shift_fx;

  logic                    peak_clear;
  logic [3:0]              peak_valid;
  logic [3:0][15:0]        peak_lo;
  logic [3:0][15:0]        peak_hi;
  logic [3:0][9:0]         peak_addr;
  logic                    peak_found;
  logic [5:0]              peak_y;
  logic [5:0]              peak_x;
  logic [15:0]             peak_v;

  logic                    fit_start;
  logic [15:0]             fit_v0;
  logic [5:0]              fit_y_pos;
  logic [15:0]             fit_y_minus;
  logic [15:0]             fit_y_plus;
  logic [5:0]              fit_x_pos;
  logic [15:0]             fit_x_minus;
  logic [15:0]             fit_x_plus;
  logic                    fit_y_done;
  logic                    fit_x_done;
  logic [9:0]              fit_y_drift;
  logic [9:0]              fit_x_drift;

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------
  fie_frame_seq u_frame_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .frm_full         (frm_full),
    .frm_half         (frm_half),
    .half_busy        (half_busy),
    .frames_pending   (frames_pending),
    .frame_start      (frame_start),
    .cfg_ref_reset    (cfg_ref_reset),
    .ref_valid        (ref_valid),
    .readout_req      (readout_req),
    .readout_begin    (readout_begin),
    .readout_done     (readout_done),
    .rd_valid         (rd_valid),
    .out_room         (out_room),
    .rec_valid        (rec_valid),
    .rec_dy           (rec_dy),
    .rec_dx           (rec_dx),
    .rec_peak         (rec_peak),
    .rec_ref_valid    (rec_ref_valid),
    .rec_sat          (rec_sat),
    .rec_fault        (rec_fault),
    .ctl_op           (ctl_op),
    .ctl_start        (ctl_start),
    .ctl_arg          (ctl_arg),
    .sts_busy         (sts_busy),
    .xout_valid       (xout_valid),
    .win_pass_start   (win_pass_start),
    .win_pass_inverse (win_pass_inverse),
    .xbar_mode        (xbar_mode),
    .xbar_clear       (xbar_clear),
    .shift_pair       (shift_pair),
    .shift_src_mask0  (shift_src_mask0),
    .shift_src_mask1  (shift_src_mask1),
    .peek_sel_lo      (peek_sel_lo),
    .peek_sel_hi      (peek_sel_hi),
    .peek_valid       (peek_valid),
    .peek_lo          (peek_lo),
    .peek_hi          (peek_hi),
    .lane_pair_last   (lane_pair_last),
    .lane_pair        (lane_pair),
    .peak_clear       (peak_clear),
    .peak_found       (peak_found),
    .peak_y           (peak_y),
    .peak_x           (peak_x),
    .peak_v           (peak_v),
    .fit_start        (fit_start),
    .fit_v0           (fit_v0),
    .fit_y_pos        (fit_y_pos),
    .fit_y_minus      (fit_y_minus),
    .fit_y_plus       (fit_y_plus),
    .fit_x_pos        (fit_x_pos),
    .fit_x_minus      (fit_x_minus),
    .fit_x_plus       (fit_x_plus),
    .fit_y_done       (fit_y_done),
    .fit_x_done       (fit_x_done),
    .fit_y_drift      (fit_y_drift),
    .fit_x_drift      (fit_x_drift),
    .shift_fy         (shift_fy),
    .shift_fx         (shift_fx),
    .shift_sat        (|shift_out_sat)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  fie_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .mode             (xbar_mode),
    .step_clear       (xbar_clear),
    .shift_pair       (shift_pair),
    .shift_src_mask0  (shift_src_mask0),
    .shift_src_mask1  (shift_src_mask1),
    .peek_sel_lo      (peek_sel_lo),
    .peek_sel_hi      (peek_sel_hi),
    .xout_data        (xout_data),
    .xout_valid       (xout_valid),
    .xin_data         (xin_data),
    .xin_valid        (xin_valid),
    .white_in_valid   (white_in_valid),
    .white_f          (white_f),
    .white_r          (white_r),
    .white_out_valid  (white_out_valid),
    .white_w          (white_w),
    .shift_src_valid  (shift_src_valid),
    .shift_pix0       (shift_pix0),
    .shift_pix1       (shift_pix1),
    .shift_acc_valid  (shift_acc_valid),
    .shift_acc        (shift_acc),
    .shift_out_valid  (shift_out_valid),
    .shift_out_acc    (shift_out_acc),
    .shift_out_slice  (shift_out_slice),
    .peak_valid       (peak_valid),
    .peak_lo          (peak_lo),
    .peak_hi          (peak_hi),
    .peak_addr        (peak_addr),
    .peek_valid       (peek_valid),
    .peek_lo          (peek_lo),
    .peek_hi          (peek_hi),
    .lane_index       (lane_index),
    .lane_pair        (lane_pair),
    .lane_pair_last   (lane_pair_last),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Window stream
  // ---------------------------------------------------------------------------
  fie_win_stream u_win_stream (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_start       (win_pass_start),
    .pass_inverse     (win_pass_inverse),
    .mode             (xbar_mode),
    .lane_index       (lane_index),
    .win_idx0         (win_idx0),
    .win_idx1         (win_idx1),
    .win_val0         (win_val0),
    .win_val1         (win_val1),
    .win_coef         (win_coef)
  );

  // ---------------------------------------------------------------------------
  // Whitening and shift lanes
  // ---------------------------------------------------------------------------
  // At SPC = 1 the one shift lane serves both destinations of a pair.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fie_whiten u_whiten (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (white_in_valid[l]),
      .ref_valid  (ref_valid),
      .f          (white_f[l]),
      .r          (white_r[l]),
      .out_valid  (white_out_valid[l]),
      .w          (white_w[l])
    );

    fie_shift_lane #(
      .DESTINATIONS (2 / SPC)
    ) u_shift_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .src_valid  (shift_src_valid[l]),
      .src_pix0   (shift_pix0[l]),
      .src_pix1   (shift_pix1[l]),
      .acc_valid  (shift_acc_valid[l]),
      .acc_in     (shift_acc[l]),
      .fy         (shift_fy),
      .fx         (shift_fx),
      .wt         (cfg_wt),
      .shift      (cfg_shift),
      .ref_valid  (ref_valid),
      .out_valid  (shift_out_valid[l]),
      .out_acc    (shift_out_acc[l]),
      .out_slice  (shift_out_slice[l]),
      .out_sat    (shift_out_sat[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Peak tracker and fit
  // ---------------------------------------------------------------------------
  fie_peak u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (peak_clear),
    .in_valid   (peak_valid),
    .re_lo      (peak_lo),
    .re_hi      (peak_hi),
    .addr       (peak_addr),
    .peak_found (peak_found),
    .peak_y     (peak_y),
    .peak_x     (peak_x),
    .peak_v     (peak_v)
  );

  fie_fit u_fit_y (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (fit_start),
    .v0         (fit_v0),
    .vm         (fit_y_minus),
    .vp         (fit_y_plus),
    .pos        (fit_y_pos),
    .busy       (),
    .done       (fit_y_done),
    .frac       (),
    .drift      (fit_y_drift)
  );

  fie_fit u_fit_x (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (fit_start),
    .v0         (fit_v0),
    .vm         (fit_x_minus),
    .vp         (fit_x_plus),
    .pos        (fit_x_pos),
    .busy       (),
    .done       (fit_x_done),
    .frac       (),
    .drift      (fit_x_drift)
  );

endmodule
