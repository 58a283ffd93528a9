// ============================================================================
// fie_top_xcheck_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module fie_top_xcheck_tb;

  logic        clk;
  logic        acq_clk;
  logic        rst_n;
  logic        acq_rst_n;
  logic [15:0] acq_tdata;
  logic        acq_tvalid;
  logic        acq_tlast;
  logic        acq_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;
  logic [9:0]  scan_out;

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
  // Clocks
  // ---------------------------------------------------------------------------
  initial clk = 1'b0;
  always #3.905 clk = ~clk;

  initial acq_clk = 1'b0;
  always #8.0 acq_clk = ~acq_clk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // From the first core edge after release the stream controls must be known;
  // during reset acq_tready and res_tvalid must be 0.
  int unsigned failures;
  int unsigned checked;
  logic        released;

  always @(posedge clk) begin
    if (!rst_n) begin
      checked <= checked + 1;
      if (res_tvalid !== 1'b0) begin
        failures <= failures + 1;
        $display("res_tvalid is %b during reset at %0t", res_tvalid, $time);
      end
    end else if (released) begin
      checked <= checked + 1;
      if ($isunknown({res_tvalid, res_tlast})) begin
        failures <= failures + 1;
        $display("result controls unknown at %0t: tvalid %b tlast %b", $time, res_tvalid, res_tlast);
      end
    end
  end

  always @(posedge acq_clk) begin
    if (!acq_rst_n || !rst_n) begin
      if (acq_tready !== 1'b0) begin
        failures <= failures + 1;
        $display("acq_tready is %b during reset at %0t", acq_tready, $time);
      end
    end else if (released && $isunknown(acq_tready)) begin
      failures <= failures + 1;
      $display("acq_tready unknown at %0t", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    failures   = 0;
    checked    = 0;
    released   = 1'b0;
    rst_n      = 1'b0;
    acq_rst_n  = 1'b0;
    acq_tdata  = '0;
    acq_tvalid = 1'b0;
    acq_tlast  = 1'b0;
    res_tready = 1'b1;

    repeat (8) @(posedge acq_clk);
    #1.3;
    rst_n     = 1'b1;
    acq_rst_n = 1'b1;
    @(posedge clk);
    released = 1'b1;
    repeat (400) @(posedge clk);

    $display("%0d checks, %0d unknown or wrong", checked, failures);
    if (failures == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
