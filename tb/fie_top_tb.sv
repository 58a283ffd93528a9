// ============================================================================
// fie_top_tb.sv : self-checking stream testbench of the frame engine
// ============================================================================

`timescale 1ns/1ps

module fie_top_tb;

  // ---------------------------------------------------------------------------
  // Sizes and event codes
  // ---------------------------------------------------------------------------
  localparam int IN_DEPTH      = 1 << 20;
  localparam int OUT_DEPTH     = 1 << 18;
  localparam int DRAIN_DEPTH   = 4096;
  localparam int TAIL_CYCLES   = 2000;
  localparam int RESET_CYCLES  = 10;

  localparam logic [2:0] EVENT_WORD      = 3'd0;
  localparam logic [2:0] EVENT_ACQ_RESET = 3'd1;
  localparam logic [2:0] EVENT_RESET     = 3'd2;
  localparam logic [2:0] EVENT_DRAIN     = 3'd3;
  localparam logic [2:0] EVENT_WAIT      = 3'd4;
  localparam logic [2:0] EVENT_READY     = 3'd5;
  localparam logic [2:0] EVENT_BOTH      = 3'd6;

  localparam logic [3:0] LINE_WORD  = 4'd0;
  localparam logic [3:0] LINE_DRAIN = 4'd1;

  localparam logic [19:0] IN_END  = '1;
  localparam logic [39:0] OUT_END = '1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk        = 1'b0;
  logic        acq_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        acq_rst_n  = 1'b1;
  logic [15:0] acq_tdata  = '0;
  logic        acq_tvalid = 1'b0;
  logic        acq_tlast  = 1'b0;
  wire         acq_tready;
  wire  [31:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  logic        res_tready = 1'b1;
  wire  [9:0]  scan_out;

  fie_top dut (
    .clk        (clk),
    .acq_clk    (acq_clk),
    .rst_n      (rst_n),
    .acq_rst_n  (acq_rst_n),
    .acq_tdata  (acq_tdata),
    .acq_tvalid (acq_tvalid),
    .acq_tlast  (acq_tlast),
    .acq_tready (acq_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         acq_period_ns;
  bit          backpressure  = 1'b0;
  bit          throughput    = 1'b0;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [19:0] in_events [IN_DEPTH];
  logic [39:0] out_lines [OUT_DEPTH];
  logic [32:0] expected_word [OUT_DEPTH];
  int          drain_at [DRAIN_DEPTH];
  int          in_count       = 0;
  int          expected_count = 0;
  int          drain_count    = 0;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  int unsigned cycle                   = 0;
  int unsigned watchdog_limit          = 0;
  int          event_index             = 0;
  int          received                = 0;
  int          packet_position         = 0;
  int          record_count            = 0;
  int unsigned last_record_cycle       = 0;
  int unsigned frame_cycles_max        = 0;
  int unsigned frame_cycles_count      = 0;
  int unsigned stalled_cycles          = 0;
  bit          checking                = 1'b0;
  bit          finished                = 1'b0;
  bit          output_stalled          = 1'b0;
  logic [31:0] held_data               = '0;
  logic        held_last               = 1'b0;
  int          acq_edges_after_release = 2;
  logic [31:0] stimulus_random         = 32'h1;
  logic [31:0] ready_random            = 32'h1;
  int          stall_left              = 0;
  bit          ready_held              = 1'b0;

  // ---------------------------------------------------------------------------
  // Tasks and functions
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(int unsigned value, logic [31:0] salt);
    logic [31:0] state = (value * 32'h9E37_79B9) ^ salt;
    if (state == 32'd0) begin
      state = 32'h1;
    end
    return xorshift(xorshift(state));
  endfunction

  function automatic int stimulus_pick(int low, int high);
    stimulus_random = xorshift(stimulus_random);
    return low + int'(stimulus_random % (high - low + 1));
  endfunction

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", reason);
      $display("run %s, seed %0d, core cycle %0d, input event %0d of %0d, output word %0d of %0d",
               test_name, seed, cycle, event_index, in_count, received, expected_count);
      $display("BENCH FAIL");
      $error("%s", reason);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector loading
  // ---------------------------------------------------------------------------
  task automatic load_vectors();
    string in_file  = {"tests/cases/", test_name, ".in.hex"};
    string out_file = {"tests/cases/", test_name, ".out.hex"};

    foreach (in_events[i]) begin
      in_events[i] = IN_END;
    end
    foreach (out_lines[i]) begin
      out_lines[i] = OUT_END;
    end
    $readmemh(in_file, in_events);
    $readmemh(out_file, out_lines);

    in_count = 0;
    while (in_count < IN_DEPTH && in_events[in_count] != IN_END) begin
      if (in_events[in_count][19:17] > EVENT_BOTH) begin
        fail($sformatf("bad vector: %s line value %05h has an unknown kind", in_file, in_events[in_count]));
      end
      in_count++;
    end

    expected_count = 0;
    drain_count    = 0;
    for (int line = 0; line < OUT_DEPTH && out_lines[line] != OUT_END; line++) begin
      if (out_lines[line][39:36] == LINE_WORD) begin
        expected_word[expected_count] = out_lines[line][32:0];
        expected_count++;
      end else if (out_lines[line][39:36] == LINE_DRAIN && drain_count < DRAIN_DEPTH) begin
        drain_at[drain_count] = expected_count;
        drain_count++;
      end else begin
        fail($sformatf("bad vector: %s value %010h has an unknown kind", out_file, out_lines[line]));
      end
    end

    if (in_count == 0) begin
      fail($sformatf("bad vector: %s holds no events (missing or empty file)", in_file));
    end
  endtask

  // Generous cycle budget: input time at the acquisition rate, waits, frame
  // processing and output time under back-pressure, each with a margin.
  task automatic set_watchdog();
    longint words       = 0;
    longint waits       = 0;
    longint frames      = 0;
    bit     packet_open = 1'b0;
    longint limit;

    for (int i = 0; i < in_count; i++) begin
      case (in_events[i][19:17])
        EVENT_WORD: begin
          if (!packet_open && in_events[i][15:12] == 4'h1) begin
            frames++;
          end
          words++;
          packet_open = !in_events[i][16];
        end
        EVENT_ACQ_RESET, EVENT_BOTH: packet_open = 1'b0;
        EVENT_WAIT:      waits += longint'(in_events[i][15:0]);
        default: ;
      endcase
    end

    limit = 20000 + 2 * words * longint'(acq_period_ns / period_ns + 1.0) + 2 * waits
          + 12000 * frames + 4 * longint'(expected_count) + longint'(TAIL_CYCLES);
    watchdog_limit = (limit > 64'hFFFF_FFF0) ? 32'hFFFF_FFF0 : int'(limit);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  task automatic run_clocks();
    real acq_phase_ns = 1.3 + real'(seed % 97) * 0.127;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(acq_phase_ns);
        forever begin
          #(acq_period_ns / 2.0) acq_clk = ~acq_clk;
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Input side
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge of their own clock only, with blocking
  // assignments: Verilator commits a timed process's non-blocking assignment
  // before the design's clocked logic reads it.
  task automatic present_word(logic [19:0] line);
    acq_tdata  = line[15:0];
    acq_tlast  = line[16];
    acq_tvalid = 1'b1;
  endtask

  task automatic send_word(logic [19:0] line);
    present_word(line);
    do begin
      @(posedge acq_clk);
    end while (!(acq_tready && rst_n && acq_rst_n));
    @(negedge acq_clk);
  endtask

  task automatic idle_bus();
    @(negedge acq_clk);
    acq_tvalid = 1'b0;
  endtask

  // The reset is asserted between acquisition edges with the bus idle, then the
  // next word (if one follows) is held on the bus through the reset, so that it
  // is offered in the first acquisition cycle after release.
  task automatic pulse_reset(logic [2:0] kind, int index);
    int hold_cycles = stimulus_pick(2, 5);
    int phase_step  = stimulus_pick(2, 7);
    bit next_word   = (index + 1 < in_count) && (in_events[index + 1][19:17] == EVENT_WORD);

    acq_tvalid = 1'b0;
    @(posedge acq_clk);
    #(acq_period_ns * real'(phase_step) / 10.0);
    if (kind == EVENT_ACQ_RESET) begin
      acq_rst_n = 1'b0;
    end else if (kind == EVENT_BOTH) begin
      acq_rst_n = 1'b0;
      rst_n     = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    if (next_word) begin
      acq_tdata  = in_events[index + 1][15:0];
      acq_tlast  = in_events[index + 1][16];
      acq_tvalid = 1'b1;
    end

    if (kind == EVENT_ACQ_RESET) begin
      repeat (hold_cycles) @(posedge acq_clk);
    end else begin
      repeat (hold_cycles) @(posedge clk);
      @(posedge acq_clk);
    end
    #(acq_period_ns / 2.0);
    acq_edges_after_release = 0;
    if (kind == EVENT_ACQ_RESET) begin
      acq_rst_n = 1'b1;
    end else if (kind == EVENT_BOTH) begin
      acq_rst_n = 1'b1;
      rst_n     = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  task automatic drive_events();
    int drain_index = 0;

    for (event_index = 0; event_index < in_count; event_index++) begin
      logic [19:0] line = in_events[event_index];
      case (line[19:17])
        EVENT_WORD: begin
          send_word(line);
          if (event_index + 1 >= in_count || in_events[event_index + 1][19:17] != EVENT_WORD) begin
            acq_tvalid = 1'b0;
          end
        end
        EVENT_ACQ_RESET, EVENT_RESET, EVENT_BOTH: begin
          pulse_reset(line[19:17], event_index);
        end
        EVENT_DRAIN: begin
          idle_bus();
          if (drain_index >= drain_count) begin
            fail($sformatf("bad vector: drain line %0d has no matching marker in the output file", drain_index));
          end
          wait (received >= drain_at[drain_index]);
          drain_index++;
          idle_bus();
        end
        EVENT_WAIT: begin
          idle_bus();
          repeat (int'(line[15:0])) @(posedge clk);
          idle_bus();
        end
        EVENT_READY: begin
          idle_bus();
          ready_held = !line[0];
          @(negedge clk);
          idle_bus();
        end
        default: ;
      endcase
    end
    idle_bus();

    if (drain_index != drain_count) begin
      fail($sformatf("bad vector: %0d drain markers in the output file, %0d drain lines in the input file",
                     drain_count, drain_index));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input checks
  // ---------------------------------------------------------------------------
  always @(posedge acq_clk) begin
    if (checking) begin
      if (!rst_n && acq_tready) begin
        fail("acq_tready is 1 while rst_n is asserted");
      end
      if (!acq_rst_n && acq_tready) begin
        fail("acq_tready is 1 while acq_rst_n is asserted");
      end
      if (acq_edges_after_release < 2 && acq_tready) begin
        fail($sformatf("acq_tready is 1 at acquisition edge %0d after a reset release, before the synchronizers release",
                       acq_edges_after_release + 1));
      end
      if (acq_edges_after_release < 2) begin
        acq_edges_after_release++;
      end
    end
  end

  always @(negedge rst_n or negedge acq_rst_n) begin
    if (checking) begin
      #0.01;
      if ((!rst_n || !acq_rst_n) && acq_tready) begin
        fail("acq_tready is still 1 after a reset was asserted");
      end
      if (!rst_n && res_tvalid) begin
        fail("res_tvalid is still 1 after rst_n was asserted");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output side
  // ---------------------------------------------------------------------------
  task automatic take_word();
    logic [32:0] got = {res_tlast, res_tdata};

    if (received >= expected_count) begin
      fail($sformatf("unexpected output word %0d beyond the %0d listed: data 0x%08h last %0d",
                     received, expected_count, res_tdata, res_tlast));
    end
    if (got != expected_word[received]) begin
      fail($sformatf("mismatch at output word %0d (packet word %0d), core cycle %0d: got data 0x%08h last %0d, expected data 0x%08h last %0d",
                     received, packet_position, cycle, res_tdata, res_tlast,
                     expected_word[received][31:0], expected_word[received][32]));
    end

    if (packet_position == 0 && res_tdata[31:28] == 4'h1) begin
      if (record_count >= 2) begin
        frame_cycles_count++;
        if (cycle - last_record_cycle > frame_cycles_max) begin
          frame_cycles_max = cycle - last_record_cycle;
        end
      end
      last_record_cycle = cycle;
      record_count++;
    end
    packet_position = res_tlast ? 0 : packet_position + 1;
    received++;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && !finished) begin
      if (!rst_n) begin
        if (res_tvalid) begin
          fail("res_tvalid is 1 while rst_n is asserted");
        end
        packet_position = 0;
      end else begin
        if (output_stalled && (!res_tvalid || res_tdata != held_data || res_tlast != held_last)) begin
          fail($sformatf("AXI-Stream rule broken at output word %0d: valid %0d data 0x%08h last %0d changed from data 0x%08h last %0d while stalled",
                         received, res_tvalid, res_tdata, res_tlast, held_data, held_last));
        end
        if (res_tvalid && res_tready) begin
          take_word();
        end
      end
      output_stalled = rst_n && res_tvalid && !res_tready;
      if (output_stalled) begin
        stalled_cycles++;
      end
      held_data      = res_tdata;
      held_last      = res_tlast;
      if (watchdog_limit != 0 && cycle >= watchdog_limit) begin
        fail($sformatf("time-out: watchdog of %0d core cycles expired", watchdog_limit));
      end
    end
  end

  // Random ready with occasional long stalls that fill the output FIFO; a
  // ready event of the stimulus holds res_tready low until the next one.
  always @(negedge clk) begin
    if (ready_held) begin
      res_tready = 1'b0;
    end else if (!backpressure) begin
      res_tready = 1'b1;
    end else begin
      ready_random = xorshift(ready_random);
      if (stall_left > 0) begin
        stall_left--;
        res_tready = 1'b0;
      end else if (ready_random[9:0] < 10'd3) begin
        stall_left = 32 + int'(ready_random[23:16]);
        res_tready = 1'b0;
      end else begin
        res_tready = (ready_random[15:10] >= 6'd26);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.81;
    end
    throughput      = (test_name == "throughput");
    backpressure    = (test_name == "backpressure");
    acq_period_ns   = throughput ? 4.0 : 16.0;
    stimulus_random = seed_state(seed, 32'h5EED_0001);
    ready_random    = seed_state(seed, 32'h5EED_0002);

    load_vectors();
    set_watchdog();
    $display("run %s: seed %0d, clk %0.3f ns, acq_clk %0.3f ns, %0d input events, %0d output words, %0d drains, watchdog %0d cycles",
             test_name, seed, period_ns, acq_period_ns, in_count, expected_count, drain_count, watchdog_limit);

    // Gate-level runs start from random register contents. A reset
    // synchronizer whose output starts at 0 gives the registers behind it no
    // falling edge, and a register behind a shut clock gate sees no clock
    // edge either, so a single reset from random states leaves some of them
    // unreset in simulation, where silicon clears them on the reset's level.
    // The bench therefore resets twice, with the assertions off: the first
    // reset sets every synchronizer, the release lets each one rise, and the
    // second reset's falling edge then reaches every register at once. The
    // assertions, which are off in reset, and the reset checks begin once the
    // second reset has acted.
    $assertoff;
    rst_n     = 1'b0;
    acq_rst_n = 1'b0;
    run_clocks();
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge acq_clk);
    #(acq_period_ns / 2.0);
    rst_n     = 1'b1;
    acq_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (RESET_CYCLES) @(posedge acq_clk);
    #(acq_period_ns / 2.0);
    rst_n     = 1'b0;
    acq_rst_n = 1'b0;
    #(period_ns / 4.0);
    $asserton;
    repeat (3) @(posedge acq_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    @(posedge acq_clk);
    #(acq_period_ns / 2.0);
    acq_edges_after_release = 0;
    acq_rst_n = 1'b1;

    drive_events();
    wait (received >= expected_count);
    repeat (TAIL_CYCLES) @(posedge clk);

    if (throughput) begin
      if (frame_cycles_count == 0) begin
        fail($sformatf("throughput run gave %0d records, too few for a steady-state interval", record_count));
      end
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d words matched, %0d drift records, %0d stalled output cycles, %0d core cycles",
             test_name, received, record_count, stalled_cycles, cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
