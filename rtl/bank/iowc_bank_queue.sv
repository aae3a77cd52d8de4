// Input buffer of one credit class

module iowc_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit SPARE = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             grant,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic [WIDTH-1:0] taken_data,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   grants_left;
  logic                    spare_valid;
  logic [WIDTH-1:0]        spare_data;
  logic                    lent;

  // Present the captured beat as the head, so an empty buffer adds no cycle
  logic full;

  assign full = count == COUNT_BITS'(DEPTH);

  always_comb begin
    head_valid = (count != '0) | push;
    head_data = (count != '0) ? entries[read_pointer] : push_data;
    next_valid = (count > COUNT_BITS'(1)) | ((count == COUNT_BITS'(1)) & push);
    next_data = (count > COUNT_BITS'(1)) ? entries[POINTER_BITS'(read_pointer + 1'b1)] : push_data;
  end

  // Read the beat that left in the previous cycle. The store of that cycle went to another entry, or,
  // for a beat passed at once, wrote that same beat into the head's entry. The pointer has its own
  // register, so this 288-bit select does not load the head's pointer.
  logic [POINTER_BITS-1:0] taken_pointer;

  assign taken_data = entries[taken_pointer];

  // Store every beat from the registered state alone, so the bank's choice of its next beat never
  // reaches the entries' clock gates. A beat that is taken as it arrives is stored and passed at
  // once. A beat that finds the ring full waits in the spare, which moves into the ring in the first
  // cycle with a free entry. The head and next beats therefore never come from the spare, and the
  // credits never let a beat arrive while both the ring and the spare are full.
  logic             store;
  logic [WIDTH-1:0] store_data;
  logic             spare_load;

  assign store = ~full & (spare_valid | push);
  assign store_data = spare_valid ? spare_data : push_data;
  assign spare_load = SPARE & push & (full | spare_valid);

  // Store beats, each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    iowc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= store_data;
    end

    assign entries[i] = value;
  end

  // Hold the beat that finds the ring full
  if (SPARE) begin : g_spare
    logic spare_clk;

    iowc_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data <= push_data;
    end
  end else begin : g_no_spare
    assign spare_data = '0;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      taken_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= POINTER_BITS'(write_pointer + 1'b1);
      end
      if (pop) begin
        read_pointer <= POINTER_BITS'(read_pointer + 1'b1);
        taken_pointer <= read_pointer;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(pop);
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (store) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Lend the spare's credit to a waiting beat and take it back when the buffer empties. A first
  // beat waits a cycle for its second, which makes its credit loop one cycle longer than DEPTH
  // credits cover. The lent credit always stands for a stored beat, so the top never holds more
  // than DEPTH.
  logic lend;
  logic repay;
  logic returned;

  assign lend = SPARE & ~lent & ~pop & head_valid;
  assign repay = lent & pop & (count == COUNT_BITS'(1)) & ~push;
  assign returned = (pop & ~repay) | lend;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lent <= 1'b0;
    end else if (lend) begin
      lent <= 1'b1;
    end else if (repay) begin
      lent <= 1'b0;
    end
  end

  // Return one credit per freed or lent beat, after the initial grant of the whole buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grants_left <= '0;
      credit <= 1'b0;
    end else begin
      credit <= returned | (grants_left != '0);
      if (grant) begin
        grants_left <= COUNT_BITS'(DEPTH);
      end else if (!returned && (grants_left != '0)) begin
        grants_left <= grants_left - 1'b1;
      end
    end
  end

endmodule
