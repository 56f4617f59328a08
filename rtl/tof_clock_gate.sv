// Integrated clock gate around the kit's latch-based gating cell.
module tof_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,      // reset of the gated registers
  input  logic test_mode,
  output logic gated_clk
);

  logic open;

  // The gate stays open during reset so that every register behind it sees an edge while its reset is held.
  // Without the edge, a two-state simulation that holds reset from time 0 never applies it.
  assign open = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (open),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
