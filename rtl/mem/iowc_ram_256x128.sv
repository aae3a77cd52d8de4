// Single-port RAM 256x128

module iowc_ram_256x128 (
  input  logic         clk,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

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
  output logic [127:0] mbist_fail_data
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 128;
  localparam int ADDRESS_BITS = 8;

  logic                    test_select;
  logic                    test_write;
  logic                    test_read;
  logic [ADDRESS_BITS-1:0] test_address;
  logic [WIDTH-1:0]        test_data;

  logic                    macro_enable;
  logic                    macro_write;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [WIDTH-1:0]        macro_write_data;
  logic [WIDTH-1:0]        macro_read_data;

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

  // Select the macro inputs
  assign macro_enable = test_select ? (test_write | test_read) : ce;
  assign macro_write = test_select ? test_write : we;
  assign macro_address = test_select ? test_address : addr;
  assign macro_write_data = test_select ? test_data : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Read data goes straight to the port
  assign rdata = macro_read_data;

endmodule
