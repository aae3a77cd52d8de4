// Ordering queue of one request port

module iowc_order_queue (
  input  logic            clk,
  input  logic            reset_n,

  // Allocation at dispatch of a first beat
  input  logic            allocate,
  input  logic            allocate_write,
  input  logic [7:0]      allocate_tag,
  output logic [7:0]      next_sequence,
  output logic            full,

  // Bank reports for this port
  input  logic [3:0]      own_valid,
  input  logic [3:0][7:0] own_sequence,
  input  logic [3:0]      withdraw_valid,
  input  logic [3:0][7:0] withdraw_sequence,
  input  logic [3:0]      done_valid,
  input  logic [3:0][7:0] done_sequence,

  // Completion of a read or atomic
  input  logic            complete_valid,
  input  logic [6:0]      complete_index,

  // Oldest posted write not owned
  output logic [7:0]      owned_through,

  // Context memory write port
  output logic            context_write,
  output logic [6:0]      context_write_index,
  output logic [63:0]     context_write_data
);

  localparam int DEPTH = 128;

  logic [7:0] retire_sequence;

  // Decode this cycle's events per entry
  logic [DEPTH-1:0] allocate_hit;
  logic [DEPTH-1:0] own_hit;
  logic [DEPTH-1:0] withdraw_hit;
  logic [DEPTH-1:0] done_hit;
  logic [3:0]       withdraw_accept;

  // Accept a withdraw only while the pointer has not passed the write
  function automatic logic passed(input logic [7:0] pointer, input logic [7:0] sequence_number);
    logic [7:0] distance;
    distance = pointer - sequence_number;
    passed = (distance != 8'd0) & ~distance[7];
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      withdraw_accept[b] = withdraw_valid[b] & ~passed(owned_through, withdraw_sequence[b]);
    end
  end

  logic [3:0][6:0] own_index;
  logic [3:0][6:0] withdraw_index;
  logic [3:0][6:0] done_index;

  for (genvar b = 0; b < 4; b++) begin : g_index
    assign own_index[b] = own_sequence[b][6:0];
    assign withdraw_index[b] = withdraw_sequence[b][6:0];
    assign done_index[b] = done_sequence[b][6:0];
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      allocate_hit[i] = allocate & (next_sequence[6:0] == 7'(i));
      own_hit[i] = 1'b0;
      withdraw_hit[i] = 1'b0;
      done_hit[i] = complete_valid & (complete_index == 7'(i));
      for (int b = 0; b < 4; b++) begin
        own_hit[i] = own_hit[i] | (own_valid[b] & (own_index[b] == 7'(i)));
        withdraw_hit[i] = withdraw_hit[i] | (withdraw_accept[b] & (withdraw_index[b] == 7'(i)));
        done_hit[i] = done_hit[i] | (done_valid[b] & (done_index[b] == 7'(i)));
      end
    end
  end

  // Entry state. Reads and atomics start out owned, and free entries read as done, so the
  // owned-through pointer stops only on posted writes.
  logic [DEPTH-1:0] owned;
  logic [DEPTH-1:0] done;

  // An owned report wins over a withdraw in the same cycle, because merging first is always safe
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate_hit[i]) begin
        owned[i] <= ~allocate_write;
      end else if (own_hit[i]) begin
        owned[i] <= 1'b1;
      end else if (withdraw_hit[i]) begin
        owned[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= '1;
    end else begin
      done <= (done | done_hit) & ~allocate_hit;
    end
  end

  // Find the first write not owned at or after the pointer, wrapping once
  logic [DEPTH-1:0] owned_blocking;
  logic [DEPTH-1:0] owned_upper;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      owned_blocking[i] = ~owned[i] & ~own_hit[i] & ~done[i];
      owned_upper[i] = owned_blocking[i] & (7'(i) >= owned_through[6:0]);
    end
  end

  logic       owned_upper_found;
  logic [6:0] owned_upper_index;
  logic       owned_any_found;
  logic [6:0] owned_any_index;

  iowc_first_one #(.WIDTH (DEPTH)) u_owned_upper (
    .vector (owned_upper),
    .found  (owned_upper_found),
    .index  (owned_upper_index)
  );

  iowc_first_one #(.WIDTH (DEPTH)) u_owned_any (
    .vector (owned_blocking),
    .found  (owned_any_found),
    .index  (owned_any_index)
  );


  // Advance the owned-through pointer as far as it can go. It holds for one cycle on a
  // withdraw, so it cannot pass a write whose owned bit is cleared at this edge.
  logic [7:0] owned_through_next;

  always_comb begin
    if (|withdraw_valid) begin
      owned_through_next = owned_through;
    end else if (owned_upper_found) begin
      owned_through_next = {owned_through[7], owned_upper_index};
    end else if (owned_any_found) begin
      owned_through_next = {~owned_through[7], owned_any_index};
    end else begin
      owned_through_next = next_sequence;
    end
  end

  // Retire one finished entry per cycle in order, as fast as a port can allocate
  logic retire;

  assign retire = (retire_sequence != next_sequence) & done[retire_sequence[6:0]];

  // Pointers. The queue counts as full at 127 entries, so a pointer never lies exactly 128
  // ahead of an outstanding entry, where the wrapped distance would read as not passed. The
  // flag assumes an allocation in this cycle, which keeps the dispatch decision out of its path.
  logic [7:0] occupancy;

  assign occupancy = next_sequence - retire_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_sequence <= 8'd0;
      retire_sequence <= 8'd0;
      owned_through <= 8'd0;
      full <= 1'b0;
    end else begin
      next_sequence <= next_sequence + 8'(allocate);
      retire_sequence <= retire_sequence + 8'(retire);
      owned_through <= owned_through_next;
      full <= occupancy >= 8'd126;
    end
  end

  // Write the completion context
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_write <= 1'b0;
    end else begin
      context_write <= allocate & ~allocate_write;
    end
  end

  always_ff @(posedge clk) begin
    context_write_index <= next_sequence[6:0];
    context_write_data <= {56'd0, allocate_tag};
  end

endmodule
