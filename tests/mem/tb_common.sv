// Common cell testbench

`timescale 1ns / 1ps

module tb_common;

  logic       clk;
  logic       scan_clk;
  logic       test_mode;
  logic       rst_n;
  logic       sync_rst_n;
  logic [3:0] sync_in;
  logic [3:0] sync_out;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  logic       mux_clk;
  int         failures = 0;
  int         gated_edges;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial scan_clk = 1'b0;
  always #7 scan_clk = ~scan_clk;

  iowc_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  iowc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  iowc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  iowc_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mux_clk)
  );

  // Record a result line
  task automatic check(input string what, input logic good, input string detail);
    if (good) begin
      $display("PASS common %s", what);
    end else begin
      failures++;
      $display("FAIL common %s: %s", what, detail);
    end
  endtask

  // Count gated clock edges
  always @(posedge gated_clk) begin
    gated_edges++;
  end

  initial begin
    int delay;
    logic stable;
    test_mode = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    sync_in = 4'h0;
    rst_n = 1'b0;
    gated_edges = 0;

    // Synchroniser takes two edges
    repeat (3) @(negedge clk);
    sync_in = 4'ha;
    delay = 0;
    while ((sync_out !== 4'ha) && (delay < 10)) begin
      @(posedge clk);
      #1;
      delay++;
    end
    check("sync latency", delay == 2, $sformatf("output followed after %0d edges", delay));

    // Reset asserts at once and releases after two edges
    check("reset held", sync_rst_n === 1'b0, $sformatf("sync_rst_n %b", sync_rst_n));
    @(negedge clk);
    #2;
    rst_n = 1'b1;
    delay = 0;
    while ((sync_rst_n !== 1'b1) && (delay < 10)) begin
      @(posedge clk);
      #1;
      delay++;
    end
    check("reset release", delay == 2, $sformatf("released after %0d edges", delay));
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #0.1;
    check("reset assert", sync_rst_n === 1'b0, "not asserted without a clock edge");
    rst_n = 1'b1;

    // Test mode passes the pin through
    test_mode = 1'b1;
    rst_n = 1'b0;
    #0.1;
    stable = (sync_rst_n === 1'b0);
    rst_n = 1'b1;
    #0.1;
    check("reset bypass", stable && (sync_rst_n === 1'b1), "test_mode does not pass rst_n");
    test_mode = 1'b0;

    // Gate stops and passes edges
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check("gate off", gated_edges == 0, $sformatf("%0d edges while disabled", gated_edges));
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check("gate on", gated_edges == 4, $sformatf("%0d edges of 4", gated_edges));
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check("gate test enable", gated_edges == 4, $sformatf("%0d edges of 4", gated_edges));
    test_enable = 1'b0;

    // Multiplexer follows test_mode, sampled away from the edges
    #0.3;
    stable = 1'b1;
    for (int t = 0; t < 60; t++) begin
      #1;
      stable &= (mux_clk === clk);
    end
    test_mode = 1'b1;
    for (int t = 0; t < 60; t++) begin
      #1;
      stable &= (mux_clk === scan_clk);
    end
    check("clock mux", stable, "output does not follow the selected clock");

    $display("RESULT common %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
