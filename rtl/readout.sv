// Streams memory words, segments or display records through a credit-managed output queue.
`default_nettype none

module readout (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire          bus_request,
  input  wire          bus_write,
  input  wire  [7:0]   bus_address,
  // verilator lint_off UNUSEDSIGNAL
  input  wire  [31:0]  bus_write_data,   // only the register fields are read
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  bus_read_data,
  output logic [4:0]   record_index,
  // verilator lint_off UNUSEDSIGNAL
  input  wire  [39:0]  record,           // the generation is not needed here
  // verilator lint_on UNUSEDSIGNAL
  input  wire  [2:0]   segment_size_log2,
  input  wire          reopen,
  input  wire  [4:0]   reopen_index,
  output logic         read_request,
  output logic [9:0]   read_address,
  input  wire          read_grant,
  input  wire  [255:0] port0_dout,
  output logic         display_clk1,
  output logic [1:0]   display_csb1,
  output logic [15:0]  display_addr1,
  input  wire  [63:0]  display_dout1,
  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  wire          ro_ready
);

  localparam int DEPTH = 8;
  localparam logic [7:0] SOURCE_ADDRESS = 8'h50;
  localparam logic [7:0] START_ADDRESS = 8'h51;
  localparam logic [7:0] LENGTH_ADDRESS = 8'h52;
  localparam logic [7:0] CMD_ADDRESS = 8'h53;
  localparam logic [7:0] STATUS_ADDRESS = 8'h54;
  localparam logic [1:0] SOURCE_MEMORY = 2'd0;
  localparam logic [1:0] SOURCE_SEGMENT = 2'd1;
  localparam logic [1:0] SOURCE_DISPLAY = 2'd2;

  // REGISTER BUS DECODE

  logic busy;
  logic setting_write;
  logic status_write;
  logic start_command;
  logic start;

  assign setting_write = bus_request && bus_write && (bus_address == SOURCE_ADDRESS || bus_address == START_ADDRESS || bus_address == LENGTH_ADDRESS);
  assign status_write = bus_request && bus_write && bus_address == STATUS_ADDRESS;
  assign start_command = bus_request && bus_write && bus_address == CMD_ADDRESS && bus_write_data[0];
  assign start = start_command && !busy;

  // SETTINGS

  logic [1:0]  source_setting;
  logic [9:0]  start_setting;
  logic [10:0] length_setting;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      source_setting <= '0;
      start_setting <= '0;
      length_setting <= '0;
    end else if (setting_write && !busy) begin
      if (bus_address == SOURCE_ADDRESS) begin
        source_setting <= bus_write_data[1:0];
      end
      if (bus_address == START_ADDRESS) begin
        start_setting <= bus_write_data[9:0];
      end
      if (bus_address == LENGTH_ADDRESS) begin
        length_setting <= bus_write_data[10:0];
      end
    end
  end

  // The record port follows RO_START, so the record is ready in the cycle of the command.
  assign record_index = start_setting[4:0];

  // TRANSFER SETUP

  logic        record_valid;
  logic [9:0]  record_first;
  logic [10:0] record_words;
  logic [10:0] transfer_length;
  logic [9:0]  transfer_address;
  logic [9:0]  transfer_mask;
  logic        refuse;

  assign record_valid = record[39];
  assign record_first = record[9:0];
  assign record_words = {1'b0, record[19:10]} + record[30:20];

  always_comb begin
    transfer_length = length_setting;
    transfer_address = start_setting;
    transfer_mask = 10'h3FF;
    refuse = length_setting == '0;
    case (source_setting)
      SOURCE_MEMORY: begin
      end
      SOURCE_SEGMENT: begin
        transfer_length = record_words;
        transfer_address = record_first;
        transfer_mask = 10'h3FF >> segment_size_log2;
        refuse = !record_valid || record_words == '0;
      end
      SOURCE_DISPLAY: begin
        transfer_address = {2'b00, start_setting[7:0]};
        transfer_mask = 10'h0FF;
      end
      default: begin
        refuse = 1'b1;
      end
    endcase
  end

  // TRANSFER STATE

  logic        display_mode;
  logic        segment_mode;
  logic [9:0]  mask;
  logic [9:0]  next_address;
  logic [10:0] reads_left;         // reads not yet started
  logic [10:0] output_left;        // beats not yet in the output register
  logic [3:0]  credits;            // free queue entries less reads in flight
  logic        load;               // start one read
  logic        memory_free;
  logic        pop;                // queue head moves to the output register
  logic        beat_last;
  logic        overwritten;

  assign memory_free = !read_request || read_grant;
  assign load = busy && reads_left != '0 && credits != '0 && (display_mode || memory_free);
  assign beat_last = ro_valid && ro_ready && ro_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      display_mode <= 1'b0;
      segment_mode <= 1'b0;
      mask <= '0;
      next_address <= '0;
      reads_left <= '0;
      output_left <= '0;
    end else if (start && !refuse) begin
      busy <= 1'b1;
      display_mode <= source_setting == SOURCE_DISPLAY;
      segment_mode <= source_setting == SOURCE_SEGMENT;
      mask <= transfer_mask;
      next_address <= transfer_address;
      reads_left <= transfer_length;
      output_left <= transfer_length;
    end else begin
      if (beat_last) begin
        busy <= 1'b0;
      end
      if (load) begin
        next_address <= (next_address & ~mask) | ((next_address + 10'd1) & mask);
        reads_left <= reads_left - 11'd1;
      end
      if (pop) begin
        output_left <= output_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 4'(DEPTH);
    end else begin
      credits <= credits - 4'(load) + 4'(pop);
    end
  end

  // OVERWRITE WATCH

  // A reopen pulse names the opened segment by its index in the layout of its acquisition, which is
  // the layout of the cycle of the pulse. It overwrites a segment transfer when the opened
  // segment's words and the transfer's segment's words overlap, whatever the two layouts: the
  // transfer's base and mask are kept from START (the segment's base is next_address outside the
  // mask, since reads wrap inside it). Aligned power-of-two ranges overlap when their bases agree
  // outside both masks. The watch runs until the last read has left for its bank.
  logic       watching;
  logic [9:0] reopen_mask;
  logic [9:0] reopen_base;
  logic [9:0] start_base;
  logic       reopen_hits_start;
  logic       reopen_hits_transfer;

  assign watching = busy && segment_mode && (reads_left != '0 || read_request);
  assign reopen_mask = 10'h3FF >> segment_size_log2;
  assign reopen_base = 10'({reopen_index, 5'd0} << (3'd5 - segment_size_log2));
  assign start_base = 10'({start_setting[4:0], 5'd0} << (3'd5 - segment_size_log2));
  assign reopen_hits_start = reopen && ((start_base ^ reopen_base) & ~(transfer_mask | reopen_mask)) == '0;
  assign reopen_hits_transfer = reopen && ((next_address ^ reopen_base) & ~(mask | reopen_mask)) == '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overwritten <= 1'b0;
    end else if (start && !refuse) begin
      overwritten <= source_setting == SOURCE_SEGMENT && reopen_hits_start;
    end else if (start) begin
      overwritten <= 1'b0;
    end else if (watching && reopen_hits_transfer) begin
      overwritten <= 1'b1;
    end
  end

  // MEMORY READ REQUEST

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
    end else if (load && !display_mode) begin
      read_request <= 1'b1;
    end else if (read_grant) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load && !display_mode) begin
      read_address <= next_address;
    end
  end

  // DISPLAY READ REQUEST

  logic       display_read;
  logic [7:0] display_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      display_read <= 1'b0;
    end else begin
      display_read <= load && display_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (load && display_mode) begin
      display_address <= next_address[7:0];
    end
  end

  clock_gate display_gate (
    .clk         (clk),
    .enable      (display_read),
    .test_enable (scan_en),
    .gated_clk   (display_clk1)
  );

  assign display_csb1 = {2{!display_read}};
  assign display_addr1 = {2{display_address}};

  // RETURN PIPELINE

  logic read_bank;                 // the bank input register holds the read
  logic read_capture;              // read data arrives this cycle
  logic read_captured;
  logic group_bank;
  logic group_capture;
  logic group_captured;
  logic display_capture;
  logic display_captured;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_bank <= 1'b0;
      read_capture <= 1'b0;
      read_captured <= 1'b0;
      group_bank <= 1'b0;
      group_capture <= 1'b0;
      group_captured <= 1'b0;
      display_capture <= 1'b0;
      display_captured <= 1'b0;
    end else begin
      read_bank <= read_request && read_grant;
      read_capture <= read_bank;
      read_captured <= read_capture;
      group_bank <= read_address[0];
      group_capture <= group_bank;
      group_captured <= group_capture;
      display_capture <= display_read;
      display_captured <= display_capture;
    end
  end

  // BANK CHANNEL CAPTURE

  // The macro drives dout0 half a cycle after the read edge and makes it unknown after its next
  // clock edge, so the word is captured at the first core edge after the read edge.
  logic [127:0] captured_word [2];

  for (genvar g = 0; g < 2; g++) begin : group
    logic         capture_clk;
    logic [127:0] word;

    clock_gate capture_gate (
      .clk         (clk),
      .enable      (read_capture && group_capture == 1'(g)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= port0_dout[128*g +: 128];
    end

    assign captured_word[g] = word;
  end

  logic        display_capture_clk;
  logic [63:0] display_word;

  clock_gate display_capture_gate (
    .clk         (clk),
    .enable      (display_capture),
    .test_enable (scan_en),
    .gated_clk   (display_capture_clk)
  );

  always_ff @(posedge display_capture_clk) begin
    display_word <= display_dout1;
  end

  // GATHER REGISTER

  logic         gather_valid;
  logic [127:0] gather_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= read_captured || display_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (display_captured) begin
      gather_word <= {64'd0, display_word};
    end else begin
      gather_word <= captured_word[group_captured];
    end
  end

  // OUTPUT QUEUE

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [127:0] queue_word [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic         slot_clk;
    logic [127:0] word;

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (gather_valid && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= gather_word;
    end

    assign queue_word[k] = word;
  end

  assign pop = count != '0 && (!ro_valid || ro_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(gather_valid);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(gather_valid) - 4'(pop);
    end
  end

  // OUTPUT REGISTER

  logic output_clk;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ro_data <= queue_word[read_pointer];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end else if (pop) begin
      ro_valid <= 1'b1;
      ro_last <= output_left == 11'd1;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
    end
  end

  // STATUS

  logic refused;
  logic cmd_ignored;
  logic write_ignored;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      refused <= 1'b0;
      cmd_ignored <= 1'b0;
      write_ignored <= 1'b0;
    end else begin
      if (start && refuse) begin
        refused <= 1'b1;
      end else if (status_write && bus_write_data[2]) begin
        refused <= 1'b0;
      end
      if (start_command && busy) begin
        cmd_ignored <= 1'b1;
      end else if (status_write && bus_write_data[3]) begin
        cmd_ignored <= 1'b0;
      end
      if (setting_write && busy) begin
        write_ignored <= 1'b1;
      end else if (status_write && bus_write_data[4]) begin
        write_ignored <= 1'b0;
      end
    end
  end

  // REGISTER READ

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (bus_request && !bus_write) begin
      case (bus_address)
        SOURCE_ADDRESS: read_data = {30'd0, source_setting};
        START_ADDRESS:  read_data = {22'd0, start_setting};
        LENGTH_ADDRESS: read_data = {21'd0, length_setting};
        STATUS_ADDRESS: read_data = {27'd0, write_ignored, cmd_ignored, refused, overwritten, busy};
        default:        read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_read_data <= '0;
    end else begin
      bus_read_data <= read_data;
    end
  end

endmodule

`default_nettype wire
