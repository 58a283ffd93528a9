// ============================================================================
// fie_work_agen.sv : work bank addresses for reads, writes and steering
// ============================================================================

module fie_work_agen
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        launch,
  input  logic        ending,
  input  logic [19:0] arg_held,
  input  logic        run_fwd_row,
  input  logic        run_ct,
  input  logic        run_fwd_col,
  input  logic        run_whiten,
  input  logic        run_inv_row,
  input  logic        run_shift,
  input  logic        run_peek,
  input  logic        work_read,
  input  logic [9:0]  work_index,
  input  logic        fft_valid,
  input  logic [$clog2(64 / SPC)-1:0] fft_index,
  input  logic [31:0] fft_lo,
  input  logic [31:0] fft_hi,
  input  logic        xin_valid,
  input  logic [XBUS_W-1:0] xin_data,
  input  logic [10:0] xin_count,
  output logic [1:0]  bank_read,
  output logic [1:0][8:0]  bank_read_addr,
  output logic        steer,
  output logic [1:0]  bank_write,
  output logic [1:0][8:0]  bank_write_addr,
  output logic [1:0][31:0] bank_wdata,
  output logic        ref_write,
  output logic [8:0]  ref_write_addr,
  output logic [63:0] ref_wdata,
  output logic [1:0]  ref_write_half,
  output logic [3:0]  fft_block
);

  logic [1:0] part;

  assign part = arg_held[19:18];

  // ---------------------------------------------------------------------------
  // Read addresses
  // ---------------------------------------------------------------------------
  logic [9:0] read_lo;
  logic [9:0] read_hi;
  logic       read_pair;
  logic [1:0] ct_slot;

  // At SPC = 1 every read is one sample: the column passes and the whitening
  // read {y[3:0], y[5:4], c}, INV_ROW {t, x} and the corner turn {t, slot, c}
  // with the sample index in work_index.
  assign ct_slot = (SPC == 2) ? part ^ work_index[8:7] : part ^ work_index[9:8];

  always_comb begin
    read_pair = 1'b1;
    read_lo   = '0;
    if (SPC == 1) begin
      read_pair = 1'b0;
      if (run_fwd_col || run_whiten) begin
        read_lo = {work_index[3:0], work_index[5], work_index[4], work_index[9:6]};
      end else if (run_inv_row) begin
        read_lo = work_index;
      end else if (run_ct) begin
        read_lo = {work_index[7:4], ct_slot, work_index[3:0]};
      end else if (run_peek) begin
        read_lo = work_index[0] ? arg_held[19:10] : arg_held[9:0];
      end
    end else if (run_fwd_col) begin
      read_lo = {work_index[3:0], 1'b0, work_index[4], work_index[8:5]};
    end else if (run_inv_row) begin
      read_lo = {work_index[8:5], 1'b0, work_index[4:0]};
    end else if (run_ct) begin
      read_lo = {work_index[6:3], ct_slot, 1'b0, work_index[2:0]};
    end else if (run_whiten) begin
      read_pair = 1'b0;
      read_lo   = {work_index[4:1], work_index[0], work_index[5], work_index[9:6]};
    end else if (run_peek) begin
      read_pair = 1'b0;
      read_lo   = work_index[0] ? arg_held[19:10] : arg_held[9:0];
    end
  end

  // The pair differs in bit 5 (row, column passes) or bit 3 (corner turn)
  assign read_hi = run_ct ? read_lo | 10'h008 : read_lo | 10'h020;

  logic read_bank;

  assign read_bank = ^read_lo;

  always_comb begin
    bank_read         = '0;
    bank_read_addr[0] = read_bank ? read_hi[9:1] : read_lo[9:1];
    bank_read_addr[1] = read_bank ? read_lo[9:1] : read_hi[9:1];
    if (work_read) begin
      if (read_pair) begin
        bank_read = 2'b11;
      end else begin
        bank_read[read_bank] = 1'b1;
      end
    end
  end

  // Bank of the low sample, aligned with the read registers
  logic steer_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_pipe <= 1'b0;
      steer      <= 1'b0;
    end else begin
      steer_pipe <= read_bank;
      steer      <= steer_pipe;
    end
  end

  // ---------------------------------------------------------------------------
  // Write addresses: FFT outputs and corner-turn beats
  // ---------------------------------------------------------------------------
  // It counts output pairs (SPC = 2) or samples (SPC = 1), 1,024 / SPC a pass
  localparam int FFT_OUTPUTS = 1024 / SPC;
  localparam int COUNT_W     = (SPC == 2) ? 10 : 11;

  logic [COUNT_W-1:0] fft_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_count <= '0;
    end else if (launch) begin
      fft_count <= '0;
    end else if (fft_valid) begin
      fft_count <= fft_count + COUNT_W'(1);
    end
  end

  assign fft_block = fft_count[10-SPC:7-SPC];

  // ---------------------------------------------------------------------------
  // FFT writes, one register before the macros
  // ---------------------------------------------------------------------------
  // The pair's low address has bit 5 clear in both layouts, and the bank
  // parity does not depend on the layout. The register runs on a clock gated
  // by fft_valid, so it holds the last pair without hold multiplexers. At
  // SPC = 1 it holds one sample X[k] at {k[3:0], k[5:4], c} or {t, k}.
  logic        column_layout;
  logic        to_work;
  logic [9:0]  fft_address;
  logic        fft_clk;
  logic        fft_write;
  logic        fft_ref_write;
  logic [9:0]  fft_address_q;
  logic        fft_bank_q;
  logic [31:0] fft_lo_q;
  logic [31:0] fft_hi_q;

  assign column_layout = run_fwd_col || run_whiten;
  assign to_work       = run_fwd_row || (run_fwd_col && !arg_held[0]) || run_inv_row || run_whiten || run_shift;

  if (SPC == 2) begin : g_fft_pair_address
    assign fft_address = column_layout ? {fft_index[3:0], 1'b0, fft_index[4], fft_block}
                                       : {fft_block, 1'b0, fft_index};
  end else begin : g_fft_single_address
    assign fft_address = column_layout ? {fft_index[3:0], fft_index[5:4], fft_block}
                                       : {fft_block, fft_index};
  end

  fie_clkgate u_fft_gate (
    .clk       (clk),
    .enable    (fft_valid),
    .test_mode (test_mode),
    .gated_clk (fft_clk)
  );

  always_ff @(posedge fft_clk) begin
    fft_address_q <= fft_address;
    fft_bank_q    <= ^fft_index ^ ^fft_block;
    fft_lo_q      <= fft_lo;
  end

  if (SPC == 2) begin : g_fft_hi
    always_ff @(posedge fft_clk) begin
      fft_hi_q <= fft_hi;
    end
  end else begin : g_no_fft_hi
    assign fft_hi_q = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_write     <= 1'b0;
      fft_ref_write <= 1'b0;
    end else begin
      fft_write     <= fft_valid && to_work;
      fft_ref_write <= fft_valid && run_fwd_col && arg_held[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Corner-turn writes, straight from the xin register
  // ---------------------------------------------------------------------------
  // The corner turn allows five edges from a read in one partition to the
  // write in another, so its beats take no register here. Their address and
  // bank are registered a cycle ahead from the next beat count instead.
  logic        ct_select;
  logic [10:0] ct_count_next;
  logic [1:0]  xin_slot;
  logic [9:0]  ct_address_next;
  logic [9:0]  ct_address;
  logic        ct_bank;

  assign ct_count_next = launch ? 11'd0 : xin_count + 11'(xin_valid);

  if (SPC == 2) begin : g_ct_pair_address
    assign xin_slot        = part ^ ct_count_next[8:7];
    assign ct_address_next = {ct_count_next[6:3], xin_slot, 1'b0, ct_count_next[2:0]};
  end else begin : g_ct_single_address
    assign xin_slot        = part ^ ct_count_next[9:8];
    assign ct_address_next = {ct_count_next[7:4], xin_slot, ct_count_next[3:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_select  <= 1'b0;
      ct_address <= '0;
      ct_bank    <= 1'b0;
    end else begin
      ct_select  <= run_ct;
      ct_address <= ct_address_next;
      ct_bank    <= ^ct_address_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------
  // The pair differs in bit 5 (FFT writes) or bit 3 (corner turn), which is
  // word bit 4 or 2. At SPC = 1 one sample goes to the bank of its parity.
  logic        bank;
  logic [8:0]  word;
  logic [8:0]  other_word;
  logic [31:0] write_lo_data;
  logic [31:0] write_hi_data;
  logic        write_on;

  always_comb begin
    if (ct_select) begin
      bank          = ct_bank;
      word          = ct_address[9:1];
      other_word    = ct_address[9:1] | 9'h004;
      write_lo_data = xin_data[31:0];
      write_hi_data = xin_data[XBUS_W-1:XBUS_W-32];
    end else begin
      bank          = fft_bank_q;
      word          = fft_address_q[9:1];
      other_word    = fft_address_q[9:1] | 9'h010;
      write_lo_data = fft_lo_q;
      write_hi_data = fft_hi_q;
    end
  end

  assign write_on = ct_select ? xin_valid : fft_write;

  if (SPC == 2) begin : g_write_pair
    always_comb begin
      bank_write         = write_on ? 2'b11 : 2'b00;
      bank_write_addr[0] = bank ? other_word : word;
      bank_write_addr[1] = bank ? word : other_word;
      bank_wdata[0]      = bank ? write_hi_data : write_lo_data;
      bank_wdata[1]      = bank ? write_lo_data : write_hi_data;
    end
  end else begin : g_write_single
    always_comb begin
      bank_write         = '0;
      bank_write[bank]   = write_on;
      bank_write_addr[0] = word;
      bank_write_addr[1] = word;
      bank_wdata[0]      = write_lo_data;
      bank_wdata[1]      = write_lo_data;
    end
  end

  // Reference: the pair (k, k + 32) of column c is one word, {X[k + 32], X[k]};
  // at SPC = 1 each sample is written into its half of the word alone
  assign ref_write      = fft_ref_write;
  assign ref_write_addr = {fft_address_q[9:6], fft_address_q[4:0]};

  if (SPC == 2) begin : g_ref_pair
    assign ref_wdata      = {fft_hi_q, fft_lo_q};
    assign ref_write_half = 2'b11;
  end else begin : g_ref_single
    assign ref_wdata      = {fft_lo_q, fft_lo_q};
    assign ref_write_half = {fft_address_q[5], !fft_address_q[5]};
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_read_banks_differ  : assert property (@(posedge clk) disable iff (!rst_n)
                                          (work_read && read_pair) |-> (^read_lo != ^read_hi));
  a_fft_bank_parity    : assert property (@(posedge clk) disable iff (!rst_n)
                                          fft_write |-> fft_bank_q == ^fft_address_q);
  a_ct_address         : assert property (@(posedge clk) disable iff (!rst_n)
                                          (xin_valid && SPC == 2) |-> ct_address == {xin_count[6:3], part ^ xin_count[8:7],
                                                                                     1'b0, xin_count[2:0]});
  a_ct_address_single  : assert property (@(posedge clk) disable iff (!rst_n)
                                          (xin_valid && SPC == 1) |-> ct_address == {xin_count[7:4], part ^ xin_count[9:8],
                                                                                     xin_count[3:0]});
  // Every FFT pass ends with all 512 output pairs (1,024 samples) written
  a_fft_drained        : assert property (@(posedge clk) disable iff (!rst_n)
                                          (ending && (run_fwd_row || run_fwd_col || run_inv_row || run_whiten
                                                      || (run_shift && arg_held[3])))
                                          |-> fft_count + COUNT_W'(fft_valid) == COUNT_W'(FFT_OUTPUTS));
  a_fft_only_in_pass   : assert property (@(posedge clk) disable iff (!rst_n)
                                          fft_valid |-> (run_fwd_row || run_fwd_col || run_inv_row
                                                         || run_whiten || run_shift));

endmodule
