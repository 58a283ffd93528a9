// ============================================================================
// fie_out_fifo.sv : result stream FIFO with free-entry count
// ============================================================================

module fie_out_fifo #(
  parameter int WIDTH  = 33,
  parameter int ADDR_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              wr_en,
  input  logic [WIDTH-1:0]  wr_data,
  output logic [ADDR_W:0]   out_room,

  input  logic              rd_en,
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [ADDR_W-1:0] wr_ptr_q;
  logic [ADDR_W-1:0] rd_ptr_q;

  // ---------------------------------------------------------------------------
  // Storage, one gated clock per word
  // ---------------------------------------------------------------------------
  // The word clocks also run during reset, so a two-state simulation that
  // starts in reset, without a reset edge, still clears the words.
  logic [WIDTH-1:0] mem [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    fie_clkgate u_gate (
      .clk       (clk),
      .enable    ((wr_en && wr_ptr_q == ADDR_W'(k)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= wr_data;
      end
    end

    assign mem[k] = word_q;
  end

  assign rd_data  = mem[rd_ptr_q];
  assign rd_valid = out_room != (ADDR_W+1)'(DEPTH);

  // ---------------------------------------------------------------------------
  // Pointers and free entries
  // ---------------------------------------------------------------------------
  // rd_en comes late from the result port's ready, so it only selects
  // between values prepared from registers.
  logic [ADDR_W:0] room_hold;
  logic [ADDR_W:0] room_pop;

  assign room_hold = out_room - (ADDR_W+1)'(wr_en);
  assign room_pop  = room_hold + (ADDR_W+1)'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      out_room <= (ADDR_W+1)'(DEPTH);
    end else begin
      if (wr_en) begin
        wr_ptr_q <= wr_ptr_q + ADDR_W'(1);
      end
      if (rd_en) begin
        rd_ptr_q <= rd_ptr_q + ADDR_W'(1);
      end
      out_room <= rd_en ? room_pop : room_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) wr_en |-> out_room != '0)
    else $error("write into a full result FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> rd_valid)
    else $error("read from an empty result FIFO");

endmodule
