// ============================================================================
// fie_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ============================================================================

module fie_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= (stage_q << 1) | STAGES'(1);
    end
  end

  // The pin bypasses the flops in test mode, so the tester controls every reset
  assign rst_n_out = test_mode ? rst_n : stage_q[STAGES-1];

endmodule
