// Tag lookup and update

module iowc_bank_tag
  import iowc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  // Read as a beat issues
  input  logic              read,
  input  logic [5:0]        read_set,

  // Sets of the beats in B1 and B2
  input  logic [5:0]        set1,
  input  logic [5:0]        set2,

  // Ways of the set at B2
  input  logic [33:0]       tag2,
  output logic [3:0]        way_valid,
  output logic [3:0]        way_match,
  output logic [3:0][1:0]   way_state,
  output logic [3:0][33:0]  way_tag,

  // Way update at B2, written at B5
  input  logic              update,
  input  logic [1:0]        update_way,
  input  logic [33:0]       update_tag,
  input  logic [1:0]        update_state,
  output logic              stage5_write,

  // Initialization
  input  logic              init_write,
  input  logic [5:0]        init_set,

  // Macro port
  output logic              ram_ce,
  output logic              ram_we,
  output logic [5:0]        ram_addr,
  output logic [255:0]      ram_wdata,
  input  logic [255:0]      ram_rdata
);

  // Carry only the tag, state and parity of each way. The bits above them are zero in every word that
  // the macro holds, so they are dropped on the read and written as zero.
  localparam int WAY_BITS = 37;

  logic [3:0][WAY_BITS-1:0] read_ways;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_ways[w] = ram_rdata[64 * w +: WAY_BITS];
    end
  end

  // Set words on their way to the macro
  logic                     write3;
  logic                     write4;
  logic                     write5;
  logic [5:0]               set3;
  logic [5:0]               set4;
  logic [5:0]               set5;
  logic [3:0][WAY_BITS-1:0] word3;
  logic [3:0][WAY_BITS-1:0] word4;
  logic [3:0][WAY_BITS-1:0] word5;

  assign stage5_write = write5;

  // Save the macro word at B1, taking the write that lands in the same cycle
  logic [3:0][WAY_BITS-1:0] saved;
  logic                     same3;
  logic                     same4;
  logic                     same5;

  always_ff @(posedge clk) begin
    saved <= (write5 && (set5 == set1)) ? word5 : read_ways;
    same3 <= set1 == set2;
    same4 <= set1 == set3;
    same5 <= set1 == set4;
  end

  // Take the youngest word still on its way to the macro
  logic [3:0][WAY_BITS-1:0] word;

  always_comb begin
    if (same3 && write3) begin
      word = word3;
    end else if (same4 && write4) begin
      word = word4;
    end else if (same5 && write5) begin
      word = word5;
    end else begin
      word = saved;
    end
  end

  // Decode the ways; a way with bad parity counts as invalid
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [WAY_BITS-1:0] entry;
      entry = word[w];
      way_tag[w] = entry[33:0];
      way_state[w] = entry[35:34];
      way_valid[w] = (entry[35:34] != STATE_I) & ~^entry[36:0];
      way_match[w] = way_valid[w] & (entry[33:0] == tag2);
    end
  end

  // Replace one way in B3, which keeps the B2 decision off the set word
  logic                     update3;
  logic [1:0]               way3;
  logic [WAY_BITS-1:0]      fresh3;
  logic [3:0][WAY_BITS-1:0] base3;

  always_ff @(posedge clk) begin
    base3 <= word;
    way3 <= update_way;
    fresh3 <= {^{update_state, update_tag}, update_state, update_tag};
  end

  // Select the way by constant positions. A variable part-select here is written by Yosys as an
  // out-of-range select that Verilator reads as zero, which breaks simulation of the netlist.
  always_comb begin
    word3 = base3;
    for (int way = 0; way < 4; way++) begin
      if (way3 == 2'(way)) begin
        word3[way] = fresh3;
      end
    end
  end

  assign write3 = update3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update3 <= 1'b0;
      write4 <= 1'b0;
      write5 <= 1'b0;
    end else begin
      update3 <= update;
      write4 <= write3;
      write5 <= write4;
    end
  end

  always_ff @(posedge clk) begin
    set3 <= set2;
    set4 <= set3;
    set5 <= set4;
    word4 <= word3;
    word5 <= word4;
  end

  // Drive the macro: initialization, the write from B5, or the read of an issuing beat
  always_comb begin
    ram_ce = init_write | write5 | read;
    ram_we = init_write | write5;
    ram_addr = init_write ? init_set : (write5 ? set5 : read_set);
    ram_wdata = '0;
    for (int w = 0; w < 4; w++) begin
      ram_wdata[64 * w +: WAY_BITS] = init_write ? '0 : word5[w];
    end
  end

endmodule
