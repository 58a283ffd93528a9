// ============================================================================
// fie_part.sv : hardened partition, memories, window and FFT passes
// ============================================================================

module fie_part
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [3:0]  ctl_op,
  input  logic        ctl_start,
  input  logic [19:0] ctl_arg,
  output logic        sts_busy,
  input  logic [16*SPC-1:0] win_coef,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_half,
  input  logic [XBUS_W-1:0] xin_data,
  input  logic        xin_valid,
  output logic [XBUS_W-1:0] xout_data,
  output logic [1:0]  xout_valid
);

  // Scan chains are stitched in the netlist
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_int_n;

  fie_reset_sync #(
    .STAGES (1)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_int_n)
  );

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------
  logic [3:0]  op_q;
  logic        start_q;
  logic [19:0] arg_q;
  logic [16*SPC-1:0] coef_q;
  logic [15:0] pix_data_q;
  logic        pix_valid_q;
  logic        pix_first_q;
  logic        pix_half_q;
  logic [XBUS_W-1:0] xin_q;
  logic        xin_valid_q;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      op_q        <= '0;
      start_q     <= 1'b0;
      arg_q       <= '0;
      coef_q      <= '0;
      pix_data_q  <= '0;
      pix_valid_q <= 1'b0;
      pix_first_q <= 1'b0;
      pix_half_q  <= 1'b0;
      xin_q       <= '0;
      xin_valid_q <= 1'b0;
    end else begin
      op_q        <= ctl_op;
      start_q     <= ctl_start;
      arg_q       <= ctl_arg;
      coef_q      <= win_coef;
      pix_data_q  <= pix_data;
      pix_valid_q <= pix_valid;
      pix_first_q <= pix_first;
      pix_half_q  <= pix_half;
      xin_q       <= xin_data;
      xin_valid_q <= xin_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        busy;
  logic        ending;
  logic        launch;
  logic [19:0] arg_held;
  logic        run_fwd_row;
  logic        run_ct;
  logic        run_fwd_col;
  logic        run_whiten;
  logic        run_inv_row;
  logic        run_shift;
  logic        run_read_acc;
  logic        run_peek;
  logic [11:0] count;
  logic        work_read;
  logic [9:0]  work_index;
  logic        pair_load;
  logic        flush;
  logic [10:0] xin_count;
  logic        lead_valid;
  logic        lead_phase;
  logic [3:0]  lead_row;
  logic [6:0]  lead_column;
  logic        beat_valid;
  logic        beat_phase;
  logic [6:0]  beat_column;

  fie_part_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .start        (start_q),
    .op           (op_q),
    .arg          (arg_q),
    .xin_valid    (xin_valid_q),
    .busy         (busy),
    .ending       (ending),
    .launch       (launch),
    .arg_held     (arg_held),
    .run_fwd_row  (run_fwd_row),
    .run_ct       (run_ct),
    .run_fwd_col  (run_fwd_col),
    .run_whiten   (run_whiten),
    .run_inv_row  (run_inv_row),
    .run_shift    (run_shift),
    .run_read_acc (run_read_acc),
    .run_peek     (run_peek),
    .count        (count),
    .work_read    (work_read),
    .work_index   (work_index),
    .pair_load    (pair_load),
    .flush        (flush),
    .xin_count    (xin_count),
    .lead_valid   (lead_valid),
    .lead_phase   (lead_phase),
    .lead_row     (lead_row),
    .lead_column  (lead_column),
    .beat_valid   (beat_valid),
    .beat_phase   (beat_phase),
    .beat_column  (beat_column)
  );

  // At SPC = 1 a source beat is the first cycle of a beat (phase 0)
  logic source_on;
  logic dest_on;
  logic source_beat;

  assign source_on   = run_shift && arg_held[0];
  assign dest_on     = run_shift && arg_held[3];
  assign source_beat = source_on && beat_valid && !beat_phase;

  // ---------------------------------------------------------------------------
  // Raw memory: pixel writes and pair reads
  // ---------------------------------------------------------------------------
  logic        raw_read;
  logic [8:0]  raw_read_addr;
  logic [63:0] raw_rdata;
  logic        raw_write_request;
  logic        raw_write;
  logic [8:0]  raw_write_addr;
  logic [63:0] raw_wdata;
  logic [31:0] raw_pair;
  logic        raw_start;
  logic        raw_pop;

  fie_pix_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .test_mode     (test_mode),
    .pix_valid     (pix_valid_q),
    .pix_first     (pix_first_q),
    .pix_half      (pix_half_q),
    .pix_data      (pix_data_q),
    .write_taken   (!raw_read),
    .write_request (raw_write_request),
    .write_addr    (raw_write_addr),
    .write_data    (raw_wdata)
  );

  assign raw_start = launch && (op_q == OP_FWD_ROW || (op_q == OP_SHIFT && arg_q[0]));
  assign raw_pop   = (run_fwd_row && pair_load) || source_beat;

  fie_raw_stream u_raw_stream (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .test_mode  (test_mode),
    .start      (raw_start),
    .shift_mode (run_shift),
    .half       (run_shift ? arg_held[17] : arg_held[0]),
    .part       (arg_held[19:18]),
    .dest       (arg_held[2:1]),
    .iy         (arg_held[10:5]),
    .ix         (arg_held[16:11]),
    .pop        (raw_pop),
    .rdata      (raw_rdata),
    .read       (raw_read),
    .read_addr  (raw_read_addr),
    .head       (raw_pair)
  );

  // A read has priority; the pixel word waits in the write buffer
  assign raw_write = raw_write_request && !raw_read;

  fie_sram_1p_512x64 u_raw (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .read       (raw_read),
    .write      (raw_write),
    .addr       (raw_read ? raw_read_addr : raw_write_addr),
    .wdata      (raw_wdata),
    .write_half (2'b11),
    .rdata      (raw_rdata)
  );

  // ---------------------------------------------------------------------------
  // Accumulator memory
  // ---------------------------------------------------------------------------
  logic        acc_read;
  logic        acc_write;
  logic [8:0]  acc_addr;
  logic [63:0] acc_wdata;
  logic [1:0]  acc_write_half;
  logic [63:0] acc_rdata;
  logic        acc_out_valid;
  logic [31:0] acc_out;

  fie_acc_ctl u_acc_ctl (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .test_mode    (test_mode),
    .run_shift    (run_shift),
    .run_read_acc (run_read_acc),
    .arg_held     (arg_held),
    .count        (count),
    .lead_valid   (lead_valid),
    .lead_phase   (lead_phase),
    .lead_row     (lead_row),
    .lead_column  (lead_column),
    .beat_valid   (beat_valid),
    .beat_phase   (beat_phase),
    .beat_column  (beat_column),
    .xin_valid    (xin_valid_q),
    .xin_value    (xin_q[31:0]),
    .xin_count    (xin_count),
    .rdata        (acc_rdata),
    .read         (acc_read),
    .write        (acc_write),
    .addr         (acc_addr),
    .wdata        (acc_wdata),
    .write_half   (acc_write_half),
    .out_valid    (acc_out_valid),
    .out_value    (acc_out)
  );

  fie_sram_1p_512x64 u_acc (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .read       (acc_read),
    .write      (acc_write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .write_half (acc_write_half),
    .rdata      (acc_rdata)
  );

  // ---------------------------------------------------------------------------
  // Work banks and reference memory
  // ---------------------------------------------------------------------------
  logic [1:0]       bank_read;
  logic [1:0][8:0]  bank_read_addr;
  logic             steer;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_write_addr;
  logic [1:0][31:0] bank_wdata;
  logic [1:0][31:0] bank_rdata;
  logic             ref_write;
  logic [8:0]       ref_write_addr;
  logic [63:0]      ref_wdata;
  logic [1:0]       ref_write_half;
  logic [3:0]       fft_block;
  logic             fft_out_valid;
  logic [$clog2(64 / SPC)-1:0] fft_out_index;
  logic [31:0]      fft_out_lo;
  logic [31:0]      fft_out_hi;

  fie_work_agen u_work_agen (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .test_mode       (test_mode),
    .launch          (launch),
    .ending          (ending),
    .arg_held        (arg_held),
    .run_fwd_row     (run_fwd_row),
    .run_ct          (run_ct),
    .run_fwd_col     (run_fwd_col),
    .run_whiten      (run_whiten),
    .run_inv_row     (run_inv_row),
    .run_shift       (run_shift),
    .run_peek        (run_peek),
    .work_read       (work_read),
    .work_index      (work_index),
    .fft_valid       (fft_out_valid),
    .fft_index       (fft_out_index),
    .fft_lo          (fft_out_lo),
    .fft_hi          (fft_out_hi),
    .xin_valid       (xin_valid_q && run_ct),
    .xin_data        (xin_q),
    .xin_count       (xin_count),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .steer           (steer),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_wdata      (bank_wdata),
    .ref_write       (ref_write),
    .ref_write_addr  (ref_write_addr),
    .ref_wdata       (ref_wdata),
    .ref_write_half  (ref_write_half),
    .fft_block       (fft_block)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    fie_sram_2p_512x32 u_work (
      .clk        (clk),
      .rst_n      (rst_int_n),
      .read       (bank_read[b]),
      .read_addr  (bank_read_addr[b]),
      .rdata      (bank_rdata[b]),
      .write      (bank_write[b]),
      .write_addr (bank_write_addr[b]),
      .wdata      (bank_wdata[b])
    );
  end

  logic [31:0] work_lo;
  logic [31:0] work_hi;

  assign work_lo = steer ? bank_rdata[1] : bank_rdata[0];
  assign work_hi = steer ? bank_rdata[0] : bank_rdata[1];

  // Whitening reads one reference word for the beats ky and ky + 32. At
  // SPC = 1 it reads the word of sample i = 64 c + ky in the cycle after F's,
  // for R alone, and ky[5] picks the half.
  logic        ref_read;
  logic [8:0]  ref_read_addr;
  logic [63:0] ref_rdata;
  logic [1:0]  ref_half_pipe;
  logic        ref_half;

  if (SPC == 2) begin : g_ref_read_pair
    assign ref_read      = run_whiten && work_read && !work_index[0];
    assign ref_read_addr = {work_index[4:1], work_index[5], work_index[9:6]};
    assign ref_half      = work_index[0];
  end else begin : g_ref_read_single
    assign ref_read      = run_whiten && count < 12'd2048 && count[0];
    assign ref_read_addr = {work_index[3:0], work_index[4], work_index[9:6]};
    assign ref_half      = work_index[5];
  end

  fie_sram_1p_512x64 u_ref (
    .clk        (clk),
    .rst_n      (rst_int_n),
    .read       (ref_read),
    .write      (ref_write),
    .addr       (ref_write ? ref_write_addr : ref_read_addr),
    .wdata      (ref_wdata),
    .write_half (ref_write_half),
    .rdata      (ref_rdata)
  );

  logic [1:0] read_pipe;

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      read_pipe     <= '0;
      ref_half_pipe <= '0;
    end else begin
      read_pipe     <= {read_pipe[0], work_read};
      ref_half_pipe <= {ref_half_pipe[0], ref_half};
    end
  end

  // ---------------------------------------------------------------------------
  // Window inputs
  // ---------------------------------------------------------------------------
  // The multipliers take their samples from the read registers, the raw pair
  // FIFO or the xin register, and the coefficients from the port register.
  // At SPC = 1 a shift slice follows its value on xin one cycle later,
  // without xin_valid.
  logic        win_in_valid;
  logic [31:0] win_in_lo;
  logic [31:0] win_in_hi;
  logic        xin_sample;

  if (SPC == 2) begin : g_window_pair
    assign xin_sample   = xin_valid_q && (run_whiten || dest_on);
    assign win_in_valid = pair_load || xin_sample;

    always_comb begin
      if (pair_load && run_fwd_row) begin
        win_in_lo = {16'd0, raw_pair[15:0]};
        win_in_hi = {16'd0, raw_pair[31:16]};
      end else if (pair_load) begin
        win_in_lo = work_lo;
        win_in_hi = work_hi;
      end else if (run_whiten) begin
        win_in_lo = xin_q[31:0];
        win_in_hi = xin_q[31:0];
      end else begin
        win_in_lo = {16'd0, xin_q[47:32]};
        win_in_hi = {16'd0, xin_q[47:32]};
      end
    end
  end else begin : g_window_single
    logic xin_second;
    logic slice_sample;

    always_ff @(posedge clk or negedge rst_int_n) begin
      if (!rst_int_n) begin
        xin_second <= 1'b0;
      end else begin
        xin_second <= xin_valid_q;
      end
    end

    assign xin_sample   = xin_valid_q && run_whiten;
    assign slice_sample = xin_second && dest_on;
    assign win_in_valid = pair_load || xin_sample || slice_sample;
    assign win_in_hi    = '0;

    always_comb begin
      if (pair_load && run_fwd_row) begin
        win_in_lo = {16'd0, raw_pair[15:0]};
      end else if (pair_load) begin
        win_in_lo = work_lo;
      end else if (run_whiten) begin
        win_in_lo = xin_q[31:0];
      end else begin
        win_in_lo = {16'd0, xin_q[15:0]};
      end
    end
  end

  logic        win_out_valid;
  logic [31:0] win_out_lo;
  logic [31:0] win_out_hi;

  fie_window #(
    .LANES (SPC)
  ) u_window (
    .clk         (clk),
    .rst_n       (rst_int_n),
    .in_valid    (win_in_valid),
    .signed_mode (run_fwd_col || run_inv_row || run_whiten),
    .in_lo       (win_in_lo),
    .in_hi       (win_in_hi),
    .coef_lo     (coef_q[15:0]),
    .coef_hi     (coef_q[16*SPC-1:16*SPC-16]),
    .out_valid   (win_out_valid),
    .out_lo      (win_out_lo),
    .out_hi      (win_out_hi)
  );

  // ---------------------------------------------------------------------------
  // FFT
  // ---------------------------------------------------------------------------
  // SPC = 2 pairs the single-sample streams of the whitening and the shift
  // for the two-lane FFT. At SPC = 1 every stream enters the single-lane FFT
  // in natural order as the window gives it.
  logic        fft_in_valid;
  logic [31:0] fft_in_lo;

  if (SPC == 2) begin : g_fft_pair
    logic [31:0] fft_in_hi;
    logic [31:0] lane_out;
    logic [9:0]  stream_count;
    logic [31:0] whiten_hold;
    logic [14:0] reorder_out;
    logic        reorder_shift;

    assign lane_out      = (run_whiten ? arg_held[0] : arg_held[4]) ? win_out_hi : win_out_lo;
    assign reorder_shift = win_out_valid && run_shift;

    always_ff @(posedge clk or negedge rst_int_n) begin
      if (!rst_int_n) begin
        stream_count <= '0;
        whiten_hold  <= '0;
      end else if (launch) begin
        stream_count <= '0;
      end else if (win_out_valid && (run_whiten || run_shift)) begin
        stream_count <= stream_count + 10'd1;
        if (!stream_count[0]) begin
          whiten_hold <= lane_out;
        end
      end
    end

    fie_reorder #(
      .WIDTH (15)
    ) u_reorder (
      .clk       (clk),
      .rst_n     (rst_int_n),
      .test_mode (test_mode),
      .shift     (reorder_shift),
      .din       (lane_out[14:0]),
      .dout      (reorder_out)
    );

    always_comb begin
      if (run_whiten) begin
        fft_in_valid = win_out_valid && stream_count[0];
        fft_in_lo    = whiten_hold;
        fft_in_hi    = lane_out;
      end else if (run_shift) begin
        fft_in_valid = win_out_valid && stream_count[5];
        fft_in_lo    = {17'd0, reorder_out};
        fft_in_hi    = lane_out;
      end else begin
        fft_in_valid = win_out_valid;
        fft_in_lo    = win_out_lo;
        fft_in_hi    = win_out_hi;
      end
    end

    fie_fft u_fft (
      .clk       (clk),
      .rst_n     (rst_int_n),
      .test_mode (test_mode),
      .inverse   (run_inv_row || run_whiten),
      .in_valid  (fft_in_valid),
      .in_lo     (fft_in_lo),
      .in_hi     (fft_in_hi),
      .flush     (flush),
      .out_valid (fft_out_valid),
      .out_index (fft_out_index),
      .out_lo    (fft_out_lo),
      .out_hi    (fft_out_hi)
    );
  end else begin : g_fft_single
    // The direction holds through a pass and is set cycles before the first
    // sample reaches the FFT, so a register takes the operation decode off
    // the FFT's first stage
    logic fft_inverse;

    always_ff @(posedge clk or negedge rst_int_n) begin
      if (!rst_int_n) begin
        fft_inverse <= 1'b0;
      end else begin
        fft_inverse <= run_inv_row || run_whiten;
      end
    end

    assign fft_in_valid = win_out_valid;
    assign fft_in_lo    = win_out_lo;
    assign fft_out_hi   = '0;

    // The FFT's own delay line gives x[n + 32], so in_pair is not used
    fie_fft_serial #(
      .PAIR_INPUT (1'b0)
    ) u_fft (
      .clk       (clk),
      .rst_n     (rst_int_n),
      .test_mode (test_mode),
      .inverse   (fft_inverse),
      .in_valid  (fft_in_valid),
      .in_data   (fft_in_lo),
      .in_pair   (32'd0),
      .flush     (flush),
      .out_valid (fft_out_valid),
      .out_index (fft_out_index),
      .out_data  (fft_out_lo)
    );

    a_inverse_steady : assert property (@(posedge clk) disable iff (!rst_int_n)
                                        (fft_in_valid || flush) |-> fft_inverse == (run_inv_row || run_whiten));
  end

  // ---------------------------------------------------------------------------
  // Output port registers
  // ---------------------------------------------------------------------------
  logic              read_out;
  logic [XBUS_W-1:0] xout_next;
  logic [1:0]        xout_valid_next;

  assign read_out = read_pipe[1];

  if (SPC == 2) begin : g_xout_pair
    always_comb begin
      xout_next       = xout_data;
      xout_valid_next = 2'b00;
      if (run_ct && read_out) begin
        xout_next       = {work_hi, work_lo};
        xout_valid_next = 2'b01;
      end else if (run_whiten && read_out) begin
        xout_next       = {ref_half_pipe[1] ? ref_rdata[63:32] : ref_rdata[31:0], work_lo};
        xout_valid_next = 2'b01;
      end else if (run_peek && read_out) begin
        if (count[0]) begin
          xout_next[31:16] = work_lo[15:0];
          xout_valid_next  = 2'b01;
        end else begin
          xout_next[15:0] = work_lo[15:0];
        end
      end else if (run_inv_row && fft_out_valid) begin
        xout_next       = {22'd0, fft_block, 1'b0, fft_out_index, fft_out_hi[15:0], fft_out_lo[15:0]};
        xout_valid_next = 2'b01;
      end else begin
        if (source_beat) begin
          xout_next[31:0]    = raw_pair;
          xout_valid_next[0] = 1'b1;
        end
        if (acc_out_valid) begin
          xout_next[63:32]   = acc_out;
          xout_valid_next[1] = 1'b1;
        end
      end
    end
  end else begin : g_xout_single
    // F and R of a whitening sample, and a source beat and its accumulator
    // word, leave in consecutive cycles: first words with bit 0, second with
    // bit 1
    logic [1:0] ref_pipe;

    always_ff @(posedge clk or negedge rst_int_n) begin
      if (!rst_int_n) begin
        ref_pipe <= '0;
      end else begin
        ref_pipe <= {ref_pipe[0], ref_read};
      end
    end

    always_comb begin
      xout_next       = xout_data;
      xout_valid_next = 2'b00;
      if ((run_ct || run_whiten) && read_out) begin
        xout_next       = work_lo;
        xout_valid_next = 2'b01;
      end else if (run_whiten && ref_pipe[1]) begin
        xout_next       = ref_half_pipe[1] ? ref_rdata[63:32] : ref_rdata[31:0];
        xout_valid_next = 2'b10;
      end else if (run_peek && read_out) begin
        if (count[0]) begin
          xout_next[31:16] = work_lo[15:0];
          xout_valid_next  = 2'b01;
        end else begin
          xout_next[15:0] = work_lo[15:0];
        end
      end else if (run_inv_row && fft_out_valid) begin
        xout_next       = {6'd0, fft_block, fft_out_index, fft_out_lo[15:0]};
        xout_valid_next = 2'b01;
      end else if (source_beat) begin
        xout_next       = raw_pair;
        xout_valid_next = 2'b01;
      end else if (acc_out_valid) begin
        xout_next       = acc_out;
        xout_valid_next = 2'b10;
      end
    end

    a_one_word_a_cycle : assert property (@(posedge clk) disable iff (!rst_int_n)
                                          !(source_beat && acc_out_valid));
  end

  always_ff @(posedge clk or negedge rst_int_n) begin
    if (!rst_int_n) begin
      xout_data  <= '0;
      xout_valid <= '0;
      sts_busy   <= 1'b0;
    end else begin
      xout_data  <= xout_next;
      xout_valid <= xout_valid_next;
      sts_busy   <= busy;
    end
  end

endmodule
