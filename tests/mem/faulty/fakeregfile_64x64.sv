// Faulty model of fakeregfile_64x64

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [0:63];
  int          stuck_address = -1;
  int          stuck_bit = 0;
  int          stuck_value = 0;
  int          flip_read = -1;
  int          flip_bit = 0;
  int          reads = 0;
  logic [63:0] word;
  logic [63:0] read_word;

  // Take the fault from the command line
  initial begin
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("flip_read=%d", flip_read));
    void'($value$plusargs("flip_bit=%d", flip_bit));
  end

  // Hold one cell at a fixed value
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (int'(waddr_in) == stuck_address) begin
        word[stuck_bit] = stuck_value[0];
      end
      mem[waddr_in] <= word;
    end
  end

  // Flip one bit of one read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word = mem[raddr_in];
      if (reads == flip_read) begin
        read_word[flip_bit] = ~read_word[flip_bit];
      end
      reads <= reads + 1;
      rdata_out <= read_word;
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
