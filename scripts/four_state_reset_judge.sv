`timescale 1ns / 1ps

module four_state_reset_judge #(
  parameter NAME = "output",
  parameter int WIDTH = 1,
  parameter bit PER_BIT = 0,    // one verdict for every bit of a bus
  parameter bit JUDGED = 1
) (
  input wire [WIDTH-1:0] value,
  input wire             judging
);

  logic [WIDTH-1:0] unknown_bits;
  realtime first_unknown [WIDTH];
  realtime first_any;

  function automatic bit unknown(input logic bit_value);
    return bit_value !== 1'b0 && bit_value !== 1'b1;
  endfunction

  initial
    unknown_bits = '0;

  // Every change while judging is looked at, so a short unknown pulse is caught as well.
  always @(value or judging) begin
    if (judging === 1'b1) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (unknown(value[i]) && !unknown_bits[i]) begin
          if (unknown_bits == '0)
            first_any = $realtime;
          unknown_bits[i] = 1'b1;
          first_unknown[i] = $realtime;
        end
      end
    end
  end

  task automatic report(output int failures);
    int ever;
    int now;
    failures = 0;
    ever = 0;
    now = 0;
    for (int i = 0; i < WIDTH; i++) begin
      ever += int'(unknown_bits[i]);
      now += int'(unknown(value[i]));
    end

    if (!JUDGED) begin
      $display("INFO %0s: %0d of %0d bits unknown at the end, %0d unknown at some time after reset, not judged",
               NAME, now, WIDTH, ever);
    end else if (PER_BIT) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (!unknown_bits[i]) begin
          $display("PASS %0s[%0d]: never unknown after reset, %b at the end", NAME, i, value[i]);
        end else begin
          failures++;
          $display("FAIL %0s[%0d]: unknown from %0.1f ns, %b at the end", NAME, i, first_unknown[i], value[i]);
        end
      end
    end else if (ever == 0) begin
      $display("PASS %0s: never unknown after reset, %0h at the end", NAME, value);
    end else begin
      failures++;
      $display("FAIL %0s: unknown from %0.1f ns, %0d of %0d bits unknown at some time, %0h at the end",
               NAME, first_any, ever, WIDTH, value);
    end
  endtask

endmodule
