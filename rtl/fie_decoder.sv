// ============================================================================
// fie_decoder.sv : input packet decoder and pixel distribution
// ============================================================================

module fie_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_last,
  input  logic        word_mark,
  output logic        word_ready,

  output logic [15:0] pix_data,
  output logic        pix_first,
  output logic        pix_half,
  output logic [3:0]  pix_valid,

  input  logic [1:0]  half_busy,
  input  logic [1:0]  frames_pending,
  output logic        frm_full,
  output logic        frm_half,

  output logic [15:0] cfg_data,
  output logic        win_we,
  output logic [5:0]  win_addr,
  output logic        win_begin,
  output logic        win_commit,
  output logic        weight_we,
  output logic [15:0] weight_wt,
  output logic        ref_reset_set,

  output logic        readout_req,
  input  logic        readout_done,

  output logic [7:0]  err_count
);

  localparam logic [3:0] TYPE_FRAME     = 4'd1;
  localparam logic [3:0] TYPE_WINDOW    = 4'd2;
  localparam logic [3:0] TYPE_WEIGHT    = 4'd3;
  localparam logic [3:0] TYPE_REF_RESET = 4'd4;
  localparam logic [3:0] TYPE_READOUT   = 4'd5;

  localparam logic [11:0] LAST_PIXEL = 12'd4095;
  localparam logic [11:0] LAST_ENTRY = 12'd63;

  typedef enum logic [2:0] {
    S_HEAD,
    S_FRAME,
    S_WINDOW,
    S_WEIGHT,
    S_DISCARD
  } state_t;

  state_t      state_q;
  logic [11:0] count_q;
  logic        cur_half_q;
  logic        next_half_q;
  logic [1:0]  handed_q;

  // ---------------------------------------------------------------------------
  // Admission of headers
  // ---------------------------------------------------------------------------
  // A completed half stays handed over until the engine shows it busy; until
  // then frames_pending may not count it yet, so configuration waits as well.
  logic [1:0] half_free;
  logic       half_any_free;
  logic       half_select;
  logic       config_clear;
  logic [3:0] head_type;

  assign half_free     = ~half_busy & ~handed_q;
  assign half_any_free = |half_free;
  assign half_select   = half_free[next_half_q] ? next_half_q : !next_half_q;
  assign config_clear  = frames_pending == 2'd0 && handed_q == 2'b00;
  assign head_type     = word_data[15:12];

  // ---------------------------------------------------------------------------
  // Word decision
  // ---------------------------------------------------------------------------
  state_t state_next;
  logic   pop;
  logic   error;
  logic   take_frame;
  logic   take_window;
  logic   pixel;
  logic   frame_done;
  logic   entry;
  logic   window_done;
  logic   weight_first;
  logic   weight_done;
  logic   ref_reset;
  logic   readout;

  always_comb begin
    state_next   = state_q;
    pop          = 1'b0;
    error        = 1'b0;
    take_frame   = 1'b0;
    take_window  = 1'b0;
    pixel        = 1'b0;
    frame_done   = 1'b0;
    entry        = 1'b0;
    window_done  = 1'b0;
    weight_first = 1'b0;
    weight_done  = 1'b0;
    ref_reset    = 1'b0;
    readout      = 1'b0;

    if (word_valid) begin
      unique case (state_q)
        S_HEAD: begin
          unique case (head_type)
            TYPE_FRAME: begin
              pop        = half_any_free;
              take_frame = half_any_free && !word_last;
              error      = half_any_free && word_last;
              if (take_frame) begin
                state_next = S_FRAME;
              end
            end
            TYPE_WINDOW: begin
              pop         = config_clear;
              take_window = config_clear;
              error       = config_clear && word_last;
              if (config_clear && !word_last) begin
                state_next = S_WINDOW;
              end
            end
            TYPE_WEIGHT: begin
              pop   = config_clear;
              error = config_clear && word_last;
              if (config_clear && !word_last) begin
                state_next = S_WEIGHT;
              end
            end
            TYPE_REF_RESET: begin
              pop       = config_clear;
              ref_reset = config_clear && word_last;
              error     = config_clear && !word_last;
              if (config_clear && !word_last) begin
                state_next = S_DISCARD;
              end
            end
            TYPE_READOUT: begin
              pop     = config_clear && !readout_req;
              readout = pop && word_last;
              error   = pop && !word_last;
              if (pop && !word_last) begin
                state_next = S_DISCARD;
              end
            end
            default: begin
              pop   = 1'b1;
              error = 1'b1;
              if (!word_last) begin
                state_next = S_DISCARD;
              end
            end
          endcase
        end

        // A marked word is the first after a link reset: the packet in
        // progress is dropped without an error and the word is read again
        // as a header.
        S_FRAME: begin
          if (word_mark) begin
            state_next = S_HEAD;
          end else begin
            pop   = 1'b1;
            pixel = 1'b1;
            if (word_last) begin
              frame_done = count_q == LAST_PIXEL;
              error      = count_q != LAST_PIXEL;
              state_next = S_HEAD;
            end else if (count_q == LAST_PIXEL) begin
              error      = 1'b1;
              state_next = S_DISCARD;
            end
          end
        end

        S_WINDOW: begin
          if (word_mark) begin
            state_next = S_HEAD;
          end else begin
            pop   = 1'b1;
            entry = 1'b1;
            if (word_last) begin
              window_done = count_q == LAST_ENTRY;
              error       = count_q != LAST_ENTRY;
              state_next  = S_HEAD;
            end else if (count_q == LAST_ENTRY) begin
              error      = 1'b1;
              state_next = S_DISCARD;
            end
          end
        end

        S_WEIGHT: begin
          if (word_mark) begin
            state_next = S_HEAD;
          end else begin
            pop = 1'b1;
            if (count_q == 12'd0) begin
              weight_first = !word_last;
              error        = word_last;
              if (word_last) begin
                state_next = S_HEAD;
              end
            end else begin
              weight_done = word_last;
              error       = !word_last;
              state_next  = word_last ? S_HEAD : S_DISCARD;
            end
          end
        end

        S_DISCARD: begin
          if (word_mark) begin
            state_next = S_HEAD;
          end else begin
            pop = 1'b1;
            if (word_last) begin
              state_next = S_HEAD;
            end
          end
        end

        default: begin
          state_next = S_HEAD;
        end
      endcase
    end
  end

  assign word_ready = pop;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_HEAD;
      count_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_q == S_HEAD) begin
        count_q <= '0;
      end else if (pop) begin
        count_q <= count_q + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Raw halves
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_half_q  <= 1'b0;
      next_half_q <= 1'b0;
      handed_q    <= 2'b00;
    end else begin
      if (take_frame) begin
        cur_half_q <= half_select;
      end
      if (frame_done) begin
        next_half_q <= !cur_half_q;
      end
      for (int h = 0; h < 2; h++) begin
        if (frame_done && cur_half_q == 1'(h)) begin
          handed_q[h] <= 1'b1;
        end else if (half_busy[h]) begin
          handed_q[h] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel bus and frame completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data  <= '0;
      pix_first <= 1'b0;
      pix_half  <= 1'b0;
      pix_valid <= '0;
      frm_full  <= 1'b0;
      frm_half  <= 1'b0;
    end else begin
      pix_data  <= word_data;
      pix_first <= count_q[9:0] == 10'd0;
      pix_half  <= cur_half_q;
      pix_valid <= pixel ? 4'b0001 << count_q[11:10] : 4'b0000;
      frm_full  <= frame_done;
      frm_half  <= cur_half_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration writes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data      <= '0;
      win_we        <= 1'b0;
      win_addr      <= '0;
      win_begin     <= 1'b0;
      win_commit    <= 1'b0;
      weight_we     <= 1'b0;
      weight_wt     <= '0;
      ref_reset_set <= 1'b0;
    end else begin
      cfg_data      <= word_data;
      win_we        <= entry;
      win_addr      <= count_q[5:0];
      win_begin     <= take_window;
      win_commit    <= window_done;
      weight_we     <= weight_done;
      ref_reset_set <= ref_reset;
      if (weight_first) begin
        weight_wt <= word_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout request and error count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_req <= 1'b0;
      err_count   <= '0;
    end else begin
      if (readout) begin
        readout_req <= 1'b1;
      end else if (readout_done) begin
        readout_req <= 1'b0;
      end
      if (error && err_count != 8'hFF) begin
        err_count <= err_count + 8'd1;
      end
    end
  end

endmodule
