// Chaining tracker

module iowc_bank_tracker
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_enable,
  input  logic [7:0]               pointer0,
  input  logic [7:0]               pointer1,

  // Reserve an entry for a new request at issue
  output logic                     free_valid,
  output logic [ENTRY_BITS-1:0]    free_index,
  input  logic                     reserve,

  // Replay
  output logic                     candidate_valid,
  output logic [ENTRY_BITS-1:0]    candidate_index,
  output beat_t                    candidate_beat,
  output logic                     candidate_need_read,
  input  logic                     take,
  input  logic [1:0]               cpl_room_one,
  input  logic [1:0]               cpl_room_two,
  input  logic                     cpl_hold,

  // Stored beat for issue
  input  logic [ENTRY_BITS-1:0]    read_index,
  input  logic                     read_slot,
  output logic [255:0]             read_data,
  output logic [31:0]              read_be,

  // Outcome of a request at B2
  input  logic                     update,
  input  logic [ENTRY_BITS-1:0]    update_index,
  input  logic                     update_wait,
  input  beat_t                    update_beat,
  input  logic [2:0]               update_reason,
  input  logic                     update_pred_valid,
  input  logic [ENTRY_BITS-1:0]    update_pred,
  input  logic [MISS_BITS-1:0]     update_miss,
  input  logic                     update_need_read,
  input  logic                     update_owned,
  input  logic [1:0]               update_way,

  // Beat to store, at B2, and its data a cycle later at B3
  input  logic                     store,
  input  logic [ENTRY_BITS-1:0]    store_index,
  input  logic                     store_slot,
  input  logic [255:0]             store_data,
  input  logic [31:0]              store_be,

  // Wake-ups
  input  logic                     fill_done,
  input  logic [MISS_BITS-1:0]     fill_miss,
  input  logic                     release_event,

  // Withdraw
  input  logic                     withdraw_active,
  input  logic                     withdraw_allow,
  input  logic [ENTRY_BITS-1:0]    withdraw_entry,
  input  logic                     clear_owned,
  input  logic [ENTRY_BITS-1:0]    clear_entry,

  // Look up at B1
  input  logic [39:0]              lookup_line,
  output logic                     lookup_tail_hit,
  output logic [ENTRY_BITS-1:0]    lookup_tail_index,
  output logic                     lookup_owned_hit,
  output logic [ENTRY_BITS-1:0]    lookup_owned_index,
  output logic                     lookup_owned_port,
  output logic [7:0]               lookup_owned_seq,

  // State at B2
  output logic [TRACK_ENTRIES-1:0] waiting,
  output logic [TRACK_ENTRIES-1:0] owned_mask,
  output logic [TRACK_ENTRIES-1:0] in_flight,
  input  logic [5:0]               held_set,
  output logic [3:0]               held_ways,
  output logic [ENTRY_BITS-1:0]    held_index,
  output logic [3:0]               filled_ways,
  output logic                     filled_release,

  // Owned write named for an eviction withdraw
  input  logic [ENTRY_BITS-1:0]    evict_index,
  output logic                     evict_port,
  output logic [7:0]               evict_seq,
  output logic [39:0]              evict_line
);

  // Entry state
  logic [TRACK_ENTRIES-1:0] busy;
  logic [TRACK_ENTRIES-1:0] owned;
  logic [TRACK_ENTRIES-1:0] pred_valid;
  logic [TRACK_ENTRIES-1:0] filled;
  logic [TRACK_ENTRIES-1:0] kicked;
  logic [TRACK_ENTRIES-1:0] need_read;
  beat_t                    beat [TRACK_ENTRIES];
  logic [2:0]               reason [TRACK_ENTRIES];
  logic [ENTRY_BITS-1:0]    pred [TRACK_ENTRIES];
  logic [MISS_BITS-1:0]     miss [TRACK_ENTRIES];
  logic [1:0]               way [TRACK_ENTRIES];
  logic [255:0]             data [TRACK_ENTRIES][2];
  logic [31:0]              be [TRACK_ENTRIES][2];

  assign owned_mask = owned & waiting;

  // Pick the lowest free entry
  always_comb begin
    free_valid = ~&busy;
    free_index = '0;
    for (int e = TRACK_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_index = ENTRY_BITS'(e);
      end
    end
  end

  // Find the tail of each chain
  logic [TRACK_ENTRIES-1:0] tail;

  always_comb begin
    tail = waiting;
    for (int e = 0; e < TRACK_ENTRIES; e++) begin
      for (int j = 0; j < TRACK_ENTRIES; j++) begin
        if (waiting[j] && pred_valid[j] && (pred[j] == ENTRY_BITS'(e))) begin
          tail[e] = 1'b0;
        end
      end
    end
  end

  // Match the line of the beat in B1
  always_comb begin
    lookup_tail_hit = 1'b0;
    lookup_tail_index = '0;
    lookup_owned_hit = 1'b0;
    lookup_owned_index = '0;
    for (int e = 0; e < TRACK_ENTRIES; e++) begin
      beat_t entry_beat;
      entry_beat = beat[e];
      if (waiting[e] && (line_of(entry_beat) == lookup_line)) begin
        if (tail[e]) begin
          lookup_tail_hit = 1'b1;
          lookup_tail_index = ENTRY_BITS'(e);
        end
        if (owned[e] && (reason[e] == WAIT_POINTER)) begin
          lookup_owned_hit = 1'b1;
          lookup_owned_index = ENTRY_BITS'(e);
        end
      end
    end
  end

  beat_t owned_beat;

  assign owned_beat = beat[lookup_owned_index];
  assign lookup_owned_port = owned_beat.port;
  assign lookup_owned_seq = owned_beat.seq;

  // Collect ways that owned writes hold, and name one of those writes for an eviction withdraw
  // A way filled for a request that has not yet replayed is held too. Another miss could otherwise
  // take it first, every time, and the requests would evict each other's lines for good.
  always_comb begin
    held_ways = 4'd0;
    held_index = '0;
    filled_ways = 4'd0;
    for (int e = TRACK_ENTRIES - 1; e >= 0; e--) begin
      beat_t entry_beat;
      entry_beat = beat[e];
      if (waiting[e] && (entry_beat.set == held_set)) begin
        if (owned[e]) begin
          held_ways[way[e]] = 1'b1;
          held_index = ENTRY_BITS'(e);
        end
        if ((reason[e] == WAIT_FILL) && filled[e]) begin
          filled_ways[way[e]] = 1'b1;
        end
      end
    end
  end

  // Wake the waiting requests when a filled way is no longer held
  assign filled_release = update & waiting[update_index] & (reason[update_index] == WAIT_FILL) & filled[update_index];

  beat_t evict_beat;

  assign evict_beat = beat[evict_index];
  assign evict_port = evict_beat.port;
  assign evict_seq = evict_beat.seq;
  assign evict_line = line_of(evict_beat);

  // Compare the pointers in the cycle of the pick, which is registered before the issue sees it
  logic [TRACK_ENTRIES-1:0] reached;

  always_comb begin
    for (int e = 0; e < TRACK_ENTRIES; e++) begin
      beat_t entry_beat;
      entry_beat = beat[e];
      reached[e] = pointer_reached(entry_beat.port ? pointer1 : pointer0, entry_beat.seq);
    end
  end

  // Decide which entries may replay
  logic [TRACK_ENTRIES-1:0] eligible;

  always_comb begin
    for (int e = 0; e < TRACK_ENTRIES; e++) begin
      logic ready;
      beat_t entry_beat;
      // Copy the entry first, since Icarus fails on a member select of an unpacked array element
      entry_beat = beat[e];
      case (reason[e])
        WAIT_CHAIN: ready = 1'b1;
        WAIT_FILL: ready = filled[e];
        WAIT_POINTER: ready = reached[e];
        WAIT_CREDIT: ready = 1'b1;
        default: ready = kicked[e];
      endcase
      // Keep a read or atomic back until its completion slots are free, so others may replay
      if (entry_beat.op == OP_READ64) begin
        ready = ready & cpl_room_two[entry_beat.port] & ~cpl_hold;
      end else if (entry_beat.op != OP_WRITE) begin
        ready = ready & cpl_room_one[entry_beat.port] & ~cpl_hold;
      end
      eligible[e] = waiting[e] & ~in_flight[e] & ~pred_valid[e] & ready;
      if (withdraw_active && !(withdraw_allow && (withdraw_entry == ENTRY_BITS'(e)))) begin
        eligible[e] = 1'b0;
      end
    end
  end

  // Rotate the priority among eligible entries, once with the offered entry and once without it
  logic [ENTRY_BITS-1:0]    turn;
  logic [TRACK_ENTRIES-1:0] others;
  logic [ENTRY_BITS-1:0]    pick;
  logic [ENTRY_BITS-1:0]    pick_other;

  always_comb begin
    others = eligible;
    others[candidate_index] = 1'b0;
    pick = '0;
    pick_other = '0;
    for (int k = TRACK_ENTRIES - 1; k >= 0; k--) begin
      logic [ENTRY_BITS-1:0] e;
      e = ENTRY_BITS'(turn + ENTRY_BITS'(k));
      if (eligible[e]) begin
        pick = e;
      end
      if (others[e]) begin
        pick_other = e;
      end
    end
  end

  // Offer the pick in the next cycle, which keeps the priority and the header multiplexer out of the
  // issue choice. The take selects between the two picks, so a taken entry is not offered again. A
  // withdraw that starts meanwhile is checked here, and the issue checks the completion slots itself.
  logic offer_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= take ? |others : |eligible;
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= take ? pick_other : pick;
  end

  assign candidate_valid = offer_valid
                         & (~withdraw_active | (withdraw_allow & (withdraw_entry == candidate_index)));

  always_comb begin
    candidate_beat = beat[candidate_index];
    candidate_beat.second = 1'b0;
    candidate_beat.replay = 1'b1;
    candidate_beat.entry = candidate_index;
    candidate_beat.owned = owned[candidate_index];
    candidate_need_read = need_read[candidate_index];
  end

  // Register each store for a cycle before its beat is written
  // The slot's clock gate then takes its enable from flops. The decision to park a beat is made
  // late in B2, too late for a gate's enable, so the beat waits a cycle and is read meanwhile from
  // the data path's B3 register, which holds it in that cycle.
  logic                  pending_store;
  logic [ENTRY_BITS-1:0] pending_index;
  logic                  pending_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_store <= 1'b0;
    end else begin
      pending_store <= store;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= store_index;
    pending_slot <= store_slot;
  end

  // Read a stored beat, from the pending beat while it waits to be written
  logic read_pending;

  assign read_pending = pending_store & (pending_index == read_index) & (pending_slot == read_slot);
  assign read_data = read_pending ? store_data : data[read_index][read_slot];
  assign read_be = read_pending ? store_be : be[read_index][read_slot];

  // Update entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      waiting <= '0;
      in_flight <= '0;
      owned <= '0;
      pred_valid <= '0;
      filled <= '0;
      kicked <= '0;
      need_read <= '0;
      turn <= '0;
    end else begin
      if (reserve) begin
        busy[free_index] <= 1'b1;
      end

      if (take) begin
        in_flight[candidate_index] <= 1'b1;
        turn <= ENTRY_BITS'(candidate_index + 1'b1);
        kicked[candidate_index] <= 1'b0;
      end

      // Wake entries
      for (int e = 0; e < TRACK_ENTRIES; e++) begin
        if (fill_done && (miss[e] == fill_miss)) begin
          filled[e] <= 1'b1;
        end
        if (release_event) begin
          kicked[e] <= 1'b1;
        end
        if (update && !update_wait && (pred[e] == update_index)) begin
          pred_valid[e] <= 1'b0;
        end
      end

      if (clear_owned) begin
        owned[clear_entry] <= 1'b0;
      end

      // Record the outcome at B2
      if (update) begin
        in_flight[update_index] <= 1'b0;
        if (update_wait) begin
          waiting[update_index] <= 1'b1;
          reason[update_index] <= update_reason;
          owned[update_index] <= update_owned;
          pred_valid[update_index] <= update_pred_valid;
          filled[update_index] <= 1'b0;
          // A request that only lacked the read slot may retry at once, with the slot predicted
          kicked[update_index] <= release_event | update_need_read;
          need_read[update_index] <= update_need_read;
        end else begin
          busy[update_index] <= 1'b0;
          waiting[update_index] <= 1'b0;
          owned[update_index] <= 1'b0;
          pred_valid[update_index] <= 1'b0;
        end
      end
    end
  end

  // Keep each entry's header and beats on gated clocks
  for (genvar e = 0; e < TRACK_ENTRIES; e++) begin : g_entry
    logic header_clk;

    iowc_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (update & update_wait & (update_index == ENTRY_BITS'(e))),
      .test_enable (scan_enable),
      .gated_clk   (header_clk)
    );

    beat_t                 beat_value;
    logic [ENTRY_BITS-1:0] pred_value;
    logic [MISS_BITS-1:0]  miss_value;
    logic [1:0]            way_value;

    always_ff @(posedge header_clk) begin
      beat_value <= update_beat;
      pred_value <= update_pred;
      miss_value <= update_miss;
      way_value <= update_way;
    end

    assign beat[e] = beat_value;
    assign pred[e] = pred_value;
    assign miss[e] = miss_value;
    assign way[e] = way_value;

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic slot_clk;

      iowc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (pending_store & (pending_index == ENTRY_BITS'(e)) & (pending_slot == 1'(k))),
        .test_enable (scan_enable),
        .gated_clk   (slot_clk)
      );

      logic [255:0] data_value;
      logic [31:0]  be_value;

      always_ff @(posedge slot_clk) begin
        data_value <= store_data;
        be_value <= store_be;
      end

      assign data[e][k] = data_value;
      assign be[e][k] = be_value;
    end
  end

endmodule
