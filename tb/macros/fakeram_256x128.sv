// Behavioral model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  int           fault_address;
  logic [127:0] fault_flip;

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
    if (address < 0 || address > 255 || position < 0 || position > 127) begin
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

  // Write replaces the word; read returns the old word one cycle later
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= (int'(addr_in) == fault_address) ? mem[addr_in] ^ fault_flip : mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
