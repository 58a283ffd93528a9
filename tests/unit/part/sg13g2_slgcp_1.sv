// ============================================================================
// sg13g2_slgcp_1.sv : bench-only model of the kit clock gate cell
// ============================================================================

// The kit's model drives its latch from specify-delayed nets, which Verilator
// leaves undriven; this model has the same ports and function.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
