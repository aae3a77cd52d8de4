// Atomic unit with result forwarding

module iowc_bank_atomic
  import iowc_pkg::*;
(
  input  logic         clk,
  input  logic [3:0]   op,
  input  logic [1:0]   asize,
  input  logic [3:0]   offset,
  input  logic         forward,
  input  logic [127:0] column,
  input  logic [255:0] operand,
  output logic [127:0] result,
  output logic [127:0] old_value
);

  // Take the previous result when the last atomic wrote this column
  logic [127:0] value;

  assign value = forward ? result : column;

  // Extract the old operand
  logic [31:0] old32;
  logic [63:0] old64;

  assign old32 = value[32 * offset[3:2] +: 32];
  assign old64 = value[64 * offset[3] +: 64];

  always_comb begin
    case (asize)
      ASIZE_4: old_value = {96'd0, old32};
      ASIZE_8: old_value = {64'd0, old64};
      default: old_value = value;
    endcase
  end

  // Add with a Kogge-Stone carry tree, so the loop stays within one cycle whatever the synthesis maps
  function automatic logic [63:0] prefix_add(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      for (int i = 63; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    end
    return half_sum ^ {generate_bits[62:0], 1'b0};
  endfunction

  // Add and compare
  logic [63:0] addend;
  logic [63:0] sum;
  logic        equal;

  assign addend = (asize == ASIZE_4) ? {32'd0, old32} : old64;
  assign sum = prefix_add(addend, (asize == ASIZE_4) ? {32'd0, operand[31:0]} : operand[63:0]);

  always_comb begin
    case (asize)
      ASIZE_4: equal = old32 == operand[31:0];
      ASIZE_8: equal = old64 == operand[63:0];
      default: equal = value == operand[127:0];
    endcase
  end

  // Choose the new value and place it at every aligned position
  logic [127:0] fresh;
  logic [127:0] placed;
  logic [15:0]  lanes;
  logic         store;

  always_comb begin
    case (op)
      OP_FADD: fresh = {64'd0, sum};
      OP_SWAP: fresh = operand[127:0];
      default: fresh = operand[255:128];
    endcase
    case (asize)
      ASIZE_4: begin
        placed = {4{fresh[31:0]}};
        lanes = 16'h000F << (4 * offset[3:2]);
      end
      ASIZE_8: begin
        placed = {2{fresh[63:0]}};
        lanes = 16'h00FF << (8 * offset[3]);
      end
      default: begin
        placed = fresh;
        lanes = 16'hFFFF;
      end
    endcase
  end

  assign store = (op != OP_CAS) | equal;

  // Merge bytes into the result register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      result[8 * i +: 8] <= (store && lanes[i]) ? placed[8 * i +: 8] : value[8 * i +: 8];
    end
  end

endmodule
