// Top testbench definitions

package iowc_tb_pkg;

  // Request opcodes at the ports
  localparam logic [2:0] OP_READ32 = 3'd0;
  localparam logic [2:0] OP_READ64 = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_FADD = 3'd3;
  localparam logic [2:0] OP_SWAP = 3'd4;
  localparam logic [2:0] OP_CAS = 3'd5;

  // Fabric message types
  localparam logic [1:0] TX_REQ_S = 2'd0;
  localparam logic [1:0] TX_REQ_E = 2'd1;
  localparam logic [1:0] TX_WB = 2'd2;
  localparam logic [1:0] TX_RSP = 2'd3;
  localparam logic [1:0] RX_FILL_S = 2'd0;
  localparam logic [1:0] RX_FILL_E = 2'd1;
  localparam logic [1:0] RX_SNP_SHARED = 2'd2;
  localparam logic [1:0] RX_SNP_INV = 2'd3;

  // Directory states of a line as the home sees this cache
  localparam logic [1:0] HELD_NONE = 2'd0;
  localparam logic [1:0] HELD_SHARED = 2'd1;
  localparam logic [1:0] HELD_UNIQUE = 2'd2;

  // AHB register offsets and values
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_CTRL = 32'h04;
  localparam logic [31:0] REG_STATUS = 32'h08;
  localparam logic [31:0] REG_HIT_COUNT = 32'h10;
  localparam logic [31:0] REG_MISS_COUNT = 32'h14;
  localparam logic [31:0] REG_EVICT_COUNT = 32'h18;
  localparam logic [31:0] REG_SNOOP_COUNT = 32'h1C;
  localparam logic [31:0] ID_VALUE = 32'h1A0C_0001;

  // TAP instructions and register lengths
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] IR_MBIST_RESULT = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C1_0001;
  localparam int CTRL_BITS = 6;
  localparam int STATUS_BITS = 49;
  localparam int RESULT_BITS = 265;
  localparam int MACRO_COUNT = 26;

  // Minimum reset lengths in cycles of each domain
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int TAG_INIT_CYCLES = 64;
  localparam int MARCH_CYCLES = 13312;

  // Stimulus file records, widths rounded up to whole hex digits
  localparam int REQUEST_BITS = 408;
  localparam int EXPECT_BITS = 512;
  localparam int RACE_BITS = 264;
  localparam int IMAGE_BITS = 576;
  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_EXPECTS = 4096;
  localparam int MAX_RACES = 1024;
  localparam int MAX_LINES = 2048;
  localparam int PAIR_BITS = 1116;
  localparam int MAX_PAIRS = 64;
  localparam int PAIR_GROUP = 128;

  typedef struct packed {
    logic         port_drain;
    logic [7:0]   race_group;
    logic         race;
    logic         versioned;
    logic         orphan;
    logic         measure;
    logic         drain;
    logic [15:0]  expect_index;
    logic [7:0]   barrier;
    logic [7:0]   phase;
    logic [7:0]   gap;
    logic         stop;
    logic         last;
    logic         first;
    logic [1:0]   asize;
    logic [2:0]   op;
    logic [47:0]  addr;
    logic [7:0]   tag;
    logic [31:0]  be;
    logic [255:0] data;
  } request_t;

  typedef struct packed {
    logic [7:0]   phase;
    logic [5:0]   unused;
    logic         snoop_pool;
    logic         checked;
    logic [47:0]  line;
    logic [511:0] data;
  } image_t;

  // Outcome of one AHB access
  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED
  } ahb_outcome_t;

  function automatic request_t to_request(input logic [REQUEST_BITS-1:0] word);
    return request_t'(word[$bits(request_t)-1:0]);
  endfunction

  function automatic bit has_completion(input logic [2:0] op);
    return op != OP_WRITE;
  endfunction

  function automatic int completion_beats(input logic [2:0] op);
    return (op == OP_READ64) ? 2 : 1;
  endfunction

  function automatic string op_name(input logic [2:0] op);
    case (op)
      OP_READ32: return "READ32";
      OP_READ64: return "READ64";
      OP_WRITE: return "WRITE";
      OP_FADD: return "FADD";
      OP_SWAP: return "SWAP";
      OP_CAS: return "CAS";
      default: return "RESERVED";
    endcase
  endfunction

  // Step a 64-bit xorshift generator
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(stream);
    if (value == 0) value = 64'h1;
    repeat (8) value = next_random(value);
    return value;
  endfunction

endpackage
