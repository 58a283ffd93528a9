// ============================================================================
// fie_pix_packer.sv : pixel packer and two-word raw write buffer
// ============================================================================

module fie_pix_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_half,
  input  logic [15:0] pix_data,
  input  logic        write_taken,
  output logic        write_request,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data
);

  // ---------------------------------------------------------------------------
  // Assembly of four pixels
  // ---------------------------------------------------------------------------
  logic [9:0]  position;
  logic [9:0]  pixel_addr;
  logic [47:0] assembly;
  logic        word_done;

  logic        pixel_clk;

  assign pixel_addr = pix_first ? 10'd0 : position;
  assign word_done  = pix_valid && pixel_addr[1:0] == 2'd3;

  fie_clkgate u_pixel_gate (
    .clk       (clk),
    .enable    (pix_valid),
    .test_mode (test_mode),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      assembly <= '0;
    end else begin
      position <= pixel_addr + 10'd1;
      assembly <= {pix_data, assembly[47:16]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer, two words
  // ---------------------------------------------------------------------------
  logic [1:0][72:0] entry;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             push;
  logic             pop;

  assign push = word_done;
  assign pop  = write_request && write_taken;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [72:0] stored;

    fie_clkgate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 1'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {pix_half, pixel_addr[9:2], pix_data, assembly};
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign write_request = count != 2'd0;
  assign write_addr    = entry[read_ptr][72:64];
  assign write_data    = entry[read_ptr][63:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'd2));

endmodule
