// Two-port register file 64x64

module iowc_regfile_64x64 (
  input  logic         clk,

  // Read port
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [63:0]  rdata,

  // Write port
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,

  // MBIST bus
  input  logic         mbist_en,
  input  logic         mbist_we,
  input  logic         mbist_re,
  input  logic [7:0]   mbist_addr,
  input  logic [2:0]   mbist_bg,
  input  logic         mbist_inv,
  input  logic         mbist_clear,
  output logic         mbist_fail,
  output logic [7:0]   mbist_fail_addr,
  output logic [63:0]  mbist_fail_data
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 64;
  localparam int ADDRESS_BITS = 6;

  logic                    test_select;
  logic                    test_write;
  logic                    test_read;
  logic [ADDRESS_BITS-1:0] test_address;
  logic [WIDTH-1:0]        test_data;

  logic                    macro_read;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic [WIDTH-1:0]        macro_read_data;
  logic                    macro_write;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [WIDTH-1:0]        macro_write_data;
  logic [WIDTH-1:0]        macro_write_mask;

  iowc_mbist_collar #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_collar (
    .clk             (clk),
    .mbist_en        (mbist_en),
    .mbist_we        (mbist_we),
    .mbist_re        (mbist_re),
    .mbist_addr      (mbist_addr),
    .mbist_bg        (mbist_bg),
    .mbist_inv       (mbist_inv),
    .mbist_clear     (mbist_clear),
    .test_select     (test_select),
    .test_write      (test_write),
    .test_read       (test_read),
    .test_address    (test_address),
    .test_data       (test_data),
    .read_data       (macro_read_data),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .mbist_fail_data (mbist_fail_data)
  );

  // Select the read port
  assign macro_read = test_select ? test_read : ren;
  assign macro_read_address = test_select ? test_address : raddr;

  // Select the write port, writing every bit under MBIST
  assign macro_write = test_select ? test_write : wen;
  assign macro_write_address = test_select ? test_address : waddr;
  assign macro_write_data = test_select ? test_data : wdata;
  assign macro_write_mask = test_select ? {WIDTH{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // Read data goes straight to the port
  assign rdata = macro_read_data;

endmodule
