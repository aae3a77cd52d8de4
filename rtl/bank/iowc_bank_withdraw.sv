// Snoop withdraw of an owned write

module iowc_bank_withdraw
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [7:0]               pointer0,
  input  logic [7:0]               pointer1,

  // Snoop parked at B2
  input  logic                     park,
  input  logic                     park_in_flight,
  input  logic [3:0]               park_op,
  input  logic [39:0]              park_line,
  input  logic [ENTRY_BITS-1:0]    park_entry,
  input  logic                     park_port,
  input  logic [7:0]               park_seq,
  input  logic                     park_pinned,

  // Parked snoop answered at B2
  input  logic                     finish,

  // Tracker
  input  logic [TRACK_ENTRIES-1:0] entry_waiting,
  input  logic [TRACK_ENTRIES-1:0] entry_in_flight,
  output logic                     active,
  output logic                     allow,
  output logic [ENTRY_BITS-1:0]    allow_entry,
  output logic                     clear_owned,
  output logic [ENTRY_BITS-1:0]    clear_entry,

  // Withdraw report
  output logic                     report,
  output logic                     report_port,
  output logic [7:0]               report_seq,

  // Replay of the snoop
  output logic                     candidate_valid,
  output logic [3:0]               candidate_op,
  output logic [39:0]              candidate_line,
  input  logic                     taken
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DECIDED,
    RETRY,
    REPLAY
  } state_t;

  // Read the pointer after the report has reached the top and its answer has come back
  localparam int WAIT_CYCLES = WD_LATENCY + 1;
  localparam int TIMER_BITS = $clog2(WAIT_CYCLES + 1);

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  passed;
  logic [3:0]            op;
  logic [39:0]           line;
  logic [ENTRY_BITS-1:0] entry;
  logic                  port;
  logic [7:0]            seq;

  logic [7:0] pointer;
  logic       expired;

  assign pointer = port ? pointer1 : pointer0;
  assign expired = (state == WAIT) & (timer == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      timer <= '0;
      passed <= 1'b0;
    end else begin
      if (park) begin
        if (park_in_flight) begin
          state <= RETRY;
        end else if (park_pinned) begin
          state <= DECIDED;
        end else begin
          state <= WAIT;
        end
        timer <= TIMER_BITS'(WAIT_CYCLES);
        passed <= park_pinned;
      end else begin
        case (state)
          WAIT: begin
            timer <= timer - 1'b1;
            if (expired) begin
              state <= DECIDED;
              passed <= pointer_passed(pointer, seq);
            end
          end

          DECIDED, RETRY: begin
            if (taken) begin
              state <= REPLAY;
            end
          end

          REPLAY: begin
            if (finish) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      op <= park_op;
      line <= park_line;
      entry <= park_entry;
      port <= park_port;
      seq <= park_seq;
    end
  end

  // Report the withdraw unless the write is already replaying or pinned by the extended pointer; the
  // snoop then looks again after the write, or lets the pinned write merge first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report <= 1'b0;
    end else begin
      report <= park & ~park_in_flight & ~park_pinned;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_port <= 1'b0;
      report_seq <= 8'd0;
    end else if (park) begin
      report_port <= park_port;
      report_seq <= park_seq;
    end
  end

  // Hold the tracker: only a passed write may go ahead of the snoop
  assign active = state != IDLE;
  assign allow = (state == DECIDED) & passed;
  assign allow_entry = entry;
  assign clear_owned = expired & ~pointer_passed(pointer, seq);
  assign clear_entry = entry;

  // Replay the snoop once the passed or replaying write is through B2, or at once
  assign candidate_valid = ((state == DECIDED) & (~passed | ~entry_waiting[entry]))
                           | ((state == RETRY) & ~entry_in_flight[entry]);
  assign candidate_op = op;
  assign candidate_line = line;

endmodule
