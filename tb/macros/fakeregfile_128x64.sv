// Behavioral model of fakeregfile_128x64

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [0:127];
  int          fault_address;
  logic [63:0] fault_flip;

  // Tell whether text ends with tail
  function automatic bit ends_with(string text, string tail);
    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Plant one read fault when PATH ends the path of this instance, by whole instance names
  function automatic void plant_one(string path, string suffix, string address_text, string bit_text);
    int address;
    int position;
    if (suffix == "" || $sscanf(address_text, "%d", address) != 1 || $sformatf("%0d", address) != address_text ||
        $sscanf(bit_text, "%d", position) != 1 || $sformatf("%0d", position) != bit_text) begin
      $fatal(1, "+macro_fault=%s,%s,%s is not PATH,ADDRESS,BIT", suffix, address_text, bit_text);
    end
    // Take the u_ prefix too, because the gate-level netlist writer gives it to macro instance names
    if (path != suffix && !ends_with(path, {".", suffix}) && !ends_with(path, {".u_", suffix})) begin
      return;
    end
    if (address < 0 || address > 127 || position < 0 || position > 63) begin
      $fatal(1, "%s: read fault at address %0d bit %0d lies outside the macro", path, address, position);
    end
    if (fault_address >= 0) $fatal(1, "%s: more than one read fault", path);
    fault_address = address;
    fault_flip[position] = 1'b1;
    $display("%s: read fault at address %0d, bit %0d", path, address, position);
  endfunction

  // Take the faults of +macro_fault=PATH,ADDRESS,BIT[,PATH,ADDRESS,BIT...], three fields to a fault
  function automatic void plant_faults(string path);
    string text;
    string field;
    string suffix;
    string address_text;
    int    start;
    int    count;
    if (!$value$plusargs("macro_fault=%s", text)) return;
    start = 0;
    count = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.substr(index, index) == ",") begin
        field = text.substr(start, index - 1);
        start = index + 1;
        case (count % 3)
          0: suffix = field;
          1: address_text = field;
          default: plant_one(path, suffix, address_text, field);
        endcase
        count++;
      end
    end
    if (count % 3 != 0) $fatal(1, "+macro_fault=%s is not a list of PATH,ADDRESS,BIT", text);
  endfunction

  // Take read faults from the command line
  initial begin
    fault_address = -1;
    fault_flip = '0;
    plant_faults($sformatf("%m"));
  end

  // Write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one cycle after the address; a read of the word being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (int'(raddr_in) == fault_address) ? mem[raddr_in] ^ fault_flip : mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
