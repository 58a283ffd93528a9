// ============================================================================
// fie_cordic_stage.sv : vectoring stage of the whitening CORDIC
// ============================================================================

module fie_cordic_stage #(
  parameter int FIRST = 0,
  parameter int COUNT = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_kill,
  input  logic               in_flip,
  input  logic [17:0]        in_x,
  input  logic signed [19:0] in_y,
  output logic               out_valid,
  output logic               out_kill,
  output logic               out_flip,
  output logic [17:0]        out_x,
  output logic signed [19:0] out_y,
  output logic               out_last_positive
);

  // ---------------------------------------------------------------------------
  // Word widths
  // ---------------------------------------------------------------------------
  // Signed width of y before iteration i, the range over every start vector
  // (x 0 .. 65536, y -65536 .. 65536) run exhaustively; x stays in 0 .. 152625.
  function automatic int y_width(input int i);
    case (i)
      0, 1:    return 18;
      2:       return 17;
      3:       return 16;
      4, 5:    return 15;
      6:       return 14;
      7:       return 13;
      8:       return 12;
      9:       return 11;
      10:      return 10;
      11:      return 9;
      12:      return 8;
      13:      return 7;
      default: return 6;
    endcase
  endfunction

  localparam int Y_OUT_W = y_width(FIRST + COUNT);

  // value of the given signed width, sign-extended to 20 bits
  function automatic logic signed [19:0] wrap(input logic signed [19:0] value, input int width);
    logic signed [19:0] result;
    for (int b = 0; b < 20; b++) begin
      result[b] = value[(b < width) ? b : width - 1];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------
  // The vector (x, y) turns towards the positive x axis; the decisions
  // (y >= 0) steer the rotation of (u, v) in the whitening lane.
  logic signed [19:0] x        [COUNT+1];
  logic signed [19:0] y        [COUNT+1];
  logic               positive [COUNT];

  always_comb begin
    x[0] = 20'(in_x);
    y[0] = in_y;
    for (int k = 0; k < COUNT; k++) begin
      logic signed [19:0] x_next;
      logic signed [19:0] y_next;

      positive[k] = !y[k][19];
      if (positive[k]) begin
        x_next = x[k] + (y[k] >>> (FIRST + k));
        y_next = y[k] - (x[k] >>> (FIRST + k));
      end else begin
        x_next = x[k] - (y[k] >>> (FIRST + k));
        y_next = y[k] + (x[k] >>> (FIRST + k));
      end

      x[k+1] = 20'(x_next[17:0]);
      y[k+1] = wrap(y_next, y_width(FIRST + k + 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  logic signed [Y_OUT_W-1:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid         <= 1'b0;
      out_kill          <= 1'b0;
      out_flip          <= 1'b0;
      out_x             <= '0;
      y_q               <= '0;
      out_last_positive <= 1'b0;
    end else begin
      out_valid         <= in_valid;
      out_kill          <= in_kill;
      out_flip          <= in_flip;
      out_x             <= x[COUNT][17:0];
      y_q               <= y[COUNT][Y_OUT_W-1:0];
      out_last_positive <= positive[COUNT-1];
    end
  end

  assign out_y = 20'(y_q);

endmodule
