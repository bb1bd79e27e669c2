// Sixteen-entry elastic buffer that carries one lane's words into the core clock domain.
`default_nettype none

module lane_buffer (
  input  wire         lane_clk,
  input  wire         lane_rst_n,
  input  wire  [31:0] lane_data,
  input  wire         lane_frame,
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire         pop,
  input  wire         running,
  output logic [32:0] head,
  output logic [4:0]  occupancy,
  output logic        write_step,
  output logic        overflow,
  output logic        lane_active
);

  localparam int DEPTH = 16;
  localparam logic [4:0] OVERFLOW_LEVEL = 5'd19;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Crossing sources of the core domain
  logic [4:0] read_gray;
  logic       running_hold;

  // LANE DOMAIN

  logic lane_reset_n;

  reset_sync lane_reset (
    .clk         (lane_clk),
    .reset_n_in  (lane_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (lane_reset_n)
  );

  // Input register
  logic [32:0] in_word;
  logic        in_valid;   // input register holds a word taken out of reset

  always_ff @(posedge lane_clk) begin
    in_word <= {lane_frame, lane_data};
  end

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
    end
  end

  // Write pointer
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_next;

  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (in_valid) begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Entries, each behind its own clock gate
  logic [DEPTH-1:0][32:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic        write_enable;
    logic        entry_clk;
    logic [32:0] word;

    assign write_enable = in_valid && write_pointer[3:0] == 4'(e);

    clock_gate gate (
      .clk         (lane_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end

    assign entry[e] = word;
  end

  // Reader state seen from the lane
  logic [4:0] read_gray_seen;
  logic       running_seen;

  sync_2ff #(.WIDTH(5)) read_sync (
    .clk     (lane_clk),
    .reset_n (lane_reset_n),
    .d       (read_gray),
    .q       (read_gray_seen)
  );

  sync_2ff #(.WIDTH(1)) running_sync (
    .clk     (lane_clk),
    .reset_n (lane_reset_n),
    .d       (running_hold),
    .q       (running_seen)
  );

  // Overflow flag
  // The level compare is registered and gated again by the running bit of the next cycle.
  // A core reset moves the read pointer and the running bit together, and their synchronizers
  // can resolve a cycle apart, so the extra stage keeps that jump from setting the flag.
  logic [4:0] seen_occupancy;
  logic       over_level;
  logic       overflow_flag;

  assign seen_occupancy = write_pointer - from_gray(read_gray_seen);

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      over_level <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      over_level <= running_seen && seen_occupancy >= OVERFLOW_LEVEL;
      overflow_flag <= running_seen && (overflow_flag || over_level);
    end
  end

  // CORE DOMAIN

  reset_sync lane_status (
    .clk         (core_clk),
    .reset_n_in  (lane_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (lane_active)
  );

  sync_2ff #(.WIDTH(1)) overflow_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (overflow_flag),
    .q       (overflow)
  );

  // Write pointer seen from the core
  logic [4:0] write_gray_seen;
  logic [4:0] write_gray_last;

  sync_2ff #(.WIDTH(5)) write_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (write_gray),
    .q       (write_gray_seen)
  );

  // Read pointer
  logic [4:0] read_pointer;
  logic [4:0] read_next;

  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_last <= '0;
      running_hold <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_next;
        read_gray <= to_gray(read_next);
      end
      write_gray_last <= write_gray_seen;
      running_hold <= running;
    end
  end

  assign occupancy = from_gray(write_gray_seen) - read_pointer;
  assign write_step = write_gray_seen != write_gray_last;

  // Head mux
  // The selected entry was written at least two core cycles before the write pointer showed it,
  // so the entry registers are read here without a synchronizer.
  assign head = entry[read_pointer[3:0]];

endmodule

`default_nettype wire
