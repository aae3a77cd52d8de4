// Pseudo-LRU replacement

module iowc_bank_plru (
  input  logic       clk,
  input  logic       reset_n,

  // Victim choice at B2
  input  logic [5:0] set,
  input  logic [3:0] held,
  input  logic [3:0] occupied,
  output logic       victim_found,
  output logic [1:0] victim_way,

  // Touch at B2
  input  logic       touch,
  input  logic [1:0] touch_way
);

  // Tree bits per set: bit 0 points to the older pair, bits 1 and 2 to the older way of each pair
  logic [2:0] tree [64];
  logic [2:0] current;
  logic [1:0] oldest;

  assign current = tree[set];
  assign oldest = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

  // Prefer a free way, then the oldest way, then any way that no request holds
  logic [3:0] candidates;
  logic [3:0] free_ways;

  assign candidates = ~held;
  assign free_ways = candidates & ~occupied;

  always_comb begin
    victim_found = |candidates;
    victim_way = 2'd0;
    if (|free_ways) begin
      for (int w = 3; w >= 0; w--) begin
        if (free_ways[w]) begin
          victim_way = 2'(w);
        end
      end
    end else if (candidates[oldest]) begin
      victim_way = oldest;
    end else begin
      for (int w = 3; w >= 0; w--) begin
        if (candidates[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  // Point the tree away from the touched way
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 64; s++) begin
        tree[s] <= 3'd0;
      end
    end else if (touch) begin
      tree[set][0] <= ~touch_way[1];
      if (touch_way[1]) begin
        tree[set][2] <= ~touch_way[0];
      end else begin
        tree[set][1] <= ~touch_way[0];
      end
    end
  end

endmodule
