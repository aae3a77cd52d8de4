// Faulty model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  int           stuck_address = -1;
  int           stuck_bit = 0;
  int           stuck_value = 0;
  int           flip_read = -1;
  int           flip_bit = 0;
  int           reads = 0;
  logic [255:0] word;

  // Take the fault from the command line
  initial begin
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("flip_read=%d", flip_read));
    void'($value$plusargs("flip_bit=%d", flip_bit));
  end

  // Hold one cell at a fixed value, and flip one bit of one read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        word = wd_in;
        if (int'(addr_in) == stuck_address) begin
          word[stuck_bit] = stuck_value[0];
        end
        mem[addr_in] <= word;
      end
      word = mem[addr_in];
      if (!we_in) begin
        if (reads == flip_read) begin
          word[flip_bit] = ~word[flip_bit];
        end
        reads <= reads + 1;
      end
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
