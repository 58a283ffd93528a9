// ============================================================================
// fie_fit.sv : parabolic sub-pixel fit of the correlation peak
// ============================================================================

module fie_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] v0,
  input  logic signed [15:0] vm,
  input  logic signed [15:0] vp,
  input  logic [5:0]         pos,
  output logic               busy,
  output logic               done,
  output logic signed [4:0]  frac,
  output logic [9:0]         drift
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // frac = floor(n / 2d) is found as q - 8 with q = floor((n + 16d) / 2d):
  // the biased numerator lies in d .. 33d, so q is 0 .. 16 (five bits, all >= 0).
  localparam logic [3:0] STEP_IDLE     = 4'd0;
  localparam logic [3:0] STEP_CURV     = 4'd1;
  localparam logic [3:0] STEP_NUM      = 4'd2;
  localparam logic [3:0] STEP_DIV_LAST = 4'd7;
  localparam logic [3:0] STEP_OUT      = 4'd8;

  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (start) begin
      step <= STEP_CURV;
    end else if (step == STEP_OUT) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 4'd1;
    end
  end

  assign busy = (step != STEP_IDLE);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  logic signed [15:0] v0_q;
  logic signed [15:0] vm_q;
  logic signed [15:0] vp_q;
  logic [5:0]         pos_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v0_q  <= '0;
      vm_q  <= '0;
      vp_q  <= '0;
      pos_q <= '0;
    end else if (start) begin
      v0_q  <= v0;
      vm_q  <= vm;
      vp_q  <= vp;
      pos_q <= pos;
    end
  end

  // ---------------------------------------------------------------------------
  // Curvature and slope
  // ---------------------------------------------------------------------------
  // d = 2 v0 - vm - vp is 0 .. 131070 because v0 is the maximum.
  logic signed [18:0] curv;
  logic signed [16:0] slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curv  <= '0;
      slope <= '0;
    end else if (step == STEP_CURV) begin
      curv  <= (19'(v0_q) <<< 1) - 19'(vm_q) - 19'(vp_q);
      slope <= 17'(vp_q) - 17'(vm_q);
    end
  end

  curvature_not_negative : assert property (
    @(posedge clk) disable iff (!rst_n) (step == STEP_NUM) |-> !curv[18]
  );

  // ---------------------------------------------------------------------------
  // Restoring division
  // ---------------------------------------------------------------------------
  logic [23:0]        rem;
  logic [23:0]        divisor;
  logic [4:0]         quot;
  logic signed [23:0] biased_num;

  assign biased_num = ((24'(slope) + 24'(curv)) <<< 4) + 24'(curv);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem     <= '0;
      divisor <= '0;
      quot    <= '0;
    end else if (step == STEP_NUM) begin
      rem     <= biased_num;
      divisor <= 24'(curv[17:0]) << 5;
      quot    <= '0;
    end else if (step > STEP_NUM && step <= STEP_DIV_LAST) begin
      if (rem >= divisor) begin
        rem  <= rem - divisor;
        quot <= {quot[3:0], 1'b1};
      end else begin
        quot <= {quot[3:0], 1'b0};
      end
      divisor <= divisor >> 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic signed [4:0] frac_d;

  assign frac_d = (curv == '0) ? 5'sd0 : 5'(quot - 5'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done  <= 1'b0;
      frac  <= '0;
      drift <= '0;
    end else begin
      done <= (step == STEP_OUT);
      if (step == STEP_OUT) begin
        frac  <= frac_d;
        drift <= {pos_q, 4'd0} + 10'(frac_d);
      end
    end
  end

endmodule
