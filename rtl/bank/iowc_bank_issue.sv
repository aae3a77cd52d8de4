// Issue into the pipeline

module iowc_bank_issue
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  ready,

  // Request class
  input  logic                  request_valid,
  input  request_beat_t         request_head,
  input  logic                  request_next_valid,
  input  request_beat_t         request_next,
  output logic                  request_pop,

  // Fabric class
  input  logic                  fabric_valid,
  input  fabric_beat_t          fabric_head,
  input  logic                  fabric_next_valid,
  input  logic                  fabric_take_over,
  output logic                  fabric_pop,

  // Tracker
  input  logic                  tracker_free_valid,
  input  logic [ENTRY_BITS-1:0] tracker_free_index,
  output logic                  tracker_reserve,
  input  logic                  candidate_valid,
  input  logic [ENTRY_BITS-1:0] candidate_index,
  input  beat_t                 candidate_beat,
  input  logic                  candidate_need_read,
  output logic                  tracker_take,
  output logic [ENTRY_BITS-1:0] tracker_read_index,
  output logic                  tracker_read_slot,

  // Parked snoop
  input  logic                  withdraw_active,
  input  logic                  withdraw_valid,
  input  logic [3:0]            withdraw_op,
  input  logic [39:0]           withdraw_line,
  output logic                  withdraw_take,

  // Macro slots and resources
  input  logic                  stage2_write_slot,
  input  logic                  stage3_write_slot,
  input  logic                  stage2_request,
  input  logic                  stage5_tag_write,
  input  logic                  snoop_busy,
  input  logic [EVICT_BITS:0]   evict_free_count,
  input  logic                  respond_room,
  input  logic [1:0]            cpl_room_one,
  input  logic [1:0]            cpl_room_two,
  input  logic                  cpl_hold,
  output logic                  cpl_reserve,
  output logic                  cpl_reserve_port,
  output logic                  cpl_reserve_two,

  // Beat into B1, and its tag read
  output logic                  issue_valid,
  output beat_t                 issue_beat,
  output logic [1:0]            issue_source,
  output logic                  tag_read,
  output logic [5:0]            tag_read_set
);

  // Predict the macro slots of both beats: {read first, write first, read second, write second}
  function automatic logic [3:0] predict(input beat_t beat, input logic need_read);
    logic partial;
    partial = |(beat.touch & ~beat.full);
    predict = 4'b0000;
    case (beat.kind)
      KIND_REQUEST: begin
        case (beat.op)
          OP_READ32, OP_READ64: predict = 4'b1000;
          OP_WRITE: begin
            if (beat.two_beat) begin
              predict = {2'b00, partial | need_read, |beat.touch};
            end else begin
              predict = {partial | need_read, |beat.touch, 2'b00};
            end
          end
          default: predict = 4'b1100;
        endcase
      end
      KIND_FILL: predict = 4'b0001;
      default: predict = 4'b1000;
    endcase
  endfunction

  // Check the slots: the tag read now against the tag write in B5, each data read in B2 against the
  // data write in B5 of the beat three ahead
  function automatic logic slots_free(input beat_t beat, input logic [3:0] slots);
    slots_free = ~stage5_tag_write & ~(slots[3] & stage3_write_slot) & ~(beat.two_beat & slots[1] & stage2_write_slot);
  endfunction

  // Check the completion slots at the top; none are booked while a two-beat response waits for a gap
  function automatic logic cpl_free(input beat_t beat);
    cpl_free = 1'b1;
    if (beat.kind == KIND_REQUEST) begin
      case (beat.op)
        OP_WRITE: cpl_free = 1'b1;
        OP_READ64: cpl_free = cpl_room_two[beat.port] & ~cpl_hold;
        default: cpl_free = cpl_room_one[beat.port] & ~cpl_hold;
      endcase
    end
  endfunction

  // Build the request header
  beat_t request_beat;
  logic  request_complete;

  always_comb begin
    logic write;
    write = {1'b0, request_head.op} == OP_WRITE;
    request_beat = '0;
    request_beat.kind = KIND_REQUEST;
    request_beat.op = {1'b0, request_head.op};
    request_beat.two_beat = (write & ~request_head.last) | (request_beat.op == OP_READ64);
    request_beat.port = request_head.port;
    request_beat.seq = request_head.seq;
    request_beat.asize = request_head.asize;
    request_beat.offset = request_head.addr[5:0];
    request_beat.set = request_head.addr[11:6];
    request_beat.tag = request_head.addr[45:12];
    request_beat.entry = tracker_free_index;
    if (write) begin
      if (!request_head.last) begin
        request_beat.touch = {request_next.lane_touch, request_head.lane_touch};
        request_beat.full = {request_next.lane_full, request_head.lane_full};
      end else if (request_head.addr[5]) begin
        request_beat.touch = {request_head.lane_touch, 2'b00};
        request_beat.full = {request_head.lane_full, 2'b00};
      end else begin
        request_beat.touch = {2'b00, request_head.lane_touch};
        request_beat.full = {2'b00, request_head.lane_full};
      end
    end
    request_complete = request_valid & (~write | request_head.last | request_next_valid);
  end

  // Build the fabric header
  beat_t fabric_beat;
  logic  fabric_fill;
  logic  fabric_complete;

  always_comb begin
    fabric_fill = ~fabric_head.op[1];
    fabric_beat = '0;
    fabric_beat.kind = fabric_fill ? KIND_FILL : KIND_SNOOP;
    fabric_beat.op = {2'b10, fabric_head.op};
    fabric_beat.two_beat = fabric_fill;
    fabric_beat.set = fabric_head.line[5:0];
    fabric_beat.tag = fabric_head.line[39:6];
    fabric_beat.touch = fabric_fill ? 4'hF : 4'h0;
    fabric_beat.full = fabric_fill ? 4'hF : 4'h0;
    fabric_complete = fabric_valid & (~fabric_fill | fabric_next_valid);
  end

  // Build the parked snoop header
  beat_t withdraw_beat;

  always_comb begin
    withdraw_beat = '0;
    withdraw_beat.kind = KIND_SNOOP;
    withdraw_beat.op = withdraw_op;
    withdraw_beat.set = withdraw_line[5:0];
    withdraw_beat.tag = withdraw_line[39:6];
    withdraw_beat.from_withdraw = 1'b1;
  end

  // A snoop that takes over a buffered writeback needs neither an eviction slot nor a response record.
  // Leave a free eviction slot for any other snoop, counting the one that a request in B2 may take now
  logic evict_room;

  assign evict_room = evict_free_count > (EVICT_BITS + 1)'(stage2_request);

  // Predictions of each source
  logic [3:0] request_slots;
  logic [3:0] fabric_slots;
  logic [3:0] candidate_slots;
  logic [3:0] withdraw_slots;

  assign request_slots = predict(request_beat, 1'b0);
  assign fabric_slots = predict(fabric_beat, 1'b0);
  assign candidate_slots = predict(candidate_beat, candidate_need_read);
  assign withdraw_slots = predict(withdraw_beat, 1'b0);

  // Let a read or atomic without completion slots leave for the tracker only after a short wait. The
  // slots of a busy port return within a few cycles, and a replay through the tracker would serialize
  // the requests chained behind it.
  localparam int PATIENCE = 8;

  logic [3:0] credit_wait;
  logic       request_credit;
  logic       request_go;

  assign request_credit = cpl_free(request_beat);
  assign request_go = request_credit | (credit_wait == 4'(PATIENCE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_wait <= 4'd0;
    end else if (request_pop || request_credit || !request_valid) begin
      credit_wait <= 4'd0;
    end else if (credit_wait != 4'(PATIENCE)) begin
      credit_wait <= credit_wait + 4'd1;
    end
  end

  // Second beat of the message in flight
  logic       follower_pending;
  beat_t      follower_beat;
  logic [1:0] follower_source;

  // Completion slots of a replay, also carried in its header
  logic tracker_credit;

  assign tracker_credit = cpl_free(candidate_beat);

  // Conditions of each source before the priority
  logic withdraw_eligible;
  logic fabric_eligible;
  logic tracker_eligible;
  logic request_eligible;

  assign withdraw_eligible = withdraw_valid & slots_free(withdraw_beat, withdraw_slots) & evict_room & respond_room;
  assign fabric_eligible = fabric_complete & slots_free(fabric_beat, fabric_slots)
                         & (fabric_fill | (~snoop_busy & ~withdraw_active & ((evict_room & respond_room) | fabric_take_over)));
  assign tracker_eligible = candidate_valid & slots_free(candidate_beat, candidate_slots) & tracker_credit;
  assign request_eligible = request_complete & request_go & slots_free(request_beat, request_slots) & tracker_free_valid
                          & ~withdraw_active;

  // Choose the second beat first, then the parked snoop, fabric, replays and new requests
  logic       slot_open;
  logic       choose_withdraw;
  logic       choose_fabric;
  logic       choose_tracker;
  logic       choose_request;
  beat_t      chosen;
  logic [3:0] chosen_slots;

  assign slot_open = ready & ~follower_pending;
  assign choose_withdraw = slot_open & withdraw_eligible;
  assign choose_fabric = slot_open & ~withdraw_eligible & fabric_eligible;
  assign choose_tracker = slot_open & ~withdraw_eligible & ~fabric_eligible & tracker_eligible;
  assign choose_request = slot_open & ~withdraw_eligible & ~fabric_eligible & ~tracker_eligible & request_eligible;

  always_comb begin
    chosen = request_beat;
    chosen_slots = request_slots;
    chosen.credit = request_credit;
    issue_source = SOURCE_REQUEST;
    if (choose_withdraw) begin
      chosen = withdraw_beat;
      chosen_slots = withdraw_slots;
      chosen.credit = 1'b1;
      issue_source = SOURCE_WITHDRAW;
    end else if (choose_fabric) begin
      chosen = fabric_beat;
      chosen_slots = fabric_slots;
      chosen.credit = 1'b1;
      issue_source = SOURCE_FABRIC;
    end else if (choose_tracker) begin
      chosen = candidate_beat;
      chosen_slots = candidate_slots;
      chosen.credit = tracker_credit;
      issue_source = SOURCE_TRACKER;
    end
    if (follower_pending) begin
      issue_source = follower_source;
    end
    chosen.read_slot = ~stage3_write_slot;
    chosen.write_slot = chosen_slots[2];
  end

  // Drive B1 and read the tag macro for every first beat
  assign issue_valid = follower_pending | choose_withdraw | choose_fabric | choose_tracker | choose_request;
  assign issue_beat = follower_pending ? follower_beat : chosen;
  assign tag_read = slot_open & (withdraw_eligible | fabric_eligible | tracker_eligible | request_eligible);

  // Select the set from the source conditions rather than the chosen header, so the macro address
  // passes a single multiplexer after them
  always_comb begin
    if (withdraw_eligible) begin
      tag_read_set = withdraw_beat.set;
    end else if (fabric_eligible) begin
      tag_read_set = fabric_beat.set;
    end else if (tracker_eligible) begin
      tag_read_set = candidate_beat.set;
    end else begin
      tag_read_set = request_beat.set;
    end
  end

  // Take the beat from its source
  logic follower_data;

  assign follower_data = follower_beat.op != OP_READ64;
  assign request_pop = choose_request | (follower_pending & (follower_source == SOURCE_REQUEST) & follower_data);
  assign fabric_pop = choose_fabric | (follower_pending & (follower_source == SOURCE_FABRIC));
  assign tracker_take = choose_tracker;
  assign tracker_reserve = choose_request;
  assign withdraw_take = choose_withdraw;

  // Read the tracker's beat data in B1 from registered selects
  always_ff @(posedge clk) begin
    tracker_read_index <= follower_pending ? follower_beat.entry : candidate_index;
    tracker_read_slot <= follower_pending;
  end

  // Reserve completion slots, from each source's own header to keep the chosen multiplexer off the path
  logic request_books;
  logic tracker_books;

  assign request_books = (request_beat.op != OP_WRITE) & request_credit;
  assign tracker_books = (candidate_beat.op != OP_WRITE) & tracker_credit;
  assign cpl_reserve = (choose_request & request_books) | (choose_tracker & tracker_books);
  assign cpl_reserve_port = choose_tracker ? candidate_beat.port : request_beat.port;
  assign cpl_reserve_two = choose_tracker ? (candidate_beat.op == OP_READ64) : (request_beat.op == OP_READ64);

  // Schedule the second beat right behind the first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      follower_pending <= 1'b0;
    end else begin
      follower_pending <= ~follower_pending & issue_valid & chosen.two_beat;
    end
  end

  beat_t second_beat;

  always_comb begin
    second_beat = chosen;
    second_beat.second = 1'b1;
    second_beat.read_slot = ~stage2_write_slot;
    second_beat.write_slot = chosen_slots[0];
  end

  // Loading in the pending cycle is harmless: the register is read only in the cycle after a first beat
  always_ff @(posedge clk) begin
    follower_beat <= second_beat;
    follower_source <= issue_source;
  end

endmodule
