// Request port driver and completion checker

module iowc_tb_port
  import iowc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_quiet,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_first,
  output logic         req_last,
  output logic [2:0]   req_op,
  output logic [1:0]   req_asize,
  output logic [47:0]  req_addr,
  output logic [7:0]   req_tag,
  output logic [255:0] req_data,
  output logic [31:0]  req_be,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [7:0]   cpl_tag,
  input  logic         cpl_first,
  input  logic         cpl_last,
  input  logic [255:0] cpl_data
);

  // Program and expected completions
  logic [REQUEST_BITS-1:0] program_words [0:MAX_REQUESTS-1];
  logic [EXPECT_BITS-1:0] expected [0:MAX_EXPECTS-1];
  int record_count;

  // Controls set by the test
  int barrier_released;
  int ready_percent = 100;
  bit enabled;
  bit restart_pending;
  int restart_phase;

  // Outstanding requests by tag
  bit outstanding_valid [256];
  int outstanding_record [256];
  int outstanding_beats [256];
  longint outstanding_cycle [256];
  int outstanding_count;

  // Statistics read by the test
  longint cycle;
  longint bytes_accepted;
  longint beats_accepted;
  longint requests_accepted;
  longint completions;
  longint last_accept_cycle;
  int max_latency;
  int measured_count;
  int next;
  int errors;
  logic [RACE_BITS-1:0] race_seen [$];

  // Driver state
  bit presenting;
  int gap_left;
  bit gap_loaded;
  logic [63:0] random_state;

  // Tag of a READ64 whose second beat must come next
  int open_burst = -1;

  // Completion stability
  bit cpl_stalled;
  logic [7:0] stalled_tag;
  logic stalled_first;
  logic stalled_last;
  logic [255:0] stalled_data;

  function automatic string name();
    return $sformatf("port%0d", PORT);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", name(), cycle, message);
  endtask

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(limit));
  endfunction

  // Load one test's program
  task automatic load(input string folder, input int seed);
    string path;
    int handle;
    request_t record;
    random_state = seed_state(seed, 16 + PORT);
    for (int i = 0; i < MAX_REQUESTS; i++) program_words[i] = '0;
    path = $sformatf("%s/port%0d.hex", folder, PORT);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, program_words);
    path = $sformatf("%s/expect%0d.hex", folder, PORT);
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, expected);
    end
    record_count = -1;
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      record = to_request(program_words[i]);
      if (record.stop) begin
        record_count = i;
        break;
      end
    end
    if (record_count < 0) fail($sformatf("%s has no end record", path));
    $display("%s: %0d beats loaded from %s", name(), record_count, folder);
  endtask

  function automatic request_t record_at(input int index);
    return to_request(program_words[index]);
  endfunction

  function automatic bit finished();
    return next >= record_count && !presenting && outstanding_count == 0;
  endfunction

  function automatic bit all_sent();
    return next >= record_count && !presenting;
  endfunction

  // Index of the first record of a phase, or the end
  function automatic int phase_start(input int phase);
    for (int i = 0; i < record_count; i++) begin
      if (int'(record_at(i).phase) >= phase) return i;
    end
    return record_count;
  endfunction

  // Give up the rest of the current phase after a core reset
  task automatic restart(input int phase);
    restart_phase = phase;
    restart_pending = 1;
  endtask

  // Print the oldest outstanding requests and the one being presented
  task automatic dump();
    request_t record;
    int shown;
    shown = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (outstanding_valid[tag] && shown < 4) begin
        record = record_at(outstanding_record[tag]);
        $display("    %s tag %0d %s at %h accepted at cycle %0d", name(), tag, op_name(record.op), record.addr,
                 outstanding_cycle[tag]);
        shown++;
      end
    end
    if (presenting) begin
      record = record_at(next);
      $display("    %s presents %s at %h, first %0d last %0d", name(), op_name(record.op), record.addr, record.first,
               record.last);
    end
  endtask

  // Count cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Decide whether the record at next may be presented now
  function automatic bit eligible(input request_t record);
    if (!enabled) return 0;
    if (!record.first && !record.orphan) return 1;
    if (int'(record.barrier) > barrier_released) return 0;
    if (record.drain && !block_quiet) return 0;
    if (record.port_drain && outstanding_count != 0) return 0;
    if (has_completion(record.op) && !record.orphan && outstanding_valid[record.tag]) return 0;
    return 1;
  endfunction

  // Check completions
  task automatic check_completions();
    request_t record;
    int beat;
    logic [255:0] wanted;
    int latency;

    if (cpl_stalled && rst_n) begin
      if (!cpl_valid) fail($sformatf("completion tag %0d withdrawn before it was taken", stalled_tag));
      else if (cpl_tag != stalled_tag || cpl_first != stalled_first || cpl_last != stalled_last
               || cpl_data != stalled_data)
        fail($sformatf("completion tag %0d changed while it waited for ready", stalled_tag));
    end
    cpl_stalled = rst_n && cpl_valid && !cpl_ready;
    stalled_tag = cpl_tag;
    stalled_first = cpl_first;
    stalled_last = cpl_last;
    stalled_data = cpl_data;

    if (cpl_valid && cpl_ready) begin
      if (!outstanding_valid[cpl_tag]) begin
        fail($sformatf("completion with tag %0d that has no request outstanding", cpl_tag));
      end else begin
        record = record_at(outstanding_record[cpl_tag]);
        beat = outstanding_beats[cpl_tag];
        if (open_burst >= 0 && int'(cpl_tag) != open_burst)
          fail($sformatf("completion tag %0d between the two beats of READ64 tag %0d", cpl_tag, open_burst));
        open_burst = (beat == 0 && completion_beats(record.op) == 2) ? int'(cpl_tag) : -1;
        if (cpl_first != (beat == 0) || cpl_last != (beat == completion_beats(record.op) - 1))
          fail($sformatf("completion tag %0d beat %0d of %s has first %0d last %0d",
                         cpl_tag, beat, op_name(record.op), cpl_first, cpl_last));
        if (beat == 0) begin
          latency = int'(cycle - outstanding_cycle[cpl_tag]);
          if (record.measure) begin
            measured_count++;
            if (latency > max_latency) max_latency = latency;
            $display("%s: %s %0d bytes at %h completed %0d cycles after acceptance", name(),
                     op_name(record.op), 4 << record.asize, record.addr, latency);
          end
        end
        if (record.race) begin
          race_seen.push_back({record.race_group, cpl_data});
        end else begin
          wanted = expected[record.expect_index][256*beat +: 256];
          if (cpl_data !== wanted)
            fail($sformatf("%s tag %0d at %h accepted at cycle %0d, beat %0d returned %h, expected %h",
                           op_name(record.op), cpl_tag, record.addr, outstanding_cycle[cpl_tag], beat, cpl_data,
                           wanted));
        end
        if (beat == completion_beats(record.op) - 1) begin
          outstanding_valid[cpl_tag] = 0;
          outstanding_count--;
          completions++;
        end else begin
          outstanding_beats[cpl_tag] = beat + 1;
        end
      end
    end

    if (restart_pending) begin
      cpl_stalled = 0;
      open_burst = -1;
    end
    cpl_ready <= random_below(100) < ready_percent;
  endtask

  // Drive requests
  task automatic drive_requests();
    request_t record;
    bit accepted;

    accepted = req_valid && req_ready && presenting;
    if (accepted) begin
      record = record_at(next);
      if (record.first && !record.orphan && has_completion(record.op)) begin
        outstanding_valid[record.tag] = 1;
        outstanding_record[record.tag] = next;
        outstanding_beats[record.tag] = 0;
        outstanding_cycle[record.tag] = cycle;
        outstanding_count++;
      end
      if (record.op == OP_WRITE && !record.orphan) bytes_accepted += longint'($countones(record.be));
      beats_accepted++;
      if (record.last && !record.orphan) requests_accepted++;
      last_accept_cycle = cycle;
      next++;
      presenting = 0;
      gap_loaded = 0;
    end

    if (restart_pending) begin
      restart_pending = 0;
      next = phase_start(restart_phase);
      presenting = 0;
      gap_loaded = 0;
      for (int i = 0; i < 256; i++) outstanding_valid[i] = 0;
      outstanding_count = 0;
    end

    if (!presenting && next < record_count) begin
      record = record_at(next);
      if (!gap_loaded) begin
        gap_left = (record.first || record.orphan) ? int'(record.gap) : 0;
        gap_loaded = 1;
      end
      if (eligible(record)) begin
        if (gap_left > 0) gap_left--;
        else presenting = 1;
      end
    end

    if (presenting) begin
      record = record_at(next);
      req_valid <= 1;
      req_first <= record.first;
      req_last <= record.last;
      req_op <= record.op;
      req_asize <= record.asize;
      req_addr <= record.addr;
      req_tag <= record.tag;
      req_data <= record.data;
      req_be <= record.be;
    end else begin
      req_valid <= 0;
      req_first <= 0;
      req_last <= 0;
    end
  endtask

  // Check completions before the driver can restart a phase
  always @(posedge clk) begin
    check_completions();
    drive_requests();
  end

endmodule
