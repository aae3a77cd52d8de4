// Two-port macro model check

module regfile_model_check #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = $clog2(DEPTH),
  parameter string NAME = ""
) (
  output logic finished,
  output int   errors
);

  logic                    clk;
  logic                    ren;
  logic [ADDRESS_BITS-1:0] raddr;
  logic [WIDTH-1:0]        rdata;
  logic                    wen;
  logic [ADDRESS_BITS-1:0] waddr;
  logic [WIDTH-1:0]        wdata;
  logic [WIDTH-1:0]        wmask;
  logic [WIDTH-1:0]        image [DEPTH];
  logic [WIDTH-1:0]        old_word;
  logic [WIDTH-1:0]        mask;
  logic [WIDTH-1:0]        data;

  if (DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Make a random word
  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Apply one cycle on both ports
  task automatic step(
    input logic             read,
    input int               read_address,
    input logic             write,
    input int               write_address,
    input logic [WIDTH-1:0] write_data,
    input logic [WIDTH-1:0] write_mask
  );
    ren = read;
    raddr = ADDRESS_BITS'(read_address);
    wen = write;
    waddr = ADDRESS_BITS'(write_address);
    wdata = write_data;
    wmask = write_mask;
    @(posedge clk);
    #0.5;
  endtask

  // Compare read data
  task automatic expect_word(input string what, input logic [WIDTH-1:0] expected);
    if (rdata !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("  %s %s: read %h, expected %h", NAME, what, rdata, expected);
      end
    end
  endtask

  initial begin
    int address;
    int other;
    errors = 0;
    finished = 1'b0;
    ren = 1'b0;
    raddr = '0;
    wen = 1'b0;
    waddr = '0;
    wdata = '0;
    wmask = '0;
    @(negedge clk);

    // Fill every word
    for (int a = 0; a < DEPTH; a++) begin
      image[a] = random_word();
      step(1'b0, 0, 1'b1, a, image[a], '1);
    end

    // Read back one cycle later
    for (int a = 0; a < DEPTH; a++) begin
      step(1'b1, a, 1'b0, 0, random_word(), '1);
      expect_word("read", image[a]);
    end

    // Write under a mask
    for (int n = 0; n < 32; n++) begin
      address = $urandom_range(DEPTH - 1);
      mask = random_word();
      data = random_word();
      image[address] = (image[address] & ~mask) | (data & mask);
      step(1'b0, 0, 1'b1, address, data, mask);
      step(1'b1, address, 1'b0, 0, '0, '0);
      expect_word("masked write", image[address]);
    end

    // Read during write of the same word returns the old word
    for (int n = 0; n < 32; n++) begin
      address = $urandom_range(DEPTH - 1);
      old_word = image[address];
      image[address] = random_word();
      step(1'b1, address, 1'b1, address, image[address], '1);
      expect_word("read during write", old_word);
      step(1'b1, address, 1'b0, 0, '0, '0);
      expect_word("read after write", image[address]);
    end

    // Read and write different words together
    for (int n = 0; n < 32; n++) begin
      address = $urandom_range(DEPTH - 1);
      other = (address + 1 + $urandom_range(DEPTH - 2)) % DEPTH;
      image[other] = random_word();
      step(1'b1, address, 1'b1, other, image[other], '1);
      expect_word("read beside write", image[address]);
      step(1'b1, other, 1'b0, 0, '0, '0);
      expect_word("read of written word", image[other]);
    end

    // Leave the read port idle and the write disabled
    for (int n = 0; n < 16; n++) begin
      address = $urandom_range(DEPTH - 1);
      step(1'b0, address, 1'b0, address, random_word(), '1);
      if (!$isunknown(rdata)) begin
        errors++;
        $display("  %s unread cycle: read data %h is not unknown", NAME, rdata);
      end
      step(1'b1, address, 1'b0, 0, '0, '0);
      expect_word("read after disabled write", image[address]);
    end

    finished = 1'b1;
  end

endmodule
