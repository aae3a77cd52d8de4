// IOWC top testbench

module iowc_tb;
  import iowc_tb_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic fclk = 0;
  logic tck = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  logic tap_trst_n = 0;

  // Scan, held off
  logic test_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Request and completion ports
  logic req0_valid, req0_ready, req0_first, req0_last;
  logic [2:0] req0_op;
  logic [1:0] req0_asize;
  logic [47:0] req0_addr;
  logic [7:0] req0_tag;
  logic [255:0] req0_data;
  logic [31:0] req0_be;
  logic req1_valid, req1_ready, req1_first, req1_last;
  logic [2:0] req1_op;
  logic [1:0] req1_asize;
  logic [47:0] req1_addr;
  logic [7:0] req1_tag;
  logic [255:0] req1_data;
  logic [31:0] req1_be;
  logic cpl0_valid, cpl0_ready, cpl0_first, cpl0_last;
  logic [7:0] cpl0_tag;
  logic [255:0] cpl0_data;
  logic cpl1_valid, cpl1_ready, cpl1_first, cpl1_last;
  logic [7:0] cpl1_tag;
  logic [255:0] cpl1_data;

  // Fabric port
  logic fab_link_up;
  logic fab_tx_valid, fab_tx_first, fab_tx_last, fab_tx_dirty;
  logic [1:0] fab_tx_type;
  logic [47:6] fab_tx_addr;
  logic [255:0] fab_tx_data;
  logic fab_tx_req_credit, fab_tx_rsp_credit;
  logic fab_rx_valid, fab_rx_first, fab_rx_last;
  logic [1:0] fab_rx_type;
  logic [47:6] fab_rx_addr;
  logic [255:0] fab_rx_data;
  logic [3:0] fab_rx_hdr_credit;
  logic fab_rx_data_credit;

  // AHB-Lite and TAP
  logic ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_haddr, ahb_hwdata, ahb_hrdata;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic tap_tms, tap_tdi, tap_tdo;

  iowc dut (.*);

  logic block_quiet;

  iowc_tb_port #(.PORT(0)) u_port0 (
    .clk, .rst_n, .block_quiet,
    .req_valid(req0_valid), .req_ready(req0_ready), .req_first(req0_first), .req_last(req0_last),
    .req_op(req0_op), .req_asize(req0_asize), .req_addr(req0_addr), .req_tag(req0_tag), .req_data(req0_data),
    .req_be(req0_be), .cpl_valid(cpl0_valid), .cpl_ready(cpl0_ready), .cpl_tag(cpl0_tag),
    .cpl_first(cpl0_first), .cpl_last(cpl0_last), .cpl_data(cpl0_data)
  );

  iowc_tb_port #(.PORT(1)) u_port1 (
    .clk, .rst_n, .block_quiet,
    .req_valid(req1_valid), .req_ready(req1_ready), .req_first(req1_first), .req_last(req1_last),
    .req_op(req1_op), .req_asize(req1_asize), .req_addr(req1_addr), .req_tag(req1_tag), .req_data(req1_data),
    .req_be(req1_be), .cpl_valid(cpl1_valid), .cpl_ready(cpl1_ready), .cpl_tag(cpl1_tag),
    .cpl_first(cpl1_first), .cpl_last(cpl1_last), .cpl_data(cpl1_data)
  );

  iowc_tb_fabric u_fabric (.*);

  iowc_tb_ahb u_ahb (.*);

  iowc_tb_tap u_tap (.*);

  localparam logic [31:0] REGISTER_COUNTERS [4] = '{REG_HIT_COUNT, REG_MISS_COUNT, REG_EVICT_COUNT, REG_SNOOP_COUNT};

  // Run settings
  string test;
  string folder;
  int seed = 1;
  real clk_period = 1.25;
  longint cycle;
  int errors;
  logic [63:0] random_state;
  bit phase_checked [256];
  int phases_cut;
  int resets_done;

  // Minimum quiet time after a core reset ends
  int quiet_after_reset = TAG_INIT_CYCLES;
  longint release_cycle;
  bit waiting_first_grant;
  bit in_core_reset;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL tb cycle %0d: %s", cycle, message);
  endtask

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(limit));
  endfunction

  function automatic int total_errors();
    return errors + u_port0.errors + u_port1.errors + u_fabric.errors + u_ahb.errors + u_tap.errors;
  endfunction

  // Clocks, with the slower ones drifting against the core clock
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.2539 fclk = ~fclk;
  end

  // TCK can be stopped low
  bit tck_running = 1;

  initial begin
    #3.1;
    forever #10.027 if (tck_running || tck) tck = ~tck;
  end

  initial begin
    #1.9;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watch outputs while the core is in reset and just after
  always @(posedge clk) begin
    if (scan_out !== '0) fail($sformatf("scan_out is %h outside test mode", scan_out));
    if (!rst_n) begin
      if (req0_ready || req1_ready) fail("request ready while the core is in reset");
      if (cpl0_valid || cpl1_valid) fail("completion valid while the core is in reset");
      if (fab_tx_valid) fail("fabric transmit while the core is in reset");
      if (fab_link_up) fail("fab_link_up high while the core is in reset");
      if (fab_rx_hdr_credit != 0 || fab_rx_data_credit) fail("receive credit while the core is in reset");
    end else if (waiting_first_grant) begin
      if (req0_ready || req1_ready || fab_link_up || fab_rx_hdr_credit != 0 || fab_rx_data_credit) begin
        waiting_first_grant = 0;
        $display("tb: first grant %0d cycles after the core reset ended", cycle - release_cycle);
        if (cycle - release_cycle < longint'(quiet_after_reset))
          fail($sformatf("ready or credit %0d cycles after the core reset, before %0d cycles of initialisation",
                         cycle - release_cycle, quiet_after_reset));
      end
    end
  end

  // Check that the reset gates ready and valid outputs at once
  always @(negedge rst_n) begin
    #0.001;
    if (req0_ready || req1_ready || cpl0_valid || cpl1_valid || fab_tx_valid || fab_link_up)
      fail("ready, valid or fab_link_up still high just after rst_n fell");
  end

  // Block has nothing in flight
  longint last_traffic;
  always @(posedge clk) begin
    if (req0_valid && req0_ready || req1_valid && req1_ready || cpl0_valid || cpl1_valid || fab_tx_valid
        || fab_rx_valid)
      last_traffic <= cycle;
    block_quiet <= u_port0.outstanding_count == 0 && u_port1.outstanding_count == 0 && !u_fabric.busy()
                   && cycle - last_traffic > 8;
  end

  // Print the state of the bench for a failure
  task automatic dump_state();
    $display("tb: state at cycle %0d", cycle);
    $display("  port0 next %0d of %0d, outstanding %0d, completions %0d", u_port0.next, u_port0.record_count,
             u_port0.outstanding_count, u_port0.completions);
    $display("  port1 next %0d of %0d, outstanding %0d, completions %0d", u_port1.next, u_port1.record_count,
             u_port1.outstanding_count, u_port1.completions);
    $display("  fabric fills waiting %0d, snoops open %0d, lines held %0d, link %0d", u_fabric.fill_queue.size(),
             u_fabric.snoop_pending.size(), u_fabric.lines_held(), fab_link_up);
    $display("  req0_ready %0d req1_ready %0d cpl0_valid %0d cpl1_valid %0d", req0_ready, req1_ready,
             cpl0_valid, cpl1_valid);
    u_fabric.dump();
    u_port0.dump();
    u_port1.dump();
  endtask

  // End the run when the block is stuck, since nothing later can pass
  task automatic give_up(input string message);
    fail(message);
    dump_state();
    $display("BENCH FAIL: %0d errors in %s", total_errors(), test);
    $finish;
  endtask

  // Nothing has moved on any port for a long time
  function automatic bit stalled();
    return !in_core_reset && cycle - last_traffic > 4000;
  endfunction

  // Wait for a condition with a limit in core cycles
  task automatic wait_quiet(input int cycles, input int limit, input string what);
    int count;
    int waited;
    count = 0;
    waited = 0;
    while (count < cycles) begin
      @(posedge clk);
      count = block_quiet ? count + 1 : 0;
      if (stalled() && !block_quiet) give_up($sformatf("no traffic for 4000 cycles while waiting for %s", what));
      if (++waited > limit) give_up($sformatf("block not quiet %0d cycles after %s", limit, what));
    end
  endtask

  task automatic wait_link(input int limit);
    int waited;
    waited = 0;
    while (!fab_link_up) begin
      @(posedge clk);
      if (++waited > limit) give_up($sformatf("fab_link_up not high %0d cycles after the core reset", limit));
    end
  endtask

  // Wait until a port has taken every record before a barrier
  task automatic wait_port_at(input int port, input int index, input int limit);
    int waited;
    waited = 0;
    while ((port == 0 ? u_port0.next : u_port1.next) < index) begin
      @(posedge clk);
      waited++;
      if (waited > limit || stalled()) give_up($sformatf("port%0d stuck before record %0d", port, index));
    end
  endtask

  function automatic int first_with_barrier(input int port, input int barrier);
    request_t record;
    int count;
    count = port == 0 ? u_port0.record_count : u_port1.record_count;
    for (int i = 0; i < count; i++) begin
      record = port == 0 ? u_port0.record_at(i) : u_port1.record_at(i);
      if (int'(record.barrier) >= barrier) return i;
    end
    return count;
  endfunction

  task automatic release_barrier(input int barrier);
    if (barrier > u_port0.barrier_released) u_port0.barrier_released = barrier;
    if (barrier > u_port1.barrier_released) u_port1.barrier_released = barrier;
  endtask

  // Run both ports up to a barrier and let the block settle
  task automatic run_until_barrier(input int barrier, input int limit);
    wait_port_at(0, first_with_barrier(0, barrier), limit);
    wait_port_at(1, first_with_barrier(1, barrier), limit);
    wait_quiet(32, limit, $sformatf("the records before barrier %0d", barrier));
  endtask

  // Assert rst_n alone for its minimum length at a random point in the cycle
  task automatic core_reset(input int restart_phase);
    #(clk_period * (0.04 + 0.0008 * random_below(1100)));
    rst_n = 0;
    in_core_reset = 1;
    resets_done++;
    if (restart_phase >= 0) begin
      if (restart_phase > 0) phase_checked[restart_phase-1] = 0;
      u_port0.restart(restart_phase);
      u_port1.restart(restart_phase);
      release_barrier(restart_phase);
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * (0.04 + 0.0008 * random_below(1100)));
    rst_n = 1;
    in_core_reset = 0;
    release_cycle = cycle;
    waiting_first_grant = 1;
  endtask

  task automatic ahb_reset();
    @(posedge fclk);
    #(0.05 + 0.001 * random_below(2400));
    ahb_hresetn = 0;
    repeat (AHB_RESET_CYCLES) @(posedge fclk);
    #(0.05 + 0.001 * random_below(2400));
    ahb_hresetn = 1;
  endtask

  task automatic tap_reset();
    @(posedge tck);
    #(0.5 + 0.1 * random_below(180));
    tap_trst_n = 0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #(0.5 + 0.1 * random_below(180));
    tap_trst_n = 1;
  endtask

  // Release every domain from its power-up reset
  bit core_up;
  bit ahb_up;
  bit tap_up;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1;
    release_cycle = cycle;
    waiting_first_grant = 1;
    core_up = 1;
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge fclk);
    #0.3;
    ahb_hresetn = 1;
    ahb_up = 1;
  end

  initial begin
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #1.0;
    tap_trst_n = 1;
    tap_up = 1;
  end

  // Check the first responses of every domain
  task automatic power_up();
    $display("tb: power-up reset");
    wait (core_up && ahb_up && tap_up);
    u_tap.assume_reset();
    u_tap.check_idcode_after_reset();
    u_ahb.expect_id_at_once();
    wait_link(TAG_INIT_CYCLES + 400);
    u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    u_ahb.expect_read(32'h0C, AHB_ERROR, 0, 0);

    // Start the next transfer in the second cycle of each ERROR
    u_ahb.expect_read_after_error(32'h0C, 3'd2, REG_ID, AHB_OKAY, ID_VALUE, '1);
    if (u_ahb.last_wait_states != 0) fail($sformatf("ID read behind an ERROR took %0d wait states", u_ahb.last_wait_states));
    u_ahb.expect_read_after_error(32'h0C, 3'd2, 32'h20, AHB_ERROR, 0, 0);
    u_ahb.expect_read_after_error(REG_STATUS, 3'd1, REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    u_ahb.expect_read_after_error(32'h24, 3'd2, REG_CTRL, AHB_OKAY, 32'h0, '1);
    u_ahb.expect_read_after_error(REG_ID, 3'd0, REG_ID, AHB_OKAY, ID_VALUE, '1);
    $display("tb: link up at cycle %0d", cycle);
  endtask

  // Start both ports on the loaded programs
  task automatic start_ports(input int ready_percent);
    u_port0.ready_percent = ready_percent;
    u_port1.ready_percent = ready_percent;
    u_port0.enabled = 1;
    u_port1.enabled = 1;
  endtask

  // Bytes accepted on both ports over a window of core cycles
  task automatic measure_window(input int skip, input int length, input string figure);
    longint start_bytes;
    real rate;
    repeat (skip) @(posedge clk);
    start_bytes = u_port0.bytes_accepted + u_port1.bytes_accepted;
    repeat (length) @(posedge clk);
    rate = real'(u_port0.bytes_accepted + u_port1.bytes_accepted - start_bytes) / real'(length);
    if (u_port0.all_sent() || u_port1.all_sent()) fail($sformatf("stream ended inside the %s window", figure));
    $display("tb: %0.2f bytes per cycle over %0d cycles", rate, length);
    $display("FIGURE %s %0.2f", figure, rate);
  endtask

  // Wait for every request and completion, then snoop out and compare memory
  task automatic finish_test(input int limit);
    int waited;
    int compared;
    logic [RACE_BITS-1:0] wanted [$];
    logic [RACE_BITS-1:0] seen [$];
    int found [$];

    $display("tb: draining");
    waited = 0;
    while (!(u_port0.finished() && u_port1.finished())) begin
      @(posedge clk);
      waited++;
      if (waited > limit || stalled()) give_up("requests or completions still open at the end");
    end
    wait_quiet(64, limit, "the last request");
    u_fabric.snoop_everything_out();
    u_fabric.check_image(folder, phase_checked, compared);
    $display("tb: %0d lines compared with the expected image", compared);

    // Compare racing atomics as a set
    read_races(wanted);
    seen = {};
    foreach (u_port0.race_seen[i]) if (u_port0.race_seen[i][263:256] < PAIR_GROUP) seen.push_back(u_port0.race_seen[i]);
    foreach (u_port1.race_seen[i]) if (u_port1.race_seen[i][263:256] < PAIR_GROUP) seen.push_back(u_port1.race_seen[i]);
    if (phases_cut == 0) begin
      if (seen.size() != wanted.size())
        fail($sformatf("%0d racing atomics completed, expected %0d", seen.size(), wanted.size()));
      foreach (seen[i]) begin
        found = wanted.find_first_index(value) with (value == seen[i]);
        if (found.size() == 0) fail($sformatf("racing atomic returned %h, not an expected old value", seen[i]));
        else wanted.delete(found[0]);
      end
    end
    $display("tb: %0d and %0d requests, %0d and %0d completions, %0d fills, %0d snoops, %0d writebacks",
             u_port0.requests_accepted, u_port1.requests_accepted, u_port0.completions, u_port1.completions,
             u_fabric.fills_sent, u_fabric.snoops_sent, u_fabric.writebacks);
  endtask

  task automatic read_races(output logic [RACE_BITS-1:0] values [$]);
    logic [RACE_BITS-1:0] words [0:MAX_RACES-1];
    string path;
    int handle;
    values = {};
    path = $sformatf("%s/race.hex", folder);
    handle = $fopen(path, "r");
    if (handle == 0) return;
    $fclose(handle);
    for (int i = 0; i < MAX_RACES; i++) words[i] = '1;
    $readmemh(path, words);
    for (int i = 0; i < MAX_RACES; i++) begin
      if (words[i] == '1) break;
      values.push_back(words[i]);
    end
  endtask

  // TAP register helpers
  task automatic tap_status(output logic [STATUS_BITS-1:0] status, output bit complete);
    logic [299:0] value;
    u_tap.read_register(IR_MBIST_STATUS, STATUS_BITS, value, complete);
    status = value[STATUS_BITS-1:0];
  endtask

  // Select a macro's result and wait until MBIST_STATUS stops reading busy, as it does while the result is gathered
  task automatic tap_select(input int select);
    logic [STATUS_BITS-1:0] status;
    bit complete;
    tap_ctrl(0, select);
    for (int poll = 0; poll < 100; poll++) begin
      tap_status(status, complete);
      if (!status[1]) return;
    end
    fail($sformatf("MBIST_STATUS still busy 100 reads after selecting macro %0d", select));
  endtask

  task automatic tap_ctrl(input bit arm, input int select);
    bit complete;
    u_tap.write_register(IR_MBIST_CTRL, CTRL_BITS, 300'({5'(select), arm}), complete);
    if (!complete) fail("MBIST_CTRL write cut short");
  endtask

  // Instance of each macro under the top, by MBIST macro number
  function automatic string macro_name(input int macro);
    if (macro < 16) return $sformatf("u_bank%0d.u_data%0d.u_macro", macro / 4, macro % 4);
    if (macro < 20) return $sformatf("u_bank%0d.u_tag.u_macro", macro - 16);
    if (macro < 24) return $sformatf("u_fab_rxd%0d.u_macro", macro - 20);
    return $sformatf("u_ordq%0d.u_macro", macro - 24);
  endfunction

  function automatic int macro_depth(input int macro);
    if (macro < 16) return 256;
    if (macro < 24) return 64;
    return 128;
  endfunction

  function automatic int macro_width(input int macro);
    if (macro < 16) return 128;
    if (macro < 20) return 256;
    return 64;
  endfunction

  // Planted read faults, one at most per macro
  bit fault_planted [MACRO_COUNT];
  int fault_address [MACRO_COUNT];
  int fault_bit [MACRO_COUNT];

  task automatic add_fault(input string path, input string address_text, input string bit_text);
    int macro;
    int address;
    int position;
    string name;
    macro = -1;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      name = macro_name(m);
      if (path == name || path.len() > name.len()
          && path.substr(path.len() - name.len() - 1, path.len() - 1) == {".", name}) macro = m;
    end
    if (macro < 0 || $sscanf(address_text, "%d", address) != 1 || $sscanf(bit_text, "%d", position) != 1) begin
      fail($sformatf("read fault %s,%s,%s names no macro of the top", path, address_text, bit_text));
      return;
    end
    if (fault_planted[macro] || address < 0 || address >= macro_depth(macro) || position < 0
        || position >= macro_width(macro)) begin
      fail($sformatf("read fault %s,%0d,%0d cannot be checked", path, address, position));
      return;
    end
    fault_planted[macro] = 1;
    fault_address[macro] = address;
    fault_bit[macro] = position;
    $display("tb: macro %0d (%s) has a read fault at address %0d, bit %0d", macro, path, address, position);
  endtask

  // Read +macro_fault=PATH,ADDRESS,BIT[,PATH,ADDRESS,BIT...]
  task automatic read_faults();
    string text;
    string fields [$];
    int start;
    foreach (fault_planted[m]) fault_planted[m] = 0;
    if (!$value$plusargs("macro_fault=%s", text)) return;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.substr(index, index) == ",") begin
        fields.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
    if (fields.size() % 3 != 0) fail($sformatf("+macro_fault=%s is not a list of PATH,ADDRESS,BIT", text));
    for (int i = 0; i + 2 < fields.size(); i += 3) add_fault(fields[i], fields[i+1], fields[i+2]);
  endtask

  function automatic logic [25:0] planted_mask();
    logic [25:0] mask;
    mask = '0;
    foreach (fault_planted[m]) mask[m] = fault_planted[m];
    return mask;
  endfunction

  // Check the fail flags and every macro's result after a run
  logic [299:0] last_result;
  logic [299:0] gathered [MACRO_COUNT];

  function automatic int macro_kind(input int macro);
    if (macro < 16) return 0;
    if (macro < 20) return 1;
    if (macro < 24) return 2;
    return 3;
  endfunction

  task automatic check_mbist_results(input logic [STATUS_BITS-1:0] status);
    logic [299:0] result;
    logic [255:0] flipped;
    bit complete;
    logic [299:0] clean_result [4];
    int clean_macro [4] = '{-1, -1, -1, -1};
    if (status[4] != (planted_mask() != 0) || status[31:6] != planted_mask())
      fail($sformatf("MBIST failed on macros %b with any-fail %b, expected %b", status[31:6], status[4],
                     planted_mask()));
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      tap_select(macro);
      u_tap.read_register(IR_MBIST_RESULT, RESULT_BITS, result, complete);
      if (!complete) fail($sformatf("MBIST_RESULT read of macro %0d cut short", macro));
      last_result = result;
      gathered[macro] = result;

      // A read fault is first met by up r0 w1 on background 0, which expects all zeros
      if (fault_planted[macro]) begin
        flipped = '0;
        flipped[fault_bit[macro]] = 1'b1;
        $display("tb: macro %0d result fail %b, address %0d, data %h", macro, result[0], result[8:1],
                 result[264:9]);
        if (result[0] !== 1'b1 || result[8:1] !== 8'(fault_address[macro]) || result[264:9] !== flipped)
          fail($sformatf("MBIST_RESULT of macro %0d reads fail %b, address %0d, data %h; expected a fail at %0d with data %h",
                         macro, result[0], result[8:1], result[264:9], fault_address[macro], flipped));
      end else if (result[0] !== 1'b0) begin
        fail($sformatf("MBIST_RESULT of clean macro %0d reads %h", macro, result[RESULT_BITS-1:0]));

      // Every engine runs one algorithm on identical macros, so clean macros of one kind read alike
      end else if (clean_macro[macro_kind(macro)] < 0) begin
        clean_macro[macro_kind(macro)] = macro;
        clean_result[macro_kind(macro)] = result;
      end else if (result !== clean_result[macro_kind(macro)]) begin
        fail($sformatf("MBIST_RESULT of clean macro %0d reads %h, but clean macro %0d of its kind reads %h", macro,
                       result[RESULT_BITS-1:0], clean_macro[macro_kind(macro)],
                       clean_result[macro_kind(macro)][RESULT_BITS-1:0]));
      end
      if (result[299:RESULT_BITS] !== '0) fail($sformatf("MBIST_RESULT of macro %0d is longer than %0d bits", macro, RESULT_BITS));
    end
  endtask

  // Check the image of one phase now, before a later reset loses it
  task automatic check_phase_now(input int phase);
    bit only [256];
    int compared;
    foreach (only[i]) only[i] = 0;
    only[phase] = 1;
    wait_quiet(64, 40000, $sformatf("phase %0d", phase));
    u_fabric.snoop_everything_out();
    u_fabric.check_image(folder, only, compared);
    phase_checked[phase] = 0;
    $display("tb: phase %0d image checked, %0d lines", phase, compared);
  endtask

  // Count the requests of a port that wait for a barrier
  function automatic int records_at_barrier(input int port, input int barrier);
    request_t record;
    int count;
    int total;
    total = 0;
    count = port == 0 ? u_port0.record_count : u_port1.record_count;
    for (int i = 0; i < count; i++) begin
      record = port == 0 ? u_port0.record_at(i) : u_port1.record_at(i);
      if (int'(record.barrier) == barrier && record.first) total++;
    end
    return total;
  endfunction

  function automatic int last_barrier();
    request_t record;
    int highest;
    highest = 0;
    for (int i = 0; i < u_port0.record_count; i++) begin
      record = u_port0.record_at(i);
      if (int'(record.barrier) > highest) highest = int'(record.barrier);
    end
    for (int i = 0; i < u_port1.record_count; i++) begin
      record = u_port1.record_at(i);
      if (int'(record.barrier) > highest) highest = int'(record.barrier);
    end
    return highest;
  endfunction

  // Full-line writes streaming on both ports
  task automatic run_stream();
    start_ports(100);
    $display("tb: warming the lines of both regions");
    run_until_barrier(1, 40000);
    $display("tb: streaming from cycle %0d", cycle);
    release_barrier(1);
    measure_window(200, 1200, "inbound_bytes_per_cycle");
    finish_test(40000);
  endtask

  // Release barriers one after another, up to the last one
  task automatic run_barriers_from(input int first, input int last);
    for (int barrier = first; barrier <= last; barrier++) begin
      run_until_barrier(barrier, 40000);
      $display("tb: part %0d from cycle %0d", barrier, cycle);
      release_barrier(barrier);
    end
  endtask

  task automatic random_fabric();
    u_fabric.snoop_rate = 15;
    u_fabric.snoop_before_fill_percent = 25;
    u_fabric.snoop_neighbour_percent = 30;
    u_fabric.credit_delay_max = 6;
    u_fabric.fill_latency_min = 6;
    u_fabric.fill_latency_max = 40;
    u_fabric.rx_idle_percent = 10;
  endtask

  // Random-line stream for the figure, then random operations with snoops
  task automatic run_random();
    start_ports(100);
    $display("tb: warming the lines of both regions");
    run_until_barrier(1, 40000);
    $display("tb: random-line stream from cycle %0d", cycle);
    release_barrier(1);
    measure_window(200, 900, "random_bytes_per_cycle");
    random_fabric();
    u_port0.ready_percent = 70;
    u_port1.ready_percent = 70;
    run_barriers_from(2, last_barrier());
    finish_test(60000);
  endtask

  // Isolated atomics on each port, then atomics back to back
  task automatic run_atomic();
    int latency;
    int wanted;
    request_t record;
    start_ports(100);
    $display("tb: warming the atomic lines");
    run_until_barrier(1, 20000);
    $display("tb: isolated atomics on port0");
    release_barrier(1);
    run_until_barrier(2, 20000);
    $display("tb: isolated atomics on port1");
    release_barrier(2);
    run_until_barrier(3, 20000);
    wanted = 0;
    for (int i = 0; i < u_port0.record_count; i++) begin
      record = u_port0.record_at(i);
      wanted += int'(record.measure);
    end
    for (int i = 0; i < u_port1.record_count; i++) begin
      record = u_port1.record_at(i);
      wanted += int'(record.measure);
    end
    if (u_port0.measured_count + u_port1.measured_count != wanted)
      fail($sformatf("%0d isolated atomics measured, expected %0d", u_port0.measured_count + u_port1.measured_count,
                     wanted));
    latency = u_port0.max_latency > u_port1.max_latency ? u_port0.max_latency : u_port1.max_latency;
    $display("FIGURE atomic_latency_cycles %0d", latency);
    $display("tb: atomics back to back with completion back-pressure");
    u_port0.ready_percent = 60;
    u_port1.ready_percent = 60;
    u_fabric.snoop_rate = 10;
    release_barrier(3);
    finish_test(40000);
  endtask

  // MBIST through the TAP: refused while running, then run from a core reset
  task automatic run_mbist();
    logic [STATUS_BITS-1:0] status;
    logic [299:0] result;
    bit complete;
    int select;
    int polls;
    longint asserted;
    longint cycles;

    start_ports(80);
    run_until_barrier(1, 20000);

    $display("tb: arming MBIST while the core runs");
    tap_ctrl(1, 0);
    tap_status(status, complete);
    if (status[0] || status[1] || status[2] || !status[3] || status[5])
      fail($sformatf("MBIST_STATUS %h after an arm with the core running, expected refused only", status));
    u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    release_barrier(1);
    run_until_barrier(2, 20000);

    // Reset the core and arm while it is held
    select = random_below(MACRO_COUNT);
    $display("tb: core reset to run MBIST, result of macro %0d to be read", select);
    quiet_after_reset = MARCH_CYCLES + TAG_INIT_CYCLES;
    #(clk_period * 0.3);
    rst_n = 0;
    in_core_reset = 1;
    resets_done++;
    asserted = cycle;
    phase_checked[0] = 0;
    u_port0.restart(1);
    u_port1.restart(1);
    release_barrier(2);
    repeat (16) @(posedge clk);
    u_ahb.expect_read(REG_STATUS, AHB_ERROR, 0, 0);
    u_ahb.expect_write(REG_CTRL, 32'h1, AHB_ERROR);
    u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!status[5] && polls < 20);
    if (!status[5]) fail("MBIST_STATUS never showed the core in reset");
    tap_ctrl(1, select);
    tap_status(status, complete);
    if (!status[0] || status[3]) fail($sformatf("MBIST_STATUS %h after an arm in reset, expected armed", status));
    while (cycle - asserted < CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    in_core_reset = 0;
    release_cycle = cycle;
    waiting_first_grant = 1;
    $display("tb: core reset released at cycle %0d", cycle);

    // Poll until the run is done
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!status[2] && polls < 80);
    cycles = longint'(status[48:32]);
    $display("tb: MBIST done by cycle %0d, status %h, %0d cycles counted", cycle, status, cycles);
    if (!status[2]) fail("MBIST not done after 80 polls");
    if (status[1]) fail("MBIST busy and done together");
    if (cycles < MARCH_CYCLES) fail($sformatf("MBIST counted %0d cycles, fewer than its March elements", cycles));
    if (cycles > cycle - release_cycle) fail($sformatf("MBIST counted %0d cycles in %0d", cycles, cycle - release_cycle));
    $display("FIGURE mbist_cycles %0d", cycles);
    wait_link(2000);
    $display("tb: reading the result of every macro, %0d with a planted fault", $countones(planted_mask()));
    check_mbist_results(status);
    tap_status(status, complete);
    if (!status[2] || status[48:32] != cycles[16:0] || status[31:6] != planted_mask())
      fail($sformatf("MBIST_STATUS %h after reading the results", status));
    u_ahb.expect_read(REG_STATUS, AHB_OKAY, planted_mask() != 0 ? 32'hF : 32'h7, 32'hF);
    $display("tb: traffic after MBIST");
    quiet_after_reset = TAG_INIT_CYCLES;
    finish_test(40000);

    // Reset the core without a run, which clears the fail flags and keeps the last result gathered
    $display("tb: core reset without a run");
    core_reset(-1);
    wait_link(2000);
    tap_status(status, complete);
    if (status[4] || status[31:6] != 0 || status[1] || status[0])
      fail($sformatf("MBIST_STATUS %h after a core reset without a run, expected no fail flags", status));
    u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (!fault_planted[macro]) continue;
      tap_select(macro);
      u_tap.read_register(IR_MBIST_RESULT, RESULT_BITS, result, complete);
      if (result !== last_result)
        fail($sformatf("MBIST_RESULT reads %h after a core reset without a run and a new select, expected the last result %h",
                       result[RESULT_BITS-1:0], last_result[RESULT_BITS-1:0]));
      break;
    end
    check_select_in_gather(cycles);
    check_refused_select();
    check_trst_after_select();
  endtask

  // Run again with macro 3 selected and write another select early in the gather that follows the run.
  // Busy must hold until the new macro is gathered. Macro 6 has a planted fault, so its result differs.
  task automatic check_select_in_gather(input longint run_cycles);
    localparam int FIRST = 3;
    localparam int SECOND = 6;
    localparam int UPDATE_LEAD = 184;
    logic [STATUS_BITS-1:0] status;
    logic [299:0] result;
    logic [299:0] ignored;
    bit complete;
    int polls;
    longint asserted;
    longint target;

    $display("tb: core reset to run MBIST with macro %0d selected", FIRST);
    quiet_after_reset = MARCH_CYCLES + TAG_INIT_CYCLES;
    #(clk_period * 0.3);
    rst_n = 0;
    in_core_reset = 1;
    resets_done++;
    asserted = cycle;
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!status[5] && polls < 20);
    tap_ctrl(1, FIRST);
    while (cycle - asserted < CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    in_core_reset = 0;
    release_cycle = cycle;
    waiting_first_grant = 1;

    // Time the update of the new select to 40 cycles into the gather
    u_tap.load_instruction(IR_MBIST_CTRL, complete);
    target = release_cycle + run_cycles + 4 + 40;
    while (cycle < target - UPDATE_LEAD) @(posedge clk);
    u_tap.scan(0, CTRL_BITS, 300'({5'(SECOND), 1'b0}), ignored, complete);
    if (!complete) fail("MBIST_CTRL write in the gather cut short");
    $display("tb: select %0d written, scan ended %0d cycles after the run ended", SECOND,
             cycle - (release_cycle + run_cycles + 4));

    // Wait for busy to fall and read the result
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (status[1] && polls < 100);
    u_tap.read_register(IR_MBIST_RESULT, RESULT_BITS, result, complete);
    $display("tb: MBIST_RESULT after busy fell reads fail %b, address %0d", result[0], result[8:1]);
    if (status[1] || !status[2]) fail($sformatf("MBIST_STATUS %h after the select in the gather", status));
    if (result !== gathered[SECOND])
      fail($sformatf("MBIST_RESULT reads %h once busy is 0 after select %0d was written in the gather, expected %h",
                     result[RESULT_BITS-1:0], SECOND, gathered[SECOND][RESULT_BITS-1:0]));
    wait_link(2000);
    quiet_after_reset = TAG_INIT_CYCLES;
  endtask

  // Wait until busy reads 0, then read MBIST_RESULT and MBIST_CTRL. The select must be the expected one, and the
  // result that macro's from the first run. Reading MBIST_CTRL passes Update-DR, so it writes the expected select
  // back with arm 0, and the core gathers that macro again.
  task automatic check_select_and_result(input int expected, input string after);
    logic [STATUS_BITS-1:0] status;
    logic [299:0] control;
    logic [299:0] result;
    bit complete;
    int polls;
    int selected;
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (status[1] && polls < 100);
    if (status[1]) fail($sformatf("MBIST_STATUS still busy 100 reads after %s", after));
    u_tap.read_register(IR_MBIST_RESULT, RESULT_BITS, result, complete);
    if (!complete) fail($sformatf("MBIST_RESULT read after %s cut short", after));
    u_tap.load_instruction(IR_MBIST_CTRL, complete);
    if (complete) u_tap.scan(0, CTRL_BITS, 300'({5'(expected), 1'b0}), control, complete);
    if (!complete) fail($sformatf("MBIST_CTRL read after %s cut short", after));
    selected = int'(control[5:1]);
    $display("tb: after %s MBIST_CTRL selects macro %0d, MBIST_RESULT reads fail %b, address %0d", after, selected,
             result[0], result[8:1]);
    if (selected != expected) fail($sformatf("MBIST_CTRL selects macro %0d after %s, expected %0d", selected, after,
                                             expected));
    if (selected >= MACRO_COUNT || result !== gathered[selected])
      fail($sformatf("MBIST_RESULT reads %h after %s, not the result %h of macro %0d that MBIST_CTRL selects",
                     result[RESULT_BITS-1:0], after, gathered[selected % MACRO_COUNT][RESULT_BITS-1:0], selected));
  endtask

  // After a run, select macro 14, then arm with the core running, which is refused, with macro 9 selected.
  // MBIST_CTRL must keep macro 14 and MBIST_RESULT its result, and so must tap_trst_n at either value of the
  // select toggle. Macro 14 has a planted fault and macro 9 none, so their results differ.
  task automatic check_refused_select();
    localparam int KEPT = 14;
    localparam int REFUSED = 9;
    logic [STATUS_BITS-1:0] status;
    bit complete;

    if (gathered[KEPT] === gathered[REFUSED])
      fail($sformatf("macros %0d and %0d read the same result, so the check cannot tell them apart", KEPT, REFUSED));
    $display("tb: macro %0d selected, then an arm with macro %0d selected while the core runs", KEPT, REFUSED);
    tap_select(KEPT);
    tap_ctrl(1, REFUSED);
    tap_status(status, complete);
    if (status[0] || status[1] || !status[2] || !status[3] || status[5])
      fail($sformatf("MBIST_STATUS %h after an arm with the core running, expected done and refused", status));
    check_select_and_result(KEPT, "a refused arm");

    // Each select and each read of MBIST_CTRL flips the select toggle, and tap_trst_n keeps it, so one select and
    // then two put the next reset at each value of the toggle
    for (int toggle = 0; toggle < 2; toggle++) begin
      tap_reset();
      u_tap.assume_reset();
      repeat (1 + toggle) tap_select(KEPT);
      tap_reset();
      u_tap.assume_reset();
      check_select_and_result(KEPT, $sformatf("tap_trst_n with the select toggle at %0d", toggle));
    end
  endtask

  // Write three selects back to back, each about 175 core cycles after the last, so that the second comes while the
  // first is gathered and the third once the second's gather has begun. Pulse tap_trst_n for its minimum length at
  // a time after the falling edge of TCK in the third's Update-DR. MBIST_CTRL must then select the third macro and
  // MBIST_RESULT show its result. Each delay runs twice, with the select toggle at each value before the third write.
  task automatic check_trst_after_select();
    localparam int FIRST = 6;
    localparam int SECOND = 9;
    localparam int THIRD = 14;
    localparam real DELAYS [5] = '{0.25, 4.0, 7.75, 8.5, 12.0};
    logic [299:0] ignored;
    bit complete;

    if (gathered[SECOND] === gathered[THIRD])
      fail($sformatf("macros %0d and %0d read the same result, so the check cannot tell them apart", SECOND, THIRD));
    for (int trial = 0; trial < 2 * $size(DELAYS); trial++) begin
      real delay;
      delay = DELAYS[trial / 2];
      if (trial % 2 == 1) tap_select(FIRST);
      $display("tb: tap_trst_n %0.2f core cycles after the falling TCK edge in the Update-DR of select %0d, trial %0d",
               delay, THIRD, trial);
      u_tap.load_instruction(IR_MBIST_CTRL, complete);
      if (complete) u_tap.scan(0, CTRL_BITS, 300'({5'(FIRST), 1'b0}), ignored, complete);
      if (complete) u_tap.scan(0, CTRL_BITS, 300'({5'(SECOND), 1'b0}), ignored, complete);
      if (!complete) fail("MBIST_CTRL writes before the reset cut short");

      // The scan's last step begins at the falling edge in Update-DR, its eleventh
      fork
        u_tap.scan(0, CTRL_BITS, 300'({5'(THIRD), 1'b0}), ignored, complete);
        begin
          repeat (11) @(negedge tck);
          #(clk_period * delay);
          tap_trst_n = 0;
          repeat (TAP_RESET_CYCLES) @(posedge tck);
          #(0.5 + 0.1 * random_below(180));
          tap_trst_n = 1;
        end
      join
      u_tap.assume_reset();
      check_select_and_result(THIRD, $sformatf("tap_trst_n %0.2f core cycles into Update-DR", delay));
    end
  endtask

  // Posted-write order seen by a snooping observer
  task automatic run_ordering();
    int index;
    int pairs;
    request_t data_record;
    request_t flag_record;

    start_ports(80);
    run_until_barrier(1, 20000);
    pairs = last_barrier() - 11;

    // Data write misses, flag write hits, observer polls the flag
    u_fabric.fill_latency_min = 70;
    u_fabric.fill_latency_max = 110;
    for (int barrier = 1; barrier <= pairs; barrier++) begin
      index = first_with_barrier(0, barrier);
      data_record = u_port0.record_at(index);
      flag_record = u_port0.record_at(index + 1);
      release_barrier(barrier);
      wait_port_at(0, index + 2, 4000);
      repeat (2 + 3 * (barrier % 12)) @(posedge clk);
      for (int look = 0; look < 24 && !(block_quiet && u_fabric.fill_queue.size() == 0); look++) begin
        u_fabric.observe(flag_record.addr[47:6], look % 3 == 2);
        u_fabric.observe(data_record.addr[47:6], 0);
        repeat (6) @(posedge clk);
      end
      u_fabric.observe(flag_record.addr[47:6], 0);
      u_fabric.observe(data_record.addr[47:6], 0);
      run_until_barrier(barrier + 1, 20000);
    end
    $display("tb: %0d observations of data and flag pairs", u_fabric.observations);

    // Versioned writes across banks with a random observer
    $display("tb: versioned writes on both ports with a random observer");
    u_fabric.fill_latency_min = 8;
    u_fabric.fill_latency_max = 60;
    u_fabric.snoop_rate = 8;
    fork
      u_fabric.observe_randomly(12);
    join_none
    release_barrier(pairs + 1);
    run_until_barrier(pairs + 2, 40000);
    u_fabric.observer_running = 0;
    repeat (200) @(posedge clk);
    $display("tb: %0d observations in all", u_fabric.observations);

    // Requests held by the pointer behind a missing posted write
    $display("tb: requests to one bank waiting for the owned-through pointer");
    release_barrier(pairs + 2);
    run_until_barrier(pairs + 3, 40000);
    u_fabric.fill_latency_min = 70;
    u_fabric.fill_latency_max = 110;
    release_barrier(pairs + 3);
    run_until_barrier(pairs + 4, 40000);

    // Both ports on one bank
    $display("tb: both ports on one bank");
    u_fabric.fill_latency_min = 8;
    u_fabric.fill_latency_max = 40;
    release_barrier(pairs + 4);
    run_until_barrier(pairs + 5, 40000);
    check_read_behind_write(pairs + 5);
    check_long_wait_order(pairs + 8);
    finish_test(40000);
  endtask

  // A port 1 read must wait for the fill of its port's older posted write, while port 0 sends
  // writes that own their lines in bank 2 under every sequence number
  task automatic check_read_behind_write(input int barrier);
    int index;
    int waited;
    request_t write_record;
    request_t read_record;
    logic [41:0] missing;

    $display("tb: port1 read behind a missing write, port0 owned writes through every seq");
    release_barrier(barrier);
    run_until_barrier(barrier + 1, 20000);
    u_fabric.snoop_rate = 0;
    u_fabric.fill_latency_min = 900;
    u_fabric.fill_latency_max = 900;
    index = first_with_barrier(1, barrier + 1);
    write_record = u_port1.record_at(index);
    read_record = u_port1.record_at(index + 1);
    missing = write_record.addr[47:6];

    // Start the stream once the read waits behind the write
    release_barrier(barrier + 1);
    waited = 0;
    while (u_port1.next < index + 2 || !u_fabric.fill_due.exists(missing)) begin
      @(posedge clk);
      if (++waited > 2000) give_up("port1 write and read not taken within 2000 cycles");
    end
    release_barrier(barrier + 2);

    while (u_fabric.fill_due.exists(missing)) begin
      if (!u_port1.outstanding_valid[read_record.tag]) begin
        fail($sformatf("port1 READ32 tag %0d completed before the fill of line %h, which its older write needs",
                       read_record.tag, missing));
        break;
      end
      @(posedge clk);
    end
    $display("tb: fill of line %h sent at cycle %0d, port0 at record %0d", missing, cycle, u_port0.next);
    u_fabric.fill_latency_min = 8;
    u_fabric.fill_latency_max = 40;
  endtask

  // Port 1's read misses fill bank 1 while the fabric holds their fills. Port 0's write to a
  // modified line of that bank then waits at its port, and port 1's read of the line follows
  // 223 cycles later. The write must still enter the bank first.
  task automatic check_long_wait_order(input int barrier);
    int index;
    int waited;
    longint write_accepted;

    $display("tb: port1 read misses hold bank 1, then a write and a read of one line 223 cycles apart");
    release_barrier(barrier);
    run_until_barrier(barrier + 1, 20000);
    u_fabric.fill_latency_min = 1000000;
    u_fabric.fill_latency_max = 1000000;

    // Let the misses fill the tracker and the input buffer
    release_barrier(barrier + 1);
    wait_port_at(1, first_with_barrier(1, barrier + 2), 4000);
    repeat (100) @(posedge clk);

    // Write, then the read once the write has waited 221 cycles
    index = first_with_barrier(0, barrier + 2);
    release_barrier(barrier + 2);
    wait_port_at(0, index + 1, 4000);
    write_accepted = u_port0.last_accept_cycle;
    while (cycle - write_accepted < 221) @(posedge clk);
    index = first_with_barrier(1, barrier + 3);
    release_barrier(barrier + 3);
    wait_port_at(1, index + 1, 4000);
    $display("tb: port1 read accepted %0d cycles after port0 write", u_port1.last_accept_cycle - write_accepted);
    repeat (20) @(posedge clk);

    // Send the held fills
    foreach (u_fabric.fill_due[line]) u_fabric.fill_due[line] = cycle;
    u_fabric.fill_latency_min = 8;
    u_fabric.fill_latency_max = 40;
    waited = 0;
    while (u_fabric.fill_queue.size() != 0) begin
      @(posedge clk);
      if (++waited > 4000) give_up("held fills of bank 1 not sent");
    end
  endtask

  // Snoops against waiting fills and writebacks, then the second agent writing data then flag
  int agents_done;

  task automatic run_coherence();
    logic [PAIR_BITS-1:0] pairs [$];
    int first [$];
    request_t record;
    int found;
    int pair_barrier;
    int waited;

    random_fabric();
    u_fabric.snoop_before_fill_percent = 40;
    u_fabric.snoop_neighbour_percent = 60;
    start_ports(70);
    pair_barrier = last_barrier() - 13;
    run_barriers_from(1, pair_barrier);
    read_pairs(pairs);

    // Let the agent write each pair's data then flag while its port reads flag then data
    foreach (pairs[k]) begin
      found = -1;
      for (int i = 0; i < ((k % 2) == 0 ? u_port0.record_count : u_port1.record_count); i++) begin
        record = (k % 2) == 0 ? u_port0.record_at(i) : u_port1.record_at(i);
        if (record.race && int'(record.race_group) == PAIR_GROUP + 2 * k) begin
          found = i;
          break;
        end
      end
      first.push_back(found);
    end
    foreach (pairs[k]) begin
      automatic int pair = k;
      automatic int start = first[k] + 6 + 2 * random_below(6);
      automatic int pause = random_below(30);
      fork
        begin
          wait_port_at(pair % 2, start, 40000);
          u_fabric.agent_write(pairs[pair][1115:1074], pairs[pair][1023:768]);
          repeat (pause) @(posedge clk);
          u_fabric.agent_write(pairs[pair][1073:1032], pairs[pair][511:256]);
          $display("tb: agent wrote data then flag of pair %0d at cycle %0d", pair, cycle);
          agents_done++;
        end
      join_none
    end

    // Replacement and writeback take-over with the fabric under control
    run_until_barrier(pair_barrier + 1, 60000);
    waited = 0;
    while (agents_done < pairs.size()) begin
      @(posedge clk);
      if (++waited > 4000) give_up("agent writes of the pairs not finished");
    end
    calm_fabric();
    wait_quiet(32, 20000, "the agent writes");
    for (int round = 0; round < 3; round++) check_replacement(pair_barrier + 1 + 2 * round);
    for (int trial = 0; trial < 2; trial++) check_take_over(pair_barrier + 7 + 2 * trial, trial);
    check_misses_behind_writebacks(pair_barrier + 11);
    finish_test(60000);
    check_pairs(pairs);
  endtask

  // Line of every write at a barrier of port 0, in program order
  task automatic barrier_writes(input int barrier, output logic [41:0] lines [$]);
    request_t record;
    lines = {};
    for (int i = 0; i < u_port0.record_count; i++) begin
      record = u_port0.record_at(i);
      if (int'(record.barrier) == barrier && record.first && record.op == OP_WRITE) lines.push_back(record.addr[47:6]);
    end
  endtask

  task automatic calm_fabric();
    u_fabric.snoop_rate = 0;
    u_fabric.snoop_before_fill_percent = 0;
    u_fabric.snoop_neighbour_percent = 0;
    u_fabric.rx_idle_percent = 0;
  endtask

  // Line of every request at a barrier of port 0, in program order
  task automatic barrier_accesses(input int barrier, output logic [41:0] lines [$]);
    request_t record;
    lines = {};
    for (int i = 0; i < u_port0.record_count; i++) begin
      record = u_port0.record_at(i);
      if (int'(record.barrier) == barrier && record.first) lines.push_back(record.addr[47:6]);
    end
  endtask

  // Partner of a way in each of the three ways to pair four ways
  function automatic int pair_partner(input int pairing, input int way);
    case (pairing)
      0: return way ^ 1;
      1: return way ^ 2;
      default: return 3 - way;
    endcase
  endfunction

  // Four writes fill a fresh set and reads hit some of its lines. The next miss must write back the
  // older line of the pair that was not used last. Ways are not seen at the ports, so the check
  // numbers the ways in fill order and accepts the victim of any way to pair them.
  task automatic check_replacement(input int barrier);
    logic [41:0] ways [$];
    logic [41:0] evicted [$];
    int stamp [4];
    int newest;
    int victim;
    bit allowed [4];
    string expected;
    int writebacks_before;

    // Order the uses of the four lines
    barrier_accesses(barrier, ways);
    if (ways.size() < 4) begin
      fail($sformatf("replacement round at barrier %0d has %0d requests, expected at least 4", barrier, ways.size()));
      return;
    end
    for (int way = 0; way < 4; way++) stamp[way] = way;
    newest = 3;
    for (int i = 4; i < ways.size(); i++) begin
      for (int way = 0; way < 4; way++) begin
        if (ways[way] == ways[i]) begin
          stamp[way] = i;
          newest = way;
        end
      end
    end

    // Victim of each pairing
    expected = "";
    for (int way = 0; way < 4; way++) allowed[way] = 0;
    for (int pairing = 0; pairing < 3; pairing++) begin
      victim = -1;
      for (int way = 0; way < 4; way++) begin
        if (way == newest || way == pair_partner(pairing, newest)) continue;
        if (victim < 0 || stamp[way] < stamp[victim]) victim = way;
      end
      if (!allowed[victim]) expected = {expected, expected == "" ? "" : " or ", $sformatf("%h", ways[victim])};
      allowed[victim] = 1;
    end

    $display("tb: pseudo-LRU victim in the set of line %h after %0d hits", ways[0], ways.size() - 4);
    release_barrier(barrier);
    run_until_barrier(barrier + 1, 20000);
    writebacks_before = u_fabric.writeback_lines.size();
    release_barrier(barrier + 1);
    run_until_barrier(barrier + 2, 20000);
    evicted = u_fabric.writeback_lines[writebacks_before:$];
    victim = -1;
    for (int way = 0; way < 4; way++) begin
      if (evicted.size() == 1 && evicted[0] == ways[way]) victim = way;
    end
    if (victim < 0 || !allowed[victim])
      fail($sformatf("%0d writebacks (first of line %h) after the fills and hits of the set of line %h, expected one of line %s",
                     evicted.size(), evicted.size() > 0 ? evicted[0] : '0, ways[0], expected));
    else $display("tb: the miss wrote back line %h", evicted[0]);
  endtask

  // Snoop a line that the block does not hold, outside bank 3
  task automatic snoop_absent_line(input int limit);
    logic [41:0] line;
    logic [41:0] candidate;
    int waited;
    line = '1;
    foreach (u_fabric.image_lines[i]) begin
      candidate = u_fabric.image_lines[i];
      if (candidate[1:0] != 2'd3 && u_fabric.held_state(candidate) == HELD_NONE
          && !u_fabric.snoop_pending.exists(candidate) && !u_fabric.fill_due.exists(candidate)) begin
        line = candidate;
        break;
      end
    end
    if (line == '1) give_up("no line outside the block to snoop");
    void'(u_fabric.queue_snoop(line, 1));
    waited = 0;
    while (u_fabric.snoop_pending.exists(line)) begin
      @(posedge clk);
      if (++waited > limit) give_up($sformatf("snoop of absent line %h not answered", line));
    end
  endtask

  // Bank 3 holds a dirty victim in its eviction buffer while its response credits are used up. A snoop
  // of that line must take the writeback over, so the line never leaves as a writeback. Both trials
  // build the same state in a fresh set, and the victim is one of the first two lines written, so one
  // of the two snooped lines is the victim.
  task automatic check_take_over(input int barrier, input int trial);
    logic [41:0] lines [$];
    logic [41:0] snooped;
    int index;
    int writebacks_before;
    int waited;

    barrier_writes(barrier, lines);
    snooped = lines[trial];
    $display("tb: take-over trial %0d, snoop of line %h behind a held writeback", trial, snooped);
    release_barrier(barrier);
    run_until_barrier(barrier + 1, 20000);

    // Use up the response credits on snoops of lines the block does not hold
    u_fabric.response_credits_withheld = 1;
    while (u_fabric.response_credits_held > 0) snoop_absent_line(2000);

    // A dirty response of bank 3 then fills the top's buffer, so the bank has no response credit
    void'(u_fabric.queue_snoop(lines[4], 1));
    repeat (40) @(posedge clk);

    // The miss moves a dirty victim into the eviction buffer, where it stays while the bank has
    // no response credit.
    index = first_with_barrier(0, barrier + 1);
    writebacks_before = u_fabric.writeback_lines.size();
    release_barrier(barrier + 1);
    waited = 0;
    while (u_port0.next < index + 2) begin
      @(posedge clk);
      if (++waited > 2000) give_up("take-over miss not taken by port0");
    end
    repeat (60) @(posedge clk);

    u_fabric.writeback_forbidden[snooped] = 1;
    void'(u_fabric.queue_snoop(snooped, 1));
    repeat (60) @(posedge clk);
    u_fabric.response_credits_withheld = 0;
    run_until_barrier(barrier + 2, 20000);
    u_fabric.writeback_forbidden.delete(snooped);
    $display("tb: take-over trial %0d ended with %0d writebacks", trial,
             u_fabric.writeback_lines.size() - writebacks_before);
  endtask

  // Ten read misses of bank 0 while the fabric withholds response credits. The first dirty victim
  // waits in the top and the next in the bank's eviction buffer (EVICT_DEPTH 1), and the two sets
  // with clean victims need no writeback, so at least four fill requests must leave. A fill request
  // waits only for a buffered writeback or response of its own line, which the last read checks.
  task automatic check_misses_behind_writebacks(input int barrier);
    int index;
    int waited;
    longint requests_before;
    int latency_min;
    int latency_max;
    logic [41:0] snooped;
    request_t record;

    $display("tb: read misses to sets of bank 0 with dirty and clean victims, response credits withheld");
    release_barrier(barrier);
    run_until_barrier(barrier + 1, 20000);
    u_fabric.response_credits_withheld = 1;
    while (u_fabric.response_credits_held > 0) snoop_absent_line(2000);
    latency_min = u_fabric.fill_latency_min;
    latency_max = u_fabric.fill_latency_max;
    u_fabric.fill_latency_min = 2;
    u_fabric.fill_latency_max = 4;

    // Count the fill requests sent while the writebacks wait
    requests_before = u_fabric.fill_requests;
    index = first_with_barrier(0, barrier + 1);
    release_barrier(barrier + 1);
    waited = 0;
    while (u_port0.next < index + 10) begin
      @(posedge clk);
      if (++waited > 4000) give_up("read misses of bank 0 not taken by port0");
    end
    repeat (300) @(posedge clk);
    $display("tb: %0d fill requests sent with response credits withheld",
             u_fabric.fill_requests - requests_before);
    if (u_fabric.fill_requests - requests_before < 4)
      fail($sformatf("%0d fill requests of 10 read misses sent while the writebacks wait, expected at least 4",
                     u_fabric.fill_requests - requests_before));
    u_fabric.response_credits_withheld = 0;

    // Snoop a dirty line while the response credits are used up, then read it again
    run_until_barrier(barrier + 2, 20000);
    index = first_with_barrier(0, barrier + 2);
    record = u_port0.record_at(index);
    snooped = record.addr[47:6];
    u_fabric.response_credits_withheld = 1;
    while (u_fabric.response_credits_held > 0) snoop_absent_line(2000);
    void'(u_fabric.queue_snoop(snooped, 1));
    repeat (40) @(posedge clk);
    release_barrier(barrier + 2);
    wait_port_at(0, index + 1, 2000);
    repeat (200) @(posedge clk);
    if (u_fabric.fill_due.exists(snooped) || !u_fabric.snoop_pending.exists(snooped))
      fail($sformatf("fill request for line %h sent before its snoop response", snooped));
    else $display("tb: fill request for line %h waits behind its snoop response", snooped);
    u_fabric.response_credits_withheld = 0;
    u_fabric.fill_latency_min = latency_min;
    u_fabric.fill_latency_max = latency_max;
  endtask

  task automatic read_pairs(output logic [PAIR_BITS-1:0] values [$]);
    logic [PAIR_BITS-1:0] words [0:MAX_PAIRS-1];
    string path;
    int handle;
    values = {};
    path = $sformatf("%s/pairs.hex", folder);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_PAIRS; i++) words[i] = '1;
    $readmemh(path, words);
    for (int i = 0; i < MAX_PAIRS; i++) begin
      if (words[i] == '1) break;
      values.push_back(words[i]);
    end
  endtask

  // A port that saw a new flag must then see the new data
  task automatic check_pairs(input logic [PAIR_BITS-1:0] pairs [$]);
    logic [RACE_BITS-1:0] seen [$];
    logic [255:0] flag_seen;
    int pair;
    int new_flags;
    int old_flags;
    new_flags = 0;
    old_flags = 0;
    for (int port = 0; port < 2; port++) begin
      seen = port == 0 ? u_port0.race_seen : u_port1.race_seen;
      foreach (seen[i]) begin
        if (seen[i][263:256] < PAIR_GROUP) continue;
        pair = (int'(seen[i][263:256]) - PAIR_GROUP) / 2;
        if (seen[i][256] == 1'b0) begin
          flag_seen = seen[i][255:0];
          if (flag_seen == pairs[pair][511:256]) new_flags++;
          else if (flag_seen == pairs[pair][255:0]) old_flags++;
          else fail($sformatf("flag of pair %0d read %h, neither old nor new", pair, flag_seen));
        end else begin
          if (seen[i][255:0] != pairs[pair][1023:768] && seen[i][255:0] != pairs[pair][767:512])
            fail($sformatf("data of pair %0d read %h, neither old nor new", pair, seen[i][255:0]));
          else if (flag_seen == pairs[pair][511:256] && seen[i][255:0] != pairs[pair][1023:768])
            fail($sformatf("port %0d saw the new flag of pair %0d and then the old data", port, pair));
        end
      end
    end
    $display("tb: flag reads saw %0d old and %0d new values", old_flags, new_flags);
  endtask

  // Registers, counters and read_unique
  task automatic run_registers();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] evictions;
    logic [31:0] snoops;
    ahb_outcome_t outcome;
    logic [31:0] unmapped [3] = '{32'h0C, 32'h20, 32'h7C};
    logic [STATUS_BITS-1:0] status;
    bit complete;
    int reads;
    longint shared_before;
    longint unique_before;

    $display("tb: registers after reset");
    u_ahb.expect_id_at_once();
    u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, '1);
    u_ahb.expect_read(REG_CTRL, AHB_OKAY, 32'h0, '1);
    u_ahb.expect_read(REG_HIT_COUNT, AHB_OKAY, 0, '1);
    u_ahb.expect_read(REG_MISS_COUNT, AHB_OKAY, 0, '1);
    u_ahb.expect_read(REG_EVICT_COUNT, AHB_OKAY, 0, '1);
    u_ahb.expect_read(REG_SNOOP_COUNT, AHB_OKAY, 0, '1);
    u_ahb.expect_write(REG_CTRL, 32'h1, AHB_OKAY);
    u_ahb.expect_read(REG_CTRL, AHB_OKAY, 32'h1, 32'h1);
    u_ahb.expect_write(REG_CTRL, 32'h0, AHB_OKAY);
    u_ahb.expect_read(REG_CTRL, AHB_OKAY, 32'h0, 32'h1);
    foreach (unmapped[i]) begin
      u_ahb.expect_read(unmapped[i], AHB_ERROR, 0, 0);
      u_ahb.expect_write(unmapped[i], 32'h5A5A_5A5A, AHB_ERROR);
    end
    u_ahb.expect_sized_error(REG_ID, 3'd0);
    u_ahb.expect_sized_error(REG_STATUS, 3'd1);
    u_ahb.expect_sized_error(REG_CTRL, 3'd3);
    u_tap.check_identity();
    tap_status(status, complete);
    if (status[5:0] != 0) fail($sformatf("MBIST_STATUS %h with the core running and nothing armed", status));

    // Counters after random traffic with snoops
    $display("tb: counters over random traffic");
    random_fabric();
    start_ports(70);

    // Stop the random snoops before the block settles, so that the counters stand still
    wait_port_at(0, first_with_barrier(0, 1), 40000);
    wait_port_at(1, first_with_barrier(1, 1), 40000);
    u_fabric.snoop_rate = 0;
    u_fabric.snoop_before_fill_percent = 0;
    u_fabric.snoop_neighbour_percent = 0;
    wait_quiet(64, 40000, "the counted traffic");
    u_ahb.read(REG_HIT_COUNT, hits, outcome);
    u_ahb.read(REG_MISS_COUNT, misses, outcome);
    u_ahb.read(REG_EVICT_COUNT, evictions, outcome);
    u_ahb.read(REG_SNOOP_COUNT, snoops, outcome);
    $display("tb: %0d hits, %0d misses, %0d evictions, %0d snoops", hits, misses, evictions, snoops);
    // Check misses against fill requests, since a request whose line is snooped away asks again
    if (longint'(misses) != u_fabric.shared_requests + u_fabric.unique_requests)
      fail($sformatf("MISS_COUNT is %0d for %0d fill requests", misses,
                     u_fabric.shared_requests + u_fabric.unique_requests));
    if (longint'(hits) + longint'(misses) < u_port0.requests_accepted + u_port1.requests_accepted
        || longint'(hits) > u_port0.requests_accepted + u_port1.requests_accepted)
      fail($sformatf("HIT_COUNT %0d and MISS_COUNT %0d do not cover %0d requests", hits, misses,
                     u_port0.requests_accepted + u_port1.requests_accepted));
    if (longint'(snoops) != u_fabric.snoops_sent)
      fail($sformatf("SNOOP_COUNT is %0d for %0d snoops", snoops, u_fabric.snoops_sent));
    if (longint'(evictions) < u_fabric.writebacks || longint'(evictions) > u_fabric.writebacks + u_fabric.dirty_responses)
      fail($sformatf("EVICT_COUNT is %0d with %0d writebacks and %0d dirty responses", evictions,
                     u_fabric.writebacks, u_fabric.dirty_responses));
    foreach (REGISTER_COUNTERS[i]) begin
      u_ahb.expect_write(REGISTER_COUNTERS[i], 32'hFFFF_FFFF, AHB_OKAY);
      u_ahb.expect_read(REGISTER_COUNTERS[i], AHB_OKAY, 0, '1);
    end

    // Read misses with read_unique set, then clear
    for (int barrier = 1; barrier <= 2; barrier++) begin
      u_ahb.expect_write(REG_CTRL, barrier == 1 ? 32'h1 : 32'h0, AHB_OKAY);
      shared_before = u_fabric.shared_requests;
      unique_before = u_fabric.unique_requests;
      reads = records_at_barrier(0, barrier) + records_at_barrier(1, barrier);
      $display("tb: %0d read misses with read_unique %0d", reads, barrier == 1);
      release_barrier(barrier);
      wait_port_at(0, first_with_barrier(0, barrier + 1), 40000);
      wait_port_at(1, first_with_barrier(1, barrier + 1), 40000);
      wait_quiet(64, 40000, "the read misses");
      if (barrier == 1 && (u_fabric.shared_requests != shared_before || u_fabric.unique_requests - unique_before != reads))
        fail($sformatf("read misses with read_unique asked %0d REQ_S and %0d REQ_E, expected 0 and %0d",
                       u_fabric.shared_requests - shared_before, u_fabric.unique_requests - unique_before, reads));
      if (barrier == 2 && u_fabric.shared_requests - shared_before != reads)
        fail($sformatf("read misses with read_unique clear asked %0d REQ_S, expected %0d",
                       u_fabric.shared_requests - shared_before, reads));
      u_ahb.expect_read(REG_MISS_COUNT, AHB_OKAY, 32'(reads), '1);
      u_ahb.expect_read(REG_HIT_COUNT, AHB_OKAY, 0, '1);
      u_ahb.expect_write(REG_MISS_COUNT, 0, AHB_OKAY);
    end
    finish_test(40000);
  endtask

  // Wait for a port state that a reset case needs
  task automatic wait_for_case(input int kind, input int limit, output bit reached);
    request_t record;
    int waited;
    reached = 0;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      #(clk_period * 0.02);
      waited++;
      record = u_port0.record_at(u_port0.next);
      case (kind)
        1: reached = u_port0.presenting && record.first && !record.last && record.op == OP_WRITE;
        2: reached = u_port0.presenting && !record.first && !record.orphan;
        3: reached = u_fabric.rx_second;
        4: reached = u_fabric.tx_open;
        default: reached = 1;
      endcase
      if (reached) return;
    end
  endtask

  // Core reset alone, at random points and in chosen cases
  task automatic run_reset_core();
    int phases;
    bit reached;
    int kind;
    string names [5] = '{"mid-traffic", "beat 0 of a write", "beat 1 of a write", "a fill between its beats",
                         "a writeback between its beats"};
    phases = last_barrier() + 1;
    u_fabric.snoop_rate = 10;
    u_fabric.credit_delay_max = 24;
    u_fabric.fill_latency_min = 8;
    u_fabric.fill_latency_max = 40;
    start_ports(75);
    for (int phase = 0; phase < phases - 1; phase++) begin
      kind = phase % 5;
      if (kind == 0) begin
        repeat (20 + 37 * (phase % 7)) @(posedge clk);
        #(clk_period * 0.02);
        reached = 1;
      end else begin
        wait_for_case(kind, 3000, reached);
      end
      if (!reached) fail($sformatf("phase %0d never reached %s for its reset", phase, names[kind]));
      $display("tb: rst_n in %s at cycle %0d, phase %0d", names[kind], cycle, phase);
      core_reset(phase + 1);
      void'(u_fabric.queue_snoop(u_fabric.pool[random_below(u_fabric.pool.size())], 1));
      wait_link(2000);
    end
    phases_cut = phases - 1;
    finish_test(40000);
  endtask

  // Accesses and an IDLE in the first fclk cycle after ahb_hresetn rises, behind another slave's data phase
  task automatic check_ahb_first_cycle();
    int waits;

    // Write CTRL, then read ID and an unmapped offset, each right after a release
    $display("tb: CTRL write, ID read and unmapped read in the first fclk cycle after an AHB reset");
    u_ahb.expect_write(REG_CTRL, 32'h0, AHB_OKAY);
    u_ahb.other_ready = 1;
    ahb_reset();
    u_ahb.expect_write(REG_CTRL, 32'h1, AHB_OKAY);
    u_ahb.expect_read(REG_CTRL, AHB_OKAY, 32'h1, '1);
    u_ahb.other_ready = 1;
    ahb_reset();
    u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
    u_ahb.other_ready = 1;
    ahb_reset();
    u_ahb.expect_read(32'h0C, AHB_ERROR, 0, 0);

    // Hold the slave selected with IDLE across the release; every IDLE must be answered at once
    u_ahb.select_idle();
    ahb_reset();
    waits = 0;
    repeat (6) begin
      @(posedge fclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) waits++;
    end
    u_ahb.idle();
    $display("tb: IDLE data phases after the AHB reset had %0d wait states", waits);
    if (waits != 0) fail($sformatf("IDLE data phases after the AHB reset had %0d wait states", waits));
  endtask

  // AHB reset in every cycle of an access, then rst_n in every cycle of one
  task automatic run_reset_ahb();
    logic [31:0] data;
    ahb_outcome_t outcome;
    logic [31:0] ctrl_now;
    logic [31:0] ctrl_next;
    bit ctrl_open;
    int phases;
    longint started;

    phases = last_barrier() + 1;
    u_fabric.snoop_rate = 8;
    check_ahb_first_cycle();
    start_ports(80);
    u_ahb.expect_write(REG_CTRL, 32'h1, AHB_OKAY);
    ctrl_now = 1;
    for (int offset = 0; offset < 12; offset++) begin
      ctrl_open = 0;
      fork
        begin
          case (offset % 3)
            0: u_ahb.read(REG_STATUS, data, outcome);
            1: begin
              ctrl_next = ctrl_now ^ 1;
              ctrl_open = 1;
              u_ahb.access(1, REG_CTRL, ctrl_next, data, outcome);
            end
            default: u_ahb.read(REG_HIT_COUNT, data, outcome);
          endcase
        end
        begin
          repeat (offset) @(posedge fclk);
          ahb_reset();
        end
      join
      if (outcome == AHB_OKAY && offset % 3 == 0 && data[3:0] != 4'h3)
        fail($sformatf("STATUS read %h before the AHB reset", data));
      if (outcome == AHB_ERROR) fail($sformatf("access cut by the AHB reset at offset %0d ended in ERROR", offset));

      // Access in the first cycle after the reset, then the other register
      if (offset % 2 == 0) u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
      u_ahb.read(REG_CTRL, data, outcome);
      if (outcome != AHB_OKAY) fail($sformatf("CTRL read after the AHB reset gave %s", outcome.name()));
      else if (data != ctrl_now && !(ctrl_open && data == ctrl_next))
        fail($sformatf("CTRL read %h after the AHB reset, expected %h", data, ctrl_now));
      else ctrl_now = data;
      if (offset % 2 == 1) u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
      $display("tb: AHB reset %0d fclk cycles into an access, CTRL reads %h", offset, data);
    end
    run_until_barrier(1, 40000);
    check_phase_now(0);

    // Core reset in every cycle of an AHB read of STATUS
    for (int offset = 0; offset < phases - 2; offset++) begin
      release_barrier(offset + 1);
      repeat (40 + 13 * offset) @(posedge clk);
      started = u_ahb.cycle;
      fork
        begin
          u_ahb.read(REG_STATUS, data, outcome);
          if (outcome == AHB_OKAY && data[3:0] != 4'h3) fail($sformatf("STATUS read %h at a core reset", data));
          if (outcome == AHB_ABORTED) fail("STATUS read aborted without an AHB reset");
          $display("tb: STATUS read %0d fclk cycles before rst_n gave %s", offset, outcome.name());

          // Accesses while the core is held in reset
          while (u_ahb.cycle < started + offset + 16) @(posedge fclk);
          if (!in_core_reset) fail("STATUS read outlasted the core reset");
          u_ahb.expect_read(REG_STATUS, AHB_ERROR, 0, 0);
          u_ahb.expect_write(REG_CTRL, 32'h1, AHB_ERROR);
          u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
        end
        begin
          repeat (offset) @(posedge fclk);
          core_reset(offset + 2);
        end
      join
      u_ahb.read(REG_STATUS, data, outcome);
      if (outcome == AHB_ABORTED || outcome == AHB_OKAY && data[31:4] != 0)
        fail($sformatf("STATUS read in the first cycle after rst_n gave %s %h", outcome.name(), data));
      wait_link(2000);
      repeat (8) @(posedge fclk);
      u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    end
    phases_cut = phases - 1;
    finish_test(40000);
  endtask

  // Arm MBIST in a core reset and release it; the ports move on to a new phase
  task automatic start_mbist(input int phase);
    logic [STATUS_BITS-1:0] status;
    bit complete;
    int polls;
    longint asserted;
    quiet_after_reset = MARCH_CYCLES + TAG_INIT_CYCLES;
    #(clk_period * 0.3);
    rst_n = 0;
    in_core_reset = 1;
    resets_done++;
    asserted = cycle;
    phase_checked[phase - 1] = 0;
    u_port0.restart(phase);
    u_port1.restart(phase);
    release_barrier(phase);
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!status[5] && polls < 20);
    tap_ctrl(1, 0);
    while (cycle - asserted < CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    in_core_reset = 0;
    release_cycle = cycle;
    waiting_first_grant = 1;
  endtask

  // Poll until a run is done and check it
  task automatic finish_mbist(input string when);
    logic [STATUS_BITS-1:0] status;
    bit complete;
    int polls;
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!(complete && status[2]) && polls < 80);
    $display("tb: MBIST with TRST %s done, status %h", when, status);
    if (!status[2] || status[1]) fail($sformatf("MBIST with TRST %s not done, status %h", when, status));
    if (status[4] || status[31:6] != 0) fail($sformatf("MBIST with TRST %s failed on macros %b", when, status[31:6]));
    if (status[48:32] < 17'(MARCH_CYCLES)) fail($sformatf("MBIST with TRST %s counted %0d cycles", when, status[48:32]));
    wait_link(2000);
    quiet_after_reset = TAG_INIT_CYCLES;
  endtask

  // TAP reset in every cycle of a status read and during MBIST runs while the core runs
  task automatic run_reset_tap();
    logic [299:0] value;
    bit complete;
    logic [STATUS_BITS-1:0] status;
    bit ahb_running;
    logic [31:0] data;
    ahb_outcome_t outcome;
    int resets_before;
    bit running_before;

    start_ports(80);
    ahb_running = 1;
    fork
      while (ahb_running) begin
        u_ahb.expect_id_at_once();
        resets_before = resets_done;
        running_before = !in_core_reset && fab_link_up;
        u_ahb.read(REG_STATUS, data, outcome);
        if (running_before && resets_done == resets_before && !in_core_reset && fab_link_up
            && (outcome != AHB_OKAY || data[1:0] != 2'b11))
          fail($sformatf("STATUS read gave %s %h while the core runs", outcome.name(), data));
      end
    join_none
    for (int offset = 0; offset < 64; offset += 4) begin
      fork
        u_tap.read_register(IR_MBIST_STATUS, STATUS_BITS, value, complete);
        begin
          repeat (offset) @(posedge tck);
          tap_reset();
        end
      join
      if (complete && value[5:0] != 0) fail($sformatf("MBIST_STATUS read %h before TRST", value[STATUS_BITS-1:0]));
      u_tap.assume_reset();
      u_tap.check_idcode_after_reset();
      $display("tb: TRST %0d tck cycles into a status read", offset);
    end
    u_tap.load_instruction(IR_BYPASS, complete);
    u_tap.reset_by_tms();
    u_tap.check_idcode_after_reset();
    u_tap.check_identity();
    tap_status(status, complete);
    if (status[5] || status[2] || status[1]) fail($sformatf("MBIST_STATUS %h while the core runs", status));
    run_until_barrier(1, 40000);

    // TRST while a run is busy
    $display("tb: TRST during an MBIST run");
    start_mbist(1);
    do tap_status(status, complete); while (!status[1] && !status[2]);
    repeat (2000) @(posedge clk);
    tap_reset();
    u_tap.assume_reset();
    finish_mbist("while busy");

    // TRST around the done flag
    for (int late = 0; late < 2; late++) begin
      run_until_barrier(2 + late, 40000);
      $display("tb: TRST as an MBIST run ends");
      start_mbist(2 + late);
      while (cycle - release_cycle < longint'(MARCH_CYCLES) - 40 + 60 * late) @(posedge clk);
      tap_reset();
      u_tap.assume_reset();
      finish_mbist(late == 0 ? "just before done" : "just after done");
    end
    ahb_running = 0;
    phases_cut = 3;
    finish_test(40000);
    check_trst_without_tck();
  endtask

  // Pulse tap_trst_n with TCK stopped while an arm waits in a core reset; no run may follow
  task automatic check_trst_without_tck();
    logic [STATUS_BITS-1:0] status;
    bit complete;
    int polls;
    longint asserted;
    longint waited;

    $display("tb: MBIST armed in a core reset, then TRST with TCK stopped");
    #(clk_period * 0.3);
    rst_n = 0;
    in_core_reset = 1;
    resets_done++;
    asserted = cycle;
    polls = 0;
    do begin
      tap_status(status, complete);
      polls++;
    end while (!status[5] && polls < 20);
    tap_ctrl(1, 0);
    tap_status(status, complete);
    if (!status[0]) fail($sformatf("MBIST_STATUS %h after an arm in reset, expected armed", status));

    // Stop TCK low, then pulse TRST for its minimum length
    tck_running = 0;
    wait (!tck);
    #(50.0);
    tap_trst_n = 0;
    #(20.0 * TAP_RESET_CYCLES);
    tap_trst_n = 1;
    while (cycle - asserted < CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    in_core_reset = 0;
    release_cycle = cycle;
    waiting_first_grant = 1;

    // The link must rise after tag initialization alone
    waited = 0;
    while (!fab_link_up && waited < MARCH_CYCLES + 2000) begin
      @(posedge clk);
      waited++;
    end
    $display("tb: fab_link_up %0d cycles after rst_n, TCK stopped", waited);
    if (!fab_link_up || waited > TAG_INIT_CYCLES + 200)
      fail($sformatf("fab_link_up %0d cycles after rst_n with TRST pulsed and TCK stopped, so MBIST ran", waited));

    // Start TCK again; the TAP must hold no arm and no run
    tck_running = 1;
    u_tap.assume_reset();
    u_tap.check_idcode_after_reset();
    tap_status(status, complete);
    if (status[2:0] != 0) fail($sformatf("MBIST_STATUS %h after TRST with TCK stopped, expected no arm and no run", status));
  endtask

  // All resets together from random states
  task automatic run_reset_all();
    int phases;
    logic [31:0] data;
    ahb_outcome_t outcome;
    logic [299:0] value;
    bit complete;

    phases = last_barrier() + 1;
    u_fabric.snoop_rate = 10;
    u_fabric.credit_delay_max = 16;
    start_ports(75);
    for (int phase = 0; phase < phases - 1; phase++) begin
      fork
        u_ahb.read(REG_STATUS, data, outcome);
        u_tap.read_register(IR_IDCODE, 32, value, complete);
        begin
          repeat (30 + random_below(300)) @(posedge clk);
          $display("tb: all resets at cycle %0d, phase %0d", cycle, phase);
          fork
            core_reset(phase + 1);
            begin
              #(random_below(8));
              ahb_reset();
              u_ahb.expect_read(REG_ID, AHB_OKAY, ID_VALUE, '1);
              u_ahb.expect_read(REG_STATUS, AHB_ERROR, 0, 0);
            end
            begin
              #(random_below(8));
              tap_reset();
            end
          join
        end
      join
      u_tap.assume_reset();
      u_tap.check_idcode_after_reset();
      wait_link(2000);
      repeat (8) @(posedge fclk);
      u_ahb.expect_read(REG_STATUS, AHB_OKAY, 32'h3, 32'hF);
    end
    phases_cut = phases - 1;
    finish_test(40000);
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) ;
    random_state = seed_state(seed, 1);
    folder = {"tests/cases/top/", test};
    foreach (phase_checked[i]) phase_checked[i] = 1;
    $display("tb: test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    u_port0.load(folder, seed);
    u_port1.load(folder, seed);
    u_fabric.load(folder, seed);
    u_fabric.load_versions(folder);
    read_faults();
    if (planted_mask() != 0 && test != "mbist") fail("read faults are checked by the mbist test alone");
    if (total_errors() != 0) begin
      $display("BENCH FAIL: stimulus for %s could not be read", test);
      $finish;
    end
    power_up();

    case (test)
      "workload": run_stream();
      "random": run_random();
      "atomic": run_atomic();
      "mbist": run_mbist();
      "ordering": run_ordering();
      "coherence": run_coherence();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_tap": run_reset_tap();
      "reset_all": run_reset_all();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (total_errors() == 0) begin
      $display("tb: %s finished at cycle %0d after %0d core resets", test, cycle, resets_done);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total_errors(), test);
    end
    $finish;
  end

  // Stop on errors
  always @(posedge clk) begin
    if (total_errors() >= 8) begin
      dump_state();
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    case (test)
      "workload", "atomic", "registers", "reset_all": limit_us = 40.0;
      "reset_tap": limit_us = 300.0;
      "mbist": limit_us = 600.0;
      default: limit_us = 90.0;
    endcase
    if ($value$plusargs("limit_us=%f", limit_us)) ;
    #(limit_us * 1000.0);
    dump_state();
    $display("BENCH FAIL: watchdog after %0.0f us", limit_us);
    $finish;
  end

endmodule
