// ============================================================================
// fie_reorder.sv : 32-entry delay line pairing slices c and c+32
// ============================================================================

module fie_reorder #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             shift,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  localparam int DEPTH = 32;

  logic                        gated_clk;
  logic [DEPTH-1:0][WIDTH-1:0] line;

  // The line only moves on a slice beat: one gate instead of 480 hold muxes
  fie_clkgate u_gate (
    .clk       (clk),
    .enable    (shift),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[DEPTH-2:0], din};
    end
  end

  assign dout = line[DEPTH-1];

endmodule
