// Scan clock multiplexer

module iowc_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // Invert the select
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  // The kit has no two-input multiplexer cell, so the clock passes through this single AO22 instance
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
