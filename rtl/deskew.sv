// Aligns the four lane readers on their frame markers and restores the sample order.
`default_nettype none

module deskew (
  input  wire          clk,
  input  wire          reset_n,
  input  wire  [131:0] head,
  input  wire  [19:0]  occupancy,
  input  wire  [3:0]   write_step,
  input  wire  [3:0]   overflow,
  input  wire  [3:0]   lane_active,
  output logic [3:0]   pop,
  output logic [3:0]   running,
  output logic         out_valid,
  output logic [127:0] out_word,
  input  wire          bus_request,
  input  wire          bus_write,
  input  wire  [7:0]   bus_address,
  // verilator lint_off UNUSEDSIGNAL
  input  wire  [31:0]  bus_write_data,   // only the register fields are read
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  bus_read_data
);

  localparam int LANES = 4;
  localparam logic [7:0] CTRL_ADDRESS = 8'h10;
  localparam logic [7:0] STATUS_ADDRESS = 8'h11;
  localparam logic [7:0] CMD_ADDRESS = 8'h12;
  localparam logic [4:0] START_LEVEL = 5'd2;
  localparam logic [3:0] HOLD_LIMIT = 4'd9;

  // REGISTER BUS DECODE

  logic ctrl_write;
  logic status_write;
  logic realign_command;

  assign ctrl_write = bus_request && bus_write && bus_address == CTRL_ADDRESS;
  assign status_write = bus_request && bus_write && bus_address == STATUS_ADDRESS;
  assign realign_command = bus_request && bus_write && bus_address == CMD_ADDRESS && bus_write_data[0];

  // LANE VIEW

  logic [LANES-1:0]      frame;
  logic [LANES-1:0]      head_ready;
  logic [LANES-1:0]      at_start_level;
  logic [LANES-1:0]      steps_seen;
  logic [LANES-1:0]      hold_last;
  logic [LANES-1:0][1:0] step_count;   // write steps seen since the start rule began, up to 2
  logic [LANES-1:0][3:0] hold_count;   // cycles held with a marker at the head

  for (genvar k = 0; k < LANES; k++) begin : lane
    assign frame[k] = head[33*k+32];
    assign head_ready[k] = occupancy[5*k +: 5] != 5'd0;
    assign at_start_level[k] = occupancy[5*k +: 5] == START_LEVEL;
    assign steps_seen[k] = step_count[k][1];
    assign hold_last[k] = hold_count[k] == HOLD_LIMIT;
  end

  // ATTEMPT CONTROL

  logic       realign_on_error;
  logic       aligned;         // also the valid bit of the output word
  logic       begin_pending;   // an attempt waits for every lane to leave reset
  logic       timeout_seen;
  logic       miss_seen;
  logic [7:0] word_count;
  logic [3:0] overflow_last;

  logic       all_active;
  logic [3:0] overflow_rise;
  logic       restart;
  logic       attempt_open;
  logic       attempt_begin;

  assign all_active = &lane_active;
  assign overflow_rise = overflow & ~overflow_last;

  // Timeout and marker miss restart the attempt one cycle after they are seen, so the frame
  // bits from the head mux reach little more than the release and the pointers. A timeout
  // still drops the running bits at once, because the holding lanes keep filling until the
  // lane sides see them fall.
  assign restart = realign_command
                || timeout_seen
                || (realign_on_error && ((miss_seen && aligned) || |overflow_rise))
                || !all_active;
  assign attempt_open = restart || begin_pending;
  assign attempt_begin = attempt_open && all_active;

  // Start rule, seek and release
  logic [LANES-1:0] seeking;
  logic [LANES-1:0] marker_ready;
  logic [LANES-1:0] start_now;
  logic             release_lanes;
  logic             expected_marker;
  logic             miss_now;
  logic             timeout_now;

  assign seeking = running & {LANES{!aligned}};
  assign marker_ready = seeking & head_ready & frame;
  assign start_now = ~running & at_start_level & steps_seen & {LANES{!attempt_open}};
  assign release_lanes = !attempt_open && &marker_ready;
  assign pop = {LANES{aligned || release_lanes}} | (seeking & head_ready & ~frame);
  assign out_valid = aligned;

  // Marker check and hold timeout
  assign expected_marker = word_count == 8'd0;
  assign miss_now = aligned && (expected_marker ? !(&frame) : |frame);
  assign timeout_now = |hold_last && !release_lanes;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= '0;
      aligned <= 1'b0;
      begin_pending <= 1'b1;
      timeout_seen <= 1'b0;
      miss_seen <= 1'b0;
      word_count <= '0;
      overflow_last <= '0;
    end else begin
      running <= (attempt_open || timeout_now) ? '0 : running | start_now;
      aligned <= !attempt_open && (aligned || release_lanes);
      begin_pending <= attempt_open && !all_active;
      timeout_seen <= timeout_now && !attempt_open;
      miss_seen <= miss_now;
      overflow_last <= overflow;
      if (release_lanes) begin
        word_count <= 8'd1;
      end else if (aligned) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : count
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        step_count[k] <= '0;
        hold_count[k] <= '0;
      end else begin
        if (attempt_open) begin
          step_count[k] <= '0;
        end else if (write_step[k] && !step_count[k][1]) begin
          step_count[k] <= step_count[k] + 2'd1;
        end
        if (attempt_open || release_lanes || !marker_ready[k]) begin
          hold_count[k] <= '0;
        end else begin
          hold_count[k] <= hold_count[k] + 4'd1;
        end
      end
    end
  end

  // OUTPUT WORD

  // Capture only while every head has been seen written, so the word register never samples
  // an entry that is being written.
  logic         capture;
  logic [127:0] ordered;

  assign capture = aligned || &(running & head_ready);

  for (genvar j = 0; j < 4; j++) begin : sample_byte
    for (genvar k = 0; k < LANES; k++) begin : sample_lane
      assign ordered[8*(4*j+k) +: 8] = head[33*k + 8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      out_word <= ordered;
    end
  end

  // STATUS

  logic [3:0]  overflow_status;
  logic        marker_miss_status;
  logic        hold_timeout_status;
  logic [3:0]  lane_reset_status;
  logic [7:0]  attempts;
  logic [3:0]  overflow_clear;
  logic        marker_miss_clear;
  logic        hold_timeout_clear;
  logic [3:0]  lane_reset_clear;
  logic        attempts_clear;
  logic [7:0]  attempts_base;

  // Write one to clear
  assign overflow_clear = bus_write_data[7:4] & {4{status_write}};
  assign marker_miss_clear = bus_write_data[8] && status_write;
  assign hold_timeout_clear = bus_write_data[9] && status_write;
  assign lane_reset_clear = bus_write_data[15:12] & {4{status_write}};
  assign attempts_clear = bus_write_data[24] && status_write;
  assign attempts_base = attempts_clear ? 8'd0 : attempts;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      realign_on_error <= 1'b1;
      overflow_status <= '0;
      marker_miss_status <= 1'b0;
      hold_timeout_status <= 1'b0;
      lane_reset_status <= '0;
      attempts <= '0;
    end else begin
      if (ctrl_write) begin
        realign_on_error <= bus_write_data[0];
      end
      overflow_status <= overflow_rise | (overflow_status & ~overflow_clear);
      marker_miss_status <= miss_seen || (marker_miss_status && !marker_miss_clear);
      hold_timeout_status <= timeout_seen || (hold_timeout_status && !hold_timeout_clear);
      lane_reset_status <= ~lane_active | (lane_reset_status & ~lane_reset_clear);
      if (attempt_begin && attempts_base != 8'hFF) begin
        attempts <= attempts_base + 8'd1;
      end else begin
        attempts <= attempts_base;
      end
    end
  end

  // REGISTER READ

  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {attempts, 8'd0, lane_reset_status, 2'b00, hold_timeout_status,
                        marker_miss_status, overflow_status, 3'b000, aligned};

  always_comb begin
    read_value = '0;
    if (bus_request && !bus_write) begin
      case (bus_address)
        CTRL_ADDRESS:   read_value = {31'd0, realign_on_error};
        STATUS_ADDRESS: read_value = status_word;
        default:        read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_read_data <= '0;
    end else begin
      bus_read_data <= read_value;
    end
  end

endmodule

`default_nettype wire
