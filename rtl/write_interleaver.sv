// Carries the acquisition word to its bank group and schedules port 0 between writes and readout.
`default_nettype none

module write_interleaver (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire          write_enable,
  input  wire  [9:0]   write_address,
  input  wire          write_hole,
  input  wire          write_phase,
  input  wire  [127:0] word,
  input  wire          read_request,
  input  wire  [9:0]   read_address,
  output logic         read_grant,
  output logic [1:0]   port0_clk,
  output logic [7:0]   port0_csb,
  output logic [7:0]   port0_web,
  output logic [71:0]  port0_addr,
  output logic [255:0] port0_din
);

  localparam int BANKS = 8;

  // WRITE STAGE

  logic         stage_write;
  logic [9:0]   stage_address;
  logic [127:0] stage_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= write_enable && !write_hole;
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= write_address;
    stage_word <= word;
  end

  // BUS REGISTER

  logic         bus_write;
  logic [9:0]   bus_address;
  logic [127:0] bus_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_write <= 1'b0;
    end else begin
      bus_write <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    bus_address <= stage_address;
    bus_word <= stage_word;
  end

  // PORT 0 SCHEDULE

  logic [1:0] group_write;
  logic [1:0] group_read;

  // A write in the bus register has the parity of write_phase, the cycle's parity, so group g writes
  // only in cycles of parity g. A read of group g is granted only in the other cycles, with or
  // without a write: a read stream at one address a cycle, once granted, then never meets a write.
  assign read_grant = read_request && read_address[0] != write_phase;

  for (genvar g = 0; g < 2; g++) begin : group
    logic access;

    assign group_write[g] = bus_write && bus_address[0] == 1'(g);
    assign group_read[g] = read_grant && read_address[0] == 1'(g);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        access <= 1'b0;
      end else begin
        access <= group_write[g] || group_read[g];
      end
    end

    clock_gate port0_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (port0_clk[g])
    );
  end

  // BANK INPUT REGISTERS

  // Every bank gets its own copy of the command and address registers, placed in its channel
  // beside the pins. The keep attribute stops synthesis from merging the copies of a group.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    localparam int G = b / 4;
    localparam int SLICE = b % 4;

    logic       write;
    logic       read;
    logic       csb;
    logic       web;
    logic [8:0] address;
    logic [31:0] data;

    assign write = group_write[G];
    assign read = group_read[G];

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        csb <= 1'b1;
        web <= 1'b1;
      end else begin
        csb <= !(write || read);
        web <= !write;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (write) begin
        address <= bus_address[9:1];
      end else if (read) begin
        address <= read_address[9:1];
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        data <= bus_word[32*SLICE +: 32];
      end
    end

    assign port0_csb[b] = csb;
    assign port0_web[b] = web;
    assign port0_addr[9*b +: 9] = address;
    assign port0_din[32*b +: 32] = data;
  end

endmodule

`default_nettype wire
