// Reset synchronizer with asynchronous assertion and two-flop release.
`default_nettype none

module reset_sync (
  input  wire  clk,
  input  wire  reset_n_in,
  input  wire  scan_mode,
  output logic reset_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Scan mode keeps both the flops and the output out of reset
  assign clear_n = reset_n_in | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n_out = stage2 | scan_mode;

endmodule

`default_nettype wire
