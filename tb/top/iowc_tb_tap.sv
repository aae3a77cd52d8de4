// TAP driver of the top testbench

module iowc_tb_tap
  import iowc_tb_pkg::*;
(
  input  logic tck,
  input  logic tap_trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  localparam int LONGEST = 300;
  localparam logic [3:0] BYPASS_CODES [3] = '{IR_BYPASS, 4'h0, 4'h7};

  // Where the driver has left the TAP controller
  typedef enum int {
    TAP_RELEASED,
    TAP_RESET,
    TAP_IDLE,
    TAP_UNKNOWN
  } position_t;

  position_t position = TAP_UNKNOWN;
  int errors;
  longint scans;
  longint trst_seen;

  initial begin
    tap_tms = 1;
    tap_tdi = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL tap at %0t: %s", $realtime, message);
  endtask

  // Remember that a TRST pulse has put the controller in Test-Logic-Reset
  always @(negedge tap_trst_n) begin
    position = TAP_RELEASED;
    trst_seen++;
  end

  // Drive TMS and TDI for one TCK cycle and sample TDO at its rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic move(input logic tms);
    logic ignored;
    step(tms, 0, ignored);
  endtask

  // Reset the controller by holding TMS high for five cycles
  task automatic reset_by_tms();
    repeat (5) move(1);
    position = TAP_RESET;
  endtask

  // Take the controller as left in Test-Logic-Reset by a TRST pulse
  task automatic assume_reset();
    position = TAP_RELEASED;
  endtask

  // Bring the controller to Run-Test/Idle
  task automatic to_idle();
    if (position == TAP_UNKNOWN) reset_by_tms();

    // The first two edges after TRST are ignored; drive 0 then 1 on them so that following either one shows
    if (position == TAP_RELEASED) begin
      move(0);
      move(1);
      position = TAP_RESET;
    end
    if (position == TAP_RESET) move(0);
    position = TAP_IDLE;
  endtask

  // Shift a register from Run-Test/Idle back to Run-Test/Idle; false when TRST cut it short
  task automatic scan(input bit instruction, input int length, input logic [LONGEST-1:0] data_in,
                      output logic [LONGEST-1:0] data_out, output bit complete);
    logic tdo;
    longint resets;
    int header;
    data_out = '0;
    complete = 0;
    to_idle();
    resets = trst_seen;
    header = instruction ? 4 : 3;

    // Walk to Shift, shift, and walk back to Run-Test/Idle
    for (int i = 0; i < header + length + 2; i++) begin
      if (trst_seen != resets) begin
        tap_tms <= 1;
        position = TAP_UNKNOWN;
        return;
      end
      if (i < header) begin
        move(i == 0 || (instruction && i == 1));
      end else if (i < header + length) begin
        step(i == header + length - 1, data_in[i-header], tdo);
        data_out[i-header] = tdo;
      end else begin
        move(i == header + length);
      end
    end
    scans++;
    if (trst_seen != resets) begin
      position = TAP_UNKNOWN;
      return;
    end
    complete = 1;
  endtask

  // Load an instruction and check the captured pattern
  task automatic load_instruction(input logic [3:0] instruction, output bit complete);
    logic [LONGEST-1:0] captured;
    scan(1, 4, LONGEST'(instruction), captured, complete);
    if (complete && captured[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
      position = TAP_UNKNOWN;
    end
  endtask

  task automatic read_register(input logic [3:0] instruction, input int length,
                               output logic [LONGEST-1:0] value, output bit complete);
    load_instruction(instruction, complete);
    if (!complete) return;
    scan(0, length, '0, value, complete);
  endtask

  task automatic write_register(input logic [3:0] instruction, input int length, input logic [LONGEST-1:0] value,
                                output bit complete);
    logic [LONGEST-1:0] ignored;
    load_instruction(instruction, complete);
    if (!complete) return;
    scan(0, length, value, ignored, complete);
  endtask

  // Check IDCODE by instruction, and BYPASS as a one-bit delay
  task automatic check_identity();
    logic [LONGEST-1:0] value;
    bit complete;
    read_register(IR_IDCODE, 32, value, complete);
    if (complete && value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
      position = TAP_UNKNOWN;
    end
    foreach (BYPASS_CODES[i]) begin
      load_instruction(BYPASS_CODES[i], complete);
      scan(0, 9, LONGEST'(9'b1_0110_1101), value, complete);
      if (complete && value[8:0] != 9'b0_1101_1010)
        fail($sformatf("instruction %h shifted out %b for 101101101, not one bit of BYPASS", BYPASS_CODES[i],
                       value[8:0]));
    end
  endtask

  // Check that Test-Logic-Reset selects IDCODE
  task automatic check_idcode_after_reset();
    logic [LONGEST-1:0] value;
    bit complete;
    scan(0, 32, '0, value, complete);
    if (complete && value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("data register after reset read %h, expected IDCODE %h", value[31:0], IDCODE_VALUE));
      position = TAP_UNKNOWN;
    end
  endtask

endmodule
