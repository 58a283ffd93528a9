// ============================================================================
// fie_part.sv : partition stand-in that sums the pixels it receives
// ============================================================================

// Exposes, for the half in ctl_arg[0], the weighted sum (pixel times local
// address plus one), the plain sum and the pixel count on xout_data. At
// SPC = 1 the bus is 32 bits wide, and ctl_arg[1] selects the upper word.
module fie_part
  import fie_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SCAN_PART-1:0] scan_in,
  output logic [SCAN_PART-1:0] scan_out,
  input  logic [3:0]           ctl_op,
  input  logic                 ctl_start,
  input  logic [ARG_W-1:0]     ctl_arg,
  output logic                 sts_busy,
  input  logic [WIN_COEF_W-1:0] win_coef,
  input  logic [15:0]          pix_data,
  input  logic                 pix_valid,
  input  logic                 pix_first,
  input  logic                 pix_half,
  input  logic [XBUS_W-1:0]    xin_data,
  input  logic                 xin_valid,
  output logic [XBUS_W-1:0]    xout_data,
  output logic [1:0]           xout_valid
);

  logic [31:0] weighted_sum [2];
  logic [15:0] plain_sum    [2];
  logic [10:0] count        [2];
  logic [9:0]  next_addr;
  logic [63:0] summary;

  assign scan_out   = '0;
  assign sts_busy   = 1'b0;
  assign xout_valid = '0;
  assign summary    = {5'd0, count[ctl_arg[0]], plain_sum[ctl_arg[0]], weighted_sum[ctl_arg[0]]};
  assign xout_data  = ctl_arg[1] ? XBUS_W'(summary[63:32]) : XBUS_W'(summary);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_sum[0] <= '0;
      weighted_sum[1] <= '0;
      plain_sum[0]    <= '0;
      plain_sum[1]    <= '0;
      count[0]        <= '0;
      count[1]        <= '0;
      next_addr       <= '0;
    end else if (pix_valid) begin
      logic [9:0] addr;
      addr = pix_first ? 10'd0 : next_addr;
      weighted_sum[pix_half] <= (pix_first ? 32'd0 : weighted_sum[pix_half]) + pix_data * (32'(addr) + 32'd1);
      plain_sum[pix_half]    <= (pix_first ? 16'd0 : plain_sum[pix_half]) + pix_data;
      count[pix_half]        <= (pix_first ? 11'd0 : count[pix_half]) + 11'd1;
      next_addr              <= addr + 10'd1;
    end
  end

endmodule
