// ============================================================================
// fie_acq_in.sv : acquisition port register, flow control and resync
// ============================================================================

module fie_acq_in #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        acq_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,

  input  logic [15:0] acq_tdata,
  input  logic        acq_tvalid,
  input  logic        acq_tlast,
  output logic        acq_tready,

  input  logic [4:0]  fifo_used,
  output logic        fifo_wr_en,
  output logic [17:0] fifo_wr_data
);

  logic either_rst_n;
  logic accept;

  assign either_rst_n = core_rst_n && link_rst_n;
  assign accept       = acq_tvalid && acq_tready;

  // ---------------------------------------------------------------------------
  // Link reset as seen at clock edges
  // ---------------------------------------------------------------------------
  // The link reset asserts asynchronously. The registers that it clears or
  // sets, and whose outputs reach registers outside it, take it through a
  // synchronizer, so they change only at clock edges, from the third edge
  // after the assertion, when the input register has written every word
  // taken before it.
  logic link_held_n;

  fie_sync2 #(.WIDTH(1)) u_sync_link (
    .clk   (acq_clk),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (link_held_n)
  );

  // ---------------------------------------------------------------------------
  // Packet tracking at the port
  // ---------------------------------------------------------------------------
  // A transfer has priority over the link reset: the synchronized reset can
  // still hold at the edge of the first transfer after the release.
  logic in_packet_q;
  logic synced_q;

  always_ff @(posedge acq_clk) begin
    if (accept) begin
      in_packet_q <= !acq_tlast;
    end else if (!link_held_n) begin
      in_packet_q <= 1'b0;
    end
  end

  // After a core reset alone, the rest of an interrupted packet is discarded
  // through its tlast, so the decoder restarts on a header.
  always_ff @(posedge acq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      synced_q <= 1'b0;
    end else if (!in_packet_q || (accept && acq_tlast)) begin
      synced_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // Only the core reset clears it, as it clears the FIFO's write side, so a
  // word taken before the link reset is still written into the FIFO.
  logic        beat_valid_q;
  logic        beat_keep_q;
  logic        beat_last_q;
  logic [15:0] beat_data_q;

  always_ff @(posedge acq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
      beat_keep_q  <= 1'b0;
      beat_last_q  <= 1'b0;
      beat_data_q  <= '0;
    end else begin
      beat_valid_q <= accept;
      beat_keep_q  <= synced_q || !in_packet_q;
      beat_last_q  <= acq_tlast;
      beat_data_q  <= acq_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write with the resync marker
  // ---------------------------------------------------------------------------
  // The marker is set while the synchronized link reset holds and goes with
  // the first word written after it, which is the first word taken after the
  // release.
  logic mark_q;

  assign fifo_wr_en   = beat_valid_q && beat_keep_q;
  assign fifo_wr_data = {mark_q, beat_last_q, beat_data_q};

  always_ff @(posedge acq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_q <= 1'b0;
    end else if (!link_held_n) begin
      mark_q <= 1'b1;
    end else if (fifo_wr_en) begin
      mark_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Counts the word in the input register and a beat accepted now, so every
  // accepted beat finds a free FIFO entry.
  logic [5:0] committed;

  assign committed = 6'(fifo_used) + 6'(beat_valid_q) + 6'(accept);

  always_ff @(posedge acq_clk or negedge either_rst_n) begin
    if (!either_rst_n) begin
      acq_tready <= 1'b0;
    end else begin
      acq_tready <= committed < 6'(FIFO_DEPTH);
    end
  end

endmodule
