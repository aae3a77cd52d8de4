// Bank pin registers and response buffers

module iowc_bank_interface
  import iowc_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,

  // Bank reset, configuration and credits from the top
  output logic         bank_rst_n,
  input  logic         read_unique,
  output logic         cfg_read_unique,
  input  logic         grant,
  output logic         in_credit_cpl0,
  output logic         in_credit_cpl1,
  output logic         in_credit_freq,
  output logic         in_credit_frsp,

  // Bank outputs
  input  logic         in_credit_req,
  input  logic         in_credit_fab,
  input  logic         out_valid,
  input  logic [2:0]   out_op,
  input  logic         out_port,
  input  logic [7:0]   out_seq,
  input  logic         out_first,
  input  logic         out_last,
  input  logic         out_dirty,
  input  logic [39:0]  out_addr,
  input  logic [255:0] out_data,
  input  logic         out_own_valid,
  input  logic         out_own_port,
  input  logic [7:0]   out_own_seq,
  input  logic         out_wd_valid,
  input  logic         out_wd_port,
  input  logic [7:0]   out_wd_seq,
  input  logic         out_done_valid,
  input  logic         out_done_port,
  input  logic [7:0]   out_done_seq,
  input  logic         evt_hit,
  input  logic         evt_miss,
  input  logic         evt_evict,
  input  logic         evt_snoop,
  input  logic         evt_ready,

  // MBIST pins
  input  logic         mbist_start_next,
  input  logic [2:0]   mbist_sel_next,
  input  logic [8:0]   mbist_bit_next,
  output logic         mbist_start,
  output logic [2:0]   mbist_sel,
  output logic [8:0]   mbist_bit,
  input  logic         mbist_done,
  input  logic [4:0]   mbist_fail,
  input  logic         mbist_res,
  output logic         mbist_done_seen,
  output logic [4:0]   mbist_fail_seen,
  output logic         mbist_res_seen,

  // Captured reports
  output logic         request_credit,
  output logic         fabric_credit,
  output logic         own_valid,
  output logic         own_port,
  output logic [7:0]   own_seq,
  output logic         withdraw_valid,
  output logic         withdraw_port,
  output logic [7:0]   withdraw_seq,
  output logic         done_valid,
  output logic         done_port,
  output logic [7:0]   done_seq,
  output logic [3:0]   events,
  output logic         ready,

  // Completion buffers per port: sequence, first, last, data
  input  logic [1:0]               completion_pop,
  output logic [1:0][1:0]          completion_count,
  output logic [1:0]               completion_pointer,
  output logic [1:0][1:0][265:0]   completion_entry,

  // Fill request buffer: exclusive, line address
  input  logic                     request_pop,
  output logic [1:0]               request_count,
  output logic                     request_pointer,
  output logic [1:0][40:0]         request_entry,

  // Writeback and snoop response buffer: response, dirty, first, last, line address, data
  input  logic                     response_pop,
  output logic [1:0]               response_count,
  output logic                     response_pointer,
  output logic [1:0][299:0]        response_entry
);

  // Reset, configuration and MBIST pins
  always_ff @(posedge clk) begin
    bank_rst_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_read_unique <= 1'b0;
      mbist_start <= 1'b0;
      mbist_sel <= 3'd0;
      mbist_bit <= 9'd0;
    end else begin
      cfg_read_unique <= read_unique;
      mbist_start <= mbist_start_next;
      mbist_sel <= mbist_sel_next;
      mbist_bit <= mbist_bit_next;
    end
  end

  // Capture the bank's reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credit <= 1'b0;
      fabric_credit <= 1'b0;
      own_valid <= 1'b0;
      withdraw_valid <= 1'b0;
      done_valid <= 1'b0;
      events <= 4'd0;
      ready <= 1'b0;
      mbist_done_seen <= 1'b0;
      mbist_fail_seen <= 5'd0;
      mbist_res_seen <= 1'b0;
    end else begin
      request_credit <= in_credit_req;
      fabric_credit <= in_credit_fab;
      own_valid <= out_own_valid;
      withdraw_valid <= out_wd_valid;
      done_valid <= out_done_valid;
      events <= {evt_snoop, evt_evict, evt_miss, evt_hit};
      ready <= evt_ready;
      mbist_done_seen <= mbist_done;
      mbist_fail_seen <= mbist_fail;
      mbist_res_seen <= mbist_res;
    end
  end

  always_ff @(posedge clk) begin
    own_port <= out_own_port;
    own_seq <= out_own_seq;
    withdraw_port <= out_wd_port;
    withdraw_seq <= out_wd_seq;
    done_port <= out_done_port;
    done_seq <= out_done_seq;
  end

  // Sort each beat into the buffer of its class
  logic [1:0] completion_push;
  logic       request_push;
  logic       response_push;

  assign completion_push[0] = out_valid & (out_op == OUT_CPL) & ~out_port;
  assign completion_push[1] = out_valid & (out_op == OUT_CPL) & out_port;
  assign request_push = out_valid & ((out_op == OUT_REQ_S) | (out_op == OUT_REQ_E));
  assign response_push = out_valid & ((out_op == OUT_WB) | (out_op == OUT_RSP));

  for (genvar p = 0; p < 2; p++) begin : g_completion
    iowc_beat_buffer #(
      .WIDTH (266)
    ) u_buffer (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_enable  (test_enable),
      .push         (completion_push[p]),
      .store        (completion_push[p]),
      .push_data    ({out_seq, out_first, out_last, out_data}),
      .pop          (completion_pop[p]),
      .count        (completion_count[p]),
      .read_pointer (completion_pointer[p]),
      .entry        (completion_entry[p])
    );
  end

  iowc_beat_buffer #(
    .WIDTH (41)
  ) u_request (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .push         (request_push),
    .store        (request_push),
    .push_data    ({out_op == OUT_REQ_E, out_addr}),
    .pop          (request_pop),
    .count        (request_count),
    .read_pointer (request_pointer),
    .entry        (request_entry)
  );

  iowc_beat_buffer #(
    .WIDTH (300)
  ) u_response (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .push         (response_push),
    .store        (response_push),
    .push_data    ({out_op == OUT_RSP, out_dirty, out_first, out_last, out_addr, out_data}),
    .pop          (response_pop),
    .count        (response_count),
    .read_pointer (response_pointer),
    .entry        (response_entry)
  );

  // Return a slot of each class as it leaves, after two initial grants
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit_cpl0 <= 1'b0;
      in_credit_cpl1 <= 1'b0;
      in_credit_freq <= 1'b0;
      in_credit_frsp <= 1'b0;
    end else begin
      in_credit_cpl0 <= grant | completion_pop[0];
      in_credit_cpl1 <= grant | completion_pop[1];
      in_credit_freq <= grant | request_pop;
      in_credit_frsp <= grant | response_pop;
    end
  end

endmodule
