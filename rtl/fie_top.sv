// ============================================================================
// fie_top.sv : frame integration engine top level
// ============================================================================

module fie_top
  import fie_pkg::*;
(
  input  logic                clk,
  input  logic                acq_clk,
  input  logic                rst_n,
  input  logic                acq_rst_n,

  input  logic [15:0]         acq_tdata,
  input  logic                acq_tvalid,
  input  logic                acq_tlast,
  output logic                acq_tready,

  output logic [31:0]         res_tdata,
  output logic                res_tvalid,
  output logic                res_tlast,
  input  logic                res_tready,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out
);

  // Chains are stitched in the netlist
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic acq_core_rst_n;
  logic acq_link_rst_n;
  logic part_rst_n;

  fie_reset_sync #(.STAGES(2)) u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fie_reset_sync #(.STAGES(2)) u_reset_acq_core (
    .clk       (acq_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (acq_core_rst_n)
  );

  fie_reset_sync #(.STAGES(2)) u_reset_acq_link (
    .clk       (acq_clk),
    .rst_n     (acq_rst_n),
    .test_mode (test_mode),
    .rst_n_out (acq_link_rst_n)
  );

  // One register drives all four partitions, so they leave reset together
  fie_reset_sync #(.STAGES(1)) u_reset_part (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (part_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Acquisition side and input FIFO
  // ---------------------------------------------------------------------------
  logic        fifo_wr_en;
  logic [17:0] fifo_wr_data;
  logic [4:0]  fifo_used;
  logic        word_ready;
  logic        word_valid;
  logic [17:0] word;

  fie_acq_in u_acq_in (
    .acq_clk      (acq_clk),
    .core_rst_n   (acq_core_rst_n),
    .link_rst_n   (acq_link_rst_n),
    .acq_tdata    (acq_tdata),
    .acq_tvalid   (acq_tvalid),
    .acq_tlast    (acq_tlast),
    .acq_tready   (acq_tready),
    .fifo_used    (fifo_used),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data)
  );

  fie_async_fifo #(.WIDTH(18), .ADDR_W(4)) u_in_fifo (
    .test_mode (test_mode),
    .wr_clk    (acq_clk),
    .wr_rst_n  (acq_core_rst_n),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_used   (fifo_used),
    .rd_clk    (clk),
    .rd_rst_n  (core_rst_n),
    .rd_ready  (word_ready),
    .rd_valid  (word_valid),
    .rd_data   (word)
  );

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------
  logic [15:0] pix_data;
  logic        pix_first;
  logic        pix_half;
  logic [3:0]  pix_valid;
  logic [1:0]  half_busy;
  logic [1:0]  frames_pending;
  logic        frm_full;
  logic        frm_half;
  logic [15:0] cfg_data;
  logic        win_we;
  logic [5:0]  win_addr;
  logic        win_begin;
  logic        win_commit;
  logic        weight_we;
  logic [15:0] weight_wt;
  logic        ref_reset_set;
  logic        readout_req;
  logic        readout_done;
  logic [7:0]  err_count;

  fie_decoder u_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_valid     (word_valid),
    .word_data      (word[15:0]),
    .word_last      (word[16]),
    .word_mark      (word[17]),
    .word_ready     (word_ready),
    .pix_data       (pix_data),
    .pix_first      (pix_first),
    .pix_half       (pix_half),
    .pix_valid      (pix_valid),
    .half_busy      (half_busy),
    .frames_pending (frames_pending),
    .frm_full       (frm_full),
    .frm_half       (frm_half),
    .cfg_data       (cfg_data),
    .win_we         (win_we),
    .win_addr       (win_addr),
    .win_begin      (win_begin),
    .win_commit     (win_commit),
    .weight_we      (weight_we),
    .weight_wt      (weight_wt),
    .ref_reset_set  (ref_reset_set),
    .readout_req    (readout_req),
    .readout_done   (readout_done),
    .err_count      (err_count)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic        frame_start;
  logic [5:0]  win_idx0;
  logic [5:0]  win_idx1;
  logic [14:0] win_val0;
  logic [14:0] win_val1;
  logic [15:0] cfg_wt;
  logic [4:0]  cfg_shift;
  logic        cfg_ref_reset;

  fie_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_data      (cfg_data),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_begin     (win_begin),
    .win_commit    (win_commit),
    .weight_we     (weight_we),
    .weight_wt     (weight_wt),
    .ref_reset_set (ref_reset_set),
    .frame_start   (frame_start),
    .win_idx0      (win_idx0),
    .win_idx1      (win_idx1),
    .win_val0      (win_val0),
    .win_val1      (win_val1),
    .cfg_wt        (cfg_wt),
    .cfg_shift     (cfg_shift),
    .cfg_ref_reset (cfg_ref_reset)
  );

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  logic                          readout_begin;
  logic                          rd_valid;
  logic [31:0]                   rd_data;
  logic [5:0]                    out_room;
  logic                          rec_valid;
  logic [9:0]                    rec_dy;
  logic [9:0]                    rec_dx;
  logic [15:0]                   rec_peak;
  logic                          rec_ref_valid;
  logic                          rec_sat;
  logic                          rec_fault;
  logic [PARTS-1:0][3:0]         ctl_op;
  logic [PARTS-1:0]              ctl_start;
  logic [PARTS-1:0][ARG_W-1:0]   ctl_arg;
  logic [WIN_COEF_W-1:0]         win_coef;
  logic [PARTS-1:0][XBUS_W-1:0]  xin_data;
  logic [PARTS-1:0]              xin_valid;
  logic [PARTS-1:0][XBUS_W-1:0]  xout_data;
  logic [PARTS-1:0][1:0]         xout_valid;
  logic [PARTS-1:0]              sts_busy;

  fie_engine u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frm_full       (frm_full),
    .frm_half       (frm_half),
    .half_busy      (half_busy),
    .frames_pending (frames_pending),
    .frame_start    (frame_start),
    .cfg_ref_reset  (cfg_ref_reset),
    .cfg_wt         (cfg_wt),
    .cfg_shift      (cfg_shift),
    .win_idx0       (win_idx0),
    .win_idx1       (win_idx1),
    .win_val0       (win_val0),
    .win_val1       (win_val1),
    .readout_req    (readout_req),
    .readout_begin  (readout_begin),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .readout_done   (readout_done),
    .out_room       (out_room),
    .rec_valid      (rec_valid),
    .rec_dy         (rec_dy),
    .rec_dx         (rec_dx),
    .rec_peak       (rec_peak),
    .rec_ref_valid  (rec_ref_valid),
    .rec_sat        (rec_sat),
    .rec_fault      (rec_fault),
    .ctl_op         (ctl_op),
    .ctl_start      (ctl_start),
    .ctl_arg        (ctl_arg),
    .win_coef       (win_coef),
    .xin_data       (xin_data),
    .xin_valid      (xin_valid),
    .xout_data      (xout_data),
    .xout_valid     (xout_valid),
    .sts_busy       (sts_busy)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  fie_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (),
    .ctl_op     (ctl_op[0]),
    .ctl_start  (ctl_start[0]),
    .ctl_arg    (ctl_arg[0]),
    .sts_busy   (sts_busy[0]),
    .win_coef   (win_coef),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid[0]),
    .pix_first  (pix_first),
    .pix_half   (pix_half),
    .xin_data   (xin_data[0]),
    .xin_valid  (xin_valid[0]),
    .xout_data  (xout_data[0]),
    .xout_valid (xout_valid[0])
  );

  fie_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (),
    .ctl_op     (ctl_op[1]),
    .ctl_start  (ctl_start[1]),
    .ctl_arg    (ctl_arg[1]),
    .sts_busy   (sts_busy[1]),
    .win_coef   (win_coef),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid[1]),
    .pix_first  (pix_first),
    .pix_half   (pix_half),
    .xin_data   (xin_data[1]),
    .xin_valid  (xin_valid[1]),
    .xout_data  (xout_data[1]),
    .xout_valid (xout_valid[1])
  );

  fie_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (),
    .ctl_op     (ctl_op[2]),
    .ctl_start  (ctl_start[2]),
    .ctl_arg    (ctl_arg[2]),
    .sts_busy   (sts_busy[2]),
    .win_coef   (win_coef),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid[2]),
    .pix_first  (pix_first),
    .pix_half   (pix_half),
    .xin_data   (xin_data[2]),
    .xin_valid  (xin_valid[2]),
    .xout_data  (xout_data[2]),
    .xout_valid (xout_valid[2])
  );

  fie_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (),
    .ctl_op     (ctl_op[3]),
    .ctl_start  (ctl_start[3]),
    .ctl_arg    (ctl_arg[3]),
    .sts_busy   (sts_busy[3]),
    .win_coef   (win_coef),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid[3]),
    .pix_first  (pix_first),
    .pix_half   (pix_half),
    .xin_data   (xin_data[3]),
    .xin_valid  (xin_valid[3]),
    .xout_data  (xout_data[3]),
    .xout_valid (xout_valid[3])
  );

  // ---------------------------------------------------------------------------
  // Result formatter and port
  // ---------------------------------------------------------------------------
  fie_result u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rec_valid     (rec_valid),
    .rec_dy        (rec_dy),
    .rec_dx        (rec_dx),
    .rec_peak      (rec_peak),
    .rec_ref_valid (rec_ref_valid),
    .rec_sat       (rec_sat),
    .rec_fault     (rec_fault),
    .err_count     (err_count),
    .readout_begin (readout_begin),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .out_room      (out_room),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready)
  );

endmodule
