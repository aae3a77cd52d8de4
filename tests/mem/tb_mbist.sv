// MBIST engine and wrapper testbench

module tb_mbist;

  // Wrapper under test: 0 iowc_ram_256x128, 1 iowc_ram_64x256, 2 iowc_regfile_64x64, 3 iowc_regfile_128x64
  parameter int KIND = 0;

  localparam int DEPTH = (KIND == 0) ? 256 : (KIND == 3) ? 128 : 64;
  localparam int WIDTH = (KIND == 0) ? 128 : (KIND == 1) ? 256 : 64;
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic                    clk;
  logic                    rst_n;
  logic                    start;
  logic                    busy;
  logic                    done;
  logic                    mbist_en;
  logic                    mbist_we;
  logic                    mbist_re;
  logic [7:0]              mbist_addr;
  logic [2:0]              mbist_bg;
  logic                    mbist_inv;
  logic                    mbist_clear;
  logic                    mbist_fail;
  logic [7:0]              mbist_fail_addr;
  logic [WIDTH-1:0]        mbist_fail_data;

  logic                    read;
  logic                    write;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WIDTH-1:0]        write_data;
  logic [WIDTH-1:0]        write_mask;
  logic [WIDTH-1:0]        read_data;

  int                      failures = 0;
  string                   name;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  iowc_mbist_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_addr  (mbist_addr),
    .mbist_bg    (mbist_bg),
    .mbist_inv   (mbist_inv),
    .mbist_clear (mbist_clear)
  );

  // Place the wrapper
  if (KIND == 0) begin : g_ram_256x128
    iowc_ram_256x128 u_wrapper (
      .clk (clk), .ce (read | write), .we (write), .addr (write ? write_address : read_address),
      .wdata (write_data), .rdata (read_data),
      .mbist_en (mbist_en), .mbist_we (mbist_we), .mbist_re (mbist_re), .mbist_addr (mbist_addr),
      .mbist_bg (mbist_bg), .mbist_inv (mbist_inv), .mbist_clear (mbist_clear),
      .mbist_fail (mbist_fail), .mbist_fail_addr (mbist_fail_addr), .mbist_fail_data (mbist_fail_data)
    );
    initial name = "iowc_ram_256x128";
  end else if (KIND == 1) begin : g_ram_64x256
    iowc_ram_64x256 u_wrapper (
      .clk (clk), .ce (read | write), .we (write), .addr (write ? write_address : read_address),
      .wdata (write_data), .rdata (read_data),
      .mbist_en (mbist_en), .mbist_we (mbist_we), .mbist_re (mbist_re), .mbist_addr (mbist_addr),
      .mbist_bg (mbist_bg), .mbist_inv (mbist_inv), .mbist_clear (mbist_clear),
      .mbist_fail (mbist_fail), .mbist_fail_addr (mbist_fail_addr), .mbist_fail_data (mbist_fail_data)
    );
    initial name = "iowc_ram_64x256";
  end else if (KIND == 2) begin : g_regfile_64x64
    iowc_regfile_64x64 u_wrapper (
      .clk (clk), .ren (read), .raddr (read_address), .rdata (read_data),
      .wen (write), .waddr (write_address), .wdata (write_data), .wmask (write_mask),
      .mbist_en (mbist_en), .mbist_we (mbist_we), .mbist_re (mbist_re), .mbist_addr (mbist_addr),
      .mbist_bg (mbist_bg), .mbist_inv (mbist_inv), .mbist_clear (mbist_clear),
      .mbist_fail (mbist_fail), .mbist_fail_addr (mbist_fail_addr), .mbist_fail_data (mbist_fail_data)
    );
    initial name = "iowc_regfile_64x64";
  end else begin : g_regfile_128x64
    iowc_regfile_128x64 u_wrapper (
      .clk (clk), .ren (read), .raddr (read_address), .rdata (read_data),
      .wen (write), .waddr (write_address), .wdata (write_data), .wmask (write_mask),
      .mbist_en (mbist_en), .mbist_we (mbist_we), .mbist_re (mbist_re), .mbist_addr (mbist_addr),
      .mbist_bg (mbist_bg), .mbist_inv (mbist_inv), .mbist_clear (mbist_clear),
      .mbist_fail (mbist_fail), .mbist_fail_addr (mbist_fail_addr), .mbist_fail_data (mbist_fail_data)
    );
    initial name = "iowc_regfile_128x64";
  end

  int   operations;
  int   sequence_errors;

  // Write down the March as a list of operations {write, address, background, invert}
  logic [12:0] march [$];

  task automatic add_element(input int descending, input int first_write, input int first_value, input int count, input int background);
    for (int n = 0; n < 256; n++) begin
      int address;
      address = (descending != 0) ? 255 - n : n;
      march.push_back({1'(first_write), 8'(address), 3'(background), 1'(first_value)});
      if (count == 2) begin
        march.push_back({1'b1, 8'(address), 3'(background), 1'(first_value ^ 1)});
      end
    end
  endtask

  initial begin
    operations = 0;
    sequence_errors = 0;

    // March C- on the solid background
    add_element(0, 1, 0, 1, 0);
    add_element(0, 0, 0, 2, 0);
    add_element(0, 0, 1, 2, 0);
    add_element(1, 0, 0, 2, 0);
    add_element(1, 0, 1, 2, 0);
    add_element(0, 0, 0, 1, 0);

    // 6N March on each stripe background
    for (int background = 1; background < 8; background++) begin
      add_element(0, 1, 0, 1, background);
      add_element(0, 0, 0, 2, background);
      add_element(1, 0, 1, 2, background);
      add_element(0, 0, 0, 1, background);
    end
  end

  // Compare the engine's bus with the list
  logic first_run = 1'b1;

  always @(posedge clk) begin
    if (first_run & (mbist_we | mbist_re)) begin
      if ((operations >= march.size()) || (mbist_we == mbist_re) || (mbist_en !== 1'b1) ||
          ({mbist_we, mbist_addr, mbist_bg, mbist_inv} !== march[operations])) begin
        sequence_errors++;
        if (sequence_errors <= 5) begin
          $display("  operation %0d: we %b re %b addr %0d bg %0d inv %b", operations, mbist_we, mbist_re,
                   mbist_addr, mbist_bg, mbist_inv);
        end
      end
      operations++;
    end
  end

  // Make a random word
  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Build a background word: background 0 is solid, k sets bit i to bit k-1 of i
  function automatic logic [WIDTH-1:0] background_word(input int background, input int invert);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = (background == 0) ? 1'b0 : 1'((i >> (background - 1)) & 1);
    end
    return (invert != 0) ? ~word : word;
  endfunction

  // Record a result line
  task automatic check(input string what, input logic good, input string detail);
    if (good) begin
      $display("PASS %s %s", name, what);
    end else begin
      failures++;
      $display("FAIL %s %s: %s", name, what, detail);
    end
  endtask

  // Drive random traffic on the functional ports, which MBIST must ignore
  logic noise;

  always @(negedge clk) begin
    if (noise) begin
      read <= 1'($urandom);
      write <= 1'($urandom);
      read_address <= ADDRESS_BITS'($urandom);
      write_address <= ADDRESS_BITS'($urandom);
      write_data <= random_word();
      write_mask <= random_word();
    end
  end

  initial begin
    int expect_cycles;
    int fail_address;
    int fail_bit;
    int fail_background;
    int fail_invert;
    int cycles;
    int busy_cycles;
    logic expect_fail;
    logic [WIDTH-1:0] expected_data;
    logic [WIDTH-1:0] word;

    expect_cycles = 13316;
    expect_fail = 1'b0;
    fail_address = 0;
    fail_bit = 0;
    fail_background = 0;
    fail_invert = 0;
    void'($value$plusargs("expect_cycles=%d", expect_cycles));
    if ($value$plusargs("fail_address=%d", fail_address)) begin
      expect_fail = 1'b1;
    end
    void'($value$plusargs("fail_bit=%d", fail_bit));
    void'($value$plusargs("fail_background=%d", fail_background));
    void'($value$plusargs("fail_invert=%d", fail_invert));

    noise = 1'b0;
    read = 1'b0;
    write = 1'b0;
    read_address = '0;
    write_address = '0;
    write_data = '0;
    write_mask = '0;
    start = 1'b0;
    rst_n = 1'b0;

    // Reset clears the results
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check("reset", (mbist_fail === 1'b0) && (busy === 1'b0) && (done === 1'b0) && (mbist_en === 1'b0),
          $sformatf("fail %b busy %b done %b en %b", mbist_fail, busy, done, mbist_en));

    // Run the March with functional noise
    noise = 1'b1;
    start = 1'b1;
    @(posedge clk);
    #0.5;
    start = 1'b0;
    cycles = 0;
    busy_cycles = 0;
    while ((done !== 1'b1) && (cycles < 20000)) begin
      if (busy === 1'b1) begin
        busy_cycles++;
      end
      @(posedge clk);
      #0.5;
      cycles++;
    end
    noise = 1'b0;
    read = 1'b0;
    write = 1'b0;
    check("March sequence", (sequence_errors == 0) && (operations == march.size()) && (operations == 13312),
          $sformatf("%0d operations, %0d wrong, %0d expected", operations, sequence_errors, march.size()));
    first_run = 1'b0;
    check("cycle count", (cycles == expect_cycles) && (busy_cycles == expect_cycles) && (busy === 1'b0),
          $sformatf("done after %0d cycles, busy for %0d, expected %0d", cycles, busy_cycles, expect_cycles));

    // Compare the latched result
    if (!expect_fail) begin
      check("no fail", mbist_fail === 1'b0, $sformatf("fail at address %0d data %h", mbist_fail_addr, mbist_fail_data));
    end else begin
      expected_data = background_word(fail_background, fail_invert);
      expected_data[fail_bit] = ~expected_data[fail_bit];
      check("fail flag", mbist_fail === 1'b1, "no fail flagged");
      check("fail address", mbist_fail_addr === 8'(fail_address),
            $sformatf("latched %0d, expected %0d", mbist_fail_addr, fail_address));
      check("fail data", mbist_fail_data === expected_data,
            $sformatf("latched %h, expected %h", mbist_fail_data, expected_data));
    end

    // Hold the result while idle
    repeat (50) @(negedge clk);
    check("result held", (mbist_fail === expect_fail) && (done === 1'b1), "result changed after done");

    // Use the functional port after the run
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      write = 1'b1;
      write_address = ADDRESS_BITS'(a);
      write_data = background_word(a % 8, a % 2);
      write_mask = '1;
    end
    @(negedge clk);
    write = 1'b0;
    word = '0;
    for (int a = 0; a < DEPTH; a++) begin
      read = 1'b1;
      read_address = ADDRESS_BITS'(a);
      @(posedge clk);
      #0.5;
      if ((read_data !== background_word(a % 8, a % 2)) && !(expect_fail && (a == fail_address))) begin
        word = read_data;
      end
    end
    read = 1'b0;
    check("functional access", word === '0, $sformatf("read %h", word));

    // Clear the result
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (6) @(negedge clk);
    check("clear at start", (mbist_fail === 1'b0) && (busy === 1'b1) && (done === 1'b0),
          $sformatf("fail %b busy %b done %b", mbist_fail, busy, done));

    $display("RESULT %s %s", name, (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
