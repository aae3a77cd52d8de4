// Completion port

module iowc_completion_port (
  input  logic                  clk,
  input  logic                  reset_n,

  // Completion buffers of the four banks: sequence, first, last, data
  input  logic [3:0][1:0]        count,
  input  logic [3:0]             pointer,
  input  logic [3:0][1:0][265:0] entry,
  output logic [3:0]             pop,

  // Context read from the ordering queue
  output logic                   context_read,
  output logic [6:0]             context_read_index,
  input  logic [7:0]             context_read_tag,
  output logic                   complete_valid,
  output logic [6:0]             complete_index,

  // Port
  input  logic                   ready,
  output logic                   valid,
  output logic [7:0]             tag,
  output logic                   first,
  output logic                   last,
  output logic [255:0]           data
);

  // Control fields of the oldest and the next beat of each bank
  logic [3:0][6:0] head_index;
  logic [3:0]      head_last;
  logic [3:0][6:0] second_index;
  logic [3:0]      second_last;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [265:0] head_beat;
    logic [265:0] second_beat;

    assign head_beat = pointer[b] ? entry[b][1] : entry[b][0];
    assign second_beat = pointer[b] ? entry[b][0] : entry[b][1];
    assign head_index[b] = head_beat[264:258];
    assign head_last[b] = head_beat[256];
    assign second_index[b] = second_beat[264:258];
    assign second_last[b] = second_beat[256];
  end

  // The beat whose context read was issued last cycle is taken while the skid register is
  // empty, otherwise its read is issued again. Port ready reaches only the output registers,
  // so it stays out of the bank pops and the ordering queue.
  logic       pending;
  logic [1:0] pending_bank;
  logic       accept;
  logic       skid_valid;
  logic       port_free;

  assign accept = pending & ~skid_valid;
  assign port_free = ~valid | ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop[b] = accept & (pending_bank == 2'(b));
    end
  end

  // Banks that can start a message, as they stand and after this cycle's pop. A two-beat
  // message starts only when both beats are buffered.
  logic [3:0]      startable;
  logic [3:0]      startable_after;
  logic [3:0][6:0] index_after;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      startable[b] = (count[b] != 2'd0) & (head_last[b] | (count[b] == 2'd2));
      if (pending & (pending_bank == 2'(b))) begin
        startable_after[b] = (count[b] == 2'd2) & second_last[b];
        index_after[b] = second_index[b];
      end else begin
        startable_after[b] = startable[b];
        index_after[b] = head_index[b];
      end
    end
  end

  // Round robin over the banks
  logic [1:0] last_bank;

  function automatic logic [2:0] rotate_pick(input logic [3:0] request, input logic [1:0] after);
    rotate_pick = 3'd0;
    for (int k = 4; k >= 1; k--) begin
      if (request[2'(after + 2'(k))]) begin
        rotate_pick = {1'b1, 2'(after + 2'(k))};
      end
    end
  endfunction

  logic [2:0] pick_idle;
  logic [2:0] pick_after;

  assign pick_idle = rotate_pick(startable, last_bank);
  assign pick_after = rotate_pick(startable_after, last_bank);

  // Choose the next read for both outcomes of the accept, so that accept only drives the final
  // selection
  logic       hold_valid;
  logic [1:0] hold_bank;
  logic       move_valid;
  logic [1:0] move_bank;
  logic       move_locked;

  assign hold_valid = pending | pick_idle[2];
  assign hold_bank = pending ? pending_bank : pick_idle[1:0];

  assign move_locked = ~head_last[pending_bank];
  assign move_valid = move_locked | pick_after[2];
  assign move_bank = move_locked ? pending_bank : pick_after[1:0];

  logic       issue_valid;
  logic [1:0] issue_bank;

  assign issue_valid = accept ? move_valid : hold_valid;
  assign issue_bank = accept ? move_bank : hold_bank;
  assign context_read = issue_valid;
  assign context_read_index = accept ? index_after[move_bank] : head_index[hold_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_bank <= 2'd0;
      last_bank <= 2'd3;
    end else begin
      pending <= issue_valid;
      pending_bank <= issue_bank;
      if (issue_valid) begin
        last_bank <= issue_bank;
      end
    end
  end

  // Pending beat through a one-hot multiplexer
  logic [265:0] pending_beat;

  logic [7:0][265:0] selected_beat;

  for (genvar b = 0; b < 4; b++) begin : g_select
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign selected_beat[2*b+e] = {266{(pending_bank == 2'(b)) & (pointer[b] == 1'(e))}} & entry[b][e];
    end
  end

  always_comb begin
    pending_beat = '0;
    for (int k = 0; k < 8; k++) begin
      pending_beat = pending_beat | selected_beat[k];
    end
  end

  // Skid register, loaded with every beat taken and held valid only while the port stalls
  // Loading on accept alone keeps cplN_ready out of the skid's enables. The port register still
  // follows cplN_ready in the same cycle, too late for a clock gate's enable, so it loads through
  // an enable.
  logic [7:0]   skid_tag;
  logic         skid_first;
  logic         skid_last;
  logic [255:0] skid_data;

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_tag <= context_read_tag;
      skid_first <= pending_beat[257];
      skid_last <= pending_beat[256];
      skid_data <= pending_beat[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Port register, fed from the skid register first
  // The source is chosen without cplN_ready, so the port's ready reaches the register only as its load.
  logic         port_load;
  logic [7:0]   next_tag;
  logic [255:0] next_data;

  assign port_load = port_free & (skid_valid | accept);
  assign next_tag = skid_valid ? skid_tag : context_read_tag;
  assign next_data = skid_valid ? skid_data : pending_beat[255:0];

  always_ff @(posedge clk) begin
    if (port_load) begin
      tag <= next_tag;
      data <= next_data;
    end
  end

  // Valid and the beat flags carry a reset, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else if (port_free) begin
      valid <= skid_valid | accept;
      if (skid_valid) begin
        first <= skid_first;
        last <= skid_last;
      end else if (accept) begin
        first <= pending_beat[257];
        last <= pending_beat[256];
      end
    end
  end

  // Mark a read or atomic finished once its last beat has taken its context
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= accept & pending_beat[256];
    end
  end

  always_ff @(posedge clk) begin
    complete_index <= pending_beat[264:258];
  end

endmodule
