// ============================================================================
// fie_raw_stream.sv : raw pixel pairs for the row pass and shift source
// ============================================================================

module fie_raw_stream
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        shift_mode,
  input  logic        half,
  input  logic [1:0]  part,
  input  logic [1:0]  dest,
  input  logic [5:0]  iy,
  input  logic [5:0]  ix,
  input  logic        pop,
  input  logic [63:0] rdata,
  output logic        read,
  output logic [8:0]  read_addr,
  output logic [31:0] head
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Word-pair sequence
  // ---------------------------------------------------------------------------
  // Row pass: row t, words k = 0..7 of columns m and m + 32 (4 pairs each);
  // at SPC = 1 words k = 0..15 of the row, one pixel a pop in [15:0].
  // Shift source: destination row t, words k = 0..16 of rows 16d + t + iy and
  // the row below, covering columns ix .. ix + 64 (65 beats a row).
  logic       running;
  logic       second;
  logic [3:0] row;
  logic [4:0] word;
  logic       last_word;

  logic [7:0] row_a;
  logic [7:0] row_b;
  logic [5:0] column_word;
  logic [1:0] skew;
  logic       local_a;
  logic       local_b;
  logic       in_frame;
  logic       zero_a;
  logic       zero_b;
  logic [2:0] count_next;
  logic [1:0] offset_next;
  logic [8:0] addr_a;
  logic [8:0] addr_b;

  assign row_a       = {2'b00, dest, row} + {{2{iy[5]}}, iy};
  assign row_b       = row_a + 8'd1;
  assign column_word = {{2{ix[5]}}, ix[5:2]} + {1'b0, word};
  assign skew        = ix[1:0];
  assign local_a     = row_a[7:4] == {2'b00, part};
  assign local_b     = row_b[7:4] == {2'b00, part};
  assign in_frame      = column_word[5:4] == 2'b00;

  always_comb begin
    if (shift_mode) begin
      zero_a      = !(local_a && in_frame);
      zero_b      = !(local_b && in_frame);
      addr_a      = {half, row_a[3:0], column_word[3:0]};
      addr_b      = {half, row_b[3:0], column_word[3:0]};
      last_word   = word == 5'd16;
      offset_next = word == 5'd0 ? skew : 2'd0;
      if (word == 5'd0) begin
        count_next = 3'd4 - {1'b0, skew};
      end else if (word == 5'd16) begin
        count_next = {1'b0, skew} + 3'd1;
      end else begin
        count_next = 3'd4;
      end
    end else if (SPC == 2) begin
      zero_a      = 1'b0;
      zero_b      = 1'b0;
      addr_a      = {half, row, 1'b0, word[2:0]};
      addr_b      = {half, row, 1'b1, word[2:0]};
      last_word   = word == 5'd7;
      offset_next = 2'd0;
      count_next  = 3'd4;
    end else begin
      zero_a      = 1'b0;
      zero_b      = 1'b1;
      addr_a      = {half, row, word[3:0]};
      addr_b      = addr_a;
      last_word   = word == 5'd15;
      offset_next = 2'd0;
      count_next  = 3'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue: first word in one cycle, second word in the next
  // ---------------------------------------------------------------------------
  logic [3:0] occupancy;
  logic [3:0] in_flight;
  logic       issue;

  assign issue     = running && !second && (occupancy + in_flight + {1'b0, count_next} <= 4'(DEPTH));
  assign read      = (issue && !zero_a) || (second && !zero_b);
  assign read_addr = second ? addr_b : addr_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      second  <= 1'b0;
      row     <= '0;
      word    <= '0;
    end else if (start) begin
      running <= 1'b1;
      second  <= 1'b0;
      row     <= '0;
      word    <= '0;
    end else if (issue) begin
      second <= 1'b1;
    end else if (second) begin
      second <= 1'b0;
      if (last_word) begin
        word <= '0;
        row  <= row + 4'd1;
        if (row == 4'd15) begin
          running <= 1'b0;
        end
      end else begin
        word <= word + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline: issue, second read, first word in the read register, push
  // ---------------------------------------------------------------------------
  logic [3:1]       stage_valid;
  logic [2:1]       stage_zero_a;
  logic [3:1]       stage_zero_b;
  logic [3:1][2:0]  stage_count;
  logic [3:1][1:0]  stage_offset;
  logic [63:0]      hold_a;
  logic             hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_zero_a <= '0;
      stage_zero_b <= '0;
      stage_count  <= '0;
      stage_offset <= '0;
    end else begin
      stage_valid  <= {stage_valid[2:1], issue};
      stage_zero_a <= {stage_zero_a[1], zero_a};
      stage_zero_b <= {stage_zero_b[2:1], zero_b};
      stage_count  <= {stage_count[2:1], count_next};
      stage_offset <= {stage_offset[2:1], offset_next};
    end
  end

  fie_clkgate u_hold_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= stage_zero_a[2] ? 64'd0 : rdata;
  end

  // ---------------------------------------------------------------------------
  // Pair FIFO, up to four pushes a cycle
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][31:0] fifo;
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic                   push;
  logic [2:0]             push_count;
  logic [63:0]            word_b;
  logic [1:0]             rotate;
  logic [3:0][15:0]       pixel_a;
  logic [3:0][15:0]       pixel_b;
  logic [3:0][15:0]       rotated_a;
  logic [3:0][15:0]       rotated_b;

  assign push       = stage_valid[3];
  assign push_count = push ? stage_count[3] : 3'd0;
  assign word_b     = stage_zero_b[3] ? 64'd0 : rdata;
  assign pixel_a    = hold_a;
  assign pixel_b    = word_b;
  assign rotate     = write_ptr[1:0] - stage_offset[3];

  // Entry e takes pixel (e - write_ptr + offset) mod 4 of the words
  always_comb begin
    logic [1:0] source;
    for (int j = 0; j < 4; j++) begin
      source       = 2'(unsigned'(j)) - rotate;
      rotated_a[j] = pixel_a[source];
      rotated_b[j] = pixel_b[source];
    end
  end

  // Each entry runs on its own gated clock instead of 32 hold multiplexers
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored;

    fie_clkgate u_gate (
      .clk       (clk),
      .enable    (push && 3'(e) - write_ptr < stage_count[3]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {rotated_b[e % 4], rotated_a[e % 4]};
    end

    assign fifo[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      occupancy <= '0;
      in_flight <= '0;
    end else begin
      write_ptr <= write_ptr + push_count;
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      occupancy <= occupancy + {1'b0, push_count} - 4'(pop);
      in_flight <= in_flight + (issue ? {1'b0, count_next} : 4'd0) - {1'b0, push_count};
    end
  end

  assign head = fifo[read_ptr];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && occupancy == 4'd0));
  a_no_overflow  : assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 4'(DEPTH));

endmodule
