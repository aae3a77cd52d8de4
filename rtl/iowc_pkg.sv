// IOWC shared definitions

package iowc_pkg;

  // Sizing
  parameter int EVICT_DEPTH = 1;
  parameter int MISS_ENTRIES = 4;
  parameter int IN_BUFFER_BEATS = 4;
  parameter int OUT_CREDITS = 2;
  parameter int SEQ_BITS = 8;
  parameter int ORDQ_DEPTH = 128;
  parameter int TRACKER_ENTRIES = 8;

  // Cycles from a withdraw on out_wd to the first in_optr value that reflects it
  parameter int WD_LATENCY = 6;

  // Address fields
  parameter int ADDR_BITS = 48;
  parameter int TAG_BITS = 34;
  parameter int SET_BITS = 6;
  parameter int LOCAL_ADDR_BITS = 46;
  parameter int LINE_ADDR_BITS = 40;

  // Request opcodes at the ports and the bank input
  parameter logic [3:0] OP_READ32 = 4'd0;
  parameter logic [3:0] OP_READ64 = 4'd1;
  parameter logic [3:0] OP_WRITE = 4'd2;
  parameter logic [3:0] OP_FADD = 4'd3;
  parameter logic [3:0] OP_SWAP = 4'd4;
  parameter logic [3:0] OP_CAS = 4'd5;

  // Fabric opcodes at the bank input
  parameter logic [3:0] OP_FILL_S = 4'd8;
  parameter logic [3:0] OP_FILL_E = 4'd9;
  parameter logic [3:0] OP_SNP_SHARED = 4'd10;
  parameter logic [3:0] OP_SNP_INV = 4'd11;

  // Atomic operand sizes
  parameter logic [1:0] ASIZE_4 = 2'd0;
  parameter logic [1:0] ASIZE_8 = 2'd1;
  parameter logic [1:0] ASIZE_16 = 2'd2;

  // Bank output opcodes
  parameter logic [2:0] OUT_CPL = 3'd0;
  parameter logic [2:0] OUT_REQ_S = 3'd1;
  parameter logic [2:0] OUT_REQ_E = 3'd2;
  parameter logic [2:0] OUT_WB = 3'd3;
  parameter logic [2:0] OUT_RSP = 3'd4;

  // Fabric transmit types
  parameter logic [1:0] TX_REQ_S = 2'd0;
  parameter logic [1:0] TX_REQ_E = 2'd1;
  parameter logic [1:0] TX_WB = 2'd2;
  parameter logic [1:0] TX_RSP = 2'd3;

  // Fabric receive types
  parameter logic [1:0] RX_FILL_S = 2'd0;
  parameter logic [1:0] RX_FILL_E = 2'd1;
  parameter logic [1:0] RX_SNP_SHARED = 2'd2;
  parameter logic [1:0] RX_SNP_INV = 2'd3;

  // Line states in the tag word
  parameter logic [1:0] STATE_I = 2'd0;
  parameter logic [1:0] STATE_S = 2'd1;
  parameter logic [1:0] STATE_E = 2'd2;
  parameter logic [1:0] STATE_M = 2'd3;

  // TAP instructions
  parameter logic [3:0] IR_IDCODE = 4'h1;
  parameter logic [3:0] IR_MBIST_CTRL = 4'h2;
  parameter logic [3:0] IR_MBIST_STATUS = 4'h3;
  parameter logic [3:0] IR_MBIST_RESULT = 4'h4;
  parameter logic [3:0] IR_BYPASS = 4'hF;
  parameter logic [31:0] IDCODE_VALUE = 32'h10C1_0001;

  // MBIST
  parameter int MACRO_COUNT = 26;
  parameter int RESULT_BITS = 264;

endpackage
