// Output port and credits

module iowc_bank_output
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Credits from the top
  input  logic         credit_cpl0,
  input  logic         credit_cpl1,
  input  logic         credit_freq,
  input  logic         credit_frsp,

  // Completion slots reserved at issue
  output logic [1:0]   cpl_room_one,
  output logic [1:0]   cpl_room_two,
  input  logic         reserve,
  input  logic         reserve_port,
  input  logic         reserve_two,
  input  logic         release_slots,
  input  logic         release_port,
  input  logic         release_two,

  // Completion beat at B4
  input  logic         cpl_valid,
  input  logic         cpl_port,
  input  logic [7:0]   cpl_seq,
  input  logic         cpl_first,
  input  logic         cpl_last,
  input  logic [255:0] cpl_data,
  input  logic         cpl_next,
  output logic         cpl_hold,

  // Writebacks and snoop responses in order
  input  logic         frsp_valid,
  input  logic [2:0]   frsp_op,
  input  logic         frsp_first,
  input  logic         frsp_last,
  input  logic         frsp_dirty,
  input  logic [39:0]  frsp_line,
  input  logic [255:0] frsp_data,
  output logic         frsp_taken,

  // Fill requests
  input  logic         freq_valid,
  input  logic         freq_exclusive,
  input  logic [39:0]  freq_line,
  output logic         freq_taken,

  // Port register
  output logic         out_valid,
  output logic [2:0]   out_op,
  output logic         out_port,
  output logic [7:0]   out_seq,
  output logic         out_first,
  output logic         out_last,
  output logic         out_dirty,
  output logic [39:0]  out_addr,
  output logic [255:0] out_data
);

  // Slots at the top, per class
  logic [2:0] cpl_credits [2];
  logic [2:0] cpl_reserved [2];
  logic [2:0] freq_credits;
  logic [2:0] frsp_credits;

  // Report free completion slots
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] room;
      room = cpl_credits[p] - cpl_reserved[p];
      cpl_room_one[p] = room != 3'd0;
      cpl_room_two[p] = room > 3'd1;
    end
  end

  // Completions never wait, since their slot was reserved at issue. A two-beat message starts only
  // with two credits and with no completion in B3 or B4, so its second beat follows at once.
  logic frsp_pair;
  logic frsp_start;

  assign frsp_pair = frsp_first & frsp_dirty;
  assign frsp_start = ~cpl_valid & (frsp_pair ? (~cpl_next & (frsp_credits > 3'd1)) : (frsp_credits != 3'd0));
  assign frsp_taken = frsp_valid & (~frsp_first | frsp_start);
  assign cpl_hold = frsp_valid & frsp_pair & (frsp_credits > 3'd1) & (cpl_valid | cpl_next);
  assign freq_taken = freq_valid & ~cpl_valid & ~frsp_taken & (freq_credits != 3'd0);

  // Count credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_credits[0] <= 3'd0;
      cpl_credits[1] <= 3'd0;
      cpl_reserved[0] <= 3'd0;
      cpl_reserved[1] <= 3'd0;
      freq_credits <= 3'd0;
      frsp_credits <= 3'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic gained;
        logic spent;
        logic booked;
        logic returned;
        gained = (p == 0) ? credit_cpl0 : credit_cpl1;
        spent = cpl_valid & (cpl_port == 1'(p));
        booked = reserve & (reserve_port == 1'(p));
        returned = release_slots & (release_port == 1'(p));
        cpl_credits[p] <= cpl_credits[p] + 3'(gained) - 3'(spent);
        cpl_reserved[p] <= cpl_reserved[p] + (booked ? (reserve_two ? 3'd2 : 3'd1) : 3'd0) - 3'(spent)
                           - (returned ? (release_two ? 3'd2 : 3'd1) : 3'd0);
      end
      freq_credits <= freq_credits + 3'(credit_freq) - 3'(freq_taken);
      frsp_credits <= frsp_credits + 3'(credit_frsp) - 3'(frsp_taken);
    end
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= cpl_valid | frsp_taken | freq_taken;
    end
  end

  // Keep the qualifiers known from reset on; data and address are loaded every cycle
  logic send;

  assign send = cpl_valid | frsp_taken | freq_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_op <= OUT_CPL;
      out_port <= 1'b0;
      out_seq <= 8'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_dirty <= 1'b0;
    end else if (send) begin
      out_port <= cpl_port;
      out_seq <= cpl_seq;
      if (cpl_valid) begin
        out_op <= OUT_CPL;
        out_first <= cpl_first;
        out_last <= cpl_last;
        out_dirty <= 1'b0;
      end else if (frsp_taken) begin
        out_op <= frsp_op;
        out_first <= frsp_first;
        out_last <= frsp_last;
        out_dirty <= frsp_dirty;
      end else begin
        out_op <= freq_exclusive ? OUT_REQ_E : OUT_REQ_S;
        out_first <= 1'b1;
        out_last <= 1'b1;
        out_dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= cpl_valid ? cpl_data : frsp_data;
    out_addr <= frsp_taken ? frsp_line : freq_line;
  end

endmodule
