// ============================================================================
// fie_peak.sv : running maximum of the correlation surface
// ============================================================================

module fie_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       in_valid,
  input  logic [3:0][15:0] re_lo,
  input  logic [3:0][15:0] re_hi,
  input  logic [3:0][9:0]  addr,
  output logic             peak_found,
  output logic [5:0]       peak_y,
  output logic [5:0]       peak_x,
  output logic [15:0]      peak_v
);

  // ---------------------------------------------------------------------------
  // Candidate keys
  // ---------------------------------------------------------------------------
  // key = {valid, value in offset binary, inverted index}: the largest key is
  // the largest value, and among equal values the lowest index y * 64 + x.
  localparam int KEY_W = 29;

  function automatic logic [KEY_W-1:0] make_key(input logic valid, input logic [15:0] value,
                                                 input logic [5:0] y, input logic [5:0] x);
    return valid ? {1'b1, ~value[15], value[14:0], ~y, ~x} : '0;
  endfunction

  function automatic logic [KEY_W-1:0] max_key(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return (a >= b) ? a : b;
  endfunction

  logic [7:0][KEY_W-1:0] cand_d;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cand_d[2*p]   = make_key(in_valid[p], re_lo[p], {2'(p), addr[p][9:6]}, addr[p][5:0]);
      cand_d[2*p+1] = make_key(in_valid[p], re_hi[p], {2'(p), addr[p][9:6]},
                               {~addr[p][5], addr[p][4:0]});
    end
  end

  logic [7:0][KEY_W-1:0] cand;
  logic                  cand_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand       <= '0;
      cand_clear <= 1'b0;
    end else begin
      cand       <= cand_d;
      cand_clear <= clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison tree, 8 to 2
  // ---------------------------------------------------------------------------
  logic [3:0][KEY_W-1:0] level1;
  logic [1:0][KEY_W-1:0] level2_d;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level1[k] = max_key(cand[2*k], cand[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      level2_d[k] = max_key(level1[2*k], level1[2*k+1]);
    end
  end

  logic [1:0][KEY_W-1:0] level2;
  logic                  level2_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2       <= '0;
      level2_clear <= 1'b0;
    end else begin
      level2       <= level2_d;
      level2_clear <= cand_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Running maximum
  // ---------------------------------------------------------------------------
  logic [KEY_W-1:0] beat_best;
  logic [KEY_W-1:0] best;

  assign beat_best = max_key(level2[0], level2[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else if (level2_clear) begin
      best <= beat_best;
    end else begin
      best <= max_key(best, beat_best);
    end
  end

  assign peak_found = best[28];
  assign peak_v     = {~best[27], best[26:12]};
  assign peak_y     = ~best[11:6];
  assign peak_x     = ~best[5:0];

endmodule
