// Pipeline control

module iowc_bank_control
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     read_unique,
  input  logic [7:0]               pointer0,
  input  logic [7:0]               pointer1,
  output logic [7:0]               effective_pointer0,
  output logic [7:0]               effective_pointer1,

  // Issue
  input  logic                     issue_valid,
  input  beat_t                    issue_beat,
  output logic                     stage2_write_slot,
  output logic                     stage3_write_slot,
  output logic                     stage2_request,
  output logic                     snoop_busy,

  // Tag lookup
  output logic [5:0]               set1,
  output logic [5:0]               set2,
  output logic [33:0]              tag2,
  input  logic [3:0]               way_valid,
  input  logic [3:0]               way_match,
  input  logic [3:0][1:0]          way_state,
  input  logic [3:0][33:0]         way_tag,
  output logic                     tag_update,
  output logic [1:0]               tag_update_way,
  output logic [33:0]              tag_update_tag,
  output logic [1:0]               tag_update_state,

  // Replacement
  output logic [3:0]               victim_held,
  input  logic                     victim_found,
  input  logic [1:0]               victim_way,
  output logic                     touch,
  output logic [1:0]               touch_way,

  // Line address of the beat in B1 for the look-ups
  output logic [39:0]              lookup_line,

  // Miss entries
  input  logic                     miss_free_valid,
  input  logic [MISS_BITS-1:0]     miss_free_index,
  output logic                     miss_allocate,
  output logic [39:0]              miss_line,
  output logic [1:0]               miss_way,
  output logic                     miss_exclusive,
  input  logic                     miss_lookup_hit,
  input  logic [MISS_BITS-1:0]     miss_lookup_index,
  output logic                     miss_retire,
  output logic [MISS_BITS-1:0]     miss_retire_index,
  input  logic [1:0]               miss_retire_way,
  input  logic [3:0]               miss_held,

  // Eviction buffer
  input  logic [EVICT_BITS:0]      evict_free_count,
  input  logic [EVICT_BITS-1:0]    evict_free_index,
  input  logic [EVICT_DEPTH-1:0]   evict_occupied,
  input  logic                     evict_lookup_hit,
  input  logic [EVICT_BITS-1:0]    evict_lookup_index,
  output logic                     evict_allocate,
  output logic                     evict_allocate_response,
  output logic [39:0]              evict_allocate_line,
  output logic                     evict_snoop,
  output logic [EVICT_BITS-1:0]    evict_snoop_index,
  output logic                     evict_respond,
  output logic [39:0]              evict_respond_line,
  output logic                     evict_fill,
  output logic [EVICT_BITS-1:0]    evict_fill_index,
  output logic                     evict_hold,

  // Tracker
  input  logic                     track_tail_hit,
  input  logic [ENTRY_BITS-1:0]    track_tail_index,
  input  logic                     track_owned_hit,
  input  logic [ENTRY_BITS-1:0]    track_owned_index,
  input  logic                     track_owned_port,
  input  logic [7:0]               track_owned_seq,
  input  logic [TRACK_ENTRIES-1:0] track_waiting,
  input  logic [TRACK_ENTRIES-1:0] track_owned,
  input  logic [TRACK_ENTRIES-1:0] track_in_flight,
  input  logic                     track_take,
  input  logic [ENTRY_BITS-1:0]    track_take_index,
  input  logic [3:0]               track_held,
  input  logic [3:0]               track_filled,
  input  logic [ENTRY_BITS-1:0]    track_held_index,
  output logic [ENTRY_BITS-1:0]    track_evict_index,
  input  logic                     track_evict_port,
  input  logic [7:0]               track_evict_seq,
  input  logic [39:0]              track_evict_line,
  output logic                     track_update,
  output logic [ENTRY_BITS-1:0]    track_update_index,
  output logic                     track_update_wait,
  output beat_t                    track_update_beat,
  output logic [2:0]               track_update_reason,
  output logic                     track_update_pred_valid,
  output logic [ENTRY_BITS-1:0]    track_update_pred,
  output logic [MISS_BITS-1:0]     track_update_miss,
  output logic                     track_update_need_read,
  output logic                     track_update_owned,
  output logic [1:0]               track_update_way,
  output logic                     track_store,
  output logic [ENTRY_BITS-1:0]    track_store_index,
  output logic                     track_store_slot,
  output logic                     fill_done,
  output logic [MISS_BITS-1:0]     fill_miss,
  output logic                     snoop_pass,

  // Withdraw
  input  logic                     withdraw_active,
  output logic                     park,
  output logic                     park_in_flight,
  output logic [3:0]               park_op,
  output logic [39:0]              park_line,
  output logic [ENTRY_BITS-1:0]    park_entry,
  output logic                     park_port,
  output logic [7:0]               park_seq,
  output logic                     park_pinned,
  output logic                     withdraw_finish,

  // Completion slots returned at B2
  output logic                     cpl_release,
  output logic                     cpl_release_port,
  output logic                     cpl_release_two,

  // Data path
  output logic [3:0]               read_cols,
  output logic [7:0]               read_address,
  output logic [3:0]               write_cols,
  output logic [7:0]               write_address,
  output logic [3:0]               forward_read,
  output logic [3:0]               forward_merge,
  output logic [3:0]               beat_cols,
  output logic [3:0]               previous_cols,
  output logic [3:0]               atomic_op,
  output logic [1:0]               atomic_asize,
  output logic [5:0]               atomic_offset,
  output logic [2:0][1:0]          candidate_asize,
  output logic [2:0][1:0]          candidate_word,
  output logic                     atomic_forward,
  output logic                     atomic_write,
  output logic [1:0]               atomic_column,
  output logic [1:0]               cpl_source,

  // Completion beat at B4
  output logic                     cpl_valid,
  output logic                     cpl_port,
  output logic [7:0]               cpl_seq,
  output logic                     cpl_first,
  output logic                     cpl_last,
  output logic                     cpl_next,

  // Reports
  output logic                     own_valid,
  output logic                     own_port,
  output logic [7:0]               own_seq,
  output logic                     done_valid,
  output logic                     done_port,
  output logic [7:0]               done_seq,
  output logic                     event_hit,
  output logic                     event_miss,
  output logic                     event_evict,
  output logic                     event_snoop
);

  // Internal op of a parked eviction, answered like SNP_INV but with a writeback and no response
  localparam logic [3:0] OP_EVICT = 4'd12;

  // Stage registers; the beat in the pin register or input buffer reads the tag macro as it issues
  logic  valid1;
  logic  valid2;
  logic  valid3;
  logic  valid4;
  logic  valid5;
  beat_t beat1;
  beat_t beat2;
  beat_t beat3;
  beat_t beat4;
  beat_t beat5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= issue_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    beat1 <= issue_beat;
    beat2 <= beat1;
    beat3 <= beat2;
    beat4 <= beat3;
    beat5 <= beat4;
  end

  // Slot state for the issue rules
  assign stage2_write_slot = valid2 & beat2.write_slot;
  assign stage3_write_slot = valid3 & beat3.write_slot;
  assign stage2_request = valid2 & ~beat2.second & (beat2.kind == KIND_REQUEST);
  assign snoop_busy = (valid1 & (beat1.kind == KIND_SNOOP)) | (valid2 & (beat2.kind == KIND_SNOOP));

  // Wake the tracker as a snoop passes B2, whether or not it takes an eviction entry. A request may have
  // waited for the entry kept for the snoop, and a withdraw ends with its snoop passing B2.
  assign snoop_pass = valid2 & (beat2.kind == KIND_SNOOP);

  // Sets and tag for the tag lookup
  assign set1 = beat1.set;
  assign set2 = beat2.set;
  assign tag2 = beat2.tag;

  // Look up the line of B1
  logic                  tail_hit2;
  logic [ENTRY_BITS-1:0] tail_index2;
  logic                  owned_hit2;
  logic [ENTRY_BITS-1:0] owned_index2;
  logic                  owned_port2;
  logic [7:0]            owned_seq2;
  logic                  miss_hit2;
  logic [MISS_BITS-1:0]  miss_index2;
  logic                  evict_hit2;
  logic [EVICT_BITS-1:0] evict_index2;

  assign lookup_line = line_of(beat1);

  always_ff @(posedge clk) begin
    tail_hit2 <= track_tail_hit;
    tail_index2 <= track_tail_index;
    owned_hit2 <= track_owned_hit;
    owned_index2 <= track_owned_index;
    owned_port2 <= track_owned_port;
    owned_seq2 <= track_owned_seq;
    miss_hit2 <= miss_lookup_hit;
    miss_index2 <= miss_lookup_index;
    evict_hit2 <= evict_lookup_hit;
    evict_index2 <= evict_lookup_index;
  end

  // Extend each pointer over the latest run of this bank's own sequence numbers that cannot hold it
  logic [1:0]      run_valid;
  logic [1:0][7:0] run_start;
  logic [1:0][7:0] run_end;
  logic [1:0][7:0] effective;
  logic            reached2;
  logic            clears;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0] pointer;
      pointer = (p == 0) ? pointer0 : pointer1;
      effective[p] = pointer;
      if (run_valid[p] && (8'(pointer - run_start[p]) <= 8'(run_end[p] - run_start[p]))) begin
        effective[p] = run_end[p] + 8'd1;
      end
    end
  end

  assign effective_pointer0 = effective[0];
  assign effective_pointer1 = effective[1];
  assign reached2 = pointer_reached(effective[beat2.port], beat2.seq);

  // Update each run from the beat in B2, then cut it in front of a write that is withdrawn in the same
  // cycle, so an extension in that cycle cannot carry the run over the write. The cut is found from the
  // old run and the beat's number, which keeps the range compare off the late B2 decision.
  logic [1:0]      run_valid_next;
  logic [1:0][7:0] run_start_next;
  logic [1:0][7:0] run_end_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0] pointer;
      logic       count;
      logic       above;
      logic       below;
      logic       in_old_run;
      logic       in_new_run;
      logic       at_start;
      pointer = (p == 0) ? pointer0 : pointer1;
      count = clears & (beat2.port == 1'(p));
      above = run_valid[p] & (beat2.seq == run_end[p] + 8'd1);
      below = run_valid[p] & ~above & (beat2.seq == run_start[p] - 8'd1);

      // Extend the run or start a new one
      run_valid_next[p] = (run_valid[p] & ~pointer_passed(pointer, run_end[p])) | count;
      run_start_next[p] = (count && !above) ? beat2.seq : run_start[p];
      run_end_next[p] = (count && !below) ? beat2.seq : run_end[p];

      // Cut the run in front of a withdrawn write. The write lies in the new run when it lay in the old
      // run and the beat kept that run, or when it is the beat itself.
      in_old_run = run_valid[p] & (8'(park_seq - run_start[p]) <= 8'(run_end[p] - run_start[p]));
      in_new_run = (in_old_run & (~count | above | below)) | (count & (park_seq == beat2.seq));
      at_start = (count && !above) ? (park_seq == beat2.seq) : (park_seq == run_start[p]);
      if (park && !park_pinned && (park_port == 1'(p)) && in_new_run) begin
        if (at_start) begin
          run_valid_next[p] = 1'b0;
        end else begin
          run_end_next[p] = park_seq - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 2'b00;
    end else begin
      run_valid <= run_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    run_start <= run_start_next;
    run_end <= run_end_next;
  end

  // Keep the furthest extended pointer of each port. A younger request may have been performed on the
  // strength of it, so an owned write that it has passed is pinned and never withdrawn, even after the
  // run is replaced or cut.
  logic [1:0][7:0] furthest;
  logic [1:0][7:0] furthest_now;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      furthest_now[p] = pointer_passed(effective[p], furthest[p]) ? effective[p] : furthest[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      furthest <= effective;
    end else begin
      furthest <= furthest_now;
    end
  end

  assign park_pinned = pointer_passed(furthest_now[park_port], park_seq);

  // Facts of the beat in B3 that B2 needs
  logic                  waits3;
  logic                  owned_wait3;
  logic                  victim_move3;
  logic [39:0]           victim_line3;
  logic [EVICT_BITS-1:0] victim_index3;
  work_t                 work3;
  work_t                 work4;
  work_t                 work5;
  plan_t                 plan3;

  // Hit at B2
  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] hit_state;

  always_comb begin
    hit = |way_match;
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (way_match[w]) begin
        hit_way = 2'(w);
      end
    end
    hit_state = way_state[hit_way];
  end

  // Classify the beat in B2
  logic [39:0] line2;
  logic        leader2;
  logic        follower2;
  logic        same3;
  logic        read2;
  logic        write2;
  logic        evict_same3;
  logic        in_evict;
  logic [EVICT_BITS-1:0] in_evict_index;

  assign line2 = line_of(beat2);
  assign leader2 = valid2 & ~beat2.second;
  assign follower2 = valid2 & beat2.second;
  assign same3 = valid3 & ~beat3.second & (line_of(beat3) == line2);
  assign read2 = (beat2.op == OP_READ32) | (beat2.op == OP_READ64);
  assign write2 = beat2.op == OP_WRITE;
  assign evict_same3 = valid3 & victim_move3 & (victim_line3 == line2);

  // A new request that entered the tracker one cycle ago is not yet visible to the look-up
  logic joins3;

  assign joins3 = same3 & waits3 & ~beat3.replay;
  assign in_evict = (evict_hit2 & evict_occupied[evict_index2]) | evict_same3;
  assign in_evict_index = evict_same3 ? victim_index3 : evict_index2;

  // Victim of a miss
  logic       victim_valid;
  logic       victim_dirty;
  logic       victim_second;
  logic       victim_grant;
  logic       evict_ok;

  assign victim_held = miss_held | track_held | track_filled;
  assign victim_valid = way_valid[victim_way];
  assign victim_dirty = victim_valid & (way_state[victim_way] == STATE_M);
  assign victim_second = write2 & beat2.two_beat;
  assign victim_grant = victim_second ? beat1.read_slot : beat2.read_slot;
  assign evict_ok = evict_free_count > (EVICT_BITS + 1)'(snoop_busy);

  // A miss entry is free, but every way is held, some of them by owned writes
  logic ways_owned;

  assign ways_owned = miss_free_valid & ~victim_found & (|track_held);

  // Decide at B2
  logic       event_hit_next;
  logic       event_miss_next;
  logic       event_evict_next;
  logic       event_snoop_next;
  work_t      work;
  plan_t      plan;
  logic       waits;
  logic       owned_wait;
  logic       victim_move;
  logic [2:0] reason;
  logic       own_new;
  logic       evict_park;
  logic       evict_park3;
  logic [ENTRY_BITS-1:0] evict_entry3;
  logic       evict2;
  logic       invalidate2;

  assign evict2 = beat2.op == OP_EVICT;
  assign invalidate2 = (beat2.op == OP_SNP_INV) | evict2;

  always_comb begin
    work = '0;
    plan = '0;
    waits = 1'b0;
    owned_wait = 1'b0;
    victim_move = 1'b0;
    reason = WAIT_CHAIN;
    own_new = 1'b0;
    evict_park = 1'b0;

    tag_update = 1'b0;
    tag_update_way = hit_way;
    tag_update_tag = beat2.tag;
    tag_update_state = STATE_M;
    touch = 1'b0;
    touch_way = hit_way;

    miss_allocate = 1'b0;
    miss_line = line2;
    miss_way = victim_way;
    miss_exclusive = ~read2 | read_unique;
    miss_retire = 1'b0;
    miss_retire_index = miss_index2;

    evict_allocate = 1'b0;
    evict_allocate_response = 1'b0;
    evict_allocate_line = {way_tag[victim_way], beat2.set};
    evict_snoop = 1'b0;
    evict_snoop_index = in_evict_index;
    evict_respond = 1'b0;
    evict_respond_line = line2;

    track_update = 1'b0;
    track_update_pred_valid = 1'b0;
    track_update_pred = tail_index2;
    track_update_miss = miss_free_index;
    track_update_need_read = 1'b0;
    track_update_way = hit_way;
    fill_done = 1'b0;
    fill_miss = miss_index2;

    park = 1'b0;
    park_entry = owned_index2;
    park_port = owned_port2;
    park_seq = owned_seq2;
    withdraw_finish = 1'b0;

    cpl_release = 1'b0;
    event_hit_next = 1'b0;
    event_miss_next = 1'b0;
    event_evict_next = 1'b0;
    event_snoop_next = 1'b0;

    work.set = beat2.set;
    work.way = hit_way;

    if (leader2) begin
      case (beat2.kind)
        KIND_REQUEST: begin
          track_update = 1'b1;
          waits = 1'b1;
          if (!beat2.replay && ((tail_hit2 && track_waiting[tail_index2]) || joins3)) begin
            // Join the chain of the line behind its youngest waiting request
            reason = WAIT_CHAIN;
            track_update_pred_valid = 1'b1;
            track_update_pred = joins3 ? beat3.entry : tail_index2;
          end else if (in_evict) begin
            reason = WAIT_EVICT;
          end else if (hit && (read2 || hit_state[1])) begin
            own_new = write2 & ~beat2.owned;
            if (!reached2) begin
              reason = WAIT_POINTER;
              owned_wait = write2;
            end else if (!write2 && !beat2.credit) begin
              reason = WAIT_CREDIT;
            end else begin
              waits = 1'b0;
              touch = 1'b1;
              event_hit_next = ~beat2.missed;
              if (write2) begin
                tag_update = hit_state == STATE_E;
                if (beat2.two_beat) begin
                  work.beat_cols = 4'b0011;
                  plan.active = 1'b1;
                  plan.read_cols = beat2.touch & ~beat2.full;
                  plan.work.set = beat2.set;
                  plan.work.way = hit_way;
                  plan.work.write_cols = beat2.touch;
                  plan.work.beat_cols = 4'b1100;
                  plan.work.previous_cols = 4'b0011;
                  plan.work.done = 1'b1;
                end else begin
                  work.write_cols = beat2.touch;
                  work.beat_cols = beat2.offset[5] ? 4'b1100 : 4'b0011;
                  work.done = 1'b1;
                end
              end else if (read2) begin
                work.cpl = 1'b1;
                work.cpl_first = 1'b1;
                if (beat2.two_beat) begin
                  work.cpl_source = CPL_LOW;
                  plan.active = 1'b1;
                  plan.work.set = beat2.set;
                  plan.work.way = hit_way;
                  plan.work.cpl = 1'b1;
                  plan.work.cpl_last = 1'b1;
                  plan.work.cpl_source = CPL_PREVIOUS;
                end else begin
                  work.cpl_last = 1'b1;
                  work.cpl_source = beat2.offset[5] ? CPL_HIGH : CPL_LOW;
                end
              end else begin
                tag_update = hit_state == STATE_E;
                work.write_cols = 4'b0001 << beat2.offset[5:4];
                work.atomic = 1'b1;
                work.cpl = 1'b1;
                work.cpl_first = 1'b1;
                work.cpl_last = 1'b1;
                work.cpl_source = CPL_ATOMIC;
              end
            end
          end else if (miss_free_valid && hit) begin
            // Upgrade a shared line in place
            reason = WAIT_FILL;
            miss_allocate = 1'b1;
            miss_way = hit_way;
            event_miss_next = 1'b1;
          end else if (miss_free_valid && victim_found && (!victim_dirty || (evict_ok && victim_grant))) begin
            // Allocate a way and move a dirty victim to the eviction buffer
            reason = WAIT_FILL;
            miss_allocate = 1'b1;
            track_update_way = victim_way;
            event_miss_next = 1'b1;
            if (victim_valid) begin
              tag_update = 1'b1;
              tag_update_way = victim_way;
              tag_update_tag = 34'd0;
              tag_update_state = STATE_I;
            end
            if (victim_dirty) begin
              event_evict_next = 1'b1;
              evict_allocate = 1'b1;
              victim_move = 1'b1;
              if (victim_second) begin
                plan.active = 1'b1;
                plan.read_cols = 4'b1111;
                plan.work.set = beat2.set;
                plan.work.way = victim_way;
                plan.work.evict_write = 1'b1;
                plan.work.evict_index = evict_free_index;
              end else begin
                work.way = victim_way;
                work.evict_write = 1'b1;
                work.evict_index = evict_free_index;
              end
            end
          end else begin
            reason = WAIT_RESOURCE;
            track_update_need_read = victim_dirty & ~victim_grant;

            // Withdraw one owned write when owned writes hold every way that a request at the pointer
            // could take. Waiting would deadlock, because those writes wait for the pointer.
            evict_park = ways_owned & reached2 & ~withdraw_active & ~evict_park3 & ~snoop_busy;

            // Short of the pointer, wait for it instead. The bank's pointer can fall back when a new
            // run replaces the one that reached this request, and no release need follow then.
            if (ways_owned && !reached2) begin
              reason = WAIT_POINTER;
            end
          end
          cpl_release = waits & ~write2 & beat2.credit;
        end

        KIND_FILL: begin
          if (miss_hit2) begin
            miss_retire = 1'b1;
            fill_done = 1'b1;
            tag_update = 1'b1;
            tag_update_way = miss_retire_way;
            tag_update_state = (beat2.op == OP_FILL_E) ? STATE_E : STATE_S;
            touch = 1'b1;
            touch_way = miss_retire_way;
            work.way = miss_retire_way;
            work.beat_cols = 4'b0011;
            plan.active = 1'b1;
            plan.work.set = beat2.set;
            plan.work.way = miss_retire_way;
            plan.work.write_cols = 4'b1111;
            plan.work.beat_cols = 4'b1100;
            plan.work.previous_cols = 4'b0011;
          end
        end

        default: begin
          if ((owned_hit2 && track_owned[owned_index2]) || (same3 && owned_wait3)) begin
            // Withdraw the owned write that holds the line instead of waiting for the pointer
            park = 1'b1;
            if (same3 && owned_wait3) begin
              park_entry = beat3.entry;
              park_port = beat3.port;
              park_seq = beat3.seq;
            end
          end else begin
            event_snoop_next = ~evict2;
            withdraw_finish = beat2.from_withdraw;
            if (in_evict) begin
              evict_snoop = ~evict2;
            end else if (hit) begin
              if (hit_state == STATE_M) begin
                evict_allocate = 1'b1;
                evict_allocate_response = ~evict2;
                victim_move = 1'b1;
                evict_allocate_line = line2;
                work.evict_write = 1'b1;
                work.evict_index = evict_free_index;
                event_evict_next = evict2;
              end else begin
                evict_respond = ~evict2;
              end
              tag_update = invalidate2 | hit_state[1];
              tag_update_tag = invalidate2 ? 34'd0 : beat2.tag;
              tag_update_state = invalidate2 ? STATE_I : STATE_S;
            end else begin
              evict_respond = ~evict2;
            end
          end
        end
      endcase
    end

    // The second beat does what its first beat planned
    if (follower2 && valid3 && plan3.active) begin
      work = plan3.work;
    end

    // Park the eviction one cycle late, from flops, to keep the hit decision off the withdraw's
    // enables. The beat in B2 is then no snoop, because none was in B1 when the request decided.
    if (evict_park3) begin
      park = 1'b1;
      park_entry = evict_entry3;
      park_port = track_evict_port;
      park_seq = track_evict_seq;
    end
  end

  // Read the columns speculatively in a granted read slot, so the macro enable and address do not
  // wait for the whole decision; B4 uses the data only where the decision asked for it
  logic [1:0] read_way;

  always_comb begin
    if (follower2) begin
      read_cols = (valid3 && plan3.active) ? plan3.read_cols : 4'd0;
      read_way = plan3.work.way;
    end else begin
      read_cols = (leader2 && beat2.read_slot && (beat2.kind != KIND_FILL) && !(write2 && beat2.two_beat)) ? 4'b1111 : 4'd0;
      read_way = hit ? hit_way : victim_way;
    end
  end

  assign read_address = {beat2.set, read_way};

  // Count reads, atomics and owned writes into the pointer run
  assign clears = leader2 & (beat2.kind == KIND_REQUEST) & (~write2 | own_new | (beat2.owned & ~waits));

  // A write taken for replay in this very cycle counts as on its way to merge
  assign park_in_flight = track_in_flight[park_entry] | (track_take & (track_take_index == park_entry));
  assign park_op = evict_park3 ? OP_EVICT : beat2.op;
  assign park_line = evict_park3 ? track_evict_line : line2;
  assign track_evict_index = evict_entry3;

  // Hold the response order still while a snoop is in B1 or B2, so a writeback that it found in the
  // buffer cannot start to leave before the snoop takes it over
  assign evict_hold = snoop_busy;

  // Record a waiting request, and the second beat's data behind it
  always_comb begin
    track_update_index = beat2.entry;
    track_update_wait = waits;
    track_update_reason = reason;
    track_update_owned = owned_wait;
    track_update_beat = beat2;
    track_update_beat.missed = beat2.missed | miss_allocate;
    track_store = (leader2 & waits) | (follower2 & valid3 & waits3);
    track_store_index = beat2.entry;
    track_store_slot = beat2.second;
  end

  assign cpl_release_port = beat2.port;
  assign cpl_release_two = beat2.op == OP_READ64;

  // Move the work to B3 and on
  always_ff @(posedge clk) begin
    work3 <= work;
    plan3 <= plan;
    work4 <= work3;
    work5 <= work4;
    evict_entry3 <= track_held_index;
    waits3 <= leader2 & (beat2.kind == KIND_REQUEST) & waits;
    owned_wait3 <= leader2 & owned_wait;
    victim_move3 <= leader2 & victim_move;
    victim_line3 <= evict_allocate_line;
    victim_index3 <= evict_free_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evict_park3 <= 1'b0;
    end else begin
      evict_park3 <= leader2 & (beat2.kind == KIND_REQUEST) & evict_park;
    end
  end

  // Forward the line written in B5 into B3 and B4
  logic [7:0] place3;
  logic [7:0] place4;
  logic [7:0] place5;

  assign place3 = {work3.set, work3.way};
  assign place4 = {work4.set, work4.way};
  assign place5 = {work5.set, work5.way};

  assign forward_read = {4{valid5 & (place5 == place3)}} & work5.write_cols;

  always_ff @(posedge clk) begin
    forward_merge <= {4{valid4 & (place4 == place3)}} & work4.write_cols;
    atomic_forward <= valid4 & work4.atomic & (place4 == place3) & (beat4.offset[5:4] == beat3.offset[5:4]);
  end

  // Merge and complete at B4
  assign beat_cols = valid4 ? work4.beat_cols : 4'd0;
  assign previous_cols = valid4 ? work4.previous_cols : 4'd0;
  assign atomic_op = beat4.op;
  assign atomic_asize = beat4.asize;
  assign atomic_offset = beat4.offset;

  // Register the size and the word of the offset again for each candidate column of the atomic unit
  // Taken from beat4 alone, the offset drove all three candidates through one five-buffer tree and missed
  // setup by 90.5 ps (R39). The copies carry keep, since synthesis would otherwise merge equal registers.
  (* keep *) logic [2:0][1:0] candidate_asize_copy;
  (* keep *) logic [2:0][1:0] candidate_word_copy;

  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < 3; candidate++) begin
      candidate_asize_copy[candidate] <= beat3.asize;
      candidate_word_copy[candidate] <= beat3.offset[3:2];
    end
  end

  assign candidate_asize = candidate_asize_copy;
  assign candidate_word = candidate_word_copy;
  assign cpl_source = work4.cpl_source;
  assign cpl_valid = valid4 & work4.cpl;
  assign cpl_port = beat4.port;
  assign cpl_seq = beat4.seq;
  assign cpl_first = work4.cpl_first;
  assign cpl_last = work4.cpl_last;
  assign cpl_next = valid3 & work3.cpl;

  // Write at B5
  assign write_cols = valid5 ? work5.write_cols : 4'd0;
  assign write_address = place5;
  assign atomic_write = valid5 & work5.atomic;
  assign atomic_column = beat5.offset[5:4];
  assign evict_fill = valid5 & work5.evict_write;
  assign evict_fill_index = work5.evict_index;

  // Register the reports for the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_valid <= 1'b0;
      done_valid <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_evict <= 1'b0;
      event_snoop <= 1'b0;
    end else begin
      own_valid <= own_new;
      done_valid <= valid5 & work5.done;
      event_hit <= event_hit_next;
      event_miss <= event_miss_next;
      event_evict <= event_evict_next;
      event_snoop <= event_snoop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_port <= 1'b0;
      own_seq <= 8'd0;
      done_port <= 1'b0;
      done_seq <= 8'd0;
    end else begin
      if (own_new) begin
        own_port <= beat2.port;
        own_seq <= beat2.seq;
      end
      if (valid5 && work5.done) begin
        done_port <= beat5.port;
        done_seq <= beat5.seq;
      end
    end
  end

endmodule
