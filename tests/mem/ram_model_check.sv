// Single-port macro model check

module ram_model_check #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128,
  parameter int ADDRESS_BITS = $clog2(DEPTH),
  parameter string NAME = ""
) (
  output logic finished,
  output int   errors
);

  logic                    clk;
  logic                    ce;
  logic                    we;
  logic [ADDRESS_BITS-1:0] addr;
  logic [WIDTH-1:0]        wdata;
  logic [WIDTH-1:0]        rdata;
  logic [WIDTH-1:0]        image [DEPTH];
  logic [WIDTH-1:0]        old_word;

  if (DEPTH == 256) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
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

  // Apply one cycle
  task automatic step(input logic enable, input logic write, input int address, input logic [WIDTH-1:0] data);
    ce = enable;
    we = write;
    addr = ADDRESS_BITS'(address);
    wdata = data;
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
    errors = 0;
    finished = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(negedge clk);

    // Fill every word
    for (int a = 0; a < DEPTH; a++) begin
      image[a] = random_word();
      step(1'b1, 1'b1, a, image[a]);
    end

    // Read back one cycle later
    for (int a = 0; a < DEPTH; a++) begin
      step(1'b1, 1'b0, a, random_word());
      expect_word("read", image[a]);
    end

    // Read during write returns the old word
    for (int n = 0; n < 32; n++) begin
      address = $urandom_range(DEPTH - 1);
      old_word = image[address];
      image[address] = random_word();
      step(1'b1, 1'b1, address, image[address]);
      expect_word("read during write", old_word);
      step(1'b1, 1'b0, address, '0);
      expect_word("read after write", image[address]);
    end

    // Leave the macro unselected with a write pending
    for (int n = 0; n < 16; n++) begin
      address = $urandom_range(DEPTH - 1);
      step(1'b0, 1'b1, address, random_word());
      if (!$isunknown(rdata)) begin
        errors++;
        $display("  %s unread cycle: read data %h is not unknown", NAME, rdata);
      end
      step(1'b1, 1'b0, address, '0);
      expect_word("read after unselected write", image[address]);
    end

    // Read back to back
    for (int n = 0; n < 64; n++) begin
      address = $urandom_range(DEPTH - 1);
      step(1'b1, 1'b0, address, '0);
      expect_word("back-to-back read", image[address]);
    end

    finished = 1'b1;
  end

endmodule
