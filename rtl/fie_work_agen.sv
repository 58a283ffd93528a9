// ============================================================================
// fie_work_agen.sv : work bank addresses for reads, writes and steering
// ============================================================================

module fie_work_agen (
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
  input  logic [4:0]  fft_index,
  input  logic [31:0] fft_lo,
  input  logic [31:0] fft_hi,
  input  logic        xin_valid,
  input  logic [63:0] xin_data,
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

  assign ct_slot = part ^ work_index[8:7];

  always_comb begin
    read_pair = 1'b1;
    read_lo   = '0;
    if (run_fwd_col) begin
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
  logic [9:0] fft_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_count <= '0;
    end else if (launch) begin
      fft_count <= '0;
    end else if (fft_valid) begin
      fft_count <= fft_count + 10'd1;
    end
  end

  assign fft_block = fft_count[8:5];

  // ---------------------------------------------------------------------------
  // FFT writes, one register before the macros
  // ---------------------------------------------------------------------------
  // The pair's low address has bit 5 clear in both layouts, and the bank
  // parity does not depend on the layout. The register runs on a clock gated
  // by fft_valid, so it holds the last pair without hold multiplexers.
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
  assign fft_address   = column_layout ? {fft_index[3:0], 1'b0, fft_index[4], fft_block}
                                       : {fft_block, 1'b0, fft_index};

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
    fft_hi_q      <= fft_hi;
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

  assign ct_count_next   = launch ? 11'd0 : xin_count + 11'(xin_valid);
  assign xin_slot        = part ^ ct_count_next[8:7];
  assign ct_address_next = {ct_count_next[6:3], xin_slot, 1'b0, ct_count_next[2:0]};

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
  // word bit 4 or 2.
  logic        bank;
  logic [8:0]  word;
  logic [8:0]  other_word;
  logic [31:0] write_lo_data;
  logic [31:0] write_hi_data;

  always_comb begin
    if (ct_select) begin
      bank          = ct_bank;
      word          = ct_address[9:1];
      other_word    = ct_address[9:1] | 9'h004;
      write_lo_data = xin_data[31:0];
      write_hi_data = xin_data[63:32];
    end else begin
      bank          = fft_bank_q;
      word          = fft_address_q[9:1];
      other_word    = fft_address_q[9:1] | 9'h010;
      write_lo_data = fft_lo_q;
      write_hi_data = fft_hi_q;
    end
  end

  always_comb begin
    bank_write         = (ct_select ? xin_valid : fft_write) ? 2'b11 : 2'b00;
    bank_write_addr[0] = bank ? other_word : word;
    bank_write_addr[1] = bank ? word : other_word;
    bank_wdata[0]      = bank ? write_hi_data : write_lo_data;
    bank_wdata[1]      = bank ? write_lo_data : write_hi_data;
  end

  // Reference: the pair (k, k + 32) of column c is one word
  assign ref_write      = fft_ref_write;
  assign ref_write_addr = {fft_address_q[9:6], fft_address_q[4:0]};
  assign ref_wdata      = {fft_hi_q, fft_lo_q};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_read_banks_differ  : assert property (@(posedge clk) disable iff (!rst_n)
                                          (work_read && read_pair) |-> (^read_lo != ^read_hi));
  a_fft_bank_parity    : assert property (@(posedge clk) disable iff (!rst_n)
                                          fft_write |-> fft_bank_q == ^fft_address_q);
  a_ct_address         : assert property (@(posedge clk) disable iff (!rst_n)
                                          xin_valid |-> ct_address == {xin_count[6:3], part ^ xin_count[8:7],
                                                                       1'b0, xin_count[2:0]});
  // Every FFT pass ends with all 512 output pairs written
  a_fft_drained        : assert property (@(posedge clk) disable iff (!rst_n)
                                          (ending && (run_fwd_row || run_fwd_col || run_inv_row || run_whiten
                                                      || (run_shift && arg_held[3]))) |-> fft_count + 10'(fft_valid) == 10'd512);
  a_fft_only_in_pass   : assert property (@(posedge clk) disable iff (!rst_n)
                                          fft_valid |-> (run_fwd_row || run_fwd_col || run_inv_row
                                                         || run_whiten || run_shift));

endmodule
