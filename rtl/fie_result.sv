// ============================================================================
// fie_result.sv : drift record and readout formatter, result port
// ============================================================================

module fie_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic [9:0]  rec_dy,
  input  logic [9:0]  rec_dx,
  input  logic [15:0] rec_peak,
  input  logic        rec_ref_valid,
  input  logic        rec_sat,
  input  logic        rec_fault,
  input  logic [7:0]  err_count,

  input  logic        readout_begin,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  output logic [5:0]  out_room,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready
);

  localparam logic [11:0] LAST_VALUE = 12'd4095;
  localparam logic [5:0]  FIFO_DEPTH = 6'd32;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // The formatter sits in the result pocket, some 1.5 mm from the engine, so
  // every input is registered here before it reaches the FIFO's write
  // decode. The engine's room count allows for the cycle (ROOM_LAG).
  logic        in_rec_valid;
  logic [9:0]  in_rec_dy;
  logic [9:0]  in_rec_dx;
  logic [15:0] in_rec_peak;
  logic        in_rec_ref_valid;
  logic        in_rec_sat;
  logic        in_rec_fault;
  logic [7:0]  in_err_count;
  logic        in_readout_begin;
  logic        in_rd_valid;
  logic [31:0] in_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_rec_valid     <= 1'b0;
      in_rec_dy        <= '0;
      in_rec_dx        <= '0;
      in_rec_peak      <= '0;
      in_rec_ref_valid <= 1'b0;
      in_rec_sat       <= 1'b0;
      in_rec_fault     <= 1'b0;
      in_err_count     <= '0;
      in_readout_begin <= 1'b0;
      in_rd_valid      <= 1'b0;
      in_rd_data       <= '0;
    end else begin
      in_rec_valid     <= rec_valid;
      in_rec_dy        <= rec_dy;
      in_rec_dx        <= rec_dx;
      in_rec_peak      <= rec_peak;
      in_rec_ref_valid <= rec_ref_valid;
      in_rec_sat       <= rec_sat;
      in_rec_fault     <= rec_fault;
      in_err_count     <= err_count;
      in_readout_begin <= readout_begin;
      in_rd_valid      <= rd_valid;
      in_rd_data       <= rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Record fields held for words 1 and 2
  // ---------------------------------------------------------------------------
  logic [11:0] frame_number_q;
  logic [1:0]  record_left_q;
  logic [9:0]  dy_q;
  logic [9:0]  dx_q;
  logic [15:0] peak_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_q <= '0;
      record_left_q  <= '0;
      dy_q           <= '0;
      dx_q           <= '0;
      peak_q         <= '0;
    end else if (in_rec_valid) begin
      frame_number_q <= frame_number_q + 12'd1;
      record_left_q  <= 2'd2;
      dy_q           <= in_rec_dy;
      dx_q           <= in_rec_dx;
      peak_q         <= in_rec_peak;
    end else if (record_left_q != 2'd0) begin
      record_left_q  <= record_left_q - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Readout value count
  // ---------------------------------------------------------------------------
  logic [11:0] value_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_count_q <= '0;
    end else if (in_readout_begin) begin
      value_count_q <= '0;
    end else if (in_rd_valid) begin
      value_count_q <= value_count_q + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write
  // ---------------------------------------------------------------------------
  logic        fifo_wr_en;
  logic [32:0] fifo_wr_data;

  always_comb begin
    fifo_wr_en   = 1'b1;
    fifo_wr_data = {1'b0, in_rd_data};
    if (in_rec_valid) begin
      fifo_wr_data = {1'b0, 4'h1, frame_number_q, in_err_count, 5'd0, in_rec_fault, in_rec_ref_valid,
                      in_rec_sat};
    end else if (record_left_q == 2'd2) begin
      fifo_wr_data = {1'b0, {6{dy_q[9]}}, dy_q, {6{dx_q[9]}}, dx_q};
    end else if (record_left_q == 2'd1) begin
      fifo_wr_data = {1'b1, 16'd0, peak_q};
    end else if (in_readout_begin) begin
      fifo_wr_data = {1'b0, 4'h2, 12'd0, in_err_count, 8'd0};
    end else if (in_rd_valid) begin
      fifo_wr_data = {value_count_q == LAST_VALUE, in_rd_data};
    end else begin
      fifo_wr_en   = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO and free entries seen by the engine
  // ---------------------------------------------------------------------------
  logic        fifo_rd_en;
  logic        fifo_rd_valid;
  logic [32:0] fifo_rd_data;
  logic [5:0]  fifo_room;

  fie_out_fifo #(.WIDTH(33), .ADDR_W(5)) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .out_room  (fifo_room),
    .rd_en     (fifo_rd_en),
    .rd_valid  (fifo_rd_valid),
    .rd_data   (fifo_rd_data)
  );

  // The room count goes back to the engine from a register, for the same
  // distance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_room <= FIFO_DEPTH;
    end else begin
      out_room <= fifo_room - 6'(record_left_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Result port register
  // ---------------------------------------------------------------------------
  logic load;

  assign load       = !res_tvalid || res_tready;
  assign fifo_rd_en = load && fifo_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
      res_tdata  <= '0;
    end else if (load) begin
      res_tvalid <= fifo_rd_valid;
      if (fifo_rd_valid) begin
        res_tlast <= fifo_rd_data[32];
        res_tdata <= fifo_rd_data[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The engine writes a readout only between frames, long after a record.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (record_left_q != 2'd0) |-> !(in_rec_valid || in_readout_begin || in_rd_valid))
    else $error("result source while a record is written");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(in_rec_valid && (in_readout_begin || in_rd_valid)) && !(in_readout_begin && in_rd_valid))
    else $error("two result sources in one cycle");

endmodule
