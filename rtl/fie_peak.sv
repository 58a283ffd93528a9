// ============================================================================
// fie_peak.sv : running maximum of the correlation surface
// ============================================================================

module fie_peak
  import fie_pkg::*;
(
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
  // Keys
  // ---------------------------------------------------------------------------
  // key = {valid, value in offset binary, inverted index}: the largest key is
  // the largest value, and among equal values the lowest index y * 64 + x.
  // Within one beat the tie order is known from the position alone: partition
  // p holds rows 16p .. 16p + 15, and of a pair (x, x ^ 32) the lower column
  // wins (SPC = 2). So the tree compares {valid, value} only, and the index is
  // joined to the key after it.
  localparam int KEY_W   = 29;
  localparam int VALUE_W = 17;

  function automatic logic [VALUE_W-1:0] value_key(input logic valid, input logic [15:0] value);
    return valid ? {1'b1, ~value[15], value[14:0]} : '0;
  endfunction

  function automatic logic [KEY_W-1:0] max_key(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return (a >= b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [3:0]       beat_valid;
  logic [3:0][15:0] beat_lo;
  logic [3:0][15:0] beat_hi;
  logic [3:0][9:0]  beat_addr;
  logic             beat_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_lo    <= '0;
      beat_hi    <= '0;
      beat_addr  <= '0;
      beat_clear <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_lo    <= re_lo;
      beat_hi    <= re_hi;
      beat_addr  <= addr;
      beat_clear <= clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison tree, 4 x SPC to 2
  // ---------------------------------------------------------------------------
  logic [3:0][VALUE_W-1:0] pair_value;
  logic [3:0][9:0]         pair_index;

  if (SPC == 2) begin : g_pairs
    // level 1: the pair of each partition; the high sample wins a tie when
    // its column is the lower one (address bit 5 set)
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        logic [VALUE_W-1:0] key_lo;
        logic [VALUE_W-1:0] key_hi;
        logic               take_hi;

        key_lo        = value_key(beat_valid[p], beat_lo[p]);
        key_hi        = value_key(beat_valid[p], beat_hi[p]);
        take_hi       = (key_hi > key_lo) || ((key_hi == key_lo) && beat_addr[p][5]);
        pair_value[p] = take_hi ? key_hi : key_lo;
        pair_index[p] = {beat_addr[p][9:6], beat_addr[p][5] ^ take_hi, beat_addr[p][4:0]};
      end
    end
  end else begin : g_samples
    // one sample of each partition, re_lo at the address; re_hi is not used
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        pair_value[p] = value_key(beat_valid[p], beat_lo[p]);
        pair_index[p] = beat_addr[p];
      end
    end
  end

  // level 2: partitions 0 and 1, 2 and 3; the lower partition wins a tie
  logic [1:0][VALUE_W-1:0] half_value_d;
  logic [1:0][10:0]        half_index_d;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic take_upper;

      take_upper      = pair_value[2*h+1] > pair_value[2*h];
      half_value_d[h] = take_upper ? pair_value[2*h+1] : pair_value[2*h];
      half_index_d[h] = {take_upper, take_upper ? pair_index[2*h+1] : pair_index[2*h]};
    end
  end

  logic [1:0][VALUE_W-1:0] half_value;
  logic [1:0][10:0]        half_index;
  logic                    half_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_value <= '0;
      half_index <= '0;
      half_clear <= 1'b0;
    end else begin
      half_value <= half_value_d;
      half_index <= half_index_d;
      half_clear <= beat_clear;
    end
  end

  // level 3: partitions 0 and 1 win a tie
  logic                take_second;
  logic [VALUE_W-1:0]  beat_value;
  logic [11:0]         beat_index;
  logic [KEY_W-1:0]    beat_best;

  assign take_second = half_value[1] > half_value[0];
  assign beat_value  = take_second ? half_value[1] : half_value[0];
  assign beat_index  = take_second ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
  assign beat_best   = beat_value[VALUE_W-1] ? {beat_value, ~beat_index} : '0;

  // ---------------------------------------------------------------------------
  // Running maximum
  // ---------------------------------------------------------------------------
  logic [KEY_W-1:0] best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
    end else if (half_clear) begin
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
