// Register port and the two-stage register bus to the units.
`default_nettype none

module reg_block #(
  parameter int PATTERN_LENGTH = 12
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire  [7:0]  reg_addr,
  input  wire  [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bus_request,
  output logic        bus_write,
  output logic [7:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  wire  [31:0] deskew_read_data,
  input  wire  [31:0] segment_read_data,
  input  wire  [31:0] search_read_data,
  input  wire  [31:0] readout_read_data
);

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] PARAM_ADDRESS = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h5341_4351;
  localparam logic [4:0] LENGTH_FIELD = 5'(PATTERN_LENGTH);

  // PORT STAGE

  logic        idle;
  logic        take;
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic        collect;          // unit read data is on the bus
  logic        collect_read;
  logic [31:0] own_read_data;

  // The idle flop is held set by reset, so the first request after the release is taken in the
  // first cycle in which the flops are free to capture it.
  assign take = reg_req && idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else if (take) begin
      idle <= 1'b0;
    end else if (reg_ack) begin
      idle <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_request <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_write_data <= '0;
    end else begin
      port_request <= take;
      port_write <= reg_write;
      port_address <= reg_addr;
      port_write_data <= reg_wdata;
    end
  end

  // BUS STAGE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
    end else begin
      bus_request <= port_request;
      bus_write <= port_write;
      bus_address <= port_address;
      bus_write_data <= port_write_data;
    end
  end

  // OWN REGISTERS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      own_read_data <= '0;
      collect <= 1'b0;
      collect_read <= 1'b0;
    end else begin
      collect <= bus_request;
      collect_read <= bus_request && !bus_write;
      if (bus_request && !bus_write && bus_address == ID_ADDRESS) begin
        own_read_data <= ID_VALUE;
      end else if (bus_request && !bus_write && bus_address == PARAM_ADDRESS) begin
        own_read_data <= {27'd0, LENGTH_FIELD};
      end else begin
        own_read_data <= '0;
      end
    end
  end

  // ACKNOWLEDGE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= collect;
      if (collect_read) begin
        reg_rdata <= own_read_data | deskew_read_data | segment_read_data | search_read_data | readout_read_data;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule

`default_nettype wire
