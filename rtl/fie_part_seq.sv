// ============================================================================
// fie_part_seq.sv : operation sequencer of the partition
// ============================================================================

module fie_part_seq
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  op,
  input  logic [19:0] arg,
  input  logic        xin_valid,
  output logic        busy,
  output logic        ending,
  output logic        launch,
  output logic [19:0] arg_held,
  output logic        run_fwd_row,
  output logic        run_ct,
  output logic        run_fwd_col,
  output logic        run_whiten,
  output logic        run_inv_row,
  output logic        run_shift,
  output logic        run_read_acc,
  output logic        run_peek,
  output logic [11:0] count,
  output logic        work_read,
  output logic [9:0]  work_index,
  output logic        pair_load,
  output logic        flush,
  output logic [10:0] xin_count,
  output logic        lead_valid,
  output logic        lead_phase,
  output logic [3:0]  lead_row,
  output logic [6:0]  lead_column,
  output logic        beat_valid,
  output logic        beat_phase,
  output logic [6:0]  beat_column
);

  // ---------------------------------------------------------------------------
  // Cycle marks (count 0 is cycle T0 + 2)
  // ---------------------------------------------------------------------------
  // A pass streams 1,024 / SPC beats. At SPC = 1 the shift beats come every
  // other cycle, and the tail waits for the slice after the last value.
  localparam int BEATS           = 1024 / SPC;
  localparam int FULL_READ_FIRST = 2;
  localparam int PAIR_FIRST      = 4;
  localparam int PAIR_LAST       = PAIR_FIRST + BEATS - 1;
  localparam int FULL_FLUSH      = PAIR_LAST + 3;
  localparam int FULL_END        = FULL_FLUSH + FLUSH_CYCLES;
  localparam int CT_END          = BEATS + 4;
  localparam int READ_ACC_END    = 17;
  localparam int PEEK_END        = 3;
  localparam int LEAD_FIRST      = SRC_LAT - 6;
  localparam int SOURCE_END      = SRC_LAT - 3 + (3 - SPC) * 1039;
  localparam int TAIL_FLUSH      = (SPC == 2) ? 2 : 3;
  localparam int TAIL_END        = TAIL_FLUSH + FLUSH_CYCLES;
  localparam int XIN_BEATS       = 1024;
  localparam int WHITEN_READS    = 2048;

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------
  logic [3:0] op_held;
  logic       finish;

  assign launch = start && !busy;
  assign ending = busy && finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      op_held  <= OP_NOP;
      arg_held <= '0;
      count    <= '0;
    end else if (launch) begin
      busy     <= op != OP_NOP;
      op_held  <= op;
      arg_held <= arg;
      count    <= '0;
    end else if (busy) begin
      count <= count + 12'd1;
      if (finish) begin
        busy    <= 1'b0;
        op_held <= OP_NOP;
      end
    end
  end

  assign run_fwd_row  = busy && op_held == OP_FWD_ROW;
  assign run_ct       = busy && op_held == OP_CT;
  assign run_fwd_col  = busy && op_held == OP_FWD_COL;
  assign run_whiten   = busy && op_held == OP_WHITEN_INV_COL;
  assign run_inv_row  = busy && op_held == OP_INV_ROW;
  assign run_shift    = busy && op_held == OP_SHIFT;
  assign run_read_acc = busy && op_held == OP_READ_ACC;
  assign run_peek     = busy && op_held == OP_PEEK;

  logic run_full;
  logic run_work_full;

  assign run_full      = run_fwd_row || run_fwd_col || run_inv_row;
  assign run_work_full = run_fwd_col || run_inv_row;

  // ---------------------------------------------------------------------------
  // Work reads and pair loads of the full-rate passes
  // ---------------------------------------------------------------------------
  logic [11:0] full_index;

  assign full_index = count - 12'(FULL_READ_FIRST);

  // At SPC = 1 the whitening reads F in even cycles and R in odd ones, with
  // the sample index in count[10:1]
  always_comb begin
    work_read  = 1'b0;
    work_index = count[9:0];
    if (run_work_full) begin
      work_read  = count >= 12'(FULL_READ_FIRST) && count < 12'(FULL_READ_FIRST + BEATS);
      work_index = full_index[9:0];
    end else if (run_ct) begin
      work_read = count < 12'(BEATS);
    end else if (run_whiten && SPC == 2) begin
      work_read = count < 12'd1024;
    end else if (run_whiten) begin
      work_read  = count < 12'(WHITEN_READS) && !count[0];
      work_index = count[10:1];
    end else if (run_peek) begin
      work_read = count < 12'd2;
    end
  end

  assign pair_load = run_full && count >= 12'(PAIR_FIRST) && count <= 12'(PAIR_LAST);

  // ---------------------------------------------------------------------------
  // xin beats and the tail after the last one
  // ---------------------------------------------------------------------------
  logic       xin_fed;
  logic       tail_run;
  logic [6:0] tail;
  logic       tail_done;

  assign xin_fed = run_whiten || (run_shift && arg_held[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xin_count <= '0;
      tail_run  <= 1'b0;
      tail      <= '0;
    end else if (launch) begin
      xin_count <= '0;
      tail_run  <= 1'b0;
      tail      <= '0;
    end else begin
      if (xin_valid && (xin_fed || run_ct)) begin
        xin_count <= xin_count + 11'd1;
      end
      if (xin_fed && xin_valid && xin_count == 11'(XIN_BEATS - 1)) begin
        tail_run <= 1'b1;
      end
      if (tail_run && !tail_done) begin
        tail <= tail + 7'd1;
      end
    end
  end

  assign tail_done = tail_run && tail == 7'(TAIL_END);

  // ---------------------------------------------------------------------------
  // Shift timeline: lead two cycles before each beat
  // ---------------------------------------------------------------------------
  // At SPC = 1 each beat (t, u) takes two cycles: the lead's phase 0 leads the
  // source beat and phase 1 the destination beat a cycle later.
  logic [1:0]      beat_pipe;
  logic [1:0][6:0] beat_pipe_column;

  if (SPC == 2) begin : g_lead_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lead_valid  <= 1'b0;
        lead_row    <= '0;
        lead_column <= '0;
      end else if (launch) begin
        lead_valid  <= 1'b0;
        lead_row    <= '0;
        lead_column <= '0;
      end else if (run_shift) begin
        if (count == 12'(LEAD_FIRST) && (arg_held[0] || arg_held[3])) begin
          lead_valid <= 1'b1;
        end
        if (lead_valid) begin
          if (lead_column == 7'd64) begin
            lead_column <= '0;
            lead_row    <= lead_row + 4'd1;
            if (lead_row == 4'd15) begin
              lead_valid <= 1'b0;
            end
          end else begin
            lead_column <= lead_column + 7'd1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_pipe        <= '0;
        beat_pipe_column <= '0;
      end else begin
        beat_pipe        <= {beat_pipe[0], lead_valid};
        beat_pipe_column <= {beat_pipe_column[0], lead_column};
      end
    end

    assign lead_phase = 1'b0;
    assign beat_phase = 1'b0;
  end else begin : g_lead_single
    logic [1:0] beat_pipe_phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lead_valid  <= 1'b0;
        lead_phase  <= 1'b0;
        lead_row    <= '0;
        lead_column <= '0;
      end else if (launch) begin
        lead_valid  <= 1'b0;
        lead_phase  <= 1'b0;
        lead_row    <= '0;
        lead_column <= '0;
      end else if (run_shift) begin
        if (count == 12'(LEAD_FIRST) && (arg_held[0] || arg_held[3])) begin
          lead_valid <= 1'b1;
        end
        if (lead_valid) begin
          lead_phase <= !lead_phase;
        end
        if (lead_valid && lead_phase) begin
          if (lead_column == 7'd64) begin
            lead_column <= '0;
            lead_row    <= lead_row + 4'd1;
            if (lead_row == 4'd15) begin
              lead_valid <= 1'b0;
            end
          end else begin
            lead_column <= lead_column + 7'd1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_pipe        <= '0;
        beat_pipe_phase  <= '0;
        beat_pipe_column <= '0;
      end else begin
        beat_pipe        <= {beat_pipe[0], lead_valid};
        beat_pipe_phase  <= {beat_pipe_phase[0], lead_phase};
        beat_pipe_column <= {beat_pipe_column[0], lead_column};
      end
    end

    assign beat_phase = beat_pipe_phase[1];
  end

  assign beat_valid  = beat_pipe[1];
  assign beat_column = beat_pipe_column[1];

  // ---------------------------------------------------------------------------
  // Flush and end of each operation
  // ---------------------------------------------------------------------------
  logic shift_source_done;
  logic shift_dest_done;

  assign shift_source_done = !arg_held[0] || count >= 12'(SOURCE_END);
  assign shift_dest_done   = !arg_held[3] || tail_done;

  always_comb begin
    flush = 1'b0;
    if (run_full) begin
      flush = count >= 12'(FULL_FLUSH) && count < 12'(FULL_END);
    end else if (xin_fed) begin
      flush = tail_run && tail >= 7'(TAIL_FLUSH) && tail < 7'(TAIL_END);
    end
  end

  always_comb begin
    finish = 1'b0;
    if (run_full) begin
      finish = count == 12'(FULL_END);
    end else if (run_ct) begin
      finish = count == 12'(CT_END);
    end else if (run_whiten) begin
      finish = tail_done;
    end else if (run_shift) begin
      finish = shift_source_done && shift_dest_done;
    end else if (run_read_acc) begin
      finish = count == 12'(READ_ACC_END);
    end else if (run_peek) begin
      finish = count == 12'(PEEK_END);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_no_start_while_busy : assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));
  a_xin_only_when_fed   : assert property (@(posedge clk) disable iff (!rst_n)
                                           xin_valid |-> (xin_fed || run_ct) && !tail_run);

  // At SPC = 1 the lanes return at most one beat every two cycles
  if (SPC == 1) begin : g_half_rate
    a_xin_half_rate : assert property (@(posedge clk) disable iff (!rst_n)
                                       (xin_valid && xin_fed) |=> !xin_valid);
  end

endmodule
