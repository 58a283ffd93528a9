// ============================================================================
// fie_cordic_stage.sv : pipeline stage of the fused vectoring CORDIC
// ============================================================================

module fie_cordic_stage #(
  parameter int FIRST = 0,
  parameter int COUNT = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_kill,
  input  logic               in_flip,
  input  logic signed [19:0] in_x,
  input  logic signed [19:0] in_y,
  input  logic signed [16:0] in_u,
  input  logic signed [16:0] in_v,
  output logic               out_valid,
  output logic               out_kill,
  output logic               out_flip,
  output logic signed [19:0] out_x,
  output logic signed [19:0] out_y,
  output logic signed [16:0] out_u,
  output logic signed [16:0] out_v
);

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------
  // The vector (x, y) turns towards the positive x axis while (u, v) turns the
  // opposite way, so that (u, v) ends at the angle of the input vector.
  logic signed [19:0] x [COUNT+1];
  logic signed [19:0] y [COUNT+1];
  logic signed [16:0] u [COUNT+1];
  logic signed [16:0] v [COUNT+1];

  always_comb begin
    x[0] = in_x;
    y[0] = in_y;
    u[0] = in_u;
    v[0] = in_v;
    for (int k = 0; k < COUNT; k++) begin
      if (!y[k][19]) begin
        x[k+1] = x[k] + (y[k] >>> (FIRST + k));
        y[k+1] = y[k] - (x[k] >>> (FIRST + k));
        u[k+1] = u[k] - (v[k] >>> (FIRST + k));
        v[k+1] = v[k] + (u[k] >>> (FIRST + k));
      end else begin
        x[k+1] = x[k] - (y[k] >>> (FIRST + k));
        y[k+1] = y[k] + (x[k] >>> (FIRST + k));
        u[k+1] = u[k] + (v[k] >>> (FIRST + k));
        v[k+1] = v[k] - (u[k] >>> (FIRST + k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kill  <= 1'b0;
      out_flip  <= 1'b0;
      out_x     <= '0;
      out_y     <= '0;
      out_u     <= '0;
      out_v     <= '0;
    end else begin
      out_valid <= in_valid;
      out_kill  <= in_kill;
      out_flip  <= in_flip;
      out_x     <= x[COUNT];
      out_y     <= y[COUNT];
      out_u     <= u[COUNT];
      out_v     <= v[COUNT];
    end
  end

endmodule
