// Search engine: registers, segment sequence, port-1 reads and the result table.
`default_nettype none

module search_fetch #(
    parameter int PATTERN_LENGTH = 12
) (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          bus_request,
    input  wire          bus_write,
    input  wire [7:0]    bus_address,
    input  wire [31:0]   bus_write_data,
    output logic [31:0]  bus_read_data,
    output wire [4:0]    record_index,
    // The generation field is not used, because reopens are seen as pulses.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]   record,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]    segment_size_log2,
    input  wire          reopen,
    input  wire [4:0]    reopen_index,
    output wire [1:0]    port1_clk,
    output wire [7:0]    port1_csb,
    output wire [71:0]   port1_addr,
    input  wire [255:0]  port1_dout,
    output wire          display_clk0,
    output wire [1:0]    display_csb0,
    output wire [1:0]    display_web0,
    output wire [7:0]    display_wmask0,
    output wire [15:0]   display_addr0,
    output wire [63:0]   display_din0
);

    localparam logic [7:0] RANGE_ADDRESS = 8'h30;
    localparam logic [7:0] COMMAND_ADDRESS = 8'h31;
    localparam logic [7:0] STATUS_ADDRESS = 8'h32;
    localparam logic [7:0] INDEX_ADDRESS = 8'h33;
    localparam logic [7:0] RESULT_ADDRESS = 8'h34;
    localparam logic [4:0] PATTERN_BLOCK = 5'b01000;   // 0x40 to 0x47

    // REGISTER DECODE
    logic busy;
    logic done;
    logic command_ignored;
    logic write_ignored;
    logic range_error;
    logic [4:0] range_first;
    logic [4:0] range_last;
    logic [4:0] result_index;
    wire finish;

    wire write_request = bus_request & bus_write;
    wire range_write = write_request & (bus_address == RANGE_ADDRESS);
    wire start_write = write_request & (bus_address == COMMAND_ADDRESS) & bus_write_data[0];
    wire status_write = write_request & (bus_address == STATUS_ADDRESS);
    wire index_write = write_request & (bus_address == INDEX_ADDRESS);
    wire pattern_write = write_request & (bus_address[7:3] == PATTERN_BLOCK);
    wire range_invalid = range_first > range_last;
    wire start = start_write & ~busy & ~range_invalid;

    // STATUS
    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end
        else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
        end
        else if (finish) begin
            busy <= 1'b0;
            done <= 1'b1;
        end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            command_ignored <= 1'b0;
            write_ignored <= 1'b0;
            range_error <= 1'b0;
        end
        else begin
            if (start_write & busy)
                command_ignored <= 1'b1;
            else if (status_write & bus_write_data[2])
                command_ignored <= 1'b0;

            if ((range_write | pattern_write) & busy)
                write_ignored <= 1'b1;
            else if (status_write & bus_write_data[3])
                write_ignored <= 1'b0;

            if (start_write & ~busy & range_invalid)
                range_error <= 1'b1;
            else if (status_write & bus_write_data[4])
                range_error <= 1'b0;
        end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            result_index <= 5'd0;
        else if (index_write)
            result_index <= bus_write_data[4:0];

    // RANGE AND PATTERN
    // Writes are refused while a pass runs, so these registers are the pass's own copy.
    wire range_clk;

    clock_gate range_gate (
        .clk         (clk),
        .enable      (range_write & ~busy),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk or negedge reset_n)
        if (!reset_n) begin
            range_first <= 5'd0;
            range_last <= 5'd0;
        end
        else begin
            range_first <= bus_write_data[4:0];
            range_last <= bus_write_data[12:8];
        end

    wire [8*PATTERN_LENGTH-1:0] lower;
    wire [8*PATTERN_LENGTH-1:0] upper;
    wire [31:0] pattern_read [8];

    for (genvar i = 0; i < 4; i++) begin : pattern_word
        if (4 * i < PATTERN_LENGTH) begin : stored
            localparam int BITS = PATTERN_LENGTH - 4 * i >= 4 ? 32 : 8 * (PATTERN_LENGTH - 4 * i);
            wire lower_clk;
            wire upper_clk;
            logic [BITS-1:0] lower_word;
            logic [BITS-1:0] upper_word;

            clock_gate lower_gate (
                .clk         (clk),
                .enable      (pattern_write & ~busy & (bus_address[2:0] == 3'(i))),
                .test_enable (scan_en),
                .gated_clk   (lower_clk)
            );

            clock_gate upper_gate (
                .clk         (clk),
                .enable      (pattern_write & ~busy & (bus_address[2:0] == 3'(i + 4))),
                .test_enable (scan_en),
                .gated_clk   (upper_clk)
            );

            always_ff @(posedge lower_clk or negedge reset_n)
                if (!reset_n)
                    lower_word <= '0;
                else
                    lower_word <= bus_write_data[BITS-1:0];

            always_ff @(posedge upper_clk or negedge reset_n)
                if (!reset_n)
                    upper_word <= '1;
                else
                    upper_word <= bus_write_data[BITS-1:0];

            assign lower[32*i +: BITS] = lower_word;
            assign upper[32*i +: BITS] = upper_word;
            assign pattern_read[i] = 32'(lower_word);
            assign pattern_read[i+4] = 32'(upper_word);
        end
        else begin : absent
            assign pattern_read[i] = 32'd0;
            assign pattern_read[i+4] = 32'd0;
        end
    end

    // SEGMENT SEQUENCE
    logic [4:0] next_segment;
    logic record_ready;
    logic fetch_done;
    logic hit_next_previous;
    logic [10:0] words_left;
    logic [9:0] scan_address;
    logic [9:0] scan_mask;
    logic [4:0] scan_segment;
    logic scan_overwritten;
    logic [1:0] read_enable;

    assign record_index = next_segment;

    wire record_valid = record[39];
    wire [9:0] record_first = record[9:0];
    wire [10:0] record_words = {1'b0, record[19:10]} + record[30:20];
    wire [9:0] record_mask = 10'h3FF >> segment_size_log2;

    wire scan_active = words_left != 11'd0;
    wire record_take = busy & ~fetch_done & ~scan_active & record_ready;
    wire [9:0] candidate_address = scan_active ? scan_address : record_first;
    wire [9:0] candidate_mask = scan_active ? scan_mask : record_mask;
    wire [10:0] candidate_words = scan_active ? words_left : record_words;
    wire candidate_valid = scan_active | (record_take & record_valid);
    wire candidate_group = candidate_address[0];

    // A group read in this cycle waits a cycle, which happens only where a segment starts.
    wire group_busy = read_enable[candidate_group];
    wire dispatch = candidate_valid & ~group_busy;
    wire segment_start = dispatch & ~scan_active;
    wire record_advance = record_take & ~(record_valid & group_busy);
    wire [9:0] segment_base = candidate_address & ~candidate_mask;
    wire [9:0] address_step = candidate_address + 10'd1;
    wire [9:0] following_address = segment_base | (address_step & candidate_mask);
    wire [1:0] read_enable_next = {dispatch & candidate_group, dispatch & ~candidate_group};

    // A reopen counts from the cycle in which the record was asked for until the last read. The
    // pulse names the opened segment by its index in the layout of the cycle of the pulse, and it
    // overwrites a segment whose words overlap the opened segment's words, whatever the two layouts.
    // Aligned power-of-two ranges overlap when their bases agree outside both masks. The next
    // segment is named in the layout of this cycle; the scanned segment keeps its base and mask from
    // its first read, since scan_address wraps inside scan_mask.
    wire [9:0] reopen_mask = 10'h3FF >> segment_size_log2;
    wire [9:0] reopen_base = 10'({reopen_index, 5'd0} << (3'd5 - segment_size_log2));
    wire [9:0] next_base = 10'({next_segment, 5'd0} << (3'd5 - segment_size_log2));
    wire hit_next = reopen & (((next_base ^ reopen_base) & ~(record_mask | reopen_mask)) == 10'd0);
    wire hit_scan = reopen & (((scan_address ^ reopen_base) & ~(scan_mask | reopen_mask)) == 10'd0);
    wire overwritten_next = segment_start ? hit_next_previous | hit_next : scan_overwritten | hit_scan;

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            next_segment <= 5'd0;
            record_ready <= 1'b0;
            fetch_done <= 1'b0;
            hit_next_previous <= 1'b0;
        end
        else begin
            hit_next_previous <= hit_next;
            record_ready <= busy ? ~record_advance : next_segment == range_first;

            if (!busy)
                next_segment <= range_first;
            else if (record_advance)
                next_segment <= next_segment + 5'd1;

            if (start)
                fetch_done <= 1'b0;
            else if (record_advance & (next_segment == range_last))
                fetch_done <= 1'b1;
        end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            words_left <= 11'd0;
            scan_address <= 10'd0;
            scan_mask <= 10'd0;
            scan_segment <= 5'd0;
            scan_overwritten <= 1'b0;
        end
        else begin
            scan_overwritten <= overwritten_next;

            if (dispatch) begin
                words_left <= candidate_words - 11'd1;
                scan_address <= following_address;
                scan_mask <= candidate_mask;
            end

            if (segment_start)
                scan_segment <= next_segment;
        end

    // PORT-1 READ
    logic [8:0] read_row [2];
    logic read_first;
    logic read_last;
    logic [4:0] read_segment;
    logic read_overwritten;

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            read_enable <= 2'b00;
            read_row[0] <= 9'd0;
            read_row[1] <= 9'd0;
        end
        else begin
            read_enable <= read_enable_next;
            if (read_enable_next[0])
                read_row[0] <= candidate_address[9:1];
            if (read_enable_next[1])
                read_row[1] <= candidate_address[9:1];
        end

    always_ff @(posedge clk) begin
        read_first <= segment_start;
        read_last <= candidate_words == 11'd1;
        read_segment <= scan_active ? scan_segment : next_segment;
        read_overwritten <= overwritten_next;
    end

    // The capture two cycles after a read edge is a multicycle path. It holds only while no group
    // is read in two cycles in a row.
    port1_read_spacing: assert property (@(posedge clk) !(|(read_enable & read_enable_next)));

    // CAPTURE
    logic access_valid;
    logic access_group;
    logic access_first;
    logic access_last;
    logic [4:0] access_segment;
    logic access_overwritten;
    logic capture_valid;
    logic capture_group;
    logic capture_first;
    logic capture_last;
    logic [4:0] capture_segment;
    logic capture_overwritten;
    logic word_valid;
    logic word_group;
    logic word_first;
    logic word_last;
    logic [4:0] word_segment;
    logic word_overwritten;
    wire [127:0] captured [2];

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            access_valid <= 1'b0;
            capture_valid <= 1'b0;
            word_valid <= 1'b0;
        end
        else begin
            access_valid <= |read_enable;
            capture_valid <= access_valid;
            word_valid <= capture_valid;
        end

    always_ff @(posedge clk) begin
        access_group <= read_enable[1];
        access_first <= read_first;
        access_last <= read_last;
        access_segment <= read_segment;
        // In the cycle of a read, the scan registers already hold the read's segment (they load at
        // its dispatch), so hit_scan is the reopen check of the read's own segment.
        access_overwritten <= read_overwritten | hit_scan;
        capture_group <= access_group;
        capture_first <= access_first;
        capture_last <= access_last;
        capture_segment <= access_segment;
        capture_overwritten <= access_overwritten;
        word_group <= capture_group;
        word_first <= capture_first;
        word_last <= capture_last;
        word_segment <= capture_segment;
        word_overwritten <= capture_overwritten;
    end

    // Select is held through the cycle after the read, so that no port-1 input of a group
    // changes at one of its clock edges.
    wire [1:0] group_selected = read_enable | ({2{access_valid}} & {access_group, ~access_group});

    assign port1_csb = {{4{~group_selected[1]}}, {4{~group_selected[0]}}};
    assign port1_addr = {{4{read_row[1]}}, {4{read_row[0]}}};

    for (genvar g = 0; g < 2; g++) begin : group
        wire capture_clk;
        logic [127:0] capture_word;

        clock_gate read_gate (
            .clk         (clk),
            .enable      (read_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (port1_clk[g])
        );

        clock_gate capture_gate (
            .clk         (clk),
            .enable      (capture_valid & (capture_group == 1'(g))),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk)
            capture_word <= port1_dout[128*g +: 128];

        assign captured[g] = capture_word;
    end

    // The group select fans out to 128 multiplexers and the captured words come from the bank
    // strips, so the selected word is registered by the match array before any comparison.
    logic match_valid;
    logic match_first;
    logic match_last;
    logic [4:0] match_segment;
    logic match_overwritten;
    logic [127:0] match_word;
    wire match_clk;

    clock_gate match_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            match_valid <= 1'b0;
        else
            match_valid <= word_valid;

    always_ff @(posedge match_clk) begin
        match_word <= word_group ? captured[1] : captured[0];
        match_first <= word_first;
        match_last <= word_last;
        match_segment <= word_segment;
        match_overwritten <= word_overwritten;
    end

    // MATCH AND DISPLAY
    wire match_busy;
    wire result_valid;
    wire [13:0] result_count;
    wire [13:0] result_first;
    wire [5:0] result_tag;

    pattern_match #(
        .PATTERN_LENGTH (PATTERN_LENGTH),
        .TAG_WIDTH      (6)
    ) pattern_match (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .lower        (lower),
        .upper        (upper),
        .word_valid   (match_valid),
        .word         (match_word),
        .word_first   (match_first),
        .word_last    (match_last),
        .word_tag     ({match_segment, match_overwritten}),
        .busy         (match_busy),
        .result_valid (result_valid),
        .result_count (result_count),
        .result_first (result_first),
        .result_tag   (result_tag)
    );

    minmax minmax (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .pass_start     (start),
        .word_valid     (match_valid),
        .word           (match_word),
        .display_clk0   (display_clk0),
        .display_csb0   (display_csb0),
        .display_web0   (display_web0),
        .display_wmask0 (display_wmask0),
        .display_addr0  (display_addr0),
        .display_din0   (display_din0)
    );

    // The last result is written in the cycle in which the pass finishes.
    wire read_busy = (|read_enable) | access_valid | capture_valid | word_valid;
    wire pipeline_busy = read_busy | match_valid | match_busy;
    assign finish = busy & fetch_done & ~scan_active & ~pipeline_busy;

    // RESULT TABLE
    wire [31:0] result_word = {1'b1, result_tag[0], result_first, 2'b00, result_count};
    wire [4:0] result_segment = result_tag[5:1];
    wire [31:0] result_entries [32];
    logic table_clear;

    // The table is cleared in the cycle after START to keep the decode off its 1024 flops.
    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            table_clear <= 1'b0;
        else
            table_clear <= start;

    for (genvar s = 0; s < 32; s++) begin : result_entry
        wire entry_clk;
        logic [31:0] entry;

        clock_gate entry_gate (
            .clk         (clk),
            .enable      (table_clear | (result_valid & (result_segment == 5'(s)))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge reset_n)
            if (!reset_n)
                entry <= 32'd0;
            else
                entry <= table_clear ? 32'd0 : result_word;

        assign result_entries[s] = entry;
    end

    // READ DATA
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        case (bus_address)
            RANGE_ADDRESS:
                read_value = {19'd0, range_last, 3'd0, range_first};
            STATUS_ADDRESS:
                read_value = {27'd0, range_error, write_ignored, command_ignored, done, busy};
            INDEX_ADDRESS:
                read_value = {27'd0, result_index};
            RESULT_ADDRESS:
                read_value = result_entries[result_index];
            default:
                if (bus_address[7:3] == PATTERN_BLOCK)
                    read_value = pattern_read[bus_address[2:0]];
        endcase
    end

    always_ff @(posedge clk or negedge reset_n)
        if (!reset_n)
            bus_read_data <= 32'd0;
        else if (bus_request & ~bus_write)
            bus_read_data <= read_value;
        else
            bus_read_data <= 32'd0;

endmodule

`default_nettype wire
