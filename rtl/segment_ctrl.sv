// Segment addressing, trigger capture and the segment record table.
`default_nettype none

module segment_ctrl (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         trig_in,
  input  wire  [3:0]  trig_pos,
  output logic        trig_armed,
  output logic        trig_seg_done,
  input  wire         word_valid,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic        write_hole,
  output logic        write_phase,
  input  wire  [4:0]  search_record_index,
  output logic [39:0] search_record,
  input  wire  [4:0]  readout_record_index,
  output logic [39:0] readout_record,
  output logic [2:0]  segment_size_log2,
  output logic        reopen,
  output logic [4:0]  reopen_index,
  input  wire         bus_request,
  input  wire         bus_write,
  input  wire  [7:0]  bus_address,
  // verilator lint_off UNUSEDSIGNAL
  input  wire  [31:0] bus_write_data,   // only the register fields are read
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] bus_read_data
);

  localparam int ENTRIES = 32;
  localparam logic [7:0] CFG_ADDRESS = 8'h20;
  localparam logic [7:0] PRE_ADDRESS = 8'h21;
  localparam logic [7:0] POST_ADDRESS = 8'h22;
  localparam logic [7:0] CMD_ADDRESS = 8'h23;
  localparam logic [7:0] STATUS_ADDRESS = 8'h24;
  localparam logic [7:0] INDEX_ADDRESS = 8'h25;
  localparam logic [7:0] W0_ADDRESS = 8'h26;
  localparam logic [7:0] W1_ADDRESS = 8'h27;
  localparam logic [7:0] W2_ADDRESS = 8'h28;
  localparam logic [7:0] HOLDOFF_ADDRESS = 8'h29;

  // TRIGGER INPUT REGISTERS

  // These flops and the two output flops below are placed by the trigger pins, and nothing else
  // sits between them and the pins.
  logic       trigger_sampled;
  logic [3:0] position_sampled;
  logic       armed_sampled;       // trig_armed in the cycle of the sampled trigger

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trigger_sampled <= 1'b0;
      position_sampled <= '0;
      armed_sampled <= 1'b0;
    end else begin
      trigger_sampled <= trig_in;
      position_sampled <= trig_pos;
      armed_sampled <= trig_armed;
    end
  end

  // REGISTER BUS DECODE

  logic cfg_write;
  logic pre_write;
  logic post_write;
  logic cmd_write;
  logic status_write;
  logic index_write;
  logic holdoff_write;
  logic register_read;
  logic arm_command;
  logic stop_command;

  assign cfg_write = bus_request && bus_write && bus_address == CFG_ADDRESS;
  assign pre_write = bus_request && bus_write && bus_address == PRE_ADDRESS;
  assign post_write = bus_request && bus_write && bus_address == POST_ADDRESS;
  assign cmd_write = bus_request && bus_write && bus_address == CMD_ADDRESS;
  assign status_write = bus_request && bus_write && bus_address == STATUS_ADDRESS;
  assign index_write = bus_request && bus_write && bus_address == INDEX_ADDRESS;
  assign holdoff_write = bus_request && bus_write && bus_address == HOLDOFF_ADDRESS;
  assign register_read = bus_request && !bus_write;
  assign arm_command = cmd_write && bus_write_data[0];
  assign stop_command = cmd_write && bus_write_data[1];

  // CONFIGURATION REGISTERS

  logic [2:0]  cfg_segments_log2;
  logic        cfg_continuous;
  logic [9:0]  cfg_pre;
  logic [10:0] cfg_post;
  logic [4:0]  record_select;
  logic [15:0] cfg_holdoff;        // trigger holdoff in core cycles, used from the next accepted trigger

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_segments_log2 <= '0;
      cfg_continuous <= 1'b0;
      cfg_pre <= '0;
      cfg_post <= 11'd1;
      record_select <= '0;
      cfg_holdoff <= '0;
    end else begin
      if (cfg_write) begin
        cfg_segments_log2 <= bus_write_data[2:0];
        cfg_continuous <= bus_write_data[8];
      end
      if (pre_write) begin
        cfg_pre <= bus_write_data[9:0];
      end
      if (post_write) begin
        cfg_post <= bus_write_data[10:0];
      end
      if (index_write) begin
        record_select <= bus_write_data[4:0];
      end
      if (holdoff_write) begin
        cfg_holdoff <= bus_write_data[15:0];
      end
    end
  end

  // ARM AND STOP

  logic [11:0] cfg_words;
  logic [11:0] cfg_size;
  logic        cfg_legal;
  logic        acquiring;
  logic        arm;
  logic        arm_refused;
  logic        arm_ignored;

  assign cfg_words = {2'b00, cfg_pre} + {1'b0, cfg_post};
  assign cfg_size = 12'd1024 >> cfg_segments_log2;
  assign cfg_legal = cfg_segments_log2 <= 3'd5 && cfg_post != '0 && cfg_words <= cfg_size;

  // A write with both command bits stops acquisition and ignores the arm.
  assign arm = arm_command && !stop_command && !acquiring && cfg_legal;
  assign arm_ignored = arm_command && (stop_command || acquiring);
  assign arm_refused = arm_command && !stop_command && !acquiring && !cfg_legal;

  // LATCHED CONFIGURATION

  logic [2:0]  segments_log2;
  logic        continuous;
  logic [9:0]  pre_count;
  logic [10:0] post_count;
  logic [9:0]  mask;               // word offset bits inside a segment
  logic [10:0] record_words;       // ACQ_PRE + ACQ_POST, the record's words

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segments_log2 <= '0;
      continuous <= 1'b0;
      pre_count <= '0;
      post_count <= 11'd1;
      record_words <= 11'd1;
    end else if (arm) begin
      segments_log2 <= cfg_segments_log2;
      continuous <= cfg_continuous;
      pre_count <= cfg_pre;
      post_count <= cfg_post;
      record_words <= cfg_words[10:0];
    end
  end

  assign mask = 10'h3FF >> segments_log2;

  // The size code goes out registered, as the records do, so that a record read in the cycle after
  // an ARM still arrives with its own layout.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_size_log2 <= '0;
    end else begin
      segment_size_log2 <= segments_log2;
    end
  end

  // ACQUISITION STATE

  logic        phase;              // free-running cycle parity
  logic [9:0]  address;
  logic [4:0]  segment;
  logic [9:0]  pre_left;           // pre-trigger words still to come before arming
  logic        triggered;
  logic [10:0] post_left;          // post-trigger words left, this cycle's included
  // The record's words are the last ACQ_PRE + ACQ_POST words of the segment, so the gap flag is
  // set when fewer valid words than that stand in a row at the close. need counts the valid words
  // still wanted in a row: the record's length from the segment's first word and after every word
  // that is not valid, less one for each valid word, down to 0.
  logic [10:0] need;               // valid words in a row still wanted, after the earlier words
  logic        opening;            // this cycle's word is the segment's first
  logic        accepted_last;
  logic [9:0]  address_last;
  logic [31:0] timestamp;          // cycles since the first word, less one

  // TRIGGER DECISION

  logic accept;
  logic close_late;
  logic last_segment;
  logic finishing;
  logic [9:0] following_base;
  logic [4:0] following_segment;

  assign accept = trigger_sampled && armed_sampled && !accepted_last;
  assign last_segment = &(address | mask);
  assign finishing = last_segment && !continuous;
  assign following_base = (address | mask) + 10'd1;
  assign following_segment = last_segment ? 5'd0 : segment + 5'd1;

  // With one post-trigger word the trigger word was the segment's last, so the word of the
  // decision cycle already belongs to the next segment. The state of this cycle is switched here.
  assign close_late = accept && post_count == 11'd1;

  // STATE OF THIS CYCLE

  logic        now_acquiring;
  logic [9:0]  now_address;
  logic [4:0]  now_segment;
  logic [9:0]  now_pre_left;
  logic        now_triggered;
  logic [10:0] now_post_left;
  logic [10:0] now_need;
  logic        now_opening;

  always_comb begin
    now_acquiring = acquiring;
    now_address = address;
    now_segment = segment;
    now_pre_left = pre_left;
    now_triggered = triggered || accept;
    now_post_left = accept ? post_count - 11'd1 : post_left;
    now_need = need;
    now_opening = opening;
    if (close_late) begin
      now_acquiring = acquiring && !finishing;
      now_address = following_base | {9'd0, phase};
      now_segment = following_segment;
      now_pre_left = pre_count;
      now_triggered = 1'b0;
      now_need = record_words;
      now_opening = acquiring && !finishing;
    end
  end

  assign write_enable = now_acquiring;
  assign write_address = now_address;
  assign write_hole = !word_valid;
  // This cycle's write address, when there is one, has the parity of phase (ARM and every close
  // align it), so the word reaches the bus register two cycles on in a cycle of the same parity.
  assign write_phase = phase;

  // SEGMENT EVENTS

  logic       close_now;           // this cycle's word is the segment's last
  logic       close_event;
  logic [4:0] close_index;
  logic       close_gap;
  logic [10:0] need_next;          // need after this cycle's word
  logic       open_event;
  logic [9:0] next_in_segment;

  assign close_now = now_acquiring && now_triggered && now_post_left == 11'd1;
  assign close_event = close_now || close_late;
  assign close_index = segment;
  assign need_next = word_valid ? now_need - 11'(now_need != '0) : record_words;
  // With one post-trigger word the segment's last word was the one of the cycle before.
  assign close_gap = close_late ? need != '0 : need_next != '0;
  assign open_event = now_opening && now_acquiring;
  assign next_in_segment = (now_address & ~mask) | ((now_address + 10'd1) & mask);

  // NEXT STATE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
      acquiring <= 1'b0;
      address <= '0;
      segment <= '0;
      pre_left <= '0;
      triggered <= 1'b0;
      post_left <= '0;
      need <= 11'd1;
      opening <= 1'b0;
      accepted_last <= 1'b0;
      address_last <= '0;
    end else begin
      phase <= !phase;
      accepted_last <= accept;
      address_last <= now_address;
      if (arm) begin
        acquiring <= 1'b1;
        address <= {9'd0, !phase};
        segment <= '0;
        pre_left <= cfg_pre;
        triggered <= 1'b0;
        need <= cfg_words[10:0];
        opening <= 1'b1;
      end else if (close_now) begin
        acquiring <= !finishing && !stop_command;
        address <= following_base | {9'd0, !phase};
        segment <= following_segment;
        pre_left <= pre_count;
        triggered <= 1'b0;
        need <= record_words;
        opening <= !finishing;
      end else begin
        acquiring <= now_acquiring && !stop_command;
        address <= next_in_segment;
        segment <= now_segment;
        pre_left <= now_pre_left - 10'(now_pre_left != '0);
        triggered <= now_triggered;
        post_left <= now_post_left - 11'(now_triggered);
        need <= need_next;
        opening <= 1'b0;
      end
    end
  end

  // The timestamp runs one behind, so that in the decision cycle it already gives the trigger word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      timestamp <= '0;
    end else if (arm) begin
      timestamp <= '1;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // TRIGGER HOLDOFF

  // A trigger accepted in this cycle (its port cycle was the one before) with a holdoff H of 3 or
  // more holds trig_armed low from the cycle after next to port cycle H-1 after the trigger: the
  // flag's register shows the hold from the cycle after this one, and holdoff_left counts the
  // cycles after this one in which armed_next is still held low. A holdoff of 0, 1 or 2 needs no
  // hold, since a trigger in the cycle after an accepted one is already ignored. ARM starts with no
  // holdoff; after STOP or the last segment trig_armed is low until the next ARM anyway.
  logic [15:0] holdoff_left;
  logic        holdoff_long;
  logic        holdoff_hold;

  assign holdoff_long = cfg_holdoff > 16'd2;
  assign holdoff_hold = holdoff_left != '0 || (accept && holdoff_long);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      holdoff_left <= '0;
    end else if (arm) begin
      holdoff_left <= '0;
    end else if (accept && holdoff_long) begin
      holdoff_left <= cfg_holdoff - 16'd3;
    end else if (holdoff_left != '0) begin
      holdoff_left <= holdoff_left - 16'd1;
    end
  end

  // TRIGGER OUTPUTS

  logic armed_next;
  logic done_stage;

  always_comb begin
    if (arm) begin
      armed_next = cfg_pre == '0;
    end else if (stop_command || !now_acquiring || holdoff_hold) begin
      armed_next = 1'b0;
    end else if (close_now) begin
      armed_next = !finishing && pre_count == '0;
    end else begin
      armed_next = !now_triggered && now_pre_left <= 10'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trig_armed <= 1'b0;
      done_stage <= 1'b0;
      trig_seg_done <= 1'b0;
    end else begin
      trig_armed <= armed_next;
      done_stage <= close_now;
      trig_seg_done <= done_stage || close_late;
    end
  end

  // STATUS

  logic done;
  logic cfg_error;
  logic cmd_ignored;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
      cfg_error <= 1'b0;
      cmd_ignored <= 1'b0;
    end else begin
      if (arm) begin
        done <= 1'b0;
      end else if (close_event && finishing) begin
        done <= 1'b1;
      end
      if (arm_refused) begin
        cfg_error <= 1'b1;
      end else if (status_write && bus_write_data[16]) begin
        cfg_error <= 1'b0;
      end
      if (arm_ignored) begin
        cmd_ignored <= 1'b1;
      end else if (status_write && bus_write_data[17]) begin
        cmd_ignored <= 1'b0;
      end
    end
  end

  // REOPEN PULSE

  // Every opening of a segment is a reopen for a search or segment readout that reads it, the first
  // opening after ARM included.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reopen <= 1'b0;
      reopen_index <= '0;
    end else begin
      reopen <= open_event;
      reopen_index <= now_segment;
    end
  end

  // RECORD TABLE

  logic [9:0]  trigger_first;
  logic [9:0]  pre_start;

  assign pre_start = address_last - pre_count;
  assign trigger_first = (address_last & ~mask) | (pre_start & mask);

  logic [9:0]  entry_first [ENTRIES];
  logic [9:0]  entry_trigger [ENTRIES];
  logic [3:0]  entry_position [ENTRIES];
  logic [31:0] entry_timestamp [ENTRIES];
  logic [9:0]  entry_pre [ENTRIES];
  logic [10:0] entry_post [ENTRIES];
  logic [7:0]  entry_generation [ENTRIES];
  logic        entry_gap [ENTRIES];
  logic        entry_valid [ENTRIES];

  for (genvar j = 0; j < ENTRIES; j++) begin : entry
    logic        decide;
    logic        close;
    logic        open;
    logic        gated_clk;
    logic [9:0]  first;
    logic [9:0]  trigger;
    logic [3:0]  position;
    logic [31:0] stamp;
    logic [9:0]  pre;
    logic [10:0] post;
    logic [7:0]  generation;
    logic        hole;
    logic        valid;

    assign decide = accept && segment == 5'(j);
    assign close = close_event && close_index == 5'(j);
    assign open = open_event && now_segment == 5'(j);

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (decide || close || open || arm),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        first <= '0;
        trigger <= '0;
        position <= '0;
        stamp <= '0;
        pre <= '0;
        post <= '0;
      end else if (decide) begin
        first <= trigger_first;
        trigger <= address_last;
        position <= position_sampled;
        stamp <= timestamp;
        pre <= pre_count;
        post <= post_count;
      end
    end

    // An opening wins over a close in the same cycle, which happens only with one segment.
    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        generation <= '0;
        hole <= 1'b0;
        valid <= 1'b0;
      end else if (open) begin
        generation <= generation + 8'd1;
        hole <= 1'b0;
        valid <= 1'b0;
      end else if (close) begin
        hole <= close_gap;
        valid <= 1'b1;
      end else if (arm) begin
        valid <= 1'b0;
      end
    end

    assign entry_first[j] = first;
    assign entry_trigger[j] = trigger;
    assign entry_position[j] = position;
    assign entry_timestamp[j] = stamp;
    assign entry_pre[j] = pre;
    assign entry_post[j] = post;
    assign entry_generation[j] = generation;
    assign entry_gap[j] = hole;
    assign entry_valid[j] = valid;
  end

  // RECORD READ PORTS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_record <= '0;
      readout_record <= '0;
    end else begin
      search_record <= {entry_valid[search_record_index], entry_generation[search_record_index],
                        entry_post[search_record_index], entry_pre[search_record_index],
                        entry_first[search_record_index]};
      readout_record <= {entry_valid[readout_record_index], entry_generation[readout_record_index],
                         entry_post[readout_record_index], entry_pre[readout_record_index],
                         entry_first[readout_record_index]};
    end
  end

  // RECORD HOLDING REGISTER

  logic        hold_load;
  logic [31:0] hold_timestamp;
  logic [9:0]  hold_pre;
  logic [10:0] hold_post;
  logic [7:0]  hold_generation;

  assign hold_load = register_read && bus_address == W0_ADDRESS;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_timestamp <= '0;
      hold_pre <= '0;
      hold_post <= '0;
      hold_generation <= '0;
    end else if (hold_load) begin
      hold_timestamp <= entry_timestamp[record_select];
      hold_pre <= entry_pre[record_select];
      hold_post <= entry_post[record_select];
      hold_generation <= entry_generation[record_select];
    end
  end

  // REGISTER READ

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (register_read) begin
      case (bus_address)
        CFG_ADDRESS:    read_data = {23'd0, cfg_continuous, 5'd0, cfg_segments_log2};
        PRE_ADDRESS:    read_data = {22'd0, cfg_pre};
        POST_ADDRESS:   read_data = {21'd0, cfg_post};
        STATUS_ADDRESS: read_data = {14'd0, cmd_ignored, cfg_error, 3'd0, segment, 5'd0, done, trig_armed, acquiring};
        INDEX_ADDRESS:  read_data = {27'd0, record_select};
        W0_ADDRESS:     read_data = {6'd0, entry_valid[record_select], entry_gap[record_select],
                                     entry_position[record_select], entry_trigger[record_select],
                                     entry_first[record_select]};
        W1_ADDRESS:     read_data = hold_timestamp;
        W2_ADDRESS:     read_data = {3'd0, hold_generation, hold_post, hold_pre};
        HOLDOFF_ADDRESS: read_data = {16'd0, cfg_holdoff};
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
