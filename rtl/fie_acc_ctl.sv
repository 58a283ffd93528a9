// ============================================================================
// fie_acc_ctl.sv : accumulator read-modify-write and readout
// ============================================================================

module fie_acc_ctl
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run_shift,
  input  logic        run_read_acc,
  input  logic [19:0] arg_held,
  input  logic [11:0] count,
  input  logic        lead_valid,
  input  logic        lead_phase,
  input  logic [3:0]  lead_row,
  input  logic [6:0]  lead_column,
  input  logic        beat_valid,
  input  logic        beat_phase,
  input  logic [6:0]  beat_column,
  input  logic        xin_valid,
  input  logic [31:0] xin_value,
  input  logic [10:0] xin_count,
  input  logic [63:0] rdata,
  output logic        read,
  output logic        write,
  output logic [8:0]  addr,
  output logic [63:0] wdata,
  output logic [1:0]  write_half,
  output logic        out_valid,
  output logic [31:0] out_value
);

  logic dest_on;

  assign dest_on = run_shift && arg_held[3];

  // ---------------------------------------------------------------------------
  // Reads: the shift destination two cycles before its beats, or a readout
  // ---------------------------------------------------------------------------
  // At SPC = 1 the destination beat is the beat's second cycle (phase 1)
  logic       dest_read;
  logic       readout_read;
  logic [9:0] readout_addr;
  logic [8:0] read_addr;

  assign dest_read    = dest_on && lead_valid && (SPC == 2 || lead_phase) && lead_column[0];
  assign readout_read = run_read_acc && count < 12'd16;
  assign readout_addr = arg_held[9:0] + {6'd0, count[3:0]};
  assign read_addr    = run_read_acc ? readout_addr[9:1] : {lead_row, lead_column[5:1]};

  logic [1:0] readout_pipe;
  logic [1:0] half_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pipe <= '0;
      half_pipe    <= '0;
    end else begin
      readout_pipe <= {readout_pipe[0], readout_read};
      half_pipe    <= {half_pipe[0], readout_addr[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Values out: acc(t, c) in the beat of column u = c + 1
  // ---------------------------------------------------------------------------
  logic [31:0] odd_hold;
  logic        dest_beat;
  logic        odd_clk;

  assign dest_beat = dest_on && beat_valid && (SPC == 2 || beat_phase) && beat_column != 7'd0;

  fie_clkgate u_odd_gate (
    .clk       (clk),
    .enable    (dest_beat && beat_column[0]),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_hold <= rdata[63:32];
  end

  always_comb begin
    out_valid = 1'b0;
    out_value = rdata[31:0];
    if (readout_pipe[1]) begin
      out_valid = 1'b1;
      out_value = half_pipe[1] ? rdata[63:32] : rdata[31:0];
    end else if (dest_beat) begin
      out_valid = 1'b1;
      out_value = beat_column[0] ? rdata[31:0] : odd_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes of the returned values
  // ---------------------------------------------------------------------------
  // SPC = 2 writes a word when its odd value is in. At SPC = 1 the values
  // come at most one in two cycles and each is written alone, into its half
  // of the word by the bit mask.
  logic        pending;
  logic [8:0]  pending_addr;
  logic        load;
  logic        dest_xin;

  assign dest_xin = dest_on && xin_valid;
  assign read     = dest_read || readout_read;
  assign write    = pending && !read;
  assign addr     = read ? read_addr : pending_addr;

  if (SPC == 2) begin : g_write_pair
    logic [31:0] even_hold;
    logic        even_clk;
    logic        load_clk;

    assign load       = dest_xin && xin_count[0];
    assign write_half = 2'b11;

    fie_clkgate u_even_gate (
      .clk       (clk),
      .enable    (dest_xin && !xin_count[0]),
      .test_mode (test_mode),
      .gated_clk (even_clk)
    );

    fie_clkgate u_load_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (load_clk)
    );

    always_ff @(posedge even_clk) begin
      even_hold <= xin_value;
    end

    always_ff @(posedge load_clk) begin
      wdata        <= {xin_value, even_hold};
      pending_addr <= xin_count[9:1];
    end
  end else begin : g_write_single
    logic [31:0] value_hold;
    logic        odd_value;
    logic        load_clk;

    assign load       = dest_xin;
    assign wdata      = {value_hold, value_hold};
    assign write_half = {odd_value, !odd_value};

    fie_clkgate u_load_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      value_hold   <= xin_value;
      odd_value    <= xin_count[0];
      pending_addr <= xin_count[9:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= load || (pending && !write);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_no_write_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(load && pending && !write));

endmodule
