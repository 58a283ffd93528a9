// ============================================================================
// fie_out_fifo.sv : result stream FIFO with free-entry count
// ============================================================================

module fie_out_fifo #(
  parameter int WIDTH  = 33,
  parameter int ADDR_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,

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
  // Storage
  // ---------------------------------------------------------------------------
  // The words have no reset: only written words are read, and the result
  // port loads its data only with a valid word. A reset here would carry the
  // core reset's recovery check to every word in the result pocket. They have
  // write enables and no clock gates: a word's flops lie in the bit slices of
  // the read multiplexer, far apart, and a gated clock for each word took
  // more tree buffers than it has flops.
  logic [WIDTH-1:0] mem [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : gen_word
    logic [WIDTH-1:0] word_q;

    always_ff @(posedge clk) begin
      if (wr_en && wr_ptr_q == ADDR_W'(k)) begin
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
