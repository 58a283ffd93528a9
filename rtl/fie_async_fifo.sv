// ============================================================================
// fie_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module fie_async_fifo #(
  parameter int WIDTH  = 18,
  parameter int ADDR_W = 4
) (
  input  logic              test_mode,

  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic [ADDR_W:0]   wr_used,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_ready,
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  function automatic logic [ADDR_W:0] gray_to_bin(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] bin;
    bin[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // ---------------------------------------------------------------------------
  // Storage, one gated clock per word
  // ---------------------------------------------------------------------------
  // The word clocks also run during reset, so a two-state simulation that
  // starts in reset, without a reset edge, still clears the words.
  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W:0]  wr_bin_q;
  logic [ADDR_W:0]  rd_gray_q;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    fie_clkgate u_gate (
      .clk       (wr_clk),
      .enable    ((wr_en && wr_bin_q[ADDR_W-1:0] == ADDR_W'(k)) || !wr_rst_n),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= wr_data;
      end
    end

    assign mem[k] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [ADDR_W:0] wr_gray_q;
  logic [ADDR_W:0] wr_bin_next;

  assign wr_bin_next = wr_bin_q + (ADDR_W+1)'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_en) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  logic [ADDR_W:0] rd_gray_at_wr;

  fie_sync2 #(.WIDTH(ADDR_W + 1)) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  assign wr_used = wr_bin_q - gray_to_bin(rd_gray_at_wr);

  // ---------------------------------------------------------------------------
  // Read pointer and output register
  // ---------------------------------------------------------------------------
  logic [ADDR_W:0] rd_bin_q;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] wr_gray_at_rd;
  logic            empty;
  logic            load;

  fie_sync2 #(.WIDTH(ADDR_W + 1)) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_at_rd)
  );

  assign empty       = rd_gray_q == wr_gray_at_rd;
  assign load        = !empty && (!rd_valid || rd_ready);
  assign rd_bin_next = rd_bin_q + (ADDR_W+1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (load) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else if (load) begin
      rd_valid <= 1'b1;
      rd_data  <= mem[rd_bin_q[ADDR_W-1:0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) wr_en |-> wr_used < (ADDR_W+1)'(DEPTH))
    else $error("write into a full FIFO");

endmodule
