// Two-entry beat buffer

module iowc_beat_buffer #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  logic                  store,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic [1:0]            count,
  output logic                  read_pointer,
  output logic [1:0][WIDTH-1:0] entry
);

  logic write_pointer;

  // Entries on gated clocks or load enables, written straight from the source. Readers select an
  // entry with read_pointer, so wide fields can join the reader's own one-hot multiplexer. The free
  // entry is written whenever store is set and counts once push is set, so a buffer behind an input
  // port can store on its registered ready and keep the port's own flags out of the entries' enables.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_load;
    logic [WIDTH-1:0] value;

    assign entry_load = store & (write_pointer == 1'(i));

    if (GATED) begin : g_gated
      logic entry_clock;

      iowc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= push_data;
      end
    end else begin : g_load
      always_ff @(posedge clk) begin
        if (entry_load) begin
          value <= push_data;
        end
      end
    end

    assign entry[i] = value;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(push) - 2'(pop);
    end
  end

endmodule
