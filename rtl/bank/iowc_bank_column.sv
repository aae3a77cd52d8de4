// Data column

module iowc_bank_column (
  input  logic         clk,

  // Macro read at B2 and write at B5
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write,
  input  logic [7:0]   write_address,

  // Forwarding from the write in B5
  input  logic         forward_read,
  input  logic         forward_merge,

  // Byte merge at B4
  input  logic         beat_select,
  input  logic         previous_select,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_be,

  // Atomic result in B5
  input  logic         atomic_select,
  input  logic [127:0] atomic_result,

  // Column data
  output logic [127:0] captured,
  output logic [127:0] current,
  output logic [127:0] line,
  output logic [127:0] write_data,

  // Macro port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  input  logic [127:0] ram_rdata
);

  // Drive the macro
  assign ram_ce = read | write;
  assign ram_we = write;
  assign ram_addr = write ? write_address : read_address;

  // Register the macro output at B3, or the line that B5 writes now
  always_ff @(posedge clk) begin
    captured <= forward_read ? write_data : ram_rdata;
  end

  // Take the line that B5 writes now at B4
  assign current = forward_merge ? write_data : captured;

  // Merge bytes of the beat or of the previous beat
  logic [127:0] source;
  logic [15:0]  mask;
  logic [15:0]  previous_be;

  assign source = beat_select ? beat_data : line;
  assign mask = beat_select ? beat_be : (previous_select ? previous_be : 16'd0);

  always_ff @(posedge clk) begin
    previous_be <= mask;
    for (int i = 0; i < 16; i++) begin
      line[8 * i +: 8] <= mask[i] ? source[8 * i +: 8] : current[8 * i +: 8];
    end
  end

  assign write_data = atomic_select ? atomic_result : line;

endmodule
