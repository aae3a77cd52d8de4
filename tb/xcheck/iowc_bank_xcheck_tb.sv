// Bank X check after reset

`timescale 1ns/1ps

module iowc_bank_xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 100;
  localparam int CHECK_CYCLES = 480;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Beats from the top
  logic         in_valid;
  logic [3:0]   in_op;
  logic         in_first;
  logic         in_last;
  logic         in_port;
  logic [7:0]   in_seq;
  logic [1:0]   in_asize;
  logic [45:0]  in_addr;
  logic [255:0] in_data;
  logic [31:0]  in_be;
  logic [7:0]   in_optr0;
  logic [7:0]   in_optr1;
  logic         in_credit_cpl0;
  logic         in_credit_cpl1;
  logic         in_credit_freq;
  logic         in_credit_frsp;
  logic         in_credit_req;
  logic         in_credit_fab;

  // Beats to the top
  logic         out_valid;
  logic [2:0]   out_op;
  logic         out_port;
  logic [7:0]   out_seq;
  logic         out_first;
  logic         out_last;
  logic         out_dirty;
  logic [39:0]  out_addr;
  logic [255:0] out_data;
  logic         out_own_valid;
  logic         out_own_port;
  logic [7:0]   out_own_seq;
  logic         out_wd_valid;
  logic         out_wd_port;
  logic [7:0]   out_wd_seq;
  logic         out_done_valid;
  logic         out_done_port;
  logic [7:0]   out_done_seq;

  // MBIST, settings and events
  logic         mbist_start;
  logic         mbist_done;
  logic [4:0]   mbist_fail;
  logic [2:0]   mbist_sel;
  logic [8:0]   mbist_bit;
  logic         mbist_res;
  logic         cfg_read_unique;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_evict;
  logic         evt_snoop;
  logic         evt_ready;

  iowc_bank dut (.*);

  `include "xcheck_record.svh"

  initial begin
    clk = 1'b0;
    #0.31;
    forever #0.625 clk = ~clk;
  end

  // Drive every input to its idle value
  // With +payload_x the fields that in_valid qualifies are held at X instead of 0
  logic payload;

  initial begin
    payload = $test$plusargs("payload_x") ? 1'bx : 1'b0;
    if (payload === 1'bx) begin
      $display("xcheck: idle payload fields held at X");
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    {in_op, in_first, in_last, in_port, in_seq, in_asize, in_addr} = {63{payload}};
    {in_data, in_be} = {288{payload}};
    in_optr0 = '0;
    in_optr1 = '0;
    in_credit_cpl0 = 1'b0;
    in_credit_cpl1 = 1'b0;
    in_credit_freq = 1'b0;
    in_credit_frsp = 1'b0;
    mbist_start = 1'b0;
    mbist_sel = '0;
    mbist_bit = '0;
    cfg_read_unique = 1'b0;
  end

  // Phases of the run
  bit      checking = 1'b0;
  bit      done = 1'b0;
  realtime release_time;
  realtime ready_time = -1.0;

  // Hold the reset unknown, then drive it as the top's reset flop does, just after a clock edge
  initial begin
    rst_n = 1'bx;
    #1.9;
    $display("xcheck: before reset evt_ready %b, test ready %b", evt_ready, dut.ready);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    $display("xcheck: rst_n asserted at %0.3f ns", $realtime);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    release_time = $realtime;
    $display("xcheck: rst_n released at %0.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);

    // Wait out the reset flop and the tag initialization
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: checking from %0.3f ns for %0d clk cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge clk);
    done = 1'b1;
  end

`ifdef XCHECK_FORCE
  // Spoil one output to show that the bench catches it
  initial begin
    wait (checking);
    repeat (20) @(posedge clk);
    $display("xcheck: forcing the output named by XCHECK_FORCE to X at %0.3f ns", $realtime);
    force `XCHECK_FORCE = 'x;
  end
`endif

  bit mbist_run_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      mbist_run_done <= 1'b0;
    end else if (mbist_done === 1'b1) begin
      mbist_run_done <= 1'b1;
    end
  end

  always @(posedge evt_ready) begin
    if (ready_time < 0.0) begin
      ready_time = $realtime;
      $display("xcheck: evt_ready rose at %0.3f ns, %0d clk cycles after rst_n", $realtime,
               $rtoi(($realtime - release_time) / 1.25));
    end
  end

  // Sample the outputs
  // Payload fields may be X while their valid is low, so they are checked only with valid at 1
  always @(negedge clk) begin
    equal(0, "scan_out", scan_out, '0, "not 0 with test_mode 0");
    if (checking && !done) begin
      known(1, "in_credit_req", in_credit_req);
      known(2, "in_credit_fab", in_credit_fab);
      known(3, "out_valid", out_valid);
      known(4, "out_own_valid", out_own_valid);
      known(5, "out_wd_valid", out_wd_valid);
      known(6, "out_done_valid", out_done_valid);
      known(7, "mbist_done", mbist_done);
      known(8, "mbist_fail", mbist_fail);
      known(10, "evt_hit", evt_hit);
      known(11, "evt_miss", evt_miss);
      known(12, "evt_evict", evt_evict);
      known(13, "evt_snoop", evt_snoop);
      known(14, "evt_ready", evt_ready);
      if (out_valid === 1'b1) begin
        known(20, "out header", {out_op, out_port, out_seq, out_first, out_last, out_dirty,
                                 out_addr});
        known(21, "out_data", out_data);
      end
      if (out_own_valid === 1'b1) begin
        known(22, "out_own_port, seq", {out_own_port, out_own_seq});
      end
      if (out_wd_valid === 1'b1) begin
        known(23, "out_wd_port, seq", {out_wd_port, out_wd_seq});
      end
      if (out_done_valid === 1'b1) begin
        known(24, "out_done_port, seq", {out_done_port, out_done_seq});
      end

      // mbist_res reads the wrappers' capture registers, which have no reset and are X until
      // the first MBIST run ends, so it counts as data qualified by mbist_done
      if (mbist_run_done) begin
        known(25, "mbist_res", mbist_res);
      end
    end
  end

  // Give the verdict, requiring that the tag initialization finished
  initial begin
    string missing;
    wait (done);
    missing = "";
    if (evt_ready !== 1'b1) begin
      $sformat(missing, "tag initialization did not finish (evt_ready %b)", evt_ready);
    end
    verdict(missing);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("xcheck: time limit reached");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
