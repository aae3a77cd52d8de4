// JTAG test access port

module iowc_tap
  import iowc_pkg::*;
(
  input  logic         tck,
  input  logic         reset_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // MBIST control to the core
  output logic         arm,
  output logic [4:0]   select,
  output logic         select_toggle,

  // MBIST state from the core
  input  logic         core_in_reset,
  input  logic         busy,
  input  logic         done,
  input  logic         select_acknowledge,
  input  logic [25:0]  fail,
  input  logic [16:0]  cycles,
  input  logic [264:0] result
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The TAP is not on the scan chains, so its reset acts at once, also while TCK is stopped
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= 4'b0101;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0101;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // Synchronize the core's lines
  logic core_in_reset_seen;
  logic busy_seen;
  logic done_seen;
  logic acknowledge_seen;

  iowc_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (tck),
    .d   ({core_in_reset, busy, done, select_acknowledge}),
    .q   ({core_in_reset_seen, busy_seen, done_seen, acknowledge_seen})
  );

  // MBIST control register
  logic refused;
  logic status_busy;

  assign status_busy = busy_seen | (select_toggle != acknowledge_seen);

  // Data registers share one shift register. The core's results are captured without
  // synchronizers because they hold still whenever busy reads 0.
  localparam int SHIFT_BITS = RESULT_BITS + 1;

  logic [SHIFT_BITS-1:0] capture_value;
  logic [SHIFT_BITS-1:0] data_shift;
  logic                  data_clock;

  always_comb begin
    capture_value = '0;
    case (instruction)
      IR_IDCODE:       capture_value[31:0] = IDCODE_VALUE;
      IR_MBIST_CTRL:   capture_value[5:0] = {select, arm};
      IR_MBIST_STATUS: capture_value[48:0] = {cycles, fail, core_in_reset_seen, |fail, refused,
                                              done_seen, status_busy, arm};
      IR_MBIST_RESULT: capture_value = result;
      default: begin
      end
    endcase
  end

  // Feed TDI in at the end of the selected register
  logic [SHIFT_BITS-1:0] shifted;

  always_comb begin
    shifted = {tdi, data_shift[SHIFT_BITS-1:1]};
    case (instruction)
      IR_IDCODE:       shifted[31] = tdi;
      IR_MBIST_CTRL:   shifted[5] = tdi;
      IR_MBIST_STATUS: shifted[48] = tdi;
      IR_MBIST_RESULT: begin
      end
      default:         shifted[0] = tdi;
    endcase
  end

  iowc_clock_gate u_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (1'b0),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_shift <= (state == CAPTURE_DR) ? capture_value : shifted;
  end

  // Update the control register; arm only while the core is held in reset
  logic control_update;

  assign control_update = (state == UPDATE_DR) & (instruction == IR_MBIST_CTRL);

  logic control_refused;

  assign control_refused = data_shift[0] & ~core_in_reset_seen;

  // Latch the select and flip its toggle on the falling edge in Update-DR
  // The core takes the select only when the toggle changes, and a refused arm leaves both as they were. Neither
  // has a reset, so tap_trst_n keeps a written select and a toggle change that the core has not yet seen. The
  // toggle is cleared only in Test-Logic-Reset while the core is held, which defines it after power-up.
  always_ff @(negedge tck) begin
    if (control_update & ~control_refused) begin
      select_toggle <= ~select_toggle;
    end else if ((state == TEST_LOGIC_RESET) & core_in_reset_seen) begin
      select_toggle <= 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    if (control_update & ~control_refused) begin
      select <= data_shift[5:1];
    end
  end

  // Drop the arm once the run has started, and on a controller reset through TMS
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      arm <= 1'b0;
      refused <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      arm <= 1'b0;
      refused <= 1'b0;
    end else if (control_update) begin
      arm <= data_shift[0] & core_in_reset_seen;
      refused <= control_refused;
    end else if (busy_seen) begin
      arm <= 1'b0;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
