// ============================================================================
// fie_config.sv : pending and active window, weight and reference reset
// ============================================================================

module fie_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] cfg_data,
  input  logic        win_we,
  input  logic [5:0]  win_addr,
  input  logic        win_begin,
  input  logic        win_commit,
  input  logic        weight_we,
  input  logic [15:0] weight_wt,
  input  logic        ref_reset_set,

  input  logic        frame_start,

  input  logic [5:0]  win_idx0,
  input  logic [5:0]  win_idx1,
  output logic [14:0] win_val0,
  output logic [14:0] win_val1,
  output logic [15:0] cfg_wt,
  output logic [4:0]  cfg_shift,
  output logic        cfg_ref_reset
);

  localparam logic [14:0] WIN_MAX   = 15'h7FFF;
  localparam logic [4:0]  SHIFT_MAX = 5'd16;

  logic [14:0] entry_value;
  logic [4:0]  shift_value;

  assign entry_value = cfg_data[15] ? WIN_MAX : cfg_data[14:0];
  assign shift_value = cfg_data[4:0] > SHIFT_MAX ? SHIFT_MAX : cfg_data[4:0];

  // ---------------------------------------------------------------------------
  // Valid flags of the pending copy
  // ---------------------------------------------------------------------------
  // A write in the cycle of frame_start belongs to a packet behind that frame,
  // so setting wins over the clear that the swap does.
  logic win_valid_q;
  logic weight_valid_q;
  logic swap_window;

  assign swap_window = frame_start && win_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q    <= 1'b0;
      weight_valid_q <= 1'b0;
      cfg_ref_reset  <= 1'b0;
    end else begin
      if (win_commit) begin
        win_valid_q <= 1'b1;
      end else if (win_begin || frame_start) begin
        win_valid_q <= 1'b0;
      end

      if (weight_we) begin
        weight_valid_q <= 1'b1;
      end else if (frame_start) begin
        weight_valid_q <= 1'b0;
      end

      if (ref_reset_set) begin
        cfg_ref_reset <= 1'b1;
      end else if (frame_start) begin
        cfg_ref_reset <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window tables: pending entries with write enables, active copy clock gated
  // ---------------------------------------------------------------------------
  // The active clock also runs during reset, so a two-state simulation that
  // starts in reset, without a reset edge, still loads the reset values. The
  // pending entries have no clock gate of their own: an entry's flops lie in
  // the bit slices of the read multiplexers, far apart, and a gated clock
  // for each took more tree buffers than it has flops.
  logic [14:0] active_win [64];
  logic        active_clk;

  fie_clkgate u_gate_active (
    .clk       (clk),
    .enable    (swap_window || !rst_n),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  for (genvar k = 0; k < 64; k++) begin : gen_entry
    logic [14:0] pending_q;
    logic [14:0] active_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= WIN_MAX;
      end else if (win_we && win_addr == 6'(k)) begin
        pending_q <= entry_value;
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= WIN_MAX;
      end else begin
        active_q <= pending_q;
      end
    end

    assign active_win[k] = active_q;
  end

  assign win_val0 = active_win[win_idx0];
  assign win_val1 = active_win[win_idx1];

  // ---------------------------------------------------------------------------
  // Weight and slice shift
  // ---------------------------------------------------------------------------
  logic [15:0] pending_wt_q;
  logic [4:0]  pending_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_wt_q    <= 16'd1;
      pending_shift_q <= 5'd0;
    end else if (weight_we) begin
      pending_wt_q    <= weight_wt;
      pending_shift_q <= shift_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wt    <= 16'd1;
      cfg_shift <= 5'd0;
    end else if (frame_start && weight_valid_q) begin
      cfg_wt    <= pending_wt_q;
      cfg_shift <= pending_shift_q;
    end
  end

endmodule
