// Eviction buffer and response order

module iowc_bank_evict
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  // Free slots
  output logic [EVICT_BITS:0]   free_count,
  output logic [EVICT_BITS-1:0] free_index,
  output logic [EVICT_DEPTH-1:0] occupied,

  // Allocate at B2
  input  logic                  allocate,
  input  logic                  allocate_response,
  input  logic [39:0]           allocate_line,

  // Line data at B5
  input  logic                  fill,
  input  logic [EVICT_BITS-1:0] fill_index,
  input  logic [511:0]          fill_data,

  // Look up at B1
  input  logic [39:0]           lookup_line,
  output logic                  lookup_hit,
  output logic [EVICT_BITS-1:0] lookup_index,

  // Look up the snoop waiting at the head of its input buffer
  input  logic [39:0]           probe_line,
  input  logic                  probe_kept,
  output logic                  probe_take,

  // Snoop to a line in the buffer at B2
  input  logic                  snoop,
  input  logic [EVICT_BITS-1:0] snoop_index,

  // Response without data at B2
  input  logic                  respond,
  input  logic [39:0]           respond_line,
  output logic                  respond_room,

  // Messages toward the output
  input  logic                  hold_start,
  output logic                  send_valid,
  output logic [2:0]            send_op,
  output logic                  send_first,
  output logic                  send_last,
  output logic                  send_dirty,
  output logic [39:0]           send_line,
  output logic [255:0]          send_data,
  input  logic                  send_taken,

  // Entry freed
  output logic                  freed
);

  // Entries
  logic [EVICT_DEPTH-1:0] valid;
  logic [EVICT_DEPTH-1:0] response;
  logic [EVICT_DEPTH-1:0] ready;
  logic [EVICT_DEPTH-1:0] started;
  logic [39:0]            line [EVICT_DEPTH];
  logic [511:0]           data [EVICT_DEPTH];

  assign occupied = valid;

  // Count and pick free entries
  always_comb begin
    free_count = '0;
    free_index = '0;
    for (int e = EVICT_DEPTH - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_count = free_count + 1'b1;
        free_index = EVICT_BITS'(e);
      end
    end
  end

  // Match a line
  always_comb begin
    lookup_hit = 1'b0;
    lookup_index = '0;
    for (int e = 0; e < EVICT_DEPTH; e++) begin
      if (valid[e] && (line[e] == lookup_line)) begin
        lookup_hit = 1'b1;
        lookup_index = EVICT_BITS'(e);
      end
    end
  end

  // Find a writeback that a snoop can still take over. Compare the line a cycle ahead, and apply the
  // entry flags now. A match counts only while the probe line is the one compared and the entry kept
  // its line, so a new head or a new entry waits one cycle before a snoop may take over.
  logic [EVICT_DEPTH-1:0] probe_match;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVICT_DEPTH; e++) begin
      probe_match[e] <= (line[e] == probe_line) & ~(allocate & (free_index == EVICT_BITS'(e)));
    end
  end

  assign probe_take = probe_kept & |(probe_match & valid & ~response & ~started);

  // Keep one record per writeback or response, in order
  logic                  record_data [FRSP_DEPTH];
  logic [EVICT_BITS-1:0] record_index [FRSP_DEPTH];
  logic [39:0]           record_line [FRSP_DEPTH];
  logic [FRSP_BITS-1:0]  head;
  logic [FRSP_BITS-1:0]  tail;
  logic [FRSP_BITS:0]    count;
  logic [1:0]            bare_count;

  // Take over the writeback of a line that has not started to leave, otherwise answer without data
  logic convert;
  logic push;
  logic push_data;
  logic [EVICT_BITS-1:0] push_index;
  logic [39:0] push_line;

  assign convert = snoop & valid[snoop_index] & ~response[snoop_index] & ~started[snoop_index];
  assign push = allocate | respond | (snoop & ~convert);
  assign push_data = allocate;
  assign push_index = free_index;
  assign push_line = respond ? respond_line : line[snoop_index];
  assign respond_room = bare_count < 2'(RSP_SLOTS);

  // Present the oldest message
  logic                  head_data;
  logic [EVICT_BITS-1:0] head_index;
  logic                  second_beat;

  assign head_data = record_data[head];
  assign head_index = record_index[head];

  always_comb begin
    send_valid = (count != '0) & (~head_data | ready[head_index]) & (second_beat | ~hold_start);
    send_first = ~second_beat;
    send_last = ~head_data | second_beat;
    send_dirty = head_data;
    send_op = (head_data & ~response[head_index]) ? OUT_WB : OUT_RSP;
    send_line = head_data ? line[head_index] : record_line[head];
    send_data = second_beat ? data[head_index][511:256] : data[head_index][255:0];
  end

  logic finish;

  assign finish = send_valid & send_taken & send_last;
  assign freed = finish & head_data;

  // Update records
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      bare_count <= '0;
      second_beat <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == FRSP_BITS'(FRSP_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (finish) begin
        head <= (head == FRSP_BITS'(FRSP_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (FRSP_BITS + 1)'(push) - (FRSP_BITS + 1)'(finish);
      bare_count <= bare_count + 2'(push && !push_data) - 2'(finish && !head_data);
      if (send_valid && send_taken) begin
        second_beat <= ~send_last;
      end
    end
  end

  // Load the records and line addresses through enables
  // Their stores follow the way choice at the end of B2, too late for a clock gate's enable.
  for (genvar r = 0; r < FRSP_DEPTH; r++) begin : g_record
    logic                  data_value;
    logic [EVICT_BITS-1:0] index_value;
    logic [39:0]           line_value;

    always_ff @(posedge clk) begin
      if (push && (tail == FRSP_BITS'(r))) begin
        data_value <= push_data;
        index_value <= push_index;
        line_value <= push_line;
      end
    end

    assign record_data[r] = data_value;
    assign record_index[r] = index_value;
    assign record_line[r] = line_value;
  end

  // Update entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      response <= '0;
      ready <= '0;
      started <= '0;
    end else begin
      if (allocate) begin
        valid[free_index] <= 1'b1;
        response[free_index] <= allocate_response;
        ready[free_index] <= 1'b0;
        started[free_index] <= 1'b0;
      end
      if (fill) begin
        ready[fill_index] <= 1'b1;
      end
      if (convert) begin
        response[snoop_index] <= 1'b1;
      end
      if (send_valid && send_taken && head_data && !second_beat) begin
        started[head_index] <= 1'b1;
      end
      if (freed) begin
        valid[head_index] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < EVICT_DEPTH; e++) begin : g_entry
    logic data_clk;

    iowc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill & (fill_index == EVICT_BITS'(e))),
      .test_enable (scan_enable),
      .gated_clk   (data_clk)
    );

    logic [39:0]  line_value;
    logic [511:0] data_value;

    always_ff @(posedge clk) begin
      if (allocate && (free_index == EVICT_BITS'(e))) begin
        line_value <= allocate_line;
      end
    end

    always_ff @(posedge data_clk) begin
      data_value <= fill_data;
    end

    assign line[e] = line_value;
    assign data[e] = data_value;
  end

endmodule
