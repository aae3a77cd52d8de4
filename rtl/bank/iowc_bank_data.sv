// Line data path

module iowc_bank_data
  import iowc_pkg::*;
  import iowc_bank_pkg::*;
(
  input  logic                clk,

  // Source at issue, and the beat data that B1 takes from the source a cycle later
  input  logic [1:0]          issue_source,
  input  logic [255:0]        request_data,
  input  logic [31:0]         request_be,
  input  logic [255:0]        fabric_data,
  input  logic [255:0]        tracker_data,
  input  logic [31:0]         tracker_be,

  // Beat data at B3
  output logic [255:0]        stage3_data,
  output logic [31:0]         stage3_be,

  // Macro access
  input  logic [3:0]          read_cols,
  input  logic [7:0]          read_address,
  input  logic [3:0]          write_cols,
  input  logic [7:0]          write_address,

  // Forwarding at B3 and B4
  input  logic [3:0]          forward_read,
  input  logic [3:0]          forward_merge,

  // Merge and atomic at B4
  input  logic [3:0]          beat_cols,
  input  logic [3:0]          previous_cols,
  input  logic [3:0]          atomic_op,
  input  logic [1:0]          atomic_asize,
  input  logic [5:0]          atomic_offset,
  input  logic [2:0][1:0]     candidate_asize,
  input  logic [2:0][1:0]     candidate_word,
  input  logic                atomic_forward,
  input  logic [1:0]          cpl_source,
  output logic [255:0]        cpl_data,

  // Atomic result in B5
  input  logic                atomic_write,
  input  logic [1:0]          atomic_column,

  // Line in B5
  output logic [511:0]        line,

  // Macro ports
  output logic [3:0]          ram_ce,
  output logic [3:0]          ram_we,
  output logic [3:0][7:0]     ram_addr,
  output logic [3:0][127:0]   ram_wdata,
  input  logic [3:0][127:0]   ram_rdata
);

  // Select the beat in B1 by the registered source, which keeps the choice off the 288 data bits
  logic [1:0]   source1;
  logic [255:0] issue_data;
  logic [31:0]  issue_be;

  always_ff @(posedge clk) begin
    source1 <= issue_source;
  end

  always_comb begin
    case (source1)
      SOURCE_FABRIC: begin
        issue_data = fabric_data;
        issue_be = '1;
      end
      SOURCE_TRACKER: begin
        issue_data = tracker_data;
        issue_be = tracker_be;
      end
      default: begin
        issue_data = request_data;
        issue_be = request_be;
      end
    endcase
  end

  // Carry the beat from B2 to B4
  logic [255:0] data2;
  logic [255:0] data3;
  logic [255:0] data4;
  logic [31:0]  be2;
  logic [31:0]  be3;
  logic [31:0]  be4;

  always_ff @(posedge clk) begin
    data2 <= issue_data;
    be2 <= issue_be;
    data3 <= data2;
    be3 <= be2;
    data4 <= data3;
    be4 <= be3;
  end

  assign stage3_data = data3;
  assign stage3_be = be3;

  // Columns
  logic [3:0][127:0] captured;
  logic [3:0][127:0] current;
  logic [3:0][127:0] column_line;
  logic [127:0]      atomic_result;

  for (genvar c = 0; c < 4; c++) begin : g_column
    iowc_bank_column u_column (
      .clk             (clk),
      .read            (read_cols[c]),
      .read_address    (read_address),
      .write           (write_cols[c]),
      .write_address   (write_address),
      .forward_read    (forward_read[c]),
      .forward_merge   (forward_merge[c]),
      .beat_select     (beat_cols[c]),
      .previous_select (previous_cols[c]),
      .beat_data       (data4[128 * (c % 2) +: 128]),
      .beat_be         (be4[16 * (c % 2) +: 16]),
      .atomic_select   (atomic_write & (atomic_column == 2'(c))),
      .atomic_result   (atomic_result),
      .captured        (captured[c]),
      .current         (current[c]),
      .line            (column_line[c]),
      .write_data      (ram_wdata[c]),
      .ram_ce          (ram_ce[c]),
      .ram_we          (ram_we[c]),
      .ram_addr        (ram_addr[c]),
      .ram_rdata       (ram_rdata[c])
    );
  end

  assign line = column_line;

  // Feed the atomic unit from the registered line, never from its own result path
  logic [1:0]   column_index;
  logic [127:0] old_value;

  assign column_index = atomic_offset[5:4];

  iowc_bank_atomic u_atomic (
    .clk             (clk),
    .op              (atomic_op),
    .asize           (atomic_asize),
    .offset          (atomic_offset[3:0]),
    .candidate_asize (candidate_asize),
    .candidate_word   (candidate_word),
    .forward         (atomic_forward),
    .from_line       (forward_merge[column_index]),
    .line_column     (column_line[column_index]),
    .captured_column (captured[column_index]),
    .operand         (data4),
    .result          (atomic_result),
    .old_value       (old_value)
  );

  // Select the completion beat
  always_comb begin
    case (cpl_source)
      CPL_LOW: cpl_data = {current[1], current[0]};
      CPL_HIGH: cpl_data = {current[3], current[2]};
      CPL_PREVIOUS: cpl_data = {column_line[3], column_line[2]};
      default: cpl_data = {128'd0, old_value};
    endcase
  end

endmodule
