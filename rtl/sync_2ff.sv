// Two-flop synchronizer for signals arriving from another clock domain.
`default_nettype none

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  wire              clk,
  input  wire              reset_n,
  input  wire  [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

`default_nettype wire
