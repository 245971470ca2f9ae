// Static clock select between a functional clock and the scan clock.
module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk
);

  logic select_functional;

  // The select is a static test-mode pin, so a plain AND-OR is glitch free here.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select_scan),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (scan_clk),
    .B2 (select_scan),
    .Y  (clk)
  );

endmodule
