// Bank pipeline types

package iowc_bank_pkg;

  import iowc_pkg::*;

  // Sizing
  parameter int TRACK_ENTRIES = TRACKER_ENTRIES;
  parameter int ENTRY_BITS = $clog2(TRACK_ENTRIES);
  parameter int MISS_BITS = 2;
  parameter int RSP_SLOTS = 2;
  parameter int FRSP_DEPTH = EVICT_DEPTH + RSP_SLOTS;
  parameter int EVICT_BITS = (EVICT_DEPTH > 1) ? $clog2(EVICT_DEPTH) : 1;
  parameter int FRSP_BITS = $clog2(FRSP_DEPTH);

  // Message kinds
  parameter logic [1:0] KIND_REQUEST = 2'd0;
  parameter logic [1:0] KIND_FILL = 2'd1;
  parameter logic [1:0] KIND_SNOOP = 2'd2;

  // Issue sources
  parameter logic [1:0] SOURCE_REQUEST = 2'd0;
  parameter logic [1:0] SOURCE_FABRIC = 2'd1;
  parameter logic [1:0] SOURCE_TRACKER = 2'd2;
  parameter logic [1:0] SOURCE_WITHDRAW = 2'd3;

  // Tracker wait reasons
  parameter logic [2:0] WAIT_CHAIN = 3'd0;
  parameter logic [2:0] WAIT_FILL = 3'd1;
  parameter logic [2:0] WAIT_POINTER = 3'd2;
  parameter logic [2:0] WAIT_RESOURCE = 3'd3;
  parameter logic [2:0] WAIT_EVICT = 3'd4;
  parameter logic [2:0] WAIT_CREDIT = 3'd5;

  // Completion data sources at B4
  parameter logic [1:0] CPL_LOW = 2'd0;
  parameter logic [1:0] CPL_HIGH = 2'd1;
  parameter logic [1:0] CPL_PREVIOUS = 2'd2;
  parameter logic [1:0] CPL_ATOMIC = 2'd3;

  // Request beat in the input buffer
  typedef struct packed {
    logic        last;
    logic [2:0]  op;
    logic        port;
    logic [7:0]  seq;
    logic [1:0]  asize;
    logic [45:0] addr;
    logic [1:0]  lane_touch;
    logic [1:0]  lane_full;
  } request_beat_t;

  // Fabric beat in the input buffer
  typedef struct packed {
    logic [1:0]  op;
    logic [39:0] line;
  } fabric_beat_t;

  // Header of one pipeline beat
  typedef struct packed {
    logic                  second;
    logic                  two_beat;
    logic [1:0]            kind;
    logic [3:0]            op;
    logic                  port;
    logic [7:0]            seq;
    logic [1:0]            asize;
    logic [5:0]            offset;
    logic [5:0]            set;
    logic [33:0]           tag;
    logic [3:0]            touch;
    logic [3:0]            full;
    logic                  replay;
    logic [ENTRY_BITS-1:0] entry;
    logic                  owned;
    logic                  credit;
    logic                  missed;
    logic                  read_slot;
    logic                  write_slot;
    logic                  from_withdraw;
  } beat_t;

  // Data path work of one beat from B3 to B5
  typedef struct packed {
    logic [5:0]            set;
    logic [1:0]            way;
    logic [3:0]            write_cols;
    logic [3:0]            beat_cols;
    logic [3:0]            previous_cols;
    logic                  atomic;
    logic                  cpl;
    logic                  cpl_first;
    logic                  cpl_last;
    logic [1:0]            cpl_source;
    logic                  evict_write;
    logic [EVICT_BITS-1:0] evict_index;
    logic                  done;
  } work_t;

  // Work planned at B2 for the second beat of a message
  typedef struct packed {
    logic       active;
    logic [3:0] read_cols;
    work_t      work;
  } plan_t;

  // Line address of a beat
  function automatic logic [39:0] line_of(input beat_t beat);
    return {beat.tag, beat.set};
  endfunction

  // Owned-through pointer has reached a sequence number
  function automatic logic pointer_reached(input logic [7:0] pointer, input logic [7:0] seq);
    logic [7:0] distance;
    distance = pointer - seq;
    return ~distance[7];
  endfunction

  // Owned-through pointer has passed a sequence number
  function automatic logic pointer_passed(input logic [7:0] pointer, input logic [7:0] seq);
    logic [7:0] distance;
    distance = pointer - seq;
    return ~distance[7] & (distance != 8'd0);
  endfunction

endpackage
