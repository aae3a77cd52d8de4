// Input buffer of one credit class

module iowc_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   grants_left;

  // Present the captured beat as the tail, so an empty buffer adds no cycle
  logic bypass;
  logic store;
  logic remove;

  assign bypass = pop & (count == '0);
  assign store = push & ~bypass;
  assign remove = pop & (count != '0);

  always_comb begin
    head_valid = (count != '0) | push;
    head_data = (count != '0) ? entries[read_pointer] : push_data;
    next_valid = (count > COUNT_BITS'(1)) | ((count == COUNT_BITS'(1)) & push);
    next_data = (count > COUNT_BITS'(1)) ? entries[POINTER_BITS'(read_pointer + 1'b1)] : push_data;
  end

  // Store beats, each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    iowc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= POINTER_BITS'(write_pointer + 1'b1);
      end
      if (remove) begin
        read_pointer <= POINTER_BITS'(read_pointer + 1'b1);
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(remove);
    end
  end

  // Return one credit per freed beat, after the initial grant of the whole buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grants_left <= '0;
      credit <= 1'b0;
    end else begin
      credit <= pop | (grants_left != '0);
      if (grant) begin
        grants_left <= COUNT_BITS'(DEPTH);
      end else if (!pop && (grants_left != '0)) begin
        grants_left <= grants_left - 1'b1;
      end
    end
  end

endmodule
