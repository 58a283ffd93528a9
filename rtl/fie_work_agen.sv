// ============================================================================
// fie_work_agen.sv : work bank addresses for reads, writes and steering
// ============================================================================

module fie_work_agen (
  input  logic        clk,
  input  logic        rst_n,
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

  logic        column_layout;
  logic        to_work;
  logic        write_pair;
  logic [9:0]  write_lo;
  logic [9:0]  write_hi;
  logic [31:0] write_lo_data;
  logic [31:0] write_hi_data;
  logic [1:0]  xin_slot;

  assign column_layout = run_fwd_col || run_whiten;
  assign to_work       = run_fwd_row || (run_fwd_col && !arg_held[0]) || run_inv_row || run_whiten || run_shift;
  assign xin_slot      = part ^ xin_count[8:7];

  always_comb begin
    if (run_ct) begin
      write_pair    = xin_valid;
      write_lo      = {xin_count[6:3], xin_slot, 1'b0, xin_count[2:0]};
      write_hi      = write_lo | 10'h008;
      write_lo_data = xin_data[31:0];
      write_hi_data = xin_data[63:32];
    end else begin
      write_pair    = fft_valid && to_work;
      write_lo      = column_layout ? {fft_index[3:0], 1'b0, fft_index[4], fft_block}
                                    : {fft_block, 1'b0, fft_index};
      write_hi      = write_lo | 10'h020;
      write_lo_data = fft_lo;
      write_hi_data = fft_hi;
    end
  end

  logic write_bank;

  assign write_bank = ^write_lo;

  always_comb begin
    bank_write         = write_pair ? 2'b11 : 2'b00;
    bank_write_addr[0] = write_bank ? write_hi[9:1] : write_lo[9:1];
    bank_write_addr[1] = write_bank ? write_lo[9:1] : write_hi[9:1];
    bank_wdata[0]      = write_bank ? write_hi_data : write_lo_data;
    bank_wdata[1]      = write_bank ? write_lo_data : write_hi_data;
  end

  // Reference: the pair (k, k + 32) of column c is one word
  assign ref_write      = fft_valid && run_fwd_col && arg_held[0];
  assign ref_write_addr = {fft_index[3:0], fft_index[4], fft_block};
  assign ref_wdata      = {fft_hi, fft_lo};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_read_banks_differ  : assert property (@(posedge clk) disable iff (!rst_n)
                                          (work_read && read_pair) |-> (^read_lo != ^read_hi));
  a_write_banks_differ : assert property (@(posedge clk) disable iff (!rst_n)
                                          write_pair |-> (^write_lo != ^write_hi));
  // Every FFT pass ends with all 512 output pairs written
  a_fft_drained        : assert property (@(posedge clk) disable iff (!rst_n)
                                          (ending && (run_fwd_row || run_fwd_col || run_inv_row || run_whiten
                                                      || (run_shift && arg_held[3]))) |-> fft_count + 10'(fft_valid) == 10'd512);
  a_fft_only_in_pass   : assert property (@(posedge clk) disable iff (!rst_n)
                                          fft_valid |-> (run_fwd_row || run_fwd_col || run_inv_row
                                                         || run_whiten || run_shift));

endmodule
