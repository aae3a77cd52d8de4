// Lowest set bit

module iowc_first_one #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      vector,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Combine pairs of nodes level by level, so the depth grows with the logarithm of the width
  logic [WIDTH-1:0]                 level_found [INDEX_BITS+1];
  logic [WIDTH-1:0][INDEX_BITS-1:0] level_index [INDEX_BITS+1];

  assign level_found[0] = vector;
  assign level_index[0] = '0;

  for (genvar level = 0; level < INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> (level + 1);

    for (genvar node = 0; node < WIDTH; node++) begin : g_node
      if (node < NODES) begin : g_pair
        logic low_found;
        logic high_found;

        assign low_found = level_found[level][2*node];
        assign high_found = level_found[level][2*node+1];
        assign level_found[level+1][node] = low_found | high_found;
        assign level_index[level+1][node] = low_found ? level_index[level][2*node]
                                          : level_index[level][2*node+1] | INDEX_BITS'(1 << level);
      end else begin : g_empty
        assign level_found[level+1][node] = 1'b0;
        assign level_index[level+1][node] = '0;
      end
    end
  end

  assign found = level_found[INDEX_BITS][0];
  assign index = level_index[INDEX_BITS][0];

endmodule
