// ============================================================================
// fie_sram_2p_512x32.sv : two-port 512 x 32 SRAM, read and write port
// ============================================================================

module fie_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] dout;
  logic [31:0] unused_dout;

  // Port A reads, port B writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read register: DOUT goes straight into it, no logic in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // A read and a write of one word in the same cycle is never scheduled
  a_no_collision : assert property (@(posedge clk) disable iff (!rst_n)
                                    !(read && write && read_addr == write_addr));

endmodule
