// Latch-based clock gate built on the kit's scan-enabled gating cell.
`default_nettype none

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  // The instance name is a keyword in SystemVerilog, so it is written escaped
  sky130_fd_sc_hd__sdlclkp_1 \cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

`default_nettype wire
