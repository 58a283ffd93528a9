// ============================================================================
// fie_crossbar.sv : partition exchange and routing of the top lanes
// ============================================================================

module fie_crossbar
  import fie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // step control
  input  logic [3:0]          mode,
  input  logic                step_clear,
  input  logic                shift_pair,
  input  logic [3:0]          shift_src_mask0,
  input  logic [3:0]          shift_src_mask1,
  input  logic [1:0]          peek_sel_lo,
  input  logic [1:0]          peek_sel_hi,

  // partitions
  input  logic [3:0][63:0]    xout_data,
  input  logic [3:0][1:0]     xout_valid,
  output logic [3:0][63:0]    xin_data,
  output logic [3:0]          xin_valid,

  // whitening lanes
  output logic [1:0]          white_in_valid,
  output logic [1:0][31:0]    white_f,
  output logic [1:0][31:0]    white_r,
  input  logic [1:0]          white_out_valid,
  input  logic [1:0][31:0]    white_w,

  // shift lanes
  output logic [1:0]          shift_src_valid,
  output logic [1:0][15:0]    shift_pix0,
  output logic [1:0][15:0]    shift_pix1,
  output logic [1:0]          shift_acc_valid,
  output logic [1:0][31:0]    shift_acc,
  input  logic [1:0]          shift_out_valid,
  input  logic [1:0][31:0]    shift_out_acc,
  input  logic [1:0][15:0]    shift_out_slice,

  // peak tracker
  output logic [3:0]          peak_valid,
  output logic [3:0][15:0]    peak_lo,
  output logic [3:0][15:0]    peak_hi,
  output logic [3:0][9:0]     peak_addr,

  // neighbour reads
  output logic                peek_valid,
  output logic [15:0]         peek_lo,
  output logic [15:0]         peek_hi,

  // lane beats
  output logic [5:0]          lane_index,
  output logic                lane_pair,
  output logic                lane_pair_last,

  // readout
  output logic                rd_valid,
  output logic [31:0]         rd_data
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
  // partition 0 time the phase for every receiver.
  logic [8:0] ct_count;
  logic [1:0] ct_phase;

  assign ct_phase = ct_count[8:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_count <= '0;
    end else if (step_clear) begin
      ct_count <= '0;
    end else if (mode_ct && xout_valid[0][0]) begin
      ct_count <= ct_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane output beats
  // ---------------------------------------------------------------------------
  // Both lanes of a pair run in step, so lane 0 counts for both. Bit 10 of the
  // count is the pair (beats 0 .. 1023 first pair, 1024 .. 2047 second pair).
  logic        lane_beat;
  logic [10:0] lane_count;

  assign lane_index     = lane_count[5:0];
  assign lane_pair      = lane_count[10];
  assign lane_beat      = (mode_white && white_out_valid[0]) || (mode_shift && shift_out_valid[0]);
  assign lane_pair_last = lane_beat && (lane_count[9:0] == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else if (step_clear) begin
      lane_count <= '0;
    end else if (lane_beat) begin
      lane_count <= lane_count + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition inputs
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] xin_data_d;
  logic [3:0]       xin_valid_d;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xin_data  <= '0;
      xin_valid <= '0;
    end else begin
      xin_data  <= xin_data_d;
      xin_valid <= xin_valid_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Whitening lane inputs
  // ---------------------------------------------------------------------------
  // Lane l takes F and R from partition l in the first pair and l + 2 in the
  // second; the pairs never send in the same cycle.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      white_in_valid[l] = mode_white && (xout_valid[l][0] || xout_valid[l+2][0]);
      white_f[l]        = xout_valid[l+2][0] ? xout_data[l+2][31:0]  : xout_data[l][31:0];
      white_r[l]        = xout_valid[l+2][0] ? xout_data[l+2][63:32] : xout_data[l][63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift lane inputs
  // ---------------------------------------------------------------------------
  // Source partitions send 0 for rows that are not theirs, so the lane takes the
  // OR over every partition that serves its destination.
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

  // ---------------------------------------------------------------------------
  // Peak tracker and neighbour reads
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      peak_valid[q] = (mode == OP_INV_ROW) && xout_valid[q][0];
      peak_lo[q]    = xout_data[q][15:0];
      peak_hi[q]    = xout_data[q][31:16];
      peak_addr[q]  = xout_data[q][41:32];
    end
  end

  assign peek_valid = (mode == OP_PEEK) && xout_valid[peek_sel_lo][0];
  assign peek_lo    = xout_data[peek_sel_lo][15:0];
  assign peek_hi    = xout_data[peek_sel_hi][31:16];

  // ---------------------------------------------------------------------------
  // Accumulator readout
  // ---------------------------------------------------------------------------
  logic        rd_valid_d;
  logic [31:0] rd_data_d;

  always_comb begin
    rd_valid_d = 1'b0;
    rd_data_d  = '0;
    for (int q = 0; q < 4; q++) begin
      if (xout_valid[q][1]) begin
        rd_valid_d = (mode == OP_READ_ACC);
        rd_data_d  = rd_data_d | xout_data[q][63:32];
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

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_white_pairs_apart : assert property (@(posedge clk) disable iff (!rst_n)
    mode_white |-> !((xout_valid[0][0] || xout_valid[1][0]) && (xout_valid[2][0] || xout_valid[3][0])));

  a_white_lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    mode_white |-> (white_out_valid[0] == white_out_valid[1]));

  a_shift_lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    mode_shift |-> (shift_out_valid[0] == shift_out_valid[1]));

endmodule
