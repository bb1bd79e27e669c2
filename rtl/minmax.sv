// Minimum and maximum of each scanned word, written as display columns.
`default_nettype none

module minmax (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         pass_start,
    input  wire         word_valid,
    input  wire [127:0] word,
    output wire         display_clk0,
    output wire [1:0]   display_csb0,
    output wire [1:0]   display_web0,
    output wire [7:0]   display_wmask0,
    output wire [15:0]  display_addr0,
    output wire [63:0]  display_din0
);

    // CLOCK GATES
    wire pair_clk;
    wire half_clk;
    wire write_clk;
    logic pair_valid;
    logic half_valid;
    logic write;

    clock_gate pair_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    clock_gate half_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    clock_gate write_gate (
        .clk         (clk),
        .enable      (half_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    clock_gate display_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (display_clk0)
    );

    // PAIRS
    // One comparison per sample pair is taken in the cycle of the word, because the word's bits
    // also fan out to the whole match array.
    logic [7:0] pair_min [8];
    logic [7:0] pair_max [8];

    for (genvar p = 0; p < 8; p++) begin : pair
        wire [7:0] early = word[16*p +: 8];
        wire [7:0] late = word[16*p+8 +: 8];
        wire late_lower = late < early;

        always_ff @(posedge pair_clk) begin
            pair_min[p] <= late_lower ? late : early;
            pair_max[p] <= late_lower ? early : late;
        end
    end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= word_valid;

    // HALVES
    logic [7:0] quad_min [4];
    logic [7:0] quad_max [4];
    logic [7:0] half_min [2];
    logic [7:0] half_max [2];

    always_comb
        for (int q = 0; q < 4; q++) begin
            quad_min[q] = pair_min[2*q+1] < pair_min[2*q] ? pair_min[2*q+1] : pair_min[2*q];
            quad_max[q] = pair_max[2*q+1] > pair_max[2*q] ? pair_max[2*q+1] : pair_max[2*q];
        end

    always_ff @(posedge half_clk)
        for (int h = 0; h < 2; h++) begin
            half_min[h] <= quad_min[2*h+1] < quad_min[2*h] ? quad_min[2*h+1] : quad_min[2*h];
            half_max[h] <= quad_max[2*h+1] > quad_max[2*h] ? quad_max[2*h+1] : quad_max[2*h];
        end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            half_valid <= 1'b0;
        else
            half_valid <= pair_valid;

    // DISPLAY WRITE
    logic [9:0] column;
    logic [7:0] write_min;
    logic [7:0] write_max;
    logic [7:0] write_row;
    logic [3:0] write_mask;

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            column <= 10'd0;
        else if (pass_start)
            column <= 10'd0;
        else if (half_valid)
            column <= column + 10'd1;

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            write <= 1'b0;
        else
            write <= half_valid;

    always_ff @(posedge write_clk) begin
        write_min <= half_min[1] < half_min[0] ? half_min[1] : half_min[0];
        write_max <= half_max[1] > half_max[0] ? half_max[1] : half_max[0];
        write_row <= column[9:2];
        write_mask <= 4'b0001 << column[1:0];
    end

    assign display_csb0 = {2{~write}};
    assign display_web0 = {2{~write}};
    assign display_wmask0 = {2{write_mask}};
    assign display_addr0 = {2{write_row}};
    assign display_din0 = {{4{write_max}}, {4{write_min}}};

endmodule

`default_nettype wire
