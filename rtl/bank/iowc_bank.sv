// IOWC cache bank

module iowc_bank
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Beats from the top
  input  logic         in_valid,
  input  logic [3:0]   in_op,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_port,
  input  logic [7:0]   in_seq,
  input  logic [1:0]   in_asize,
  input  logic [45:0]  in_addr,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_be,
  input  logic [7:0]   in_optr0,
  input  logic [7:0]   in_optr1,
  input  logic         in_credit_cpl0,
  input  logic         in_credit_cpl1,
  input  logic         in_credit_freq,
  input  logic         in_credit_frsp,
  output logic         in_credit_req,
  output logic         in_credit_fab,

  // Beats to the top
  output logic         out_valid,
  output logic [2:0]   out_op,
  output logic         out_port,
  output logic [7:0]   out_seq,
  output logic         out_first,
  output logic         out_last,
  output logic         out_dirty,
  output logic [39:0]  out_addr,
  output logic [255:0] out_data,

  // Posted write ordering
  output logic         out_own_valid,
  output logic         out_own_port,
  output logic [7:0]   out_own_seq,
  output logic         out_wd_valid,
  output logic         out_wd_port,
  output logic [7:0]   out_wd_seq,
  output logic         out_done_valid,
  output logic         out_done_port,
  output logic [7:0]   out_done_seq,

  // MBIST
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [4:0]   mbist_fail,
  input  logic [2:0]   mbist_sel,
  input  logic [8:0]   mbist_bit,
  output logic         mbist_res,

  // Settings and events
  input  logic         cfg_read_unique,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_evict,
  output logic         evt_snoop,
  output logic         evt_ready
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Capture the inputs at the pins
  logic         reset_n;
  logic         beat_valid;
  logic [3:0]   beat_op;
  logic         beat_last;
  logic         beat_port;
  logic [7:0]   beat_seq;
  logic [1:0]   beat_asize;
  logic [45:0]  beat_addr;
  logic [255:0] beat_data;
  logic [31:0]  beat_be;
  logic [7:0]   pointer0;
  logic [7:0]   pointer1;
  logic         credit_cpl0;
  logic         credit_cpl1;
  logic         credit_freq;
  logic         credit_frsp;
  logic         test_start;
  logic [2:0]   test_select;
  logic [8:0]   test_bit;
  logic         read_unique;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    beat_valid <= in_valid;
    beat_op <= in_op;
    beat_last <= in_last;
    beat_port <= in_port;
    beat_seq <= in_seq;
    beat_asize <= in_asize;
    beat_addr <= in_addr;
    beat_data <= in_data;
    beat_be <= in_be;
    pointer0 <= in_optr0;
    pointer1 <= in_optr1;
    credit_cpl0 <= in_credit_cpl0;
    credit_cpl1 <= in_credit_cpl1;
    credit_freq <= in_credit_freq;
    credit_frsp <= in_credit_frsp;
    test_start <= mbist_start;
    test_select <= mbist_sel;
    test_bit <= mbist_bit;
    read_unique <= cfg_read_unique;
  end

  // Tag initialization and MBIST
  logic                 mbist_en;
  logic                 mbist_we;
  logic                 mbist_re;
  logic [7:0]           mbist_addr;
  logic [2:0]           mbist_bg;
  logic                 mbist_inv;
  logic                 mbist_clear;
  logic [4:0]           macro_fail;
  logic [4:0][7:0]      macro_fail_addr;
  logic [3:0][127:0]    data_fail_data;
  logic [255:0]         tag_fail_data;
  logic                 init_write;
  logic [5:0]           init_set;
  logic                 ready;
  logic                 grant;

  iowc_bank_test u_test (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (test_start),
    .select         (test_select),
    .select_bit     (test_bit),
    .mbist_en       (mbist_en),
    .mbist_we       (mbist_we),
    .mbist_re       (mbist_re),
    .mbist_addr     (mbist_addr),
    .mbist_bg       (mbist_bg),
    .mbist_inv      (mbist_inv),
    .mbist_clear    (mbist_clear),
    .fail           (macro_fail),
    .fail_addr      (macro_fail_addr),
    .data_fail_data (data_fail_data),
    .tag_fail_data  (tag_fail_data),
    .init_write     (init_write),
    .init_set       (init_set),
    .ready          (ready),
    .grant          (grant),
    .done           (mbist_done),
    .fail_flags     (mbist_fail),
    .result_bit     (mbist_res)
  );

  always_ff @(posedge clk) begin
    evt_ready <= ready;
  end

  // Input buffers
  request_beat_t request_push;
  logic          request_head_valid;
  logic          request_next_valid;
  request_beat_t request_head;
  request_beat_t request_next;
  logic [255:0]  request_head_data;
  logic [31:0]   request_head_be;
  logic [255:0]  request_next_data;
  logic [31:0]   request_next_be;
  request_beat_t request_taken_header;
  logic [255:0]  request_taken_data;
  logic [31:0]   request_taken_be;
  logic          request_pop;
  fabric_beat_t  fabric_push;
  logic          fabric_head_valid;
  logic          fabric_next_valid;
  fabric_beat_t  fabric_head;
  fabric_beat_t  fabric_next;
  logic [255:0]  fabric_head_data;
  logic [255:0]  fabric_next_data;
  fabric_beat_t  fabric_taken_header;
  logic [255:0]  fabric_taken_data;
  logic          fabric_pop;

  always_comb begin
    request_push.last = beat_last;
    request_push.op = beat_op[2:0];
    request_push.port = beat_port;
    request_push.seq = beat_seq;
    request_push.asize = beat_asize;
    request_push.addr = beat_addr;
    request_push.lane_touch = {|beat_be[31:16], |beat_be[15:0]};
    request_push.lane_full = {&beat_be[31:16], &beat_be[15:0]};
    fabric_push.op = beat_op[1:0];
    fabric_push.line = beat_addr[45:6];
  end

  iowc_bank_queue #(
    .WIDTH ($bits(request_beat_t) + 288),
    .DEPTH (IN_BUFFER_BEATS)
  ) u_request_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_en),
    .grant      (grant),
    .push       (beat_valid & ~beat_op[3]),
    .push_data  ({request_push, beat_be, beat_data}),
    .pop        (request_pop),
    .head_valid (request_head_valid),
    .head_data  ({request_head, request_head_be, request_head_data}),
    .next_valid (request_next_valid),
    .next_data  ({request_next, request_next_be, request_next_data}),
    .taken_data ({request_taken_header, request_taken_be, request_taken_data}),
    .credit     (in_credit_req)
  );

  iowc_bank_queue #(
    .WIDTH ($bits(fabric_beat_t) + 256),
    .DEPTH (IN_BUFFER_BEATS)
  ) u_fabric_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_enable (scan_en),
    .grant      (grant),
    .push       (beat_valid & beat_op[3]),
    .push_data  ({fabric_push, beat_data}),
    .pop        (fabric_pop),
    .head_valid (fabric_head_valid),
    .head_data  ({fabric_head, fabric_head_data}),
    .next_valid (fabric_next_valid),
    .next_data  ({fabric_next, fabric_next_data}),
    .taken_data ({fabric_taken_header, fabric_taken_data}),
    .credit     (in_credit_fab)
  );

  // Issue
  logic                     issue_valid;
  beat_t                    issue_beat;
  logic [1:0]               issue_source;
  logic                     stage2_write_slot;
  logic                     stage3_write_slot;
  logic                     stage2_request;
  logic                     stage5_tag_write;
  logic                     tag_read;
  logic [5:0]               tag_read_set;
  logic                     snoop_busy;
  logic [1:0]               cpl_room_one;
  logic [1:0]               cpl_room_two;
  logic                     cpl_hold;
  logic                     cpl_reserve;
  logic                     cpl_reserve_port;
  logic                     cpl_reserve_two;
  logic                     track_free_valid;
  logic [ENTRY_BITS-1:0]    track_free_index;
  logic                     track_reserve;
  logic                     candidate_valid;
  logic [ENTRY_BITS-1:0]    candidate_index;
  beat_t                    candidate_beat;
  logic                     candidate_need_read;
  logic                     track_take;
  logic [ENTRY_BITS-1:0]    track_read_index;
  logic                     track_read_slot;
  logic [255:0]             track_read_data;
  logic [31:0]              track_read_be;
  logic                     withdraw_active;
  logic                     withdraw_valid;
  logic [3:0]               withdraw_op;
  logic [39:0]              withdraw_line;
  logic                     withdraw_take;
  logic [EVICT_BITS:0]      evict_free_count;
  logic                     respond_room;
  logic                     fabric_take_over;
  logic                     fabric_head_kept;

  iowc_bank_issue u_issue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .ready               (ready),
    .request_valid       (request_head_valid),
    .request_head        (request_head),
    .request_next_valid  (request_next_valid),
    .request_next        (request_next),
    .request_pop         (request_pop),
    .fabric_valid        (fabric_head_valid),
    .fabric_head         (fabric_head),
    .fabric_next_valid   (fabric_next_valid),
    .fabric_take_over    (fabric_take_over),
    .fabric_pop          (fabric_pop),
    .tracker_free_valid  (track_free_valid),
    .tracker_free_index  (track_free_index),
    .tracker_reserve     (track_reserve),
    .candidate_valid     (candidate_valid),
    .candidate_index     (candidate_index),
    .candidate_beat      (candidate_beat),
    .candidate_need_read (candidate_need_read),
    .tracker_take        (track_take),
    .tracker_read_index  (track_read_index),
    .tracker_read_slot   (track_read_slot),
    .withdraw_active     (withdraw_active),
    .withdraw_valid      (withdraw_valid),
    .withdraw_op         (withdraw_op),
    .withdraw_line       (withdraw_line),
    .withdraw_take       (withdraw_take),
    .stage2_write_slot   (stage2_write_slot),
    .stage3_write_slot   (stage3_write_slot),
    .stage2_request      (stage2_request),
    .stage5_tag_write    (stage5_tag_write),
    .snoop_busy          (snoop_busy),
    .evict_free_count    (evict_free_count),
    .respond_room        (respond_room),
    .cpl_room_one        (cpl_room_one),
    .cpl_room_two        (cpl_room_two),
    .cpl_hold            (cpl_hold),
    .cpl_reserve         (cpl_reserve),
    .cpl_reserve_port    (cpl_reserve_port),
    .cpl_reserve_two     (cpl_reserve_two),
    .issue_valid         (issue_valid),
    .issue_beat          (issue_beat),
    .issue_source        (issue_source),
    .tag_read            (tag_read),
    .tag_read_set        (tag_read_set)
  );

  // Pipeline control
  logic [7:0]               effective_pointer0;
  logic [7:0]               effective_pointer1;
  logic [5:0]               set1;
  logic [5:0]               set2;
  logic [33:0]              tag2;
  logic [3:0]               way_valid;
  logic [3:0]               way_match;
  logic [3:0][1:0]          way_state;
  logic [3:0][33:0]         way_tag;
  logic                     tag_update;
  logic [1:0]               tag_update_way;
  logic [33:0]              tag_update_tag;
  logic [1:0]               tag_update_state;
  logic [3:0]               victim_held;
  logic                     victim_found;
  logic [1:0]               victim_way;
  logic                     touch;
  logic [1:0]               touch_way;
  logic [39:0]              lookup_line;
  logic                     miss_free_valid;
  logic [MISS_BITS-1:0]     miss_free_index;
  logic                     miss_allocate;
  logic [39:0]              miss_line;
  logic [1:0]               miss_way;
  logic                     miss_exclusive;
  logic                     miss_lookup_hit;
  logic [MISS_BITS-1:0]     miss_lookup_index;
  logic                     miss_retire;
  logic [MISS_BITS-1:0]     miss_retire_index;
  logic [1:0]               miss_retire_way;
  logic [3:0]               miss_held;
  logic [EVICT_BITS-1:0]    evict_free_index;
  logic [EVICT_DEPTH-1:0]   evict_occupied;
  logic                     evict_lookup_hit;
  logic [EVICT_BITS-1:0]    evict_lookup_index;
  logic                     evict_allocate;
  logic                     evict_allocate_response;
  logic [39:0]              evict_allocate_line;
  logic                     evict_snoop;
  logic [EVICT_BITS-1:0]    evict_snoop_index;
  logic                     evict_respond;
  logic [39:0]              evict_respond_line;
  logic                     evict_fill;
  logic [EVICT_BITS-1:0]    evict_fill_index;
  logic                     evict_hold;
  logic                     evict_freed;
  logic                     track_tail_hit;
  logic [ENTRY_BITS-1:0]    track_tail_index;
  logic                     track_owned_hit;
  logic [ENTRY_BITS-1:0]    track_owned_index;
  logic                     track_owned_port;
  logic [7:0]               track_owned_seq;
  logic [TRACK_ENTRIES-1:0] track_waiting;
  logic [TRACK_ENTRIES-1:0] track_owned;
  logic [TRACK_ENTRIES-1:0] track_in_flight;
  logic [3:0]               track_held;
  logic [ENTRY_BITS-1:0]    track_held_index;
  logic [3:0]               track_filled;
  logic                     filled_release;
  logic [ENTRY_BITS-1:0]    track_evict_index;
  logic                     track_evict_port;
  logic [7:0]               track_evict_seq;
  logic [39:0]              track_evict_line;
  logic                     track_update;
  logic [ENTRY_BITS-1:0]    track_update_index;
  logic                     track_update_wait;
  beat_t                    track_update_beat;
  logic [2:0]               track_update_reason;
  logic                     track_update_pred_valid;
  logic [ENTRY_BITS-1:0]    track_update_pred;
  logic [MISS_BITS-1:0]     track_update_miss;
  logic                     track_update_need_read;
  logic                     track_update_owned;
  logic [1:0]               track_update_way;
  logic                     track_store;
  logic [ENTRY_BITS-1:0]    track_store_index;
  logic                     track_store_slot;
  logic                     fill_done;
  logic [MISS_BITS-1:0]     fill_miss;
  logic                     snoop_pass;
  logic                     park;
  logic                     park_in_flight;
  logic [3:0]               park_op;
  logic [39:0]              park_line;
  logic [ENTRY_BITS-1:0]    park_entry;
  logic                     park_port;
  logic [7:0]               park_seq;
  logic                     park_pinned;
  logic                     withdraw_finish;
  logic                     cpl_release;
  logic                     cpl_release_port;
  logic                     cpl_release_two;
  logic [3:0]               read_cols;
  logic [7:0]               read_address;
  logic [3:0]               write_cols;
  logic [7:0]               write_address;
  logic [3:0]               forward_read;
  logic [3:0]               forward_merge;
  logic [3:0]               beat_cols;
  logic [3:0]               previous_cols;
  logic [3:0]               atomic_op;
  logic [1:0]               atomic_asize;
  logic [5:0]               atomic_offset;
  logic [2:0][1:0]          candidate_asize;
  logic [2:0][1:0]          candidate_word;
  logic                     atomic_forward;
  logic                     atomic_write;
  logic [1:0]               atomic_column;
  logic [1:0]               cpl_source;
  logic                     cpl_valid;
  logic                     cpl_port;
  logic [7:0]               cpl_seq;
  logic                     cpl_first;
  logic                     cpl_last;
  logic                     cpl_next;

  iowc_bank_control u_control (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .read_unique             (read_unique),
    .pointer0                (pointer0),
    .pointer1                (pointer1),
    .effective_pointer0      (effective_pointer0),
    .effective_pointer1      (effective_pointer1),
    .issue_valid             (issue_valid),
    .issue_beat              (issue_beat),
    .stage2_write_slot       (stage2_write_slot),
    .stage3_write_slot       (stage3_write_slot),
    .stage2_request          (stage2_request),
    .snoop_busy              (snoop_busy),
    .set1                    (set1),
    .set2                    (set2),
    .tag2                    (tag2),
    .way_valid               (way_valid),
    .way_match               (way_match),
    .way_state               (way_state),
    .way_tag                 (way_tag),
    .tag_update              (tag_update),
    .tag_update_way          (tag_update_way),
    .tag_update_tag          (tag_update_tag),
    .tag_update_state        (tag_update_state),
    .victim_held             (victim_held),
    .victim_found            (victim_found),
    .victim_way              (victim_way),
    .touch                   (touch),
    .touch_way               (touch_way),
    .lookup_line             (lookup_line),
    .miss_free_valid         (miss_free_valid),
    .miss_free_index         (miss_free_index),
    .miss_allocate           (miss_allocate),
    .miss_line               (miss_line),
    .miss_way                (miss_way),
    .miss_exclusive          (miss_exclusive),
    .miss_lookup_hit         (miss_lookup_hit),
    .miss_lookup_index       (miss_lookup_index),
    .miss_retire             (miss_retire),
    .miss_retire_index       (miss_retire_index),
    .miss_retire_way         (miss_retire_way),
    .miss_held               (miss_held),
    .evict_free_count        (evict_free_count),
    .evict_free_index        (evict_free_index),
    .evict_occupied          (evict_occupied),
    .evict_lookup_hit        (evict_lookup_hit),
    .evict_lookup_index      (evict_lookup_index),
    .evict_allocate          (evict_allocate),
    .evict_allocate_response (evict_allocate_response),
    .evict_allocate_line     (evict_allocate_line),
    .evict_snoop             (evict_snoop),
    .evict_snoop_index       (evict_snoop_index),
    .evict_respond           (evict_respond),
    .evict_respond_line      (evict_respond_line),
    .evict_fill              (evict_fill),
    .evict_fill_index        (evict_fill_index),
    .evict_hold              (evict_hold),
    .track_tail_hit          (track_tail_hit),
    .track_tail_index        (track_tail_index),
    .track_owned_hit         (track_owned_hit),
    .track_owned_index       (track_owned_index),
    .track_owned_port        (track_owned_port),
    .track_owned_seq         (track_owned_seq),
    .track_waiting           (track_waiting),
    .track_owned             (track_owned),
    .track_in_flight         (track_in_flight),
    .track_take              (track_take),
    .track_take_index        (candidate_index),
    .track_held              (track_held),
    .track_held_index        (track_held_index),
    .track_filled            (track_filled),
    .track_evict_index       (track_evict_index),
    .track_evict_port        (track_evict_port),
    .track_evict_seq         (track_evict_seq),
    .track_evict_line        (track_evict_line),
    .track_update            (track_update),
    .track_update_index      (track_update_index),
    .track_update_wait       (track_update_wait),
    .track_update_beat       (track_update_beat),
    .track_update_reason     (track_update_reason),
    .track_update_pred_valid (track_update_pred_valid),
    .track_update_pred       (track_update_pred),
    .track_update_miss       (track_update_miss),
    .track_update_need_read  (track_update_need_read),
    .track_update_owned      (track_update_owned),
    .track_update_way        (track_update_way),
    .track_store             (track_store),
    .track_store_index       (track_store_index),
    .track_store_slot        (track_store_slot),
    .fill_done               (fill_done),
    .fill_miss               (fill_miss),
    .snoop_pass              (snoop_pass),
    .withdraw_active         (withdraw_active),
    .park                    (park),
    .park_in_flight          (park_in_flight),
    .park_op                 (park_op),
    .park_line               (park_line),
    .park_entry              (park_entry),
    .park_port               (park_port),
    .park_seq                (park_seq),
    .park_pinned             (park_pinned),
    .withdraw_finish         (withdraw_finish),
    .cpl_release             (cpl_release),
    .cpl_release_port        (cpl_release_port),
    .cpl_release_two         (cpl_release_two),
    .read_cols               (read_cols),
    .read_address            (read_address),
    .write_cols              (write_cols),
    .write_address           (write_address),
    .forward_read            (forward_read),
    .forward_merge           (forward_merge),
    .beat_cols               (beat_cols),
    .previous_cols           (previous_cols),
    .atomic_op               (atomic_op),
    .atomic_asize            (atomic_asize),
    .atomic_offset           (atomic_offset),
    .candidate_asize         (candidate_asize),
    .candidate_word          (candidate_word),
    .atomic_forward          (atomic_forward),
    .atomic_write            (atomic_write),
    .atomic_column           (atomic_column),
    .cpl_source              (cpl_source),
    .cpl_valid               (cpl_valid),
    .cpl_port                (cpl_port),
    .cpl_seq                 (cpl_seq),
    .cpl_first               (cpl_first),
    .cpl_last                (cpl_last),
    .cpl_next                (cpl_next),
    .own_valid               (out_own_valid),
    .own_port                (out_own_port),
    .own_seq                 (out_own_seq),
    .done_valid              (out_done_valid),
    .done_port               (out_done_port),
    .done_seq                (out_done_seq),
    .event_hit               (evt_hit),
    .event_miss              (evt_miss),
    .event_evict             (evt_evict),
    .event_snoop             (evt_snoop)
  );

  // Tag store
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;
  logic [255:0] tag_rdata;

  iowc_bank_tag u_tag_lookup (
    .clk          (clk),
    .reset_n      (reset_n),
    .read         (tag_read),
    .read_set     (tag_read_set),
    .set1         (set1),
    .set2         (set2),
    .tag2         (tag2),
    .way_valid    (way_valid),
    .way_match    (way_match),
    .way_state    (way_state),
    .way_tag      (way_tag),
    .update       (tag_update),
    .update_way   (tag_update_way),
    .update_tag   (tag_update_tag),
    .update_state (tag_update_state),
    .stage5_write (stage5_tag_write),
    .init_write   (init_write),
    .init_set     (init_set),
    .ram_ce       (tag_ce),
    .ram_we       (tag_we),
    .ram_addr     (tag_addr),
    .ram_wdata    (tag_wdata),
    .ram_rdata    (tag_rdata)
  );

  iowc_ram_64x256 u_tag (
    .clk             (clk),
    .ce              (tag_ce),
    .we              (tag_we),
    .addr            (tag_addr),
    .wdata           (tag_wdata),
    .rdata           (tag_rdata),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (macro_fail[4]),
    .mbist_fail_addr (macro_fail_addr[4]),
    .mbist_fail_data (tag_fail_data)
  );

  // Replacement
  iowc_bank_plru u_plru (
    .clk          (clk),
    .reset_n      (reset_n),
    .set          (set2),
    .held         (victim_held),
    .occupied     (way_valid),
    .victim_found (victim_found),
    .victim_way   (victim_way),
    .touch        (touch),
    .touch_way    (touch_way)
  );

  // Miss entries
  logic                 freq_valid;
  logic                 freq_exclusive;
  logic [39:0]          freq_line;
  logic                 freq_taken;

  iowc_bank_miss u_miss (
    .clk                (clk),
    .reset_n            (reset_n),
    .free_valid         (miss_free_valid),
    .free_index         (miss_free_index),
    .allocate           (miss_allocate),
    .allocate_line      (miss_line),
    .allocate_way       (miss_way),
    .allocate_exclusive (miss_exclusive),
    .lookup_line        (lookup_line),
    .lookup_hit         (miss_lookup_hit),
    .lookup_index       (miss_lookup_index),
    .retire             (miss_retire),
    .retire_index       (miss_retire_index),
    .retire_way         (miss_retire_way),
    .held_set           (set2),
    .held_ways          (miss_held),
    .request_valid      (freq_valid),
    .request_exclusive  (freq_exclusive),
    .request_line       (freq_line),
    .request_taken      (freq_taken)
  );

  // Eviction buffer
  logic [511:0] line5;
  logic         frsp_valid;
  logic [2:0]   frsp_op;
  logic         frsp_first;
  logic         frsp_last;
  logic         frsp_dirty;
  logic [39:0]  frsp_line;
  logic [255:0] frsp_data;
  logic         frsp_taken;

  // Keep a buffered writeback from starting while a snoop to its line waits at the input. A parked
  // snoop holds the input snoop back, so the writeback must not wait for it then.
  logic frsp_hold;

  assign frsp_hold = evict_hold | (fabric_head_valid & fabric_head.op[1] & fabric_take_over & ~withdraw_active);

  // Note the fabric head that stays for the next cycle, whose line the buffer compares a cycle ahead
  always_ff @(posedge clk) begin
    fabric_head_kept <= fabric_head_valid & ~fabric_pop;
  end

  iowc_bank_evict u_evict (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_enable       (scan_en),
    .free_count        (evict_free_count),
    .free_index        (evict_free_index),
    .occupied          (evict_occupied),
    .allocate          (evict_allocate),
    .allocate_response (evict_allocate_response),
    .allocate_line     (evict_allocate_line),
    .fill              (evict_fill),
    .fill_index        (evict_fill_index),
    .fill_data         (line5),
    .lookup_line       (lookup_line),
    .lookup_hit        (evict_lookup_hit),
    .lookup_index      (evict_lookup_index),
    .probe_line        (fabric_head.line),
    .probe_kept        (fabric_head_kept),
    .probe_take        (fabric_take_over),
    .snoop             (evict_snoop),
    .snoop_index       (evict_snoop_index),
    .respond           (evict_respond),
    .respond_line      (evict_respond_line),
    .respond_room      (respond_room),
    .hold_start        (frsp_hold),
    .send_valid        (frsp_valid),
    .send_op           (frsp_op),
    .send_first        (frsp_first),
    .send_last         (frsp_last),
    .send_dirty        (frsp_dirty),
    .send_line         (frsp_line),
    .send_data         (frsp_data),
    .send_taken        (frsp_taken),
    .freed             (evict_freed)
  );

  // Chaining tracker
  logic [255:0] stage3_data;
  logic [31:0]  stage3_be;
  logic withdraw_allow;
  logic [ENTRY_BITS-1:0] withdraw_allow_entry;
  logic withdraw_clear;
  logic [ENTRY_BITS-1:0] withdraw_clear_entry;

  iowc_bank_tracker u_tracker (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_en),
    .pointer0           (effective_pointer0),
    .pointer1           (effective_pointer1),
    .free_valid         (track_free_valid),
    .free_index         (track_free_index),
    .reserve            (track_reserve),
    .candidate_valid    (candidate_valid),
    .candidate_index    (candidate_index),
    .candidate_beat     (candidate_beat),
    .candidate_need_read(candidate_need_read),
    .take               (track_take),
    .cpl_room_one       (cpl_room_one),
    .cpl_room_two       (cpl_room_two),
    .cpl_hold           (cpl_hold),
    .read_index         (track_read_index),
    .read_slot          (track_read_slot),
    .read_data          (track_read_data),
    .read_be            (track_read_be),
    .update             (track_update),
    .update_index       (track_update_index),
    .update_wait        (track_update_wait),
    .update_beat        (track_update_beat),
    .update_reason      (track_update_reason),
    .update_pred_valid  (track_update_pred_valid),
    .update_pred        (track_update_pred),
    .update_miss        (track_update_miss),
    .update_need_read   (track_update_need_read),
    .update_owned       (track_update_owned),
    .update_way         (track_update_way),
    .store              (track_store),
    .store_index        (track_store_index),
    .store_slot         (track_store_slot),
    .store_data         (stage3_data),
    .store_be           (stage3_be),
    .fill_done          (fill_done),
    .fill_miss          (fill_miss),
    .release_event      (fill_done | evict_freed | (track_update & ~track_update_wait) | snoop_pass | filled_release),
    .withdraw_active    (withdraw_active),
    .withdraw_allow     (withdraw_allow),
    .withdraw_entry     (withdraw_allow_entry),
    .clear_owned        (withdraw_clear),
    .clear_entry        (withdraw_clear_entry),
    .lookup_line        (lookup_line),
    .lookup_tail_hit    (track_tail_hit),
    .lookup_tail_index  (track_tail_index),
    .lookup_owned_hit   (track_owned_hit),
    .lookup_owned_index (track_owned_index),
    .lookup_owned_port  (track_owned_port),
    .lookup_owned_seq   (track_owned_seq),
    .waiting            (track_waiting),
    .owned_mask         (track_owned),
    .in_flight          (track_in_flight),
    .held_set           (set2),
    .held_ways          (track_held),
    .held_index         (track_held_index),
    .filled_ways        (track_filled),
    .filled_release     (filled_release),
    .evict_index        (track_evict_index),
    .evict_port         (track_evict_port),
    .evict_seq          (track_evict_seq),
    .evict_line         (track_evict_line)
  );

  // Withdraw
  iowc_bank_withdraw u_withdraw (
    .clk             (clk),
    .reset_n         (reset_n),
    .pointer0        (pointer0),
    .pointer1        (pointer1),
    .park            (park),
    .park_in_flight  (park_in_flight),
    .park_op         (park_op),
    .park_line       (park_line),
    .park_entry      (park_entry),
    .park_port       (park_port),
    .park_seq        (park_seq),
    .park_pinned     (park_pinned),
    .finish          (withdraw_finish),
    .entry_waiting   (track_waiting),
    .entry_in_flight (track_in_flight),
    .active          (withdraw_active),
    .allow           (withdraw_allow),
    .allow_entry     (withdraw_allow_entry),
    .clear_owned     (withdraw_clear),
    .clear_entry     (withdraw_clear_entry),
    .report          (out_wd_valid),
    .report_port     (out_wd_port),
    .report_seq      (out_wd_seq),
    .candidate_valid (withdraw_valid),
    .candidate_op    (withdraw_op),
    .candidate_line  (withdraw_line),
    .taken           (withdraw_take)
  );

  // Line data
  logic [255:0]      cpl_data;
  logic [3:0]        data_ce;
  logic [3:0]        data_we;
  logic [3:0][7:0]   data_addr;
  logic [3:0][127:0] data_wdata;
  logic [3:0][127:0] data_rdata;

  iowc_bank_data u_data (
    .clk            (clk),
    .issue_source   (issue_source),
    .request_data   (request_taken_data),
    .request_be     (request_taken_be),
    .fabric_data    (fabric_taken_data),
    .tracker_data   (track_read_data),
    .tracker_be     (track_read_be),
    .stage3_data    (stage3_data),
    .stage3_be      (stage3_be),
    .read_cols      (read_cols),
    .read_address   (read_address),
    .write_cols     (write_cols),
    .write_address  (write_address),
    .forward_read   (forward_read),
    .forward_merge  (forward_merge),
    .beat_cols      (beat_cols),
    .previous_cols  (previous_cols),
    .atomic_op      (atomic_op),
    .atomic_asize   (atomic_asize),
    .atomic_offset  (atomic_offset),
    .candidate_asize  (candidate_asize),
    .candidate_word   (candidate_word),
    .atomic_forward (atomic_forward),
    .cpl_source     (cpl_source),
    .cpl_data       (cpl_data),
    .atomic_write   (atomic_write),
    .atomic_column  (atomic_column),
    .line           (line5),
    .ram_ce         (data_ce),
    .ram_we         (data_we),
    .ram_addr       (data_addr),
    .ram_wdata      (data_wdata),
    .ram_rdata      (data_rdata)
  );

  // Data columns, one 16-byte slice of every line each
  iowc_ram_256x128 u_data0 (
    .clk             (clk),
    .ce              (data_ce[0]),
    .we              (data_we[0]),
    .addr            (data_addr[0]),
    .wdata           (data_wdata[0]),
    .rdata           (data_rdata[0]),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (macro_fail[0]),
    .mbist_fail_addr (macro_fail_addr[0]),
    .mbist_fail_data (data_fail_data[0])
  );

  iowc_ram_256x128 u_data1 (
    .clk             (clk),
    .ce              (data_ce[1]),
    .we              (data_we[1]),
    .addr            (data_addr[1]),
    .wdata           (data_wdata[1]),
    .rdata           (data_rdata[1]),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (macro_fail[1]),
    .mbist_fail_addr (macro_fail_addr[1]),
    .mbist_fail_data (data_fail_data[1])
  );

  iowc_ram_256x128 u_data2 (
    .clk             (clk),
    .ce              (data_ce[2]),
    .we              (data_we[2]),
    .addr            (data_addr[2]),
    .wdata           (data_wdata[2]),
    .rdata           (data_rdata[2]),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (macro_fail[2]),
    .mbist_fail_addr (macro_fail_addr[2]),
    .mbist_fail_data (data_fail_data[2])
  );

  iowc_ram_256x128 u_data3 (
    .clk             (clk),
    .ce              (data_ce[3]),
    .we              (data_we[3]),
    .addr            (data_addr[3]),
    .wdata           (data_wdata[3]),
    .rdata           (data_rdata[3]),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (macro_fail[3]),
    .mbist_fail_addr (macro_fail_addr[3]),
    .mbist_fail_data (data_fail_data[3])
  );

  // Output port
  iowc_bank_output u_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .credit_cpl0    (credit_cpl0),
    .credit_cpl1    (credit_cpl1),
    .credit_freq    (credit_freq),
    .credit_frsp    (credit_frsp),
    .cpl_room_one   (cpl_room_one),
    .cpl_room_two   (cpl_room_two),
    .reserve        (cpl_reserve),
    .reserve_port   (cpl_reserve_port),
    .reserve_two    (cpl_reserve_two),
    .release_slots  (cpl_release),
    .release_port   (cpl_release_port),
    .release_two    (cpl_release_two),
    .cpl_valid      (cpl_valid),
    .cpl_port       (cpl_port),
    .cpl_seq        (cpl_seq),
    .cpl_first      (cpl_first),
    .cpl_last       (cpl_last),
    .cpl_data       (cpl_data),
    .cpl_next       (cpl_next),
    .cpl_hold       (cpl_hold),
    .frsp_valid     (frsp_valid),
    .frsp_op        (frsp_op),
    .frsp_first     (frsp_first),
    .frsp_last      (frsp_last),
    .frsp_dirty     (frsp_dirty),
    .frsp_line      (frsp_line),
    .frsp_data      (frsp_data),
    .frsp_taken     (frsp_taken),
    .freq_valid     (freq_valid),
    .freq_exclusive (freq_exclusive),
    .freq_line      (freq_line),
    .freq_taken     (freq_taken),
    .out_valid      (out_valid),
    .out_op         (out_op),
    .out_port       (out_port),
    .out_seq        (out_seq),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_dirty      (out_dirty),
    .out_addr       (out_addr),
    .out_data       (out_data)
  );

endmodule
