// ============================================================================
// fie_shift_lane.sv : bilinear shift and weighted accumulate lane
// ============================================================================

module fie_shift_lane #(
  // destinations served on alternate source beats
  parameter int DESTINATIONS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        src_valid,
  input  logic [15:0] src_pix0,
  input  logic [15:0] src_pix1,
  input  logic        acc_valid,
  input  logic [31:0] acc_in,
  input  logic [3:0]  fy,
  input  logic [3:0]  fx,
  input  logic [15:0] wt,
  input  logic [4:0]  shift,
  input  logic        ref_valid,
  output logic        out_valid,
  output logic [31:0] out_acc,
  output logic [15:0] out_slice,
  output logic        out_sat
);

  // ---------------------------------------------------------------------------
  // Input register and previous beat
  // ---------------------------------------------------------------------------
  // The settings are registered once; they must hold from the first beat of a
  // pass until its last output.
  logic [3:0]  fy_q;
  logic [3:0]  fx_q;
  logic [15:0] wt_q;
  logic [4:0]  shift_q;
  logic        ref_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fy_q        <= '0;
      fx_q        <= '0;
      wt_q        <= '0;
      shift_q     <= '0;
      ref_valid_q <= 1'b0;
    end else begin
      fy_q        <= fy;
      fx_q        <= fx;
      wt_q        <= wt;
      shift_q     <= shift;
      ref_valid_q <= ref_valid;
    end
  end

  logic        in_valid_q;
  logic [31:0] in_acc_q;
  logic [15:0] cur0;
  logic [15:0] cur1;
  logic [15:0] prev0;
  logic [15:0] prev1;

  if (DESTINATIONS == 1) begin : g_one_destination
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid_q <= 1'b0;
        in_acc_q   <= '0;
        cur0       <= '0;
        cur1       <= '0;
        prev0      <= '0;
        prev1      <= '0;
      end else begin
        in_valid_q <= acc_valid;
        in_acc_q   <= acc_in;
        if (src_valid) begin
          cur0  <= src_pix0;
          cur1  <= src_pix1;
          prev0 <= cur0;
          prev1 <= cur1;
        end
      end
    end
  end else begin : g_two_destinations
    // Source beats alternate between the destinations, so a destination's
    // previous column is two beats back; mid holds the other destination's.
    logic [15:0] mid0;
    logic [15:0] mid1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid_q <= 1'b0;
        in_acc_q   <= '0;
        cur0       <= '0;
        cur1       <= '0;
        mid0       <= '0;
        mid1       <= '0;
        prev0      <= '0;
        prev1      <= '0;
      end else begin
        in_valid_q <= acc_valid;
        in_acc_q   <= acc_in;
        if (src_valid) begin
          cur0  <= src_pix0;
          cur1  <= src_pix1;
          mid0  <= cur0;
          mid1  <= cur1;
          prev0 <= mid0;
          prev1 <= mid1;
        end
      end
    end
  end

  acc_with_source : assert property (
    @(posedge clk) disable iff (!rst_n) acc_valid |-> src_valid
  );

  // ---------------------------------------------------------------------------
  // Horizontal interpolation
  // ---------------------------------------------------------------------------
  // (16 - fx) p + fx q is formed as 16 p + fx (q - p).
  logic signed [4:0]  fx_s;
  logic signed [16:0] step0;
  logic signed [16:0] step1;
  logic signed [21:0] horiz0_d;
  logic signed [21:0] horiz1_d;

  assign fx_s     = {1'b0, fx_q};
  assign step0    = $signed({1'b0, cur0}) - $signed({1'b0, prev0});
  assign step1    = $signed({1'b0, cur1}) - $signed({1'b0, prev1});
  assign horiz0_d = $signed({2'b0, prev0, 4'b0}) + fx_s * step0;
  assign horiz1_d = $signed({2'b0, prev1, 4'b0}) + fx_s * step1;

  logic        horiz_valid;
  logic [31:0] horiz_acc;
  logic [19:0] horiz0;
  logic [19:0] horiz1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horiz_valid <= 1'b0;
      horiz_acc   <= '0;
      horiz0      <= '0;
      horiz1      <= '0;
    end else begin
      horiz_valid <= in_valid_q;
      horiz_acc   <= in_acc_q;
      horiz0      <= horiz0_d[19:0];
      horiz1      <= horiz1_d[19:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical interpolation and rounding
  // ---------------------------------------------------------------------------
  logic signed [4:0]  fy_s;
  logic signed [20:0] step_v;
  logic signed [25:0] vert_d;

  assign fy_s   = {1'b0, fy_q};
  assign step_v = $signed({1'b0, horiz1}) - $signed({1'b0, horiz0});
  assign vert_d = $signed({2'b0, horiz0, 4'b0}) + fy_s * step_v + 26'sd128;

  logic        bil_valid;
  logic [31:0] bil_acc;
  logic [15:0] bil;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bil_valid <= 1'b0;
      bil_acc   <= '0;
      bil       <= '0;
    end else begin
      bil_valid <= horiz_valid;
      bil_acc   <= horiz_acc;
      bil       <= vert_d[23:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight multiply, first stage
  // ---------------------------------------------------------------------------
  logic        part_valid;
  logic [31:0] part_acc;
  logic [23:0] part_hi;
  logic [23:0] part_lo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_acc   <= '0;
      part_hi    <= '0;
      part_lo    <= '0;
    end else begin
      part_valid <= bil_valid;
      part_acc   <= bil_acc;
      part_hi    <= wt_q * bil[15:8];
      part_lo    <= wt_q * bil[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Product sum and saturating accumulate
  // ---------------------------------------------------------------------------
  // The second multiply stage adds the partial products and the old value in
  // one three-input sum.
  logic [32:0] sum;

  assign sum = (33'(part_hi) << 8) + 33'(part_lo) + (ref_valid_q ? 33'(part_acc) : 33'd0);

  logic        new_valid;
  logic        new_sat;
  logic [31:0] new_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_sat   <= 1'b0;
      new_acc   <= '0;
    end else begin
      new_valid <= part_valid;
      new_sat   <= sum[32];
      new_acc   <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Reference slice
  // ---------------------------------------------------------------------------
  logic [31:0] sliced;
  logic        slice_over;

  assign sliced     = new_acc >> shift_q;
  assign slice_over = (sliced[31:16] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_acc   <= '0;
      out_slice <= '0;
      out_sat   <= 1'b0;
    end else begin
      out_valid <= new_valid;
      out_acc   <= new_acc;
      out_slice <= slice_over ? 16'hFFFF : sliced[15:0];
      out_sat   <= new_valid && (new_sat || slice_over);
    end
  end

endmodule
