// Bank testbench

`timescale 1ns/1ps

module iowc_bank_tb;

  import iowc_pkg::*;

  // Table sizes
  localparam int EVENT_LIMIT = 4096;
  localparam int DATA_LIMIT = 8192;
  localparam int SLOT_LIMIT = 512;

  // Bench limits
  localparam int RESET_CYCLES = 64;
  localparam int TAG_INIT_CYCLES = 64;
  localparam int RESET_QUIET_CYCLES = 3;
  localparam int MBIST_CYCLE_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int STALL_LIMIT = 20000;
  localparam int FABRIC_BLOCK_LIMIT = 4000;
  localparam int REQUEST_BLOCK_LIMIT = 200;
  localparam int ERROR_LIMIT = 10;
  localparam int MEASURE_SKIP = 64;
  localparam int MEASURE_WINDOW = 2000;
  localparam int TRACKER_PER_PORT = 4;
  localparam int UNLIMITED = -1;

  // Event kinds
  localparam int HEADER = 0;
  localparam int REQUEST = 1;
  localparam int PHANTOM = 2;
  localparam int RELEASE = 3;
  localparam int SNOOP = 4;
  localparam int AGENT_WRITE = 5;
  localparam int WAIT = 6;
  localparam int QUIET = 7;
  localparam int HOLD_FILL = 8;
  localparam int RELEASE_FILL = 9;
  localparam int CREDIT_LIMIT = 10;
  localparam int RESET = 11;
  localparam int NO_WRITEBACK = 12;
  localparam int CONFIG = 13;
  localparam int PHASE = 14;
  localparam int MEASURE = 15;
  localparam int EXPECT_WITHDRAW = 16;
  localparam int EXPECT_PENDING = 17;
  localparam int WAIT_MISS = 18;
  localparam int RESET_VERSION = 19;
  localparam int WAIT_SNOOPS = 20;
  localparam int PARTIAL_WRITE = 21;
  localparam int CUT_FILL = 22;
  localparam int EXPECT_RESPONSE = 23;
  localparam int EXPECT_NEXT_FRSP = 24;
  localparam int CREDIT_HOLD = 25;
  localparam int MBIST_COMPARE = 26;
  localparam int WATCH = 27;
  localparam int EXPECT_OUTCOME = 28;
  localparam int MBIST_RUN = 29;

  // Phantom release modes
  localparam int AFTER_DELAY = 0;
  localparam int HELD = 1;
  localparam int ON_WITHDRAW = 2;
  localparam int AFTER_WITHDRAW = 3;

  // Withdraw outcomes
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_MERGED = 1;
  localparam int OUTCOME_RELEASED = 2;

  // MBIST result of each bank macro, {read data, address}
  localparam int MBIST_MACROS = 5;
  localparam int MBIST_RESULT_BITS = 264;
  localparam int MBIST_DATA_RESULT_BITS = 136;
  localparam int MBIST_RESULT_LATENCY = 3;
  localparam int MBIST_START_CYCLES = 4;
  localparam int GRANT_WATCH_CYCLES = 16;

  // Ways and pairings of the pseudo-LRU tree
  localparam int WAYS = 4;
  localparam int PAIRINGS = 3;

  // Output credit classes
  localparam int CLASS_CPL0 = 0;
  localparam int CLASS_CPL1 = 1;
  localparam int CLASS_FREQ = 2;
  localparam int CLASS_FRSP = 3;

  // Fill answers to REQ_S
  localparam int FILL_EITHER = 0;
  localparam int FILL_SHARED = 1;
  localparam int FILL_UNIQUE = 2;

  // Lines as the fabric granted them
  localparam int GRANT_NONE = 0;
  localparam int GRANT_SHARED = 1;
  localparam int GRANT_UNIQUE = 2;

  // Final phase
  localparam int FINAL_NONE = 0;
  localparam int FINAL_QUIET = 1;
  localparam int FINAL_SNOOP = 2;
  localparam int FINAL_DRAIN = 3;

  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  port;
    logic [7:0]  op;
    logic [7:0]  asize;
    logic [31:0] flags;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [63:0] address;
    logic [31:0] data_index;
    logic [31:0] expect_index;
    logic [63:0] fold;
  } event_t;

  typedef struct packed {
    logic [3:0]   op;
    logic [39:0]  line;
    logic [255:0] data;
    logic         first;
    logic         last;
    int           slot;
  } fabric_beat_t;

  typedef struct packed {
    int due;
    int kind;
    int port;
    int seq;
  } report_t;

  typedef struct packed {
    int   slot;
    int   due;
    logic exclusive;
  } fill_t;

  typedef struct packed {
    int port;
    int seq;
    int due;
  } release_t;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bank ports
  logic         rst_n;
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
  logic [7:0]   scan_out;

  iowc_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_port         (in_port),
    .in_seq          (in_seq),
    .in_asize        (in_asize),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_be           (in_be),
    .in_optr0        (in_optr0),
    .in_optr1        (in_optr1),
    .in_credit_cpl0  (in_credit_cpl0),
    .in_credit_cpl1  (in_credit_cpl1),
    .in_credit_freq  (in_credit_freq),
    .in_credit_frsp  (in_credit_frsp),
    .in_credit_req   (in_credit_req),
    .in_credit_fab   (in_credit_fab),
    .out_valid       (out_valid),
    .out_op          (out_op),
    .out_port        (out_port),
    .out_seq         (out_seq),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_dirty       (out_dirty),
    .out_addr        (out_addr),
    .out_data        (out_data),
    .out_own_valid   (out_own_valid),
    .out_own_port    (out_own_port),
    .out_own_seq     (out_own_seq),
    .out_wd_valid    (out_wd_valid),
    .out_wd_port     (out_wd_port),
    .out_wd_seq      (out_wd_seq),
    .out_done_valid  (out_done_valid),
    .out_done_port   (out_done_port),
    .out_done_seq    (out_done_seq),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_sel       (mbist_sel),
    .mbist_bit       (mbist_bit),
    .mbist_res       (mbist_res),
    .cfg_read_unique (cfg_read_unique),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_evict       (evt_evict),
    .evt_snoop       (evt_snoop),
    .evt_ready       (evt_ready)
  );

  // Loaded tables
  logic [319:0]  event_memory [EVENT_LIMIT];
  logic [287:0]  data_memory [DATA_LIMIT];
  logic [1087:0] line_memory [SLOT_LIMIT];
  string test_name;
  int event_count;
  int slot_count;
  int data_count;

  // Run state
  int cycle;
  int errors;
  logic running;
  logic [63:0] random_state;
  int report_latency;
  logic force_read_unique;
  logic strict_pointer;
  logic [39:0] trace_line;

  // Stream state
  int event_index;
  int event_state;
  int wait_until;
  logic request_ready;
  int request_beat;
  int request_seq;
  int final_state;
  int final_slot;
  int event_status [EVENT_LIMIT];
  int event_seq [EVENT_LIMIT];
  int event_position [EVENT_LIMIT];
  int event_epoch [EVENT_LIMIT];
  int epoch;
  logic phantom_released [EVENT_LIMIT];

  // Traffic settings
  int snoop_rate;
  int gap_rate;
  int fill_policy;
  int fill_latency_min;
  int fill_latency_max;
  int credit_delay_max;
  int fabric_first;

  // Ordering queue of each port, indexed by seq
  logic entry_active [2][256];
  logic entry_posted [2][256];
  logic entry_phantom [2][256];
  int   entry_event [2][256];
  logic entry_bank_owned [2][256];
  logic entry_bank_done [2][256];
  logic entry_top_owned [2][256];
  logic entry_withdraw_open [2][256];
  int   entry_reach [2][256];
  int   entry_pass [2][256];
  int   entry_beats [2][256];
  logic entry_missed [2][256];
  int   next_seq [2];
  int   oldest_seq [2];
  int   pointer [2];
  int   pointer_since [2];
  int   posted_events [2][$];
  int   frontier [2];
  report_t reports [$];
  release_t releases [$];

  // Lines and the fabric home
  logic [39:0]  slot_line [SLOT_LIMIT];
  logic [511:0] slot_final [SLOT_LIMIT];
  logic         slot_certain [SLOT_LIMIT];
  logic [511:0] memory [SLOT_LIMIT];
  int           grant [SLOT_LIMIT];
  int           grant_generation [SLOT_LIMIT];
  logic         request_pending [SLOT_LIMIT];
  logic         hold_fill [SLOT_LIMIT];
  logic         snoop_pending [SLOT_LIMIT];
  logic         snoop_invalidate [SLOT_LIMIT];
  int           snoop_grant [SLOT_LIMIT];
  int           snoop_generation [SLOT_LIMIT];
  logic         no_writeback [SLOT_LIMIT];
  int           snoop_delivered [SLOT_LIMIT];
  int           dispatch_cycle [SLOT_LIMIT];
  int           request_cycle [SLOT_LIMIT];
  logic         slot_used [SLOT_LIMIT];
  logic [63:0]  history_fold [SLOT_LIMIT][$];
  int           history_event [SLOT_LIMIT][$];
  int           line_requests [SLOT_LIMIT][$];
  int           last_observed [SLOT_LIMIT];
  int           required [SLOT_LIMIT];
  int           slot_by_line [logic [39:0]];
  int           used_slots [$];
  fabric_beat_t fabric_queue [$];
  fill_t        fills [$];
  int           snoops_outstanding;
  int           expect_response [SLOT_LIMIT];
  int           next_frsp [$];
  int           bank_count [2];
  int           bank_release [2];
  int           cut_fill_beat;
  logic         first_request_seen;

  // Credits
  int request_credit;
  int fabric_credit;
  int out_credit [4];
  int grants_left [4];
  int class_delay [4];
  int credit_due [4][$];
  int hold_until [4];
  int request_beat_cycles [$];
  logic request_block_reported;
  int request_blocked_cycles;

  // Second beat due in the next cycle
  int   second_cycle;
  logic [2:0] second_op;
  logic second_port;
  logic [7:0] second_seq;
  int   second_credits;

  // Output message in progress on the writeback and response class
  logic         frsp_open;
  logic [2:0]   frsp_op;
  logic [39:0]  frsp_line;
  logic [255:0] frsp_low;

  // Reset and MBIST
  logic reset_active;
  int   reset_count;
  logic reset_mbist;
  int   release_cycle;
  logic mbist_waiting;
  int   mbist_start_cycle;
  int   mbist_done_cycle;
  logic mbist_ran;
  logic mbist_without_reset;
  logic init_waiting;
  int   init_credits;
  int   first_credit_cycle;
  logic ready_seen;
  int   ready_cycle;
  int   mbist_drive_index;
  int   mbist_sample_index;
  int   mbist_sample_due [$];
  logic mbist_comparing;
  logic mbist_captured;
  logic [MBIST_RESULT_BITS-1:0] mbist_result [MBIST_MACROS];
  logic [MBIST_RESULT_BITS-1:0] mbist_reading [MBIST_MACROS];
  logic [MBIST_MACROS-1:0]      mbist_fail_result;
  int                           mbist_result_epoch;

  // Read faults planted in the macro models by +macro_fault
  int                      fault_address [MBIST_MACROS];
  int                      fault_bit [MBIST_MACROS];
  logic [MBIST_MACROS-1:0] fault_expected;
  logic                    fault_checked;

  // Counters and figures
  int beats_in;
  int beats_out;
  int last_progress;
  int fabric_blocked_since;
  logic measuring;
  int measure_beats;
  int measure_start;
  int stall_credit;
  int stall_tracker;
  int merged_outcomes;
  int released_outcomes;
  int required_merged;
  int required_released;
  int snoops_delivered;
  int hit_events;
  int miss_events;
  int evict_events;
  int snoop_events;
  int epoch_snoop_events;
  int epoch_hit_events;
  int epoch_miss_events;
  int epoch_evict_events;
  int epoch_fill_requests;
  int epoch_writebacks;
  int epoch_dirty_responses;
  int epoch_requests;
  int epoch_missed_requests;
  int withdraw_outcome [EVENT_LIMIT];

  // Watched set: one model of the set for each way pairing that the bank may use
  int   watch_set;
  logic watch_viable [PAIRINGS];
  int   watch_slot [PAIRINGS][WAYS];
  int   watch_stamp [PAIRINGS][WAYS];
  logic watch_dirty [PAIRINGS][WAYS];
  int   watch_clock;
  logic access_open;
  int   access_slot;
  int   access_op;
  int   access_event;
  int   access_hits;
  int   access_misses;
  int   access_evicts;
  int   access_fills;
  int   access_writebacks;
  int   access_victim;

  // Helpers
  function automatic event_t event_at(int index);
    return event_t'(event_memory[index]);
  endfunction

  function automatic logic [63:0] fold_line(logic [511:0] line);
    logic [63:0] value;
    value = '0;
    for (int index = 0; index < 8; index++) begin
      logic [63:0] word;
      int shift;
      word = line[64 * index +: 64];
      shift = (7 * index) % 64;
      value ^= (shift == 0) ? word : ((word << shift) | (word >> (64 - shift)));
    end
    return value;
  endfunction

  function automatic logic seq_passed(int value, int seq);
    int distance;
    distance = (value - seq) & 255;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic logic seq_reached(int value, int seq);
    return value == seq || seq_passed(value, seq);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic string text_of(logic [255:0] value);
    string text;
    text = "";
    for (int index = 31; index >= 0; index--) begin
      logic [7:0] character;
      character = value[8 * index +: 8];
      if (character != 8'h00) text = $sformatf("%s%c", text, character);
    end
    return text;
  endfunction

  function automatic logic modifies(int op);
    return op == int'(OP_WRITE) || op == int'(OP_FADD) || op == int'(OP_SWAP) || op == int'(OP_CAS);
  endfunction

  function automatic int completion_beats(int op);
    return (op == int'(OP_READ64)) ? 2 : 1;
  endfunction

  function automatic string request_name(int port, int seq);
    int index;
    index = entry_event[port][seq];
    return $sformatf("port %0d seq %0d (event %0d)", port, seq, index);
  endfunction

  // Choose between two texts without padding them to one width
  function automatic string pick(logic condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Print the history of one line when asked by +trace=LINE
  function automatic void trace(logic [39:0] line, string message);
    if (line == trace_line) $display("trace cycle %0d line %h: %s", cycle, line, message);
  endfunction

  // Macro instances as +macro_fault names them: data columns 0 to 3, then the tag store
  function automatic string macro_path(int macro);
    return (macro < MBIST_MACROS - 1) ? $sformatf("iowc_bank_tb.dut.u_data%0d.u_macro", macro)
                                      : "iowc_bank_tb.dut.u_tag.u_macro";
  endfunction

  // Note one PATH,ADDRESS,BIT of +macro_fault against the bank macro whose path ends in PATH
  function automatic void note_fault(string suffix, string address_text, string bit_text);
    int named;
    int address;
    int position;
    if ($sscanf(address_text, "%d", address) != 1 || $sscanf(bit_text, "%d", position) != 1) begin
      fail($sformatf("+macro_fault entry %s,%s,%s is not PATH,ADDRESS,BIT", suffix, address_text, bit_text));
      return;
    end
    named = 0;
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      string path;
      path = macro_path(macro);
      if (path == suffix || (path.len() > suffix.len() &&
                             path.substr(path.len() - suffix.len() - 1, path.len() - 1) == {".", suffix})) begin
        if (fault_expected[macro]) fail($sformatf("+macro_fault names macro %0d twice", macro));
        fault_expected[macro] = 1'b1;
        fault_address[macro] = address;
        fault_bit[macro] = position;
        named++;
        $display("read fault planted in macro %0d at address %0d, bit %0d", macro, address, position);
      end
    end
    if (named != 1) fail($sformatf("+macro_fault entry %s names %0d bank macros, not one", suffix, named));
  endfunction

  // Take the faults of +macro_fault as the macro models split it, three fields to a fault
  function automatic void read_faults();
    string text;
    string field;
    string suffix;
    string address_text;
    int    start;
    int    count;
    fault_expected = '0;
    fault_checked = 1'b0;
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      fault_address[macro] = -1;
      fault_bit[macro] = -1;
    end
    if (!$value$plusargs("macro_fault=%s", text)) return;
    start = 0;
    count = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.substr(index, index) == ",") begin
        field = text.substr(start, index - 1);
        start = index + 1;
        case (count % 3)
          0: suffix = field;
          1: address_text = field;
          default: note_fault(suffix, address_text, field);
        endcase
        count++;
      end
    end
    if (count % 3 != 0) fail($sformatf("+macro_fault=%s is not a list of PATH,ADDRESS,BIT", text));
  endfunction

  // Report an error; stop after too many
  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      dump_state();
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("summary: %0d cycles, %0d beats in, %0d beats out, %0d errors", cycle, beats_in, beats_out, errors);
    $display("summary: events hit %0d miss %0d evict %0d snoop %0d, withdraws merged %0d released %0d",
             hit_events, miss_events, evict_events, snoop_events, merged_outcomes, released_outcomes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Print what is outstanding
  function automatic void dump_state();
    event_t entry;
    entry = event_at(event_index < event_count ? event_index : 0);
    $display("state: event %0d of %0d (kind %0d, step %0d), final step %0d", event_index, event_count,
             entry.kind, event_state, final_state);
    $display("state: credits request %0d fabric %0d, out %0d %0d %0d %0d, fabric queue %0d, fills %0d, snoops %0d",
             request_credit, fabric_credit, out_credit[0], out_credit[1], out_credit[2], out_credit[3],
             fabric_queue.size(), fills.size(), snoops_outstanding);
    for (int port = 0; port < 2; port++) begin
      $display("state: port %0d pointer %0d next %0d", port, pointer[port], next_seq[port]);
      for (int seq = 0; seq < 256; seq++) begin
        if (entry_active[port][seq]) begin
          $display("state:   %s posted %0d phantom %0d bank owned %0d done %0d top owned %0d beats %0d",
                   request_name(port, seq), entry_posted[port][seq], entry_phantom[port][seq],
                   entry_bank_owned[port][seq], entry_bank_done[port][seq], entry_top_owned[port][seq],
                   entry_beats[port][seq]);
        end
      end
    end
    foreach (fills[index]) begin
      $display("state: fill for line %h waits, held %0d", slot_line[fills[index].slot], hold_fill[fills[index].slot]);
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (snoop_pending[slot]) $display("state: snoop of line %h waits for its response", slot_line[slot]);
    end
  endfunction

  // Load the case
  initial begin
    event_t header;
    int seed;

    running = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    report_latency = WD_LATENCY;
    void'($value$plusargs("report_latency=%d", report_latency));
    force_read_unique = 1'b0;
    strict_pointer = $test$plusargs("strict_pointer");
    if ($test$plusargs("read_unique")) force_read_unique = 1'b1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    if (report_latency < 1 || report_latency > WD_LATENCY) begin
      $display("ERROR: report latency %0d outside 1 to %0d", report_latency, WD_LATENCY);
      $display("BENCH FAIL");
      $finish;
    end

    $display("test %s, seed %0d, report latency %0d", test_name, seed, report_latency);
    $readmemh({"tests/cases/bank/", test_name, ".events.hex"}, event_memory);
    $readmemh({"tests/cases/bank/", test_name, ".data.hex"}, data_memory);
    $readmemh({"tests/cases/bank/", test_name, ".lines.hex"}, line_memory);
    header = event_at(0);
    event_count = int'(header.arg0);
    slot_count = int'(header.arg1);
    data_count = int'(header.data_index);
    if (int'(header.kind) != HEADER || event_count < 1 || event_count > EVENT_LIMIT || slot_count > SLOT_LIMIT ||
        data_count > DATA_LIMIT) begin
      $display("ERROR: case %s does not fit the bench (%0d events, %0d lines, %0d data words)", test_name,
               event_count, slot_count, data_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("loaded %0d events, %0d lines, %0d data words", event_count, slot_count, data_count);

    // Clear every bench variable, since gate-level runs start them at random
    initialize();
    for (int slot = 0; slot < slot_count; slot++) begin
      logic [511:0] initial_line;
      slot_line[slot] = line_memory[slot][1063:1024];
      slot_certain[slot] = line_memory[slot][1080];
      initial_line = line_memory[slot][1023:512];
      slot_final[slot] = line_memory[slot][511:0];
      memory[slot] = initial_line;
      history_fold[slot].push_back(fold_line(initial_line));
      history_event[slot].push_back(-1);
      slot_by_line[slot_line[slot]] = slot;
    end
    running = 1'b1;
  end

  task automatic initialize();
    cycle = 0;
    epoch = 0;
    trace_line = '1;
    void'($value$plusargs("trace=%h", trace_line));
    errors = 0;
    read_faults();
    event_index = 1;
    event_state = 0;
    wait_until = 0;
    request_ready = 1'b0;
    request_beat = 0;
    request_seq = 0;
    final_state = FINAL_NONE;
    final_slot = 0;
    snoop_rate = 0;
    gap_rate = 0;
    fill_policy = FILL_EITHER;
    fill_latency_min = 4;
    fill_latency_max = 16;
    credit_delay_max = 1;
    fabric_first = 512;
    for (int index = 0; index < EVENT_LIMIT; index++) begin
      event_status[index] = 0;
      event_seq[index] = 0;
      event_position[index] = 0;
      event_epoch[index] = 0;
      phantom_released[index] = 1'b0;
      withdraw_outcome[index] = OUTCOME_NONE;
    end
    for (int slot = 0; slot < SLOT_LIMIT; slot++) begin
      grant[slot] = GRANT_NONE;
      grant_generation[slot] = 0;
      request_pending[slot] = 1'b0;
      hold_fill[slot] = 1'b0;
      snoop_pending[slot] = 1'b0;
      snoop_invalidate[slot] = 1'b0;
      snoop_grant[slot] = GRANT_NONE;
      snoop_generation[slot] = 0;
      no_writeback[slot] = 1'b0;
      dispatch_cycle[slot] = 0;
      request_cycle[slot] = -1;
      slot_used[slot] = 1'b0;
      last_observed[slot] = 0;
      required[slot] = 0;
    end
    clear_top();
    reset_active = 1'b0;
    reset_count = 0;
    reset_mbist = 1'b0;
    release_cycle = 0;
    mbist_waiting = 1'b0;
    mbist_start_cycle = 0;
    mbist_done_cycle = 0;
    mbist_ran = 1'b0;
    mbist_without_reset = 1'b0;
    init_waiting = 1'b0;
    init_credits = 0;
    first_credit_cycle = -1;
    ready_seen = 1'b0;
    ready_cycle = 0;
    mbist_drive_index = -1;
    mbist_sample_index = -1;
    mbist_sample_due.delete();
    mbist_comparing = 1'b0;
    mbist_captured = 1'b0;
    mbist_fail_result = '0;
    mbist_result_epoch = 0;
    watch_set = -1;
    watch_clock = 0;
    access_open = 1'b0;
    beats_in = 0;
    beats_out = 0;
    last_progress = 0;
    fabric_blocked_since = -1;
    measuring = 1'b0;
    measure_beats = 0;
    measure_start = 0;
    stall_credit = 0;
    stall_tracker = 0;
    merged_outcomes = 0;
    released_outcomes = 0;
    required_merged = 0;
    required_released = 0;
    snoops_delivered = 0;
    hit_events = 0;
    miss_events = 0;
    evict_events = 0;
    snoop_events = 0;
    epoch_snoop_events = 0;
    first_request_seen = 1'b1;

    // Pins
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_op = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_port = 1'b0;
    in_seq = '0;
    in_asize = '0;
    in_addr = '0;
    in_data = '0;
    in_be = '0;
    in_optr0 = '0;
    in_optr1 = '0;
    in_credit_cpl0 = 1'b0;
    in_credit_cpl1 = 1'b0;
    in_credit_freq = 1'b0;
    in_credit_frsp = 1'b0;
    mbist_start = 1'b0;
    mbist_sel = '0;
    mbist_bit = '0;
    cfg_read_unique = force_read_unique;
    reset_active = 1'b1;
    clear_top();
  endtask

  // Everything that the top and the fabric forget in a core reset
  task automatic clear_top();
    for (int port = 0; port < 2; port++) begin
      for (int seq = 0; seq < 256; seq++) begin
        entry_active[port][seq] = 1'b0;
        entry_posted[port][seq] = 1'b0;
        entry_phantom[port][seq] = 1'b0;
        entry_event[port][seq] = 0;
        entry_bank_owned[port][seq] = 1'b0;
        entry_bank_done[port][seq] = 1'b0;
        entry_top_owned[port][seq] = 1'b0;
        entry_withdraw_open[port][seq] = 1'b0;
        entry_reach[port][seq] = -1;
        entry_pass[port][seq] = -1;
        entry_beats[port][seq] = 0;
        entry_missed[port][seq] = 1'b0;
      end
      next_seq[port] = 0;
      oldest_seq[port] = 0;
      pointer[port] = 0;
      pointer_since[port] = cycle;
      posted_events[port].delete();
      frontier[port] = 0;
    end
    reports.delete();
    releases.delete();
    next_frsp.delete();
    bank_count[0] = 0;
    bank_count[1] = 0;
    bank_release[0] = 0;
    bank_release[1] = 0;
    cut_fill_beat = -1;
    second_cycle = -1;
    second_op = '0;
    second_port = 1'b0;
    second_seq = '0;
    epoch_snoop_events = 0;
    epoch_hit_events = 0;
    epoch_miss_events = 0;
    epoch_evict_events = 0;
    epoch_fill_requests = 0;
    epoch_writebacks = 0;
    epoch_dirty_responses = 0;
    epoch_requests = 0;
    epoch_missed_requests = 0;
    snoops_delivered = 0;
    fabric_queue.delete();
    fills.delete();
    snoops_outstanding = 0;
    for (int slot = 0; slot < SLOT_LIMIT; slot++) begin
      grant[slot] = GRANT_NONE;
      request_pending[slot] = 1'b0;
      hold_fill[slot] = 1'b0;
      snoop_pending[slot] = 1'b0;
      no_writeback[slot] = 1'b0;
      snoop_delivered[slot] = -1;
      required[slot] = 0;
      expect_response[slot] = 0;
      line_requests[slot].delete();
    end
    request_credit = 0;
    fabric_credit = 0;
    for (int index = 0; index < 4; index++) begin
      out_credit[index] = 0;
      grants_left[index] = UNLIMITED;
      class_delay[index] = 0;
      credit_due[index].delete();
      hold_until[index] = 0;
    end
    request_beat_cycles.delete();
    request_block_reported = 1'b0;
    request_blocked_cycles = 0;
    frsp_open = 1'b0;
    frsp_op = '0;
    frsp_line = '0;
    frsp_low = '0;
  endtask

  // Core reset at its minimum length
  task automatic start_reset(input logic with_mbist);
    rst_n <= 1'b0;
    reset_active = 1'b1;
    reset_count = 0;
    reset_mbist = with_mbist;
    request_ready = 1'b0;
    first_request_seen = 1'b0;
    if (mbist_drive_index >= 0) begin
      mbist_drive_index = 0;
      mbist_sample_index = 0;
      mbist_sample_due.delete();
    end
    epoch++;
    for (int index = 0; index < EVENT_LIMIT; index++) begin
      if (event_status[index] == 1) event_status[index] = 3;
    end
    clear_top();
  endtask

  task automatic reset_step();
    reset_count++;

    // The bank captures rst_n at its pin, so its registered outputs clear one edge later
    if (reset_count >= RESET_QUIET_CYCLES) begin
      if (in_credit_req || in_credit_fab || out_valid || out_own_valid || out_wd_valid || out_done_valid) begin
        fail($sformatf("bank output active during reset (credits %b%b, out %b, own %b, withdraw %b, done %b), %0d cycles after assertion",
                       in_credit_req, in_credit_fab, out_valid, out_own_valid, out_wd_valid, out_done_valid, reset_count));
      end
    end
    if (reset_count >= RESET_QUIET_CYCLES + 1 && evt_ready) begin
      fail($sformatf("evt_ready high during reset, %0d cycles after assertion", reset_count));
    end
    if (reset_count < RESET_CYCLES) return;

    // Release, grant output credits and start MBIST at once
    rst_n <= 1'b1;
    reset_active = 1'b0;
    release_cycle = cycle;
    mbist_without_reset = 1'b0;
    init_waiting = 1'b1;
    init_credits = 0;
    first_credit_cycle = -1;
    ready_seen = 1'b0;
    for (int index = 0; index < 4; index++) begin
      for (int grant_index = 0; grant_index < OUT_CREDITS; grant_index++) begin
        credit_due[index].push_back(cycle);
      end
    end
    if (reset_mbist) begin
      mbist_start <= 1'b1;
      mbist_waiting = 1'b1;
      mbist_ran = 1'b0;
      mbist_start_cycle = cycle;
      $display("cycle %0d: reset released, MBIST started", cycle);
    end else begin
      mbist_ran = 1'b0;
      $display("cycle %0d: reset released", cycle);
    end
  endtask

  // MBIST on a running bank, whose lines are lost as in a reset while the top keeps its input credits
  task automatic start_mbist_run();
    mbist_start <= 1'b1;
    mbist_waiting = 1'b1;
    mbist_ran = 1'b0;
    mbist_without_reset = 1'b1;
    mbist_start_cycle = cycle;
    init_waiting = 1'b1;
    ready_seen = 1'b0;
    for (int slot = 0; slot < SLOT_LIMIT; slot++) grant[slot] = GRANT_NONE;
    $display("cycle %0d: MBIST started without a reset, top holds %0d request and %0d fabric credits", cycle,
             request_credit, fabric_credit);
  endtask

  // Tag initialization and MBIST after a release
  task automatic init_step();
    int base;
    if (mbist_waiting) begin
      if (in_credit_req || in_credit_fab || out_valid) fail("bank active while MBIST runs");

      // The pulse passes the bank's input register, so ready and done of the last run fall a few cycles later
      if (mbist_without_reset && cycle - mbist_start_cycle <= MBIST_START_CYCLES) return;
      if (evt_ready) fail("bank active while MBIST runs");
      if (mbist_done) begin
        mbist_waiting = 1'b0;
        mbist_ran = 1'b1;
        mbist_done_cycle = cycle;
        $display("cycle %0d: MBIST done after %0d cycles, fail flags %b", cycle, cycle - mbist_start_cycle,
                 mbist_fail);
        if (mbist_fail != fault_expected) begin
          fail($sformatf("MBIST reports failing macros %b, expected %b", mbist_fail, fault_expected));
        end
        mbist_read_start(1'b0);
      end else if (cycle - mbist_start_cycle > MBIST_CYCLE_LIMIT) begin
        fail($sformatf("MBIST not done within %0d cycles", MBIST_CYCLE_LIMIT));
        mbist_waiting = 1'b0;
      end
      return;
    end
    if (!init_waiting) return;

    base = mbist_ran ? mbist_done_cycle - 1 : release_cycle;
    if (mbist_without_reset) begin
      no_grant_step(base);
      return;
    end
    if (in_credit_req || in_credit_fab) begin
      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
        if (cycle - base < TAG_INIT_CYCLES) begin
          fail($sformatf("first input credit %0d cycles after release, before tag initialization can end",
                         cycle - base));
        end
        $display("cycle %0d: first input credit, %0d cycles after release", cycle, cycle - release_cycle);
      end
      init_credits += int'(in_credit_req) + int'(in_credit_fab);
    end else if (first_credit_cycle < 0) begin
      if (out_valid || out_own_valid || out_wd_valid || out_done_valid) fail("bank output active before its first credit");
      if (evt_ready && cycle - base < TAG_INIT_CYCLES) fail("evt_ready high before tag initialization can end");
    end
    if (evt_ready) ready_seen = 1'b1;
    if (init_credits >= 2 * IN_BUFFER_BEATS) begin
      if (!ready_seen && cycle - first_credit_cycle > 8) fail("evt_ready still low after the input credits");
      if (ready_seen) init_waiting = 1'b0;
    end
    if (cycle - base > 4 * TAG_INIT_CYCLES && first_credit_cycle < 0) begin
      fail("no input credit after tag initialization");
      init_waiting = 1'b0;
    end
  endtask

  // Tag initialization after a run without a reset ends with evt_ready alone
  task automatic no_grant_step(int base);
    if (in_credit_req || in_credit_fab) begin
      fail($sformatf("input credit %0d cycles after an MBIST run without a reset, whose credits the top still holds",
                     cycle - base));
    end
    if (evt_ready && !ready_seen) begin
      ready_seen = 1'b1;
      ready_cycle = cycle;
      if (cycle - base < TAG_INIT_CYCLES) fail("evt_ready high before tag initialization can end");
      $display("cycle %0d: evt_ready after the MBIST run, %0d cycles after done", cycle, cycle - mbist_done_cycle);
    end
    if (ready_seen && cycle - ready_cycle >= GRANT_WATCH_CYCLES) begin
      $display("cycle %0d: no input credit %0d cycles after evt_ready", cycle, GRANT_WATCH_CYCLES);
      init_waiting = 1'b0;
    end
    if (cycle - base > 4 * TAG_INIT_CYCLES && !ready_seen) begin
      fail("evt_ready still low after tag initialization");
      init_waiting = 1'b0;
    end
  endtask

  // Read every result bit of every bank macro, one select per cycle
  task automatic mbist_read_start(input logic compare);
    mbist_comparing = compare;
    mbist_drive_index = 0;
    mbist_sample_index = 0;
    mbist_sample_due.delete();
    $display("cycle %0d: reading the MBIST results%s", cycle, pick(compare, " to compare them with the run's", ""));
  endtask

  // The select passes the bank's input register, so its bit is on mbist_res two cycles after it is driven
  task automatic mbist_read_step();
    int macro;
    if (mbist_drive_index < 0) return;
    if (mbist_sample_due.size() > 0 && mbist_sample_due[0] <= cycle) begin
      void'(mbist_sample_due.pop_front());
      macro = mbist_sample_index / MBIST_RESULT_BITS;
      mbist_reading[macro][mbist_sample_index % MBIST_RESULT_BITS] = mbist_res;
      mbist_sample_index++;
      if (mbist_sample_index == MBIST_MACROS * MBIST_RESULT_BITS) begin
        mbist_read_end();
        return;
      end
    end
    if (mbist_drive_index < MBIST_MACROS * MBIST_RESULT_BITS) begin
      mbist_sel <= 3'(mbist_drive_index / MBIST_RESULT_BITS);
      mbist_bit <= 9'(mbist_drive_index % MBIST_RESULT_BITS);
      mbist_sample_due.push_back(cycle + MBIST_RESULT_LATENCY);
      mbist_drive_index++;
    end
  endtask

  task automatic mbist_read_end();
    mbist_drive_index = -1;
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      $display("cycle %0d: MBIST macro %0d fail %0d, result address %0d", cycle, macro, mbist_fail[macro],
               mbist_reading[macro][7:0]);
    end

    // Data columns are 128 bits wide, so their result is zero-extended above bit 135
    if (!mbist_comparing) begin
      for (int macro = 0; macro < MBIST_MACROS - 1; macro++) begin
        if (mbist_reading[macro][MBIST_RESULT_BITS-1:MBIST_DATA_RESULT_BITS] != '0) begin
          fail($sformatf("MBIST result of data column %0d has bits set above bit %0d: %h", macro,
                         MBIST_DATA_RESULT_BITS - 1, mbist_reading[macro][MBIST_RESULT_BITS-1:MBIST_DATA_RESULT_BITS]));
        end
      end
      if (fault_expected != '0) check_fault_results();
      mbist_result = mbist_reading;
      mbist_fail_result = mbist_fail;
      mbist_result_epoch = epoch;
      mbist_captured = 1'b1;
      return;
    end

    // Results stay until the next run
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      if (mbist_reading[macro] !== mbist_result[macro]) begin
        fail($sformatf("MBIST result of macro %0d changed since its run: %h, was %h", macro, mbist_reading[macro],
                       mbist_result[macro]));
      end
    end

    // Check the fail flags only until the next reset, which clears them in the bank
    if (epoch != mbist_result_epoch) begin
      $display("cycle %0d: MBIST fail flags %b after a reset, %b after the run", cycle, mbist_fail, mbist_fail_result);
    end else if (mbist_fail !== mbist_fail_result) begin
      fail($sformatf("MBIST fail flags changed since the run: %b, were %b", mbist_fail, mbist_fail_result));
    end
    $display("cycle %0d: MBIST results unchanged since the run", cycle);
  endtask

  // A read fault fails first in the up r0 w1 element of March C- on background 0, so the result must hold
  // the planted address and a read of zero with only the planted bit set
  task automatic check_fault_results();
    fault_checked = 1'b1;
    for (int macro = 0; macro < MBIST_MACROS; macro++) begin
      logic [MBIST_RESULT_BITS-1:0] expected;
      if (!fault_expected[macro]) continue;
      expected = MBIST_RESULT_BITS'(fault_address[macro]) | (MBIST_RESULT_BITS'(1) << (8 + fault_bit[macro]));
      if (mbist_reading[macro] !== expected) begin
        fail($sformatf("MBIST result of macro %0d: address %0d, data %h; expected address %0d, data %h", macro,
                       mbist_reading[macro][7:0], mbist_reading[macro][MBIST_RESULT_BITS-1:8], fault_address[macro],
                       expected[MBIST_RESULT_BITS-1:8]));
      end else begin
        $display("cycle %0d: MBIST macro %0d first failed at address %0d with bit %0d flipped", cycle, macro,
                 fault_address[macro], fault_bit[macro]);
      end
    end
  endtask

  // Pseudo-LRU model of the watched set, one for each pairing of its ways, since ways are not seen at the
  // ports. Ways are numbered in the order in which lines filled them.
  function automatic int partner(int pairing, int way);
    case (pairing)
      0: return way ^ 1;
      1: return way ^ 2;
      default: return 3 - way;
    endcase
  endfunction

  task automatic watch_start(int set);
    watch_set = set;
    watch_clock = 0;
    access_open = 1'b0;
    for (int pairing = 0; pairing < PAIRINGS; pairing++) begin
      watch_viable[pairing] = 1'b1;
      for (int way = 0; way < WAYS; way++) begin
        watch_slot[pairing][way] = -1;
        watch_stamp[pairing][way] = 0;
        watch_dirty[pairing][way] = 1'b0;
      end
    end
    $display("cycle %0d: watching set %0d", cycle, set);
  endtask

  task automatic watch_open(int slot, int op);
    if (access_open) fail($sformatf("access to line %h starts before the access to line %h was judged", slot_line[slot],
                                    slot_line[access_slot]));
    access_open = 1'b1;
    access_slot = slot;
    access_op = op;
    access_event = event_index;
    access_hits = hit_events;
    access_misses = miss_events;
    access_evicts = evict_events;
    access_fills = 0;
    access_writebacks = 0;
    access_victim = -1;
  endtask

  // Way that a model gives the line of an access, and the victim that it writes back
  task automatic watch_predict(int pairing, int slot, output int way, output logic hit, output int victim);
    int newest;
    hit = 1'b0;
    way = -1;
    victim = -1;
    for (int index = 0; index < WAYS; index++) begin
      if (watch_slot[pairing][index] == slot) begin
        way = index;
        hit = 1'b1;
      end
    end
    if (hit) return;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (watch_slot[pairing][index] < 0) way = index;
    end
    if (way >= 0) return;

    // Older way of the pair that does not hold the newest line
    newest = 0;
    for (int index = 1; index < WAYS; index++) begin
      if (watch_stamp[pairing][index] > watch_stamp[pairing][newest]) newest = index;
    end
    way = -1;
    for (int index = 0; index < WAYS; index++) begin
      if (index == newest || index == partner(pairing, newest)) continue;
      if (way < 0 || watch_stamp[pairing][index] < watch_stamp[pairing][way]) way = index;
    end
    victim = watch_dirty[pairing][way] ? watch_slot[pairing][way] : -2;
  endtask

  // Judge the access once the bank is quiet
  task automatic watch_judge();
    int hits;
    int misses;
    int evicts;
    int viable;
    logic observed_hit;
    logic evicted;
    string predictions;
    if (!access_open) return;
    access_open = 1'b0;
    hits = hit_events - access_hits;
    misses = miss_events - access_misses;
    evicts = evict_events - access_evicts;
    observed_hit = access_fills == 0;
    evicted = 1'b0;
    viable = 0;
    predictions = "";
    for (int pairing = 0; pairing < PAIRINGS; pairing++) begin
      int way;
      logic hit;
      int victim;
      if (!watch_viable[pairing]) continue;
      watch_predict(pairing, access_slot, way, hit, victim);
      if (hit) begin
        predictions = {predictions, " hit"};
      end else if (victim >= 0) begin
        predictions = $sformatf("%s writeback of %h", predictions, slot_line[victim]);
      end else begin
        predictions = {predictions, pick(victim == -2, " clean victim", " free way")};
      end
      if (hit != observed_hit || access_fills > 1 || access_writebacks > 1 ||
          (!hit && (victim >= 0) != (access_writebacks == 1)) || (victim >= 0 && victim != access_victim)) begin
        watch_viable[pairing] = 1'b0;
        continue;
      end
      viable++;
      if (victim != -1 && !hit) evicted = 1'b1;
      watch_clock++;
      watch_slot[pairing][way] = access_slot;
      watch_stamp[pairing][way] = watch_clock;
      watch_dirty[pairing][way] = (hit && watch_dirty[pairing][way]) || modifies(access_op);
    end
    if (viable == 0) begin
      fail($sformatf("event %0d to line %h of set %0d: %0d fill requests and %0d writebacks (last of line %h), which no pseudo-LRU order gives (models gave:%s)",
                     access_event, slot_line[access_slot], watch_set, access_fills, access_writebacks,
                     access_victim >= 0 ? slot_line[access_victim] : '0, predictions));
      watch_set = -1;
      return;
    end

    // One pulse for the request, and one more for a dirty victim
    if (observed_hit && (hits != 1 || misses != 0 || evicts != 0)) begin
      fail($sformatf("event %0d hits line %h, but evt_hit, evt_miss and evt_evict pulsed %0d, %0d and %0d times",
                     access_event, slot_line[access_slot], hits, misses, evicts));
    end
    if (!observed_hit && (hits != 0 || misses != 1 || evicts != access_writebacks)) begin
      fail($sformatf("event %0d misses line %h%s, but evt_hit, evt_miss and evt_evict pulsed %0d, %0d and %0d times",
                     access_event, slot_line[access_slot], pick(access_writebacks != 0, " with a dirty victim",
                     pick(evicted, " with a clean victim", "")), hits, misses, evicts));
    end
  endtask

  // Ordering queue
  function automatic logic entry_free(int port);
    return !entry_active[port][(next_seq[port] + 128) & 255];
  endfunction

  task automatic open_entry(int port, int index, logic posted, logic phantom);
    int seq;
    seq = next_seq[port];
    next_seq[port] = (seq + 1) & 255;
    entry_active[port][seq] = 1'b1;
    entry_posted[port][seq] = posted;
    entry_phantom[port][seq] = phantom;
    entry_event[port][seq] = index;
    entry_bank_owned[port][seq] = 1'b0;
    entry_bank_done[port][seq] = 1'b0;
    entry_top_owned[port][seq] = 1'b0;
    entry_withdraw_open[port][seq] = 1'b0;
    entry_reach[port][seq] = seq_reached(pointer[port], seq) ? pointer_since[port] : -1;
    entry_pass[port][seq] = -1;
    entry_beats[port][seq] = 0;
    entry_missed[port][seq] = 1'b0;
    event_seq[index] = seq;
    event_status[index] = 1;
    event_position[index] = posted_events[port].size();
    event_epoch[index] = epoch;
    if (posted) posted_events[port].push_back(index);
    request_seq = seq;
  endtask

  task automatic close_entry(int port, int seq);
    int slot;
    entry_active[port][seq] = 1'b0;
    event_status[entry_event[port][seq]] = 2;
    slot = int'(event_at(entry_event[port][seq]).arg0);
    if (entry_phantom[port][seq] || slot >= SLOT_LIMIT) return;
    foreach (line_requests[slot][index]) begin
      if (line_requests[slot][index] == 256 * port + seq) begin
        line_requests[slot].delete(index);
        break;
      end
    end
  endtask

  // Dispatch a request when its first beat goes
  task automatic dispatch_request(event_t entry);
    int port;
    int slot;
    port = int'(entry.port[0]);
    slot = int'(entry.arg0);
    open_entry(port, event_index, entry.op[3:0] == OP_WRITE, 1'b0);
    line_requests[slot].push_back(256 * port + request_seq);
    bank_count[port]++;
    dispatch_cycle[slot] = cycle;
    trace(slot_line[slot], $sformatf("request event %0d opcode %0d %s", event_index, entry.op, request_name(port, request_seq)));
    if (watch_set >= 0 && int'(slot_line[slot][5:0]) == watch_set) watch_open(slot, int'(entry.op));
    if (!slot_used[slot]) begin
      slot_used[slot] = 1'b1;
      used_slots.push_back(slot);
    end
    if (modifies(int'(entry.op))) begin
      if (int'(entry.arg1) != history_fold[slot].size()) begin
        fail($sformatf("event %0d: version %0d does not follow the %0d versions of line %h", event_index, entry.arg1,
                       history_fold[slot].size(), slot_line[slot]));
      end
      history_fold[slot].push_back(entry.fold);
      history_event[slot].push_back(event_index);
    end
  endtask

  task automatic dispatch_phantom(event_t entry);
    int port;
    port = int'(entry.port[0]);
    open_entry(port, event_index, entry.flags[0], 1'b1);
    if (int'(entry.op) == AFTER_DELAY || int'(entry.op) == ON_WITHDRAW) begin
      releases.push_back('{port: port, seq: request_seq, due: cycle + int'(entry.arg0)});
    end
  endtask

  task automatic release_phantom(int port, int seq);
    if (!entry_active[port][seq] || !entry_phantom[port][seq]) return;
    entry_top_owned[port][seq] = 1'b1;
    phantom_released[entry_event[port][seq]] = 1'b1;
    close_entry(port, seq);
  endtask

  task automatic release_step();
    for (int index = 0; index < releases.size(); index++) begin
      if (releases[index].due <= cycle) begin
        release_phantom(releases[index].port, releases[index].seq);
        releases.delete(index);
        index--;
      end
    end
  endtask

  // Older posted writes of the port must be owned before a merge or a data return
  task automatic check_order(int port, int seq, string what);
    int older;
    if (strict_pointer && (entry_reach[port][seq] < 0 || entry_reach[port][seq] > cycle - 3)) begin
      fail($sformatf("%s of %s before the owned-through pointer reached it (pointer %0d, reached in cycle %0d)", what,
                     request_name(port, seq), pointer[port], entry_reach[port][seq]));
    end
    older = oldest_seq[port];
    while (older != seq) begin
      if (entry_active[port][older] && entry_posted[port][older] && !entry_bank_done[port][older] &&
          !entry_bank_owned[port][older] && !(entry_pass[port][older] >= 0 && entry_pass[port][older] <= cycle - 3)) begin
        fail($sformatf("%s of %s while older posted write %s is not owned", what, request_name(port, seq),
                       request_name(port, older)));
      end
      older = (older + 1) & 255;
    end
  endtask

  // Check that no owned write still waits on a line that leaves or loses E
  task automatic check_give_up(int slot, string why);
    for (int port = 0; port < 2; port++) begin
      for (int seq = 0; seq < 256; seq++) begin
        event_t entry;
        if (!entry_active[port][seq] || entry_phantom[port][seq] || !entry_posted[port][seq]) continue;
        if (entry_bank_done[port][seq]) continue;
        entry = event_at(entry_event[port][seq]);
        if (int'(entry.arg0) != slot) continue;
        if (entry_bank_owned[port][seq]) begin
          fail($sformatf("%s of line %h while %s is reported owned", why, slot_line[slot], request_name(port, seq)));
        end else if (entry_top_owned[port][seq] && seq_passed(pointer[port], seq)) begin
          fail($sformatf("%s of line %h after the pointer passed %s, which is not merged", why, slot_line[slot],
                         request_name(port, seq)));
        end
      end
    end
    foreach (reports[index]) begin
      if (reports[index].kind == 1 && entry_active[reports[index].port][reports[index].seq]) begin
        event_t entry;
        entry = event_at(entry_event[reports[index].port][reports[index].seq]);
        if (int'(entry.arg0) == slot) begin
          fail($sformatf("%s of line %h less than WD_LATENCY cycles after the withdraw of %s", why,
                         slot_line[slot], request_name(reports[index].port, reports[index].seq)));
        end
      end
    end
  endtask

  // Posted-write order as the other agent sees it
  task automatic imply(int index);
    event_t entry;
    int port;
    int position;
    if (index < 0) return;
    entry = event_at(index);
    if (int'(entry.kind) != REQUEST || event_status[index] == 3 || event_epoch[index] != epoch) return;
    port = int'(entry.port[0]);
    position = event_position[index];
    for (int older = frontier[port]; older < position && older < posted_events[port].size(); older++) begin
      event_t write;
      int write_index;
      write_index = posted_events[port][older];
      write = event_at(write_index);
      if (int'(write.kind) == PHANTOM) begin
        if (!phantom_released[write_index]) begin
          fail($sformatf("line %h shows event %0d before older posted write event %0d of port %0d is owned",
                         slot_line[entry.arg0], index, write_index, port));
        end
      end else if (int'(write.arg1) > required[write.arg0]) begin
        required[write.arg0] = int'(write.arg1);
      end
    end
    if (position > frontier[port]) frontier[port] = position;
  endtask

  task automatic observe(int slot);
    logic [63:0] seen;
    int start;
    int chosen;
    seen = fold_line(memory[slot]);
    start = (last_observed[slot] > required[slot]) ? last_observed[slot] : required[slot];
    chosen = -1;
    for (int version = start; version < history_fold[slot].size(); version++) begin
      if (history_fold[slot][version] == seen) begin
        chosen = version;
        break;
      end
    end
    if (chosen < 0) begin
      int match;
      match = -1;
      for (int version = 0; version < history_fold[slot].size(); version++) begin
        if (history_fold[slot][version] == seen) match = version;
      end
      fail($sformatf("line %h seen with data that no arrival-order prefix from version %0d to %0d gives (it is version %0d)",
                     slot_line[slot], start, history_fold[slot].size() - 1, match));
      return;
    end
    trace(slot_line[slot], $sformatf("observed version %0d of %0d", chosen, history_fold[slot].size() - 1));
    for (int version = last_observed[slot] + 1; version <= chosen; version++) imply(history_event[slot][version]);
    last_observed[slot] = chosen;
  endtask

  // Reports from the bank
  task automatic own_report(int port, int seq);
    event_t entry;
    if (!entry_active[port][seq] || entry_phantom[port][seq] || !entry_posted[port][seq] || entry_bank_done[port][seq]) begin
      fail($sformatf("own report for port %0d seq %0d, which is no outstanding posted write", port, seq));
      return;
    end
    entry = event_at(entry_event[port][seq]);
    if (entry_bank_owned[port][seq]) fail($sformatf("second own report for %s", request_name(port, seq)));
    if (grant[entry.arg0] != GRANT_UNIQUE) begin
      fail($sformatf("own report for %s while line %h is not granted unique", request_name(port, seq), slot_line[entry.arg0]));
    end
    if (entry_withdraw_open[port][seq]) begin
      entry_withdraw_open[port][seq] = 1'b0;
      released_outcomes++;
      withdraw_outcome[entry_event[port][seq]] = OUTCOME_RELEASED;
      $display("cycle %0d: %s owned again after its withdraw", cycle, request_name(port, seq));
    end
    entry_bank_owned[port][seq] = 1'b1;
    trace(slot_line[entry.arg0], $sformatf("own %s", request_name(port, seq)));
    reports.push_back('{due: cycle + report_latency - 1, kind: 0, port: port, seq: seq});
  endtask

  task automatic withdraw_report(int port, int seq);
    if (!entry_active[port][seq] || entry_phantom[port][seq] || !entry_posted[port][seq] ||
        !entry_bank_owned[port][seq] || entry_bank_done[port][seq]) begin
      fail($sformatf("withdraw for port %0d seq %0d, which is not reported owned", port, seq));
      return;
    end
    entry_bank_owned[port][seq] = 1'b0;
    entry_withdraw_open[port][seq] = 1'b1;
    trace(slot_line[event_at(entry_event[port][seq]).arg0], $sformatf("withdraw %s", request_name(port, seq)));
    $display("cycle %0d: withdraw of %s, pointer %0d", cycle, request_name(port, seq), pointer[port]);
    reports.push_back('{due: cycle + report_latency - 1, kind: 1, port: port, seq: seq});

    // Phantoms that wait for this withdraw
    for (int other = 0; other < 2; other++) begin
      for (int index = 0; index < 256; index++) begin
        event_t phantom;
        if (!entry_active[other][index] || !entry_phantom[other][index]) continue;
        phantom = event_at(entry_event[other][index]);
        if (int'(phantom.arg1) != entry_event[port][seq]) continue;
        if (int'(phantom.op) == ON_WITHDRAW) release_phantom(other, index);

        // The top honours a release that reaches the pointer one cycle before it applies the withdraw
        if (int'(phantom.op) == AFTER_WITHDRAW) begin
          releases.push_back('{port: other, seq: index,
                               due: cycle + (report_latency >= 2 ? report_latency - 2 : 0) + int'(phantom.arg0)});
        end
      end
    end
  endtask

  task automatic done_report(int port, int seq);
    event_t entry;
    if (!entry_active[port][seq] || entry_phantom[port][seq] || !entry_posted[port][seq] || entry_bank_done[port][seq]) begin
      fail($sformatf("done report for port %0d seq %0d, which is no outstanding posted write", port, seq));
      return;
    end
    entry = event_at(entry_event[port][seq]);
    check_order(port, seq, "merge");
    if (grant[entry.arg0] != GRANT_UNIQUE) begin
      fail($sformatf("%s merged while line %h is not granted unique", request_name(port, seq), slot_line[entry.arg0]));
    end
    if (entry_withdraw_open[port][seq]) begin
      entry_withdraw_open[port][seq] = 1'b0;
      merged_outcomes++;
      withdraw_outcome[entry_event[port][seq]] = OUTCOME_MERGED;
      $display("cycle %0d: %s merged after its withdraw", cycle, request_name(port, seq));
    end
    entry_bank_done[port][seq] = 1'b1;
    bank_release[port]++;
    epoch_requests++;
    trace(slot_line[entry.arg0], $sformatf("done %s", request_name(port, seq)));
    reports.push_back('{due: cycle + report_latency - 1, kind: 2, port: port, seq: seq});
  endtask

  // Reports reach the pointer after the top's latency
  task automatic report_step();
    while (reports.size() > 0 && reports[0].due <= cycle) begin
      report_t report;
      report = reports.pop_front();
      if (!entry_active[report.port][report.seq]) continue;
      case (report.kind)
        0: entry_top_owned[report.port][report.seq] = 1'b1;
        1: if (!seq_passed(pointer[report.port], report.seq)) entry_top_owned[report.port][report.seq] = 1'b0;
        default: begin
          entry_top_owned[report.port][report.seq] = 1'b1;
          close_entry(report.port, report.seq);
        end
      endcase
    end
  endtask

  // Owned-through pointer of each port
  task automatic pointer_step();
    for (int port = 0; port < 2; port++) begin
      int value;
      int seq;
      while (oldest_seq[port] != next_seq[port] && !entry_active[port][oldest_seq[port]]) begin
        oldest_seq[port] = (oldest_seq[port] + 1) & 255;
      end
      value = next_seq[port];
      seq = oldest_seq[port];
      while (seq != next_seq[port]) begin
        if (entry_active[port][seq] && entry_posted[port][seq] && !entry_top_owned[port][seq]) begin
          value = seq;
          break;
        end
        seq = (seq + 1) & 255;
      end
      if (!seq_reached(value, pointer[port])) begin
        fail($sformatf("bench pointer of port %0d moved back from %0d to %0d", port, pointer[port], value));
      end
      if (value != pointer[port]) pointer_since[port] = cycle;
      pointer[port] = value;
      seq = oldest_seq[port];
      while (seq != next_seq[port]) begin
        if (entry_active[port][seq]) begin
          if (entry_reach[port][seq] < 0 && seq_reached(value, seq)) entry_reach[port][seq] = cycle;
          if (entry_pass[port][seq] < 0 && seq_passed(value, seq)) entry_pass[port][seq] = cycle;
        end
        seq = (seq + 1) & 255;
      end
    end
    in_optr0 <= 8'(pointer[0]);
    in_optr1 <= 8'(pointer[1]);
  endtask

  // Output credits
  task automatic take_credit(int index, string what);
    int delay;
    if (out_credit[index] <= 0) begin
      fail($sformatf("%s beat without an output credit of its class", what));
      return;
    end
    out_credit[index]--;
    delay = class_delay[index] > 0 ? class_delay[index] : 1 + int'(random_below(credit_delay_max));
    credit_due[index].push_back(cycle + delay);
  endtask

  task automatic credit_step();
    logic [3:0] pulse;
    pulse = '0;
    for (int index = 0; index < 4; index++) begin
      if (credit_due[index].size() > 0 && credit_due[index][0] <= cycle && grants_left[index] != 0 &&
          cycle >= hold_until[index]) begin
        void'(credit_due[index].pop_front());
        if (grants_left[index] > 0) grants_left[index]--;
        out_credit[index]++;
        pulse[index] = 1'b1;
      end
    end
    in_credit_cpl0 <= pulse[CLASS_CPL0];
    in_credit_cpl1 <= pulse[CLASS_CPL1];
    in_credit_freq <= pulse[CLASS_FREQ];
    in_credit_frsp <= pulse[CLASS_FRSP];
  endtask

  // Beats from the bank
  task automatic completion_beat();
    int port;
    int seq;
    event_t entry;
    logic [255:0] expected;
    int count;
    port = int'(out_port);
    seq = int'(out_seq);
    take_credit(port == 0 ? CLASS_CPL0 : CLASS_CPL1, "completion");
    if (!entry_active[port][seq] || entry_phantom[port][seq] || entry_posted[port][seq]) begin
      fail($sformatf("completion for port %0d seq %0d, which is no outstanding read or atomic", port, seq));
      return;
    end
    entry = event_at(entry_event[port][seq]);
    count = completion_beats(int'(entry.op));
    if (entry_beats[port][seq] == 0) check_order(port, seq, "data return");
    if (out_first != (entry_beats[port][seq] == 0) || out_last != (entry_beats[port][seq] == count - 1)) begin
      fail($sformatf("completion beat %0d of %s has first %0d last %0d", entry_beats[port][seq],
                     request_name(port, seq), out_first, out_last));
    end
    expected = data_memory[int'(entry.expect_index) + entry_beats[port][seq]][255:0];
    trace(slot_line[entry.arg0], $sformatf("completion beat %0d of %s", entry_beats[port][seq], request_name(port, seq)));
    if (out_data !== expected) begin
      fail($sformatf("completion beat %0d of %s (opcode %0d, address %h): got %h, expected %h", entry_beats[port][seq],
                     request_name(port, seq), entry.op, entry.address[45:0], out_data, expected));
    end
    entry_beats[port][seq]++;
    if (entry_beats[port][seq] < count) begin
      second_cycle = cycle + 1;
      second_credits = out_credit[port == 0 ? CLASS_CPL0 : CLASS_CPL1];
      second_op = OUT_CPL;
      second_port = out_port;
      second_seq = out_seq;
    end else begin
      close_entry(port, seq);
      bank_release[port]++;
      epoch_requests++;
    end
  endtask

  function automatic int line_slot(logic [39:0] line, string what);
    if (!slot_by_line.exists(line)) begin
      fail($sformatf("%s for line %h, which no request used", what, line));
      return -1;
    end
    return slot_by_line[line];
  endfunction

  task automatic fill_request_beat();
    int slot;
    logic exclusive;
    take_credit(CLASS_FREQ, "fill request");
    epoch_fill_requests++;
    slot = line_slot(out_addr, "fill request");
    if (slot < 0) return;
    if (access_open && int'(out_addr[5:0]) == watch_set) begin
      access_fills++;
      if (slot != access_slot) fail($sformatf("fill request for line %h while an access to line %h is watched", out_addr,
                                              slot_line[access_slot]));
    end
    if (!out_first || !out_last) fail("fill request is not one beat");
    if (out_op == OUT_REQ_S && cfg_read_unique) fail($sformatf("REQ_S for line %h with read_unique set", out_addr));
    if (request_pending[slot]) fail($sformatf("second fill request for line %h before its fill", out_addr));
    request_pending[slot] = 1'b1;
    request_cycle[slot] = cycle;
    if (line_requests[slot].size() > 0) begin
      int key;
      key = line_requests[slot][0];
      if (!entry_missed[key / 256][key % 256]) epoch_missed_requests++;
      entry_missed[key / 256][key % 256] = 1'b1;
    end
    trace(out_addr, pick(out_op == OUT_REQ_E, "REQ_E", "REQ_S"));
    case (fill_policy)
      FILL_SHARED: exclusive = 1'b0;
      FILL_UNIQUE: exclusive = 1'b1;
      default: exclusive = random_below(2) == 1;
    endcase
    if (out_op == OUT_REQ_E) exclusive = 1'b1;
    fills.push_back('{slot: slot, due: cycle + fill_latency_min + int'(random_below(fill_latency_max - fill_latency_min + 1)),
                      exclusive: exclusive});
  endtask

  task automatic frsp_beat();
    int slot;
    take_credit(CLASS_FRSP, pick(out_op == OUT_WB, "writeback", "snoop response"));

    // First beat
    if (!frsp_open) begin
      if (!out_first) begin
        fail("writeback or response beat without a first beat");
        return;
      end
      slot = line_slot(out_addr, pick(out_op == OUT_WB, "writeback", "snoop response"));
      if (slot < 0) return;
      if (next_frsp.size() > 0) begin
        int want;
        want = next_frsp.pop_front();
        if (want >= 0 && (out_op != OUT_RSP || want != slot)) begin
          fail($sformatf("%s of line %h leaves ahead of the response for line %h", pick(out_op == OUT_WB, "writeback",
                         "snoop response"), out_addr, slot_line[want]));
        end
        if (want < 0 && out_op != OUT_WB) fail($sformatf("snoop response of line %h passes a writeback", out_addr));
      end
      if (out_op == OUT_WB) begin
        if (out_last) fail($sformatf("writeback of line %h has one beat", out_addr));
        if (grant[slot] != GRANT_UNIQUE) fail($sformatf("writeback of line %h, which is not granted unique", out_addr));
        if (no_writeback[slot] && snoop_delivered[slot] >= 0 && cycle >= snoop_delivered[slot] + 3) begin
          fail($sformatf("writeback of line %h after a snoop took it from the eviction buffer", out_addr));
        end
        if (request_pending[slot]) fail($sformatf("writeback of line %h while a fill request for it is open", out_addr));
      end else begin
        if (!snoop_pending[slot]) fail($sformatf("snoop response for line %h without a snoop", out_addr));
        if (out_dirty == out_last) fail($sformatf("snoop response for line %h: dirty %0d, last %0d", out_addr, out_dirty, out_last));
      end
      if (out_last) begin
        finish_frsp(slot, out_op, 1'b0, '0);
        return;
      end
      frsp_open = 1'b1;
      frsp_op = out_op;
      frsp_line = out_addr;
      frsp_low = out_data;
      second_cycle = cycle + 1;
      second_credits = out_credit[CLASS_FRSP];
      second_op = out_op;
      return;
    end

    // Second beat
    if (out_first || !out_last || out_op != frsp_op || out_addr != frsp_line) begin
      fail($sformatf("second beat for line %h does not continue its message", frsp_line));
    end
    frsp_open = 1'b0;
    slot = line_slot(frsp_line, "second beat");
    if (slot < 0) return;
    finish_frsp(slot, frsp_op, 1'b1, {out_data, frsp_low});
  endtask

  task automatic finish_frsp(int slot, logic [2:0] op, logic with_data, logic [511:0] line);
    trace(slot_line[slot], $sformatf("%s, data %0d, grant %0d", pick(op == OUT_WB, "WB", "RSP"), with_data, grant[slot]));
    if (op == OUT_WB) begin
      epoch_writebacks++;
      if (access_open && int'(slot_line[slot][5:0]) == watch_set) begin
        access_writebacks++;
        access_victim = slot;
      end
      check_give_up(slot, "writeback");
      memory[slot] = line;
      grant[slot] = GRANT_NONE;
      return;
    end

    // Snoop response
    check_give_up(slot, "snoop response");
    if (expect_response[slot] != 0) begin
      if (with_data != (expect_response[slot] == 2)) begin
        fail($sformatf("snoop response for line %h %s data", slot_line[slot], pick(with_data, "carries", "lacks")));
      end
      expect_response[slot] = 0;
    end
    if (with_data) begin
      epoch_dirty_responses++;
      if (snoop_grant[slot] != GRANT_UNIQUE) fail($sformatf("snoop response with data for line %h, not granted unique",
                                                             slot_line[slot]));
      memory[slot] = line;
    end
    if (grant_generation[slot] == snoop_generation[slot]) begin
      if (snoop_invalidate[slot]) begin
        grant[slot] = GRANT_NONE;
      end else if (grant[slot] == GRANT_UNIQUE) begin
        grant[slot] = GRANT_SHARED;
      end
    end
    snoop_pending[slot] = 1'b0;
    snoops_outstanding--;
    observe(slot);
  endtask

  task automatic out_beat();
    beats_out++;
    last_progress = cycle;
    case (out_op)
      OUT_CPL: completion_beat();
      OUT_REQ_S, OUT_REQ_E: fill_request_beat();
      OUT_WB, OUT_RSP: frsp_beat();
      default: fail($sformatf("unknown out_op %0d", out_op));
    endcase
  endtask

  task automatic sample_step();
    if (second_cycle >= 0 && cycle >= second_cycle) begin
      if (!out_valid || out_first || out_op != second_op || (second_op == OUT_CPL && (out_port != second_port ||
          out_seq != second_seq))) begin
        fail($sformatf("second beat of a two-beat message (out_op %0d, %0d credits left after its first beat) is not in the next cycle: out_valid %0d, out_op %0d, first %0d",
                       second_op, second_credits, out_valid, out_op, out_first));
      end
      second_cycle = -1;
    end
    if (in_credit_req) begin
      if (request_beat_cycles.size() > 0) void'(request_beat_cycles.pop_front());
      request_blocked_cycles = 0;
      request_credit++;
      if (request_credit > IN_BUFFER_BEATS) fail("more request credits than buffer beats");
    end
    if (in_credit_fab) begin
      fabric_credit++;
      if (fabric_credit > IN_BUFFER_BEATS) fail("more fabric credits than buffer beats");
    end
    if (out_own_valid) own_report(int'(out_own_port), int'(out_own_seq));
    if (out_wd_valid) withdraw_report(int'(out_wd_port), int'(out_wd_seq));
    if (out_done_valid) done_report(int'(out_done_port), int'(out_done_seq));
    if (out_valid) out_beat();
    if (out_own_valid || out_wd_valid || out_done_valid) last_progress = cycle;
    if (!init_waiting && !evt_ready) fail("evt_ready fell outside reset");
    hit_events += int'(evt_hit);
    miss_events += int'(evt_miss);
    evict_events += int'(evt_evict);
    snoop_events += int'(evt_snoop);
    epoch_hit_events += int'(evt_hit);
    epoch_miss_events += int'(evt_miss);
    epoch_evict_events += int'(evt_evict);
    epoch_snoop_events += int'(evt_snoop);
  endtask

  // Fabric home: fills and random snoops
  task automatic enqueue_snoop(int slot, logic invalidate);
    fabric_queue.push_back('{op: invalidate ? OP_SNP_INV : OP_SNP_SHARED, line: slot_line[slot], data: '0, first: 1'b1,
                             last: 1'b1, slot: slot});
    snoop_pending[slot] = 1'b1;
    snoop_invalidate[slot] = invalidate;
    snoop_grant[slot] = grant[slot];
    snoop_generation[slot] = grant_generation[slot];
    snoops_outstanding++;
    trace(slot_line[slot], pick(invalidate, "SNP_INV sent", "SNP_SHARED sent"));
  endtask

  task automatic fabric_step();
    for (int index = 0; index < fills.size(); index++) begin
      fill_t fill;
      fill = fills[index];
      // Wait for the answer to an earlier snoop, which may carry the newest data
      if (fill.due > cycle || hold_fill[fill.slot] || snoop_pending[fill.slot]) continue;
      fabric_queue.push_back('{op: fill.exclusive ? OP_FILL_E : OP_FILL_S, line: slot_line[fill.slot],
                               data: memory[fill.slot][255:0], first: 1'b1, last: 1'b0, slot: fill.slot});
      fabric_queue.push_back('{op: fill.exclusive ? OP_FILL_E : OP_FILL_S, line: slot_line[fill.slot],
                               data: memory[fill.slot][511:256], first: 1'b0, last: 1'b1, slot: fill.slot});
      grant[fill.slot] = fill.exclusive ? GRANT_UNIQUE : GRANT_SHARED;
      trace(slot_line[fill.slot], pick(fill.exclusive, "FILL_E sent", "FILL_S sent"));
      grant_generation[fill.slot]++;
      no_writeback[fill.slot] = 1'b0;
      fills.delete(index);
      index--;
    end

    // Random snoops while requests flow
    if (snoop_rate > 0 && final_state == FINAL_NONE && used_slots.size() > 0 && random_below(1024) < snoop_rate) begin
      event_t entry;
      entry = event_at(event_index < event_count ? event_index : 0);
      if (int'(entry.kind) == REQUEST || int'(entry.kind) == PHANTOM || int'(entry.kind) == WAIT || int'(entry.kind) == SNOOP) begin
        int slot;
        slot = used_slots[random_below(used_slots.size())];
        if (!snoop_pending[slot]) enqueue_snoop(slot, random_below(2) == 1);
      end
    end
  endtask

  // Everything delivered and answered
  function automatic logic quiet();
    if (request_ready || frsp_open) return 1'b0;
    if (fabric_queue.size() != 0 || fills.size() != 0 || snoops_outstanding != 0 || reports.size() != 0) return 1'b0;
    if (request_credit != IN_BUFFER_BEATS || fabric_credit != IN_BUFFER_BEATS) return 1'b0;
    for (int port = 0; port < 2; port++) begin
      if (oldest_seq[port] != next_seq[port]) begin
        for (int seq = 0; seq < 256; seq++) begin
          if (entry_active[port][seq]) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic next_event();
    event_index++;
    event_state = 0;
    last_progress = cycle;
  endtask

  // Stimulus events
  task automatic stream_step();
    for (int step = 0; step < 32; step++) begin
      event_t entry;
      int slot;
      if (request_ready || reset_active || final_state != FINAL_NONE) return;
      if (event_index >= event_count) begin
        final_state = FINAL_QUIET;
        $display("cycle %0d: stimulus done, draining", cycle);
        return;
      end
      entry = event_at(event_index);
      slot = int'(entry.arg0);
      case (int'(entry.kind))
        REQUEST, PARTIAL_WRITE: begin
          request_ready = 1'b1;
          request_beat = 0;
          return;
        end
        PHANTOM: begin
          if (!entry_free(int'(entry.port[0]))) return;
          dispatch_phantom(entry);
          next_event();
        end
        RELEASE: begin
          release_phantom(int'(event_at(slot).port[0]), event_seq[slot]);
          next_event();
        end
        SNOOP: begin
          if (snoop_pending[slot]) return;
          enqueue_snoop(slot, entry.op == 8'(OP_SNP_INV));
          next_event();
        end
        AGENT_WRITE: begin
          if (event_state == 0) begin
            if (!quiet()) return;
            enqueue_snoop(slot, 1'b1);
            event_state = 1;
            return;
          end
          if (snoop_pending[slot]) return;
          for (int byte_index = 0; byte_index < 64; byte_index++) begin
            logic [287:0] word;
            word = data_memory[int'(entry.data_index) + byte_index / 32];
            if (word[256 + byte_index % 32]) memory[slot][8 * byte_index +: 8] = word[8 * (byte_index % 32) +: 8];
          end
          if (int'(entry.arg1) != history_fold[slot].size()) fail("agent write version out of order");
          history_fold[slot].push_back(entry.fold);
          history_event[slot].push_back(-1);
          if (fold_line(memory[slot]) != entry.fold) fail($sformatf("agent write to line %h gives another value", slot_line[slot]));
          last_observed[slot] = history_fold[slot].size() - 1;
          next_event();
        end
        WAIT: begin
          if (event_state == 0) begin
            wait_until = cycle + int'(entry.arg0);
            event_state = 1;
          end
          if (cycle < wait_until) return;
          next_event();
        end
        QUIET: begin
          if (!quiet()) return;
          watch_judge();
          next_event();
        end
        WATCH: begin
          if (entry.op == 0) begin
            if (!quiet()) return;
            watch_judge();
            if (watch_set >= 0) begin
              $display("cycle %0d: set %0d judged, way pairings %0d%0d%0d still fit", cycle, watch_set, watch_viable[0],
                       watch_viable[1], watch_viable[2]);
            end
            watch_set = -1;
          end else begin
            watch_start(int'(entry.arg1));
          end
          next_event();
        end
        MBIST_COMPARE: begin
          if (event_state == 0) begin
            if (mbist_drive_index >= 0) return;
            if (!mbist_captured) begin
              fail("no MBIST result was read to compare with");
              next_event();
              return;
            end
            mbist_read_start(1'b1);
            event_state = 1;
            return;
          end
          if (mbist_drive_index >= 0) return;
          next_event();
        end
        MBIST_RUN: begin
          if (event_state == 0) begin
            if (!quiet() || mbist_drive_index >= 0) return;
            start_mbist_run();
            event_state = 1;
            return;
          end
          if (mbist_waiting || init_waiting) return;
          next_event();
        end
        EXPECT_OUTCOME: begin
          if (withdraw_outcome[slot] != int'(entry.op)) begin
            fail($sformatf("withdraw of event %0d %s, expected %s", slot,
                           pick(withdraw_outcome[slot] == OUTCOME_MERGED, "merged",
                                pick(withdraw_outcome[slot] == OUTCOME_RELEASED, "released its line", "never ended")),
                           pick(int'(entry.op) == OUTCOME_MERGED, "a merge", "a release")));
          end
          next_event();
        end
        HOLD_FILL: begin
          hold_fill[slot] = 1'b1;
          next_event();
        end
        RELEASE_FILL: begin
          hold_fill[slot] = 1'b0;
          next_event();
        end
        CREDIT_LIMIT: begin
          grants_left[entry.op[1:0]] = int'(entry.arg0);
          class_delay[entry.op[1:0]] = int'(entry.arg1);
          next_event();
        end
        RESET: begin
          if (event_state == 0) begin
            if (entry.flags[1]) begin
              $display("cycle %0d: reset asserted for MBIST", cycle);
            end else begin
              $display("cycle %0d: reset asserted", cycle);
            end
            start_reset(entry.flags[1]);
            event_state = 1;
            return;
          end
          if (reset_active || mbist_waiting) return;
          next_event();
        end
        NO_WRITEBACK: begin
          no_writeback[slot] = 1'b1;
          snoop_delivered[slot] = -1;
          next_event();
        end
        CONFIG: begin
          snoop_rate = int'(entry.arg0);
          gap_rate = int'(entry.arg1);
          fill_policy = int'(entry.op);
          fill_latency_min = int'(entry.address[15:0]);
          fill_latency_max = int'(entry.address[31:16]);
          credit_delay_max = int'(entry.address[47:32]);
          fabric_first = int'(entry.address[63:48]);
          cfg_read_unique <= entry.flags[0] | force_read_unique;
          next_event();
        end
        PHASE: begin
          $display("cycle %0d: %s", cycle, text_of(data_memory[entry.data_index][255:0]));
          next_event();
        end
        MEASURE: begin
          if (entry.op == 0) begin
            measuring = 1'b1;
            measure_beats = 0;
            measure_start = -1;
          end else if (measuring) begin
            fail($sformatf("stimulus ended before the %0d-cycle measurement window", MEASURE_WINDOW));
            measuring = 1'b0;
          end
          next_event();
        end
        EXPECT_WITHDRAW: begin
          required_merged = int'(entry.arg0);
          required_released = int'(entry.arg1);
          next_event();
        end
        EXPECT_PENDING: begin
          if (event_status[slot] == 2) fail($sformatf("event %0d finished while an older posted write held it", slot));
          next_event();
        end
        WAIT_MISS: begin
          if (request_cycle[slot] < dispatch_cycle[slot]) return;
          next_event();
        end
        RESET_VERSION: begin
          if (int'(entry.arg1) != history_fold[slot].size()) fail("reset version out of order");
          history_fold[slot].push_back(entry.fold);
          history_event[slot].push_back(-1);
          if (!entry.flags[0]) begin
            if (fold_line(memory[slot]) != entry.fold) begin
              fail($sformatf("line %h was written back before the reset although no eviction was due", slot_line[slot]));
            end
            last_observed[slot] = history_fold[slot].size() - 1;
          end
          next_event();
        end
        CUT_FILL: begin
          cut_fill_beat = int'(entry.arg1);
          return;
        end
        EXPECT_RESPONSE: begin
          expect_response[slot] = int'(entry.op) + 1;
          next_event();
        end
        CREDIT_HOLD: begin
          hold_until[entry.op[1:0]] = cycle + int'(entry.arg0);
          next_event();
        end
        EXPECT_NEXT_FRSP: begin
          next_frsp.push_back(int'(entry.op) == 1 ? -1 : slot);
          next_event();
        end
        WAIT_SNOOPS: begin
          if (snoops_outstanding != 0) return;
          next_event();
        end
        default: begin
          fail($sformatf("event %0d has unknown kind %0d", event_index, entry.kind));
          next_event();
        end
      endcase
    end
  endtask

  // One beat into the bank per cycle
  task automatic send_request_beat();
    event_t entry;
    logic two_beats;
    logic last;
    entry = event_at(event_index);
    two_beats = entry.flags[0];
    if (request_beat == 0) begin
      if (int'(entry.kind) == PARTIAL_WRITE) begin
        open_entry(int'(entry.port[0]), event_index, 1'b1, 1'b0);
      end else begin
        dispatch_request(entry);
      end
    end
    last = !two_beats || request_beat == 1;
    in_valid <= 1'b1;
    in_op <= entry.op[3:0];
    in_first <= request_beat == 0;
    in_last <= last;
    in_port <= entry.port[0];
    in_seq <= 8'(event_seq[event_index]);
    in_asize <= entry.asize[1:0];
    in_addr <= entry.address[45:0];
    if (entry.op[3:0] == OP_WRITE || entry.op[3:0] == OP_FADD || entry.op[3:0] == OP_SWAP || entry.op[3:0] == OP_CAS) begin
      in_data <= data_memory[int'(entry.data_index) + request_beat][255:0];
    end else begin
      in_data <= '0;
    end
    in_be <= (entry.op[3:0] == OP_WRITE) ? data_memory[int'(entry.data_index) + request_beat][287:256] : 32'h0;
    request_credit--;
    request_beat_cycles.push_back(cycle);
    beats_in++;
    last_progress = cycle;
    if (!first_request_seen) begin
      first_request_seen = 1'b1;
      $display("cycle %0d: first request beat after the reset, first input credit in cycle %0d", cycle, first_credit_cycle);
    end
    if (measuring) measure_step();
    if (int'(entry.kind) == PARTIAL_WRITE && request_beat == int'(entry.arg1)) begin
      $display("cycle %0d: reset asserted with beat %0d of a two-beat write", cycle, request_beat);
      next_event();
      start_reset(1'b0);
    end else if (last) begin
      request_ready = 1'b0;
      next_event();
    end else begin
      request_beat = 1;
    end
  endtask

  // Beats accepted over a fixed window of cycles
  task automatic measure_step();
    measure_beats++;
    if (measure_start < 0 && measure_beats == MEASURE_SKIP) begin
      measure_start = cycle;
      measure_beats = 0;
    end
  endtask

  task automatic measure_end_step();
    real rate;
    if (!measuring || measure_start < 0 || cycle - measure_start < MEASURE_WINDOW) return;
    measuring = 1'b0;
    rate = real'(measure_beats) / real'(MEASURE_WINDOW);
    $display("cycle %0d: %0d beats accepted in %0d cycles", cycle, measure_beats, MEASURE_WINDOW);
    $display("FIGURE bank_beats_per_cycle %0.3f", rate);
    $display("cycle %0d: requests waited %0d cycles for input credits and %0d for a tracker entry", cycle, stall_credit,
             stall_tracker);
  endtask

  task automatic send_fabric_beat();
    fabric_beat_t beat;
    beat = fabric_queue.pop_front();
    in_valid <= 1'b1;
    in_op <= beat.op;
    in_first <= beat.first;
    in_last <= beat.last;
    in_port <= 1'b0;
    in_seq <= '0;
    in_asize <= '0;
    in_addr <= {beat.line, 6'b0};
    in_data <= beat.data;
    in_be <= '0;
    fabric_credit--;
    beats_in++;
    last_progress = cycle;
    if (beat.op == OP_FILL_S || beat.op == OP_FILL_E) begin
      if (cut_fill_beat >= 0 && int'(!beat.first) == cut_fill_beat) begin
        $display("cycle %0d: reset asserted with beat %0d of a fill", cycle, cut_fill_beat);
        cut_fill_beat = -1;
        next_event();
        start_reset(1'b0);
        return;
      end
      if (beat.last) request_pending[beat.slot] = 1'b0;
    end else begin
      snoops_delivered++;
      if (snoop_delivered[beat.slot] < 0) snoop_delivered[beat.slot] = cycle;
    end
  endtask

  // Count why a ready request does not go
  task automatic stall_reason_step();
    event_t entry;
    int port;
    if (!measuring || measure_start < 0 || !request_ready || request_beat == 1) return;
    entry = event_at(event_index);
    port = int'(entry.port[0]);
    if (request_credit < (entry.flags[0] ? 2 : 1)) stall_credit++;
    else if (bank_count[port] >= TRACKER_PER_PORT) stall_tracker++;
  endtask

  task automatic drive_step();
    logic request_can;
    logic fabric_can;
    logic pick_fabric;
    event_t entry;
    int port;

    // A two-beat message goes on in the next cycle, on the credit it took at its start
    if (request_ready && request_beat == 1) begin
      send_request_beat();
      return;
    end
    if (fabric_queue.size() > 0 && !fabric_queue[0].first) begin
      send_fabric_beat();
      return;
    end

    // Start a message only with a credit for each of its beats
    request_can = 1'b0;
    if (request_ready) begin
      entry = event_at(event_index);
      port = int'(entry.port[0]);
      request_can = request_credit >= (entry.flags[0] ? 2 : 1) && entry_free(port) && bank_count[port] < TRACKER_PER_PORT;
      if (request_can && gap_rate > 0 && random_below(1024) < gap_rate) request_can = 1'b0;
    end
    fabric_can = fabric_queue.size() > 0 && fabric_credit >= (fabric_queue[0].last ? 1 : 2);
    pick_fabric = fabric_can;
    if (request_can && fabric_can) pick_fabric = random_below(1024) < fabric_first;
    if (pick_fabric) begin
      send_fabric_beat();
    end else if (request_can) begin
      send_request_beat();
    end
  endtask

  task automatic fabric_watch_step();

    // Every buffered request has a tracker entry, so the request buffer blocks only while a snoop waits in B2 for FRSP
    if (request_beat_cycles.size() > 0 && out_credit[CLASS_FRSP] >= 2) request_blocked_cycles++;
    if (request_blocked_cycles > REQUEST_BLOCK_LIMIT && !request_block_reported) begin
      fail($sformatf("request beat of cycle %0d holds its input buffer slot for %0d cycles with FRSP credits free",
                     request_beat_cycles[0], REQUEST_BLOCK_LIMIT));
      request_block_reported = 1'b1;
      dump_state();
    end

    // Watch that fabric traffic keeps moving
    if (fabric_queue.size() > 0 && fabric_credit == 0) begin
      if (fabric_blocked_since < 0) fabric_blocked_since = cycle;
      if (cycle - fabric_blocked_since > FABRIC_BLOCK_LIMIT) begin
        fail($sformatf("fabric beats wait for a credit for %0d cycles", FABRIC_BLOCK_LIMIT));
        fabric_blocked_since = cycle;
      end
    end else begin
      fabric_blocked_since = -1;
    end
  endtask

  // Snoop every line out and compare the memory image
  task automatic final_step();
    case (final_state)
      FINAL_QUIET: begin
        if (!quiet()) return;
        watch_judge();
        watch_set = -1;
        $display("cycle %0d: snooping out %0d lines", cycle, slot_count);
        final_slot = 0;
        final_state = FINAL_SNOOP;
      end
      FINAL_SNOOP: begin
        while (final_slot < slot_count && !snoop_pending[final_slot]) begin
          enqueue_snoop(final_slot, 1'b1);
          final_slot++;
        end
        if (final_slot >= slot_count) final_state = FINAL_DRAIN;
      end
      FINAL_DRAIN: begin
        // Wait for a result read in flight as well, since every reset starts it again
        if (!quiet() || mbist_drive_index >= 0) return;
        compare_image();
        if (epoch_snoop_events != snoops_delivered) begin
          fail($sformatf("evt_snoop pulsed %0d times for %0d snoops since the last reset", epoch_snoop_events,
                         snoops_delivered));
        end
        check_event_counts();
        if (fault_expected != '0 && !fault_checked) fail("the planted read faults never met an MBIST run");
        if (merged_outcomes < required_merged || released_outcomes < required_released) begin
          fail($sformatf("withdraw outcomes: %0d merged and %0d released, %0d and %0d required", merged_outcomes,
                         released_outcomes, required_merged, required_released));
        end
        finish_run();
      end
      default: ;
    endcase
  endtask

  // Every request that never missed counts as a hit, every miss sends one fill request, and every dirty
  // eviction leaves as a writeback or as the data of a snoop response
  task automatic check_event_counts();
    $display("cycle %0d: since the last reset %0d requests, %0d of them missed, evt_hit %0d, evt_miss %0d, %0d fill requests",
             cycle, epoch_requests, epoch_missed_requests, epoch_hit_events, epoch_miss_events, epoch_fill_requests);
    $display("cycle %0d: since the last reset evt_evict %0d, %0d writebacks, %0d snoop responses with data", cycle,
             epoch_evict_events, epoch_writebacks, epoch_dirty_responses);
    if (epoch_miss_events != epoch_fill_requests) begin
      fail($sformatf("evt_miss pulsed %0d times for %0d fill requests since the last reset", epoch_miss_events,
                     epoch_fill_requests));
    end
    if (epoch_hit_events != epoch_requests - epoch_missed_requests) begin
      fail($sformatf("evt_hit pulsed %0d times for %0d requests since the last reset, %0d of which missed",
                     epoch_hit_events, epoch_requests, epoch_missed_requests));
    end
    if (epoch_evict_events < epoch_writebacks) begin
      fail($sformatf("evt_evict pulsed %0d times for %0d writebacks since the last reset", epoch_evict_events,
                     epoch_writebacks));
    end
    if (epoch_evict_events > epoch_writebacks + epoch_dirty_responses) begin
      fail($sformatf("evt_evict pulsed %0d times, more than %0d writebacks and %0d snoop responses with data",
                     epoch_evict_events, epoch_writebacks, epoch_dirty_responses));
    end
  endtask

  task automatic compare_image();
    int mismatches;
    mismatches = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_certain[slot]) begin
        if (memory[slot] !== slot_final[slot]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("final line %h: got %h, expected %h", slot_line[slot], memory[slot], slot_final[slot]));
          end
        end
      end else begin
        logic found;
        found = 1'b0;
        for (int version = 0; version < history_fold[slot].size(); version++) begin
          if (history_fold[slot][version] == fold_line(memory[slot])) found = 1'b1;
        end
        if (!found) begin
          mismatches++;
          fail($sformatf("final line %h after a reset holds none of its versions", slot_line[slot]));
        end
      end
    end
    $display("cycle %0d: final image of %0d lines compared, %0d differ", cycle, slot_count, mismatches);
  endtask

  // One bench cycle
  always @(posedge clk) begin
    if (running) begin
      cycle++;
      in_valid <= 1'b0;
      mbist_start <= 1'b0;
      if (reset_active) begin
        reset_step();
      end
      if (!reset_active) begin
        bank_count[0] -= bank_release[0];
        bank_count[1] -= bank_release[1];
        bank_release[0] = 0;
        bank_release[1] = 0;
        init_step();
        mbist_read_step();
        if (!mbist_waiting) sample_step();
        report_step();
        release_step();
        measure_end_step();
        fabric_step();
        stream_step();
        final_step();
        if (!reset_active) begin
          stall_reason_step();
          drive_step();
          fabric_watch_step();
          pointer_step();
          credit_step();
        end
      end
      if (reset_active) begin
        in_optr0 <= '0;
        in_optr1 <= '0;
        in_credit_cpl0 <= 1'b0;
        in_credit_cpl1 <= 1'b0;
        in_credit_freq <= 1'b0;
        in_credit_frsp <= 1'b0;
      end

      // Watchdogs
      if (mbist_waiting || reset_active) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
        dump_state();
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
        dump_state();
        finish_run();
      end
    end
  end

endmodule
