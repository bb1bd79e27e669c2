// Window pattern match over a stream of 16-sample words.
`default_nettype none

module pattern_match #(
    parameter int PATTERN_LENGTH = 12,
    parameter int TAG_WIDTH = 6
) (
    input  wire                         clk,
    input  wire                         reset_n,
    input  wire                         scan_en,
    input  wire [8*PATTERN_LENGTH-1:0]  lower,
    input  wire [8*PATTERN_LENGTH-1:0]  upper,
    input  wire                         word_valid,
    input  wire [127:0]                 word,
    input  wire                         word_first,
    input  wire                         word_last,
    input  wire [TAG_WIDTH-1:0]         word_tag,
    output wire                         busy,
    output logic                        result_valid,
    output logic [13:0]                 result_count,
    output logic [13:0]                 result_first,
    output logic [TAG_WIDTH-1:0]        result_tag
);

    // Windows are evaluated by their last sample. The word in hand closes 16 windows, which start
    // up to PATTERN_LENGTH - 1 samples back in the previous word, so no window waits for the next
    // segment. In a segment's first word the windows that would start in the previous word are
    // dropped.
    localparam logic [15:0] FIRST_WORD_WINDOWS = 16'hFFFF << (PATTERN_LENGTH - 1);
    localparam logic [13:0] WINDOW_SPAN = 14'(PATTERN_LENGTH - 1);
    localparam int CARRIED_BITS = PATTERN_LENGTH * (PATTERN_LENGTH - 1) / 2;

    // CLOCK GATES
    wire compare_clk;
    wire stage_clk;
    logic stage1_valid;
    logic stage2_valid;

    clock_gate compare_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    clock_gate stage_gate (
        .clk         (clk),
        .enable      (stage1_valid | stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    assign busy = stage1_valid | stage2_valid;

    // COMPARE
    // Each sample is compared once with every bound, at bit PATTERN_LENGTH * j + i. A result that
    // belongs to a window closed by the next word is carried for one more word.
    wire [16*PATTERN_LENGTH-1:0] in_range;
    logic [16*PATTERN_LENGTH-1:0] stage1_range;
    logic [CARRIED_BITS-1:0] carried_range;
    logic stage1_first;
    logic stage1_last;
    logic [TAG_WIDTH-1:0] stage1_tag;

    for (genvar j = 0; j < 16; j++) begin : sample
        wire [7:0] value = word[8*j +: 8];
        for (genvar i = 0; i < PATTERN_LENGTH; i++) begin : bound
            wire above_lower = value >= lower[8*i +: 8];
            wire below_upper = value <= upper[8*i +: 8];
            assign in_range[PATTERN_LENGTH*j+i] = above_lower & below_upper;
        end
    end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= word_valid;

    always_ff @(posedge compare_clk) begin
        stage1_range <= in_range;
        stage1_first <= word_first;
        stage1_last <= word_last;
        stage1_tag <= word_tag;
    end

    // Position p of a window's reach is sample 17 - PATTERN_LENGTH + p of the previous word.
    always_ff @(posedge compare_clk)
        for (int p = 0; p < PATTERN_LENGTH - 1; p++)
            for (int i = 0; i <= p; i++)
                carried_range[p*(p+1)/2+i] <= stage1_range[PATTERN_LENGTH*(17-PATTERN_LENGTH+p)+i];

    // WINDOWS
    wire [15:0] window_hit;

    for (genvar e = 0; e < 16; e++) begin : window
        wire [PATTERN_LENGTH-1:0] member;
        for (genvar i = 0; i < PATTERN_LENGTH; i++) begin : bound
            localparam int POSITION = e + i;
            if (POSITION >= PATTERN_LENGTH - 1) begin : current
                assign member[i] = stage1_range[PATTERN_LENGTH*(POSITION-PATTERN_LENGTH+1)+i];
            end
            else begin : previous
                assign member[i] = carried_range[POSITION*(POSITION+1)/2+i];
            end
        end
        assign window_hit[e] = &member;
    end

    wire [15:0] stage1_hit = window_hit & (stage1_first ? FIRST_WORD_WINDOWS : 16'hFFFF);

    // COUNT AND FIRST OFFSET
    logic [1:0] pair_count [8];
    logic [2:0] quad_count [4];
    logic [3:0] octet_count [2];
    logic [4:0] hit_count;
    logic [3:0] hit_offset;

    always_comb begin
        for (int p = 0; p < 8; p++)
            pair_count[p] = {1'b0, stage1_hit[2*p]} + {1'b0, stage1_hit[2*p+1]};
        for (int q = 0; q < 4; q++)
            quad_count[q] = {1'b0, pair_count[2*q]} + {1'b0, pair_count[2*q+1]};
        for (int h = 0; h < 2; h++)
            octet_count[h] = {1'b0, quad_count[2*h]} + {1'b0, quad_count[2*h+1]};
        hit_count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
    end

    always_comb begin
        hit_offset = 4'd0;
        for (int e = 15; e >= 0; e--)
            if (stage1_hit[e])
                hit_offset = 4'(e);
    end

    logic [4:0] stage2_count;
    logic stage2_any;
    logic [3:0] stage2_offset;
    logic stage2_first;
    logic stage2_last;
    logic [TAG_WIDTH-1:0] stage2_tag;

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;

    always_ff @(posedge stage_clk) begin
        stage2_count <= hit_count;
        stage2_any <= |stage1_hit;
        stage2_offset <= hit_offset;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_tag <= stage1_tag;
    end

    // ACCUMULATE
    // A segment of at most 1024 words holds fewer than 16384 windows, so a 14-bit count never
    // wraps and the 16-bit result never reaches its saturation value.
    logic [9:0] word_index;

    wire [9:0] this_word = stage2_first ? 10'd0 : word_index;
    wire [13:0] running_count = stage2_first ? 14'd0 : result_count;
    wire found_before = running_count != 14'd0;
    wire [13:0] hit_position = {this_word, stage2_offset} - WINDOW_SPAN;

    always_ff @(posedge stage_clk)
        if (stage2_valid) begin
            word_index <= this_word + 10'd1;
            result_count <= running_count + {9'd0, stage2_count};
            result_tag <= stage2_tag;
            if (!found_before)
                result_first <= stage2_any ? hit_position : 14'd0;
        end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            result_valid <= 1'b0;
        else
            result_valid <= stage2_valid & stage2_last;

endmodule

`default_nettype wire
