// ============================================================================
// fie_crossbar.sv : partition exchange and routing of the top lanes
// ============================================================================

module fie_crossbar
  import fie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // step control
  input  logic [3:0]              mode,
  input  logic                    step_clear,
  input  logic                    shift_pair,
  input  logic [3:0]              shift_src_mask0,
  input  logic [3:0]              shift_src_mask1,
  input  logic [1:0]              peek_sel_lo,
  input  logic [1:0]              peek_sel_hi,

  // partitions
  input  logic [3:0][XBUS_W-1:0]  xout_data,
  input  logic [3:0][1:0]         xout_valid,
  output logic [3:0][XBUS_W-1:0]  xin_data,
  output logic [3:0]              xin_valid,

  // whitening lanes
  output logic [LANES-1:0]        white_in_valid,
  output logic [LANES-1:0][31:0]  white_f,
  output logic [LANES-1:0][31:0]  white_r,
  input  logic [LANES-1:0]        white_out_valid,
  input  logic [LANES-1:0][31:0]  white_w,

  // shift lanes
  output logic [LANES-1:0]        shift_src_valid,
  output logic [LANES-1:0][15:0]  shift_pix0,
  output logic [LANES-1:0][15:0]  shift_pix1,
  output logic [LANES-1:0]        shift_acc_valid,
  output logic [LANES-1:0][31:0]  shift_acc,
  input  logic [LANES-1:0]        shift_out_valid,
  input  logic [LANES-1:0][31:0]  shift_out_acc,
  input  logic [LANES-1:0][15:0]  shift_out_slice,

  // peak tracker
  output logic [3:0]              peak_valid,
  output logic [3:0][15:0]        peak_lo,
  output logic [3:0][15:0]        peak_hi,
  output logic [3:0][9:0]         peak_addr,

  // neighbour reads
  output logic                    peek_valid,
  output logic [15:0]             peek_lo,
  output logic [15:0]             peek_hi,

  // lane beats
  output logic [5:0]              lane_index,
  output logic                    lane_pair,
  output logic                    lane_pair_last,

  // readout
  output logic                    rd_valid,
  output logic [31:0]             rd_data
);

  logic mode_ct;
  logic mode_white;
  logic mode_shift;

  assign mode_ct    = (mode == OP_CT);
  assign mode_white = (mode == OP_WHITEN_INV_COL);
  assign mode_shift = (mode == OP_SHIFT);

  // ---------------------------------------------------------------------------
  // Corner-turn phase
  // ---------------------------------------------------------------------------
  // All four partitions start the turn in the same cycle, so the beats of
  // partition 0 time the phase for every receiver. A turn has a slot of beats.
  localparam int CT_COUNT_W = $clog2(SLOT_CYCLES);

  logic [CT_COUNT_W-1:0] ct_count;
  logic [1:0]            ct_phase;

  assign ct_phase = ct_count[CT_COUNT_W-1 -: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_count <= '0;
    end else if (step_clear) begin
      ct_count <= '0;
    end else if (mode_ct && xout_valid[0][0]) begin
      ct_count <= ct_count + CT_COUNT_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane output beats
  // ---------------------------------------------------------------------------
  // Both lanes of a pair run in step, so lane 0 counts for both. The top bit
  // of the count is the pair (at SPC = 2 beats 0 .. 1023 first pair, 1024 ..
  // 2047 second pair). At SPC = 1 bit 0 is the partition of the pair that the
  // one lane serves, the first of them on even beats.
  localparam int LANE_COUNT_W = $clog2(2 * LANE_PAIR_BEATS);

  logic                    lane_beat;
  logic [LANE_COUNT_W-1:0] lane_count;

  assign lane_pair      = lane_count[LANE_COUNT_W-1];
  assign lane_beat      = (mode_white && white_out_valid[0]) || (mode_shift && shift_out_valid[0]);
  assign lane_pair_last = lane_beat && (lane_count[LANE_COUNT_W-2:0] == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else if (step_clear) begin
      lane_count <= '0;
    end else if (lane_beat) begin
      lane_count <= lane_count + LANE_COUNT_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Partition inputs
  // ---------------------------------------------------------------------------
  logic [3:0][XBUS_W-1:0] xin_data_d;
  logic [3:0]             xin_valid_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xin_data  <= '0;
      xin_valid <= '0;
    end else begin
      xin_data  <= xin_data_d;
      xin_valid <= xin_valid_d;
    end
  end

  if (SPC == 2) begin : g_two_lanes
    assign lane_index = lane_count[5:0];

    always_comb begin
      for (int q = 0; q < 4; q++) begin
        xin_data_d[q]  = '0;
        xin_valid_d[q] = 1'b0;
        if (mode_ct) begin
          xin_data_d[q]  = xout_data[2'(q) ^ ct_phase];
          xin_valid_d[q] = xout_valid[2'(q) ^ ct_phase][0];
        end else if (mode_white) begin
          xin_data_d[q]  = {32'd0, white_w[q % 2]};
          xin_valid_d[q] = white_out_valid[q % 2] && (lane_count[10] == 1'(q / 2));
        end else if (mode_shift) begin
          xin_data_d[q]  = {16'd0, shift_out_slice[q / 2], shift_out_acc[q / 2]};
          xin_valid_d[q] = shift_out_valid[q / 2] && (lane_count[10] == 1'(q % 2));
        end
      end
    end

    // -------------------------------------------------------------------------
    // Whitening lane inputs
    // -------------------------------------------------------------------------
    // Lane l takes F and R from partition l in the first pair and l + 2 in the
    // second; the pairs never send in the same cycle.
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        white_in_valid[l] = mode_white && (xout_valid[l][0] || xout_valid[l+2][0]);
        white_f[l]        = xout_valid[l+2][0] ? xout_data[l+2][31:0]  : xout_data[l][31:0];
        white_r[l]        = xout_valid[l+2][0] ? xout_data[l+2][63:32] : xout_data[l][63:32];
      end
    end

    // -------------------------------------------------------------------------
    // Shift lane inputs
    // -------------------------------------------------------------------------
    // Source partitions send 0 for rows that are not theirs, so the lane takes
    // the OR over every partition that serves its destination.
    logic [1:0][3:0] src_mask;

    assign src_mask[0] = shift_src_mask0;
    assign src_mask[1] = shift_src_mask1;

    always_comb begin
      for (int l = 0; l < 2; l++) begin
        shift_src_valid[l] = 1'b0;
        shift_pix0[l]      = '0;
        shift_pix1[l]      = '0;
        for (int q = 0; q < 4; q++) begin
          if (src_mask[l][q] && xout_valid[q][0]) begin
            shift_src_valid[l] = mode_shift;
            shift_pix0[l]      = shift_pix0[l] | xout_data[q][15:0];
            shift_pix1[l]      = shift_pix1[l] | xout_data[q][31:16];
          end
        end
        shift_acc_valid[l] = mode_shift && xout_valid[{1'(l), shift_pair}][1];
        shift_acc[l]       = xout_data[{1'(l), shift_pair}][63:32];
      end
    end

    // -------------------------------------------------------------------------
    // Peak tracker
    // -------------------------------------------------------------------------
    always_comb begin
      for (int q = 0; q < 4; q++) begin
        peak_valid[q] = (mode == OP_INV_ROW) && xout_valid[q][0];
        peak_lo[q]    = xout_data[q][15:0];
        peak_hi[q]    = xout_data[q][31:16];
        peak_addr[q]  = xout_data[q][41:32];
      end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    a_white_pairs_apart : assert property (@(posedge clk) disable iff (!rst_n)
      mode_white |-> !((xout_valid[0][0] || xout_valid[1][0]) && (xout_valid[2][0] || xout_valid[3][0])));

    a_white_lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n)
      mode_white |-> (white_out_valid[0] == white_out_valid[1]));

    a_shift_lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n)
      mode_shift |-> (shift_out_valid[0] == shift_out_valid[1]));

  end else begin : g_one_lane
    // -------------------------------------------------------------------------
    // Whitening lane input
    // -------------------------------------------------------------------------
    // Both partitions of a pair send F in one cycle and R in the next. The
    // lane takes the first partition's sample in the cycle after its R and
    // the second's a cycle later, both from registers here.
    logic        white_high;
    logic        white_f_beat;
    logic        white_r_beat;
    logic [31:0] white_f0_q;
    logic [31:0] white_f1_q;
    logic [31:0] white_f1_hold;
    logic [31:0] white_r0_q;
    logic [31:0] white_r1_q;
    logic        white_first_q;
    logic        white_second_q;

    assign white_high   = (xout_valid[2] != 2'b00);
    assign white_f_beat = mode_white && xout_valid[{white_high, 1'b0}][0];
    assign white_r_beat = mode_white && xout_valid[{white_high, 1'b0}][1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        white_first_q  <= 1'b0;
        white_second_q <= 1'b0;
        white_f0_q     <= '0;
        white_f1_q     <= '0;
        white_f1_hold  <= '0;
        white_r0_q     <= '0;
        white_r1_q     <= '0;
      end else begin
        white_first_q  <= white_r_beat;
        white_second_q <= white_first_q;
        if (white_f_beat) begin
          white_f0_q <= xout_data[{white_high, 1'b0}];
          white_f1_q <= xout_data[{white_high, 1'b1}];
        end
        if (white_r_beat) begin
          white_r0_q    <= xout_data[{white_high, 1'b0}];
          white_r1_q    <= xout_data[{white_high, 1'b1}];
          white_f1_hold <= white_f1_q;
        end
      end
    end

    assign white_in_valid[0] = white_first_q || white_second_q;
    assign white_f[0]        = white_first_q ? white_f0_q : white_f1_hold;
    assign white_r[0]        = white_first_q ? white_r0_q : white_r1_q;

    // -------------------------------------------------------------------------
    // Shift lane input
    // -------------------------------------------------------------------------
    // Sources send the pixels of both destinations in one cycle, and the
    // destinations their accumulator words in the next. The lane takes the
    // first destination's beat in the cycle of its word and the second's a
    // cycle later. Source partitions send 0 for rows that are not theirs, so
    // each destination takes the OR over every partition that serves it.
    logic [1:0][3:0]  src_mask;
    logic [1:0]       src_beat;
    logic [1:0][31:0] src_word;
    logic [1:0]       dest0;
    logic [1:0]       dest1;
    logic [31:0]      src0_q;
    logic [31:0]      src1_q;
    logic             src0_valid_q;
    logic             src1_valid_q;
    logic             src1_valid_hold;
    logic [31:0]      acc1_q;
    logic             acc1_valid_q;

    assign src_mask[0] = shift_src_mask0;
    assign src_mask[1] = shift_src_mask1;
    assign dest0       = {1'b0, shift_pair};
    assign dest1       = {1'b1, shift_pair};

    always_comb begin
      for (int d = 0; d < 2; d++) begin
        src_beat[d] = 1'b0;
        src_word[d] = '0;
        for (int q = 0; q < 4; q++) begin
          if (src_mask[d][q] && xout_valid[q][0]) begin
            src_beat[d] = mode_shift;
            src_word[d] = src_word[d] | xout_data[q];
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        src0_valid_q    <= 1'b0;
        src1_valid_q    <= 1'b0;
        src1_valid_hold <= 1'b0;
        acc1_valid_q    <= 1'b0;
        src0_q          <= '0;
        src1_q          <= '0;
        acc1_q          <= '0;
      end else begin
        src0_valid_q    <= src_beat[0];
        src1_valid_q    <= src_beat[1];
        src1_valid_hold <= src1_valid_q;
        acc1_valid_q    <= mode_shift && xout_valid[dest1][1];
        if (src_beat[0]) begin
          src0_q <= src_word[0];
        end
        if (src_beat[1]) begin
          src1_q <= src_word[1];
        end
        if (xout_valid[dest1][1]) begin
          acc1_q <= xout_data[dest1];
        end
      end
    end

    assign shift_src_valid[0] = src0_valid_q || src1_valid_hold;
    assign shift_pix0[0]      = src0_valid_q ? src0_q[15:0] : src1_q[15:0];
    assign shift_pix1[0]      = src0_valid_q ? src0_q[31:16] : src1_q[31:16];
    assign shift_acc_valid[0] = src0_valid_q ? (mode_shift && xout_valid[dest0][1]) : acc1_valid_q;
    assign shift_acc[0]       = src0_valid_q ? xout_data[dest0] : acc1_q;

    // -------------------------------------------------------------------------
    // Lane outputs to the partitions
    // -------------------------------------------------------------------------
    // Lane beat j goes to partition {pair, j[0]} (whitening) or to destination
    // {j[0], pair} (shift). A new accumulator value is followed in the next
    // cycle by its slice, with xin_valid low; the slice's coefficient is due
    // with it, so the window index follows the slice there.
    logic [1:0]  white_part;
    logic [1:0]  shift_part;
    logic        slice_due;
    logic [1:0]  slice_part;
    logic [15:0] slice_q;
    logic [5:0]  slice_column;

    assign white_part = {lane_pair, lane_count[0]};
    assign shift_part = {lane_count[0], lane_pair};
    assign lane_index = mode_shift ? slice_column : lane_count[6:1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_due    <= 1'b0;
        slice_part   <= '0;
        slice_q      <= '0;
        slice_column <= '0;
      end else begin
        slice_due    <= mode_shift && shift_out_valid[0];
        slice_part   <= shift_part;
        slice_q      <= shift_out_slice[0];
        slice_column <= lane_count[6:1];
      end
    end

    always_comb begin
      for (int q = 0; q < 4; q++) begin
        xin_data_d[q]  = '0;
        xin_valid_d[q] = 1'b0;
        if (mode_ct) begin
          xin_data_d[q]  = xout_data[2'(q) ^ ct_phase];
          xin_valid_d[q] = xout_valid[2'(q) ^ ct_phase][0];
        end else if (mode_white) begin
          xin_data_d[q]  = white_w[0];
          xin_valid_d[q] = white_out_valid[0] && (white_part == 2'(q));
        end else if (mode_shift) begin
          if (shift_out_valid[0] && (shift_part == 2'(q))) begin
            xin_data_d[q]  = shift_out_acc[0];
            xin_valid_d[q] = 1'b1;
          end else if (slice_due && (slice_part == 2'(q))) begin
            xin_data_d[q]  = {16'd0, slice_q};
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Peak tracker
    // -------------------------------------------------------------------------
    always_comb begin
      for (int q = 0; q < 4; q++) begin
        peak_valid[q] = (mode == OP_INV_ROW) && xout_valid[q][0];
        peak_lo[q]    = xout_data[q][15:0];
        peak_hi[q]    = '0;
        peak_addr[q]  = xout_data[q][25:16];
      end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    a_white_pairs_apart : assert property (@(posedge clk) disable iff (!rst_n)
      mode_white |-> !(((xout_valid[0] | xout_valid[1]) != 2'b00) && ((xout_valid[2] | xout_valid[3]) != 2'b00)));

    a_white_pair_in_step : assert property (@(posedge clk) disable iff (!rst_n)
      mode_white |-> ((xout_valid[0] == xout_valid[1]) && (xout_valid[2] == xout_valid[3])));

    a_shift_sources_in_step : assert property (@(posedge clk) disable iff (!rst_n)
      mode_shift |-> (src_beat[0] == src_beat[1]));

    a_lane_serves_both : assert property (@(posedge clk) disable iff (!rst_n)
      (lane_beat && !lane_count[0]) |=> lane_beat);

    for (genvar q = 0; q < 4; q++) begin : g_check
      a_one_word_a_beat : assert property (@(posedge clk) disable iff (!rst_n)
        xout_valid[q] != 2'b11);
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour reads
  // ---------------------------------------------------------------------------
  assign peek_valid = (mode == OP_PEEK) && xout_valid[peek_sel_lo][0];
  assign peek_lo    = xout_data[peek_sel_lo][15:0];
  assign peek_hi    = xout_data[peek_sel_hi][31:16];

  // ---------------------------------------------------------------------------
  // Accumulator readout
  // ---------------------------------------------------------------------------
  // Accumulator values are the second word of a beat, the top 32 bits.
  logic        rd_valid_d;
  logic [31:0] rd_data_d;

  always_comb begin
    rd_valid_d = 1'b0;
    rd_data_d  = '0;
    for (int q = 0; q < 4; q++) begin
      if (xout_valid[q][1]) begin
        rd_valid_d = (mode == OP_READ_ACC);
        rd_data_d  = rd_data_d | xout_data[q][XBUS_W-1 -: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= rd_valid_d;
      rd_data  <= rd_data_d;
    end
  end

endmodule
