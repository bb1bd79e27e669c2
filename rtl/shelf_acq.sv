// Segmented acquisition and search block of one scope channel.
`default_nettype none

module shelf_acq #(
  parameter int PATTERN_LENGTH = 8
) (
  input  wire         lane_clk0,
  input  wire         lane_rst_n0,
  input  wire  [31:0] lane0_data,
  input  wire         lane0_frame,
  input  wire         lane_clk1,
  input  wire         lane_rst_n1,
  input  wire  [31:0] lane1_data,
  input  wire         lane1_frame,
  input  wire         lane_clk2,
  input  wire         lane_rst_n2,
  input  wire  [31:0] lane2_data,
  input  wire         lane2_frame,
  input  wire         lane_clk3,
  input  wire         lane_rst_n3,
  input  wire  [31:0] lane3_data,
  input  wire         lane3_frame,
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          trig_in,
  input  wire  [3:0]   trig_pos,
  output logic         trig_armed,
  output logic         trig_seg_done,
  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  wire          ro_ready,
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire  [7:0]   reg_addr,
  input  wire  [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  wire          scan_en,
  input  wire          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire  [11:0]  scan_in,     // chains are stitched in the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  assign scan_out = '0;

  // CORE RESET

  logic core_reset_n;

  reset_sync core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // LANES

  logic [3:0]   lane_pop;
  logic [3:0]   lane_running;
  logic [131:0] lane_head;
  logic [19:0]  lane_occupancy;
  logic [3:0]   lane_write_step;
  logic [3:0]   lane_overflow;
  logic [3:0]   lane_active;

  lane_buffer lane0 (
    .lane_clk     (lane_clk0),
    .lane_rst_n   (lane_rst_n0),
    .lane_data    (lane0_data),
    .lane_frame   (lane0_frame),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .pop          (lane_pop[0]),
    .running      (lane_running[0]),
    .head         (lane_head[32:0]),
    .occupancy    (lane_occupancy[4:0]),
    .write_step   (lane_write_step[0]),
    .overflow     (lane_overflow[0]),
    .lane_active  (lane_active[0])
  );

  lane_buffer lane1 (
    .lane_clk     (lane_clk1),
    .lane_rst_n   (lane_rst_n1),
    .lane_data    (lane1_data),
    .lane_frame   (lane1_frame),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .pop          (lane_pop[1]),
    .running      (lane_running[1]),
    .head         (lane_head[65:33]),
    .occupancy    (lane_occupancy[9:5]),
    .write_step   (lane_write_step[1]),
    .overflow     (lane_overflow[1]),
    .lane_active  (lane_active[1])
  );

  lane_buffer lane2 (
    .lane_clk     (lane_clk2),
    .lane_rst_n   (lane_rst_n2),
    .lane_data    (lane2_data),
    .lane_frame   (lane2_frame),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .pop          (lane_pop[2]),
    .running      (lane_running[2]),
    .head         (lane_head[98:66]),
    .occupancy    (lane_occupancy[14:10]),
    .write_step   (lane_write_step[2]),
    .overflow     (lane_overflow[2]),
    .lane_active  (lane_active[2])
  );

  lane_buffer lane3 (
    .lane_clk     (lane_clk3),
    .lane_rst_n   (lane_rst_n3),
    .lane_data    (lane3_data),
    .lane_frame   (lane3_frame),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .pop          (lane_pop[3]),
    .running      (lane_running[3]),
    .head         (lane_head[131:99]),
    .occupancy    (lane_occupancy[19:15]),
    .write_step   (lane_write_step[3]),
    .overflow     (lane_overflow[3]),
    .lane_active  (lane_active[3])
  );

  // DESKEW

  logic         bus_request;
  logic         bus_write;
  logic [7:0]   bus_address;
  logic [31:0]  bus_write_data;
  logic [31:0]  deskew_read_data;
  logic [31:0]  segment_read_data;
  logic [31:0]  search_read_data;
  logic [31:0]  readout_read_data;
  logic         word_valid;
  logic [127:0] word;

  deskew deskew (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .head           (lane_head),
    .occupancy      (lane_occupancy),
    .write_step     (lane_write_step),
    .overflow       (lane_overflow),
    .lane_active    (lane_active),
    .pop            (lane_pop),
    .running        (lane_running),
    .out_valid      (word_valid),
    .out_word       (word),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (deskew_read_data)
  );

  // SEGMENTS AND TRIGGER

  logic        write_enable;
  logic [9:0]  write_address;
  logic        write_hole;
  logic        write_phase;
  logic [4:0]  search_record_index;
  logic [39:0] search_record;
  logic [4:0]  readout_record_index;
  logic [39:0] readout_record;
  logic [2:0]  segment_size_log2;
  logic        reopen;
  logic [4:0]  reopen_index;

  segment_ctrl segment_ctrl (
    .clk                  (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .trig_in              (trig_in),
    .trig_pos             (trig_pos),
    .trig_armed           (trig_armed),
    .trig_seg_done        (trig_seg_done),
    .word_valid           (word_valid),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_hole           (write_hole),
    .write_phase          (write_phase),
    .search_record_index  (search_record_index),
    .search_record        (search_record),
    .readout_record_index (readout_record_index),
    .readout_record       (readout_record),
    .segment_size_log2    (segment_size_log2),
    .reopen               (reopen),
    .reopen_index         (reopen_index),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_read_data        (segment_read_data)
  );

  // WRITE PATH

  logic         read_request;
  logic [9:0]   read_address;
  logic         read_grant;
  logic [1:0]   port0_clk;
  logic [7:0]   port0_csb;
  logic [7:0]   port0_web;
  logic [71:0]  port0_addr;
  logic [255:0] port0_din;
  logic [255:0] port0_dout;

  write_interleaver write_interleaver (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_hole    (write_hole),
    .write_phase   (write_phase),
    .word          (word),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .port0_clk     (port0_clk),
    .port0_csb     (port0_csb),
    .port0_web     (port0_web),
    .port0_addr    (port0_addr),
    .port0_din     (port0_din)
  );

  // SEARCH

  logic [1:0]   port1_clk;
  logic [7:0]   port1_csb;
  logic [71:0]  port1_addr;
  logic [255:0] port1_dout;
  logic         display_clk0;
  logic [1:0]   display_csb0;
  logic [1:0]   display_web0;
  logic [7:0]   display_wmask0;
  logic [15:0]  display_addr0;
  logic [63:0]  display_din0;

  search_fetch #(
    .PATTERN_LENGTH (PATTERN_LENGTH)
  ) search_fetch (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_data     (search_read_data),
    .record_index      (search_record_index),
    .record            (search_record),
    .segment_size_log2 (segment_size_log2),
    .reopen            (reopen),
    .reopen_index      (reopen_index),
    .port1_clk         (port1_clk),
    .port1_csb         (port1_csb),
    .port1_addr        (port1_addr),
    .port1_dout        (port1_dout),
    .display_clk0      (display_clk0),
    .display_csb0      (display_csb0),
    .display_web0      (display_web0),
    .display_wmask0    (display_wmask0),
    .display_addr0     (display_addr0),
    .display_din0      (display_din0)
  );

  // READOUT

  logic        display_clk1;
  logic [1:0]  display_csb1;
  logic [15:0] display_addr1;
  logic [63:0] display_dout1;

  readout readout (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_data     (readout_read_data),
    .record_index      (readout_record_index),
    .record            (readout_record),
    .segment_size_log2 (segment_size_log2),
    .reopen            (reopen),
    .reopen_index      (reopen_index),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .port0_dout        (port0_dout),
    .display_clk1      (display_clk1),
    .display_csb1      (display_csb1),
    .display_addr1     (display_addr1),
    .display_dout1     (display_dout1),
    .ro_data           (ro_data),
    .ro_valid          (ro_valid),
    .ro_last           (ro_last),
    .ro_ready          (ro_ready)
  );

  // REGISTER PORT

  reg_block #(
    .PATTERN_LENGTH (PATTERN_LENGTH)
  ) reg_block (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .deskew_read_data  (deskew_read_data),
    .segment_read_data (segment_read_data),
    .search_read_data  (search_read_data),
    .readout_read_data (readout_read_data)
  );

  // SAMPLE BANKS

  sram_512x32 bank0 (
    .clk0   (port0_clk[0]),
    .csb0   (port0_csb[0]),
    .web0   (port0_web[0]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[8:0]),
    .din0   (port0_din[31:0]),
    .dout0  (port0_dout[31:0]),
    .clk1   (port1_clk[0]),
    .csb1   (port1_csb[0]),
    .addr1  (port1_addr[8:0]),
    .dout1  (port1_dout[31:0])
  );

  sram_512x32 bank1 (
    .clk0   (port0_clk[0]),
    .csb0   (port0_csb[1]),
    .web0   (port0_web[1]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[17:9]),
    .din0   (port0_din[63:32]),
    .dout0  (port0_dout[63:32]),
    .clk1   (port1_clk[0]),
    .csb1   (port1_csb[1]),
    .addr1  (port1_addr[17:9]),
    .dout1  (port1_dout[63:32])
  );

  sram_512x32 bank2 (
    .clk0   (port0_clk[0]),
    .csb0   (port0_csb[2]),
    .web0   (port0_web[2]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[26:18]),
    .din0   (port0_din[95:64]),
    .dout0  (port0_dout[95:64]),
    .clk1   (port1_clk[0]),
    .csb1   (port1_csb[2]),
    .addr1  (port1_addr[26:18]),
    .dout1  (port1_dout[95:64])
  );

  sram_512x32 bank3 (
    .clk0   (port0_clk[0]),
    .csb0   (port0_csb[3]),
    .web0   (port0_web[3]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[35:27]),
    .din0   (port0_din[127:96]),
    .dout0  (port0_dout[127:96]),
    .clk1   (port1_clk[0]),
    .csb1   (port1_csb[3]),
    .addr1  (port1_addr[35:27]),
    .dout1  (port1_dout[127:96])
  );

  sram_512x32 bank4 (
    .clk0   (port0_clk[1]),
    .csb0   (port0_csb[4]),
    .web0   (port0_web[4]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[44:36]),
    .din0   (port0_din[159:128]),
    .dout0  (port0_dout[159:128]),
    .clk1   (port1_clk[1]),
    .csb1   (port1_csb[4]),
    .addr1  (port1_addr[44:36]),
    .dout1  (port1_dout[159:128])
  );

  sram_512x32 bank5 (
    .clk0   (port0_clk[1]),
    .csb0   (port0_csb[5]),
    .web0   (port0_web[5]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[53:45]),
    .din0   (port0_din[191:160]),
    .dout0  (port0_dout[191:160]),
    .clk1   (port1_clk[1]),
    .csb1   (port1_csb[5]),
    .addr1  (port1_addr[53:45]),
    .dout1  (port1_dout[191:160])
  );

  sram_512x32 bank6 (
    .clk0   (port0_clk[1]),
    .csb0   (port0_csb[6]),
    .web0   (port0_web[6]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[62:54]),
    .din0   (port0_din[223:192]),
    .dout0  (port0_dout[223:192]),
    .clk1   (port1_clk[1]),
    .csb1   (port1_csb[6]),
    .addr1  (port1_addr[62:54]),
    .dout1  (port1_dout[223:192])
  );

  sram_512x32 bank7 (
    .clk0   (port0_clk[1]),
    .csb0   (port0_csb[7]),
    .web0   (port0_web[7]),
    .wmask0 (4'hF),
    .addr0  (port0_addr[71:63]),
    .din0   (port0_din[255:224]),
    .dout0  (port0_dout[255:224]),
    .clk1   (port1_clk[1]),
    .csb1   (port1_csb[7]),
    .addr1  (port1_addr[71:63]),
    .dout1  (port1_dout[255:224])
  );

  // DISPLAY BANKS

  // Port 0 of the display banks is written by the search and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] display_dout0;
  // verilator lint_on UNUSEDSIGNAL

  sram_256x32 display0 (
    .clk0   (display_clk0),
    .csb0   (display_csb0[0]),
    .web0   (display_web0[0]),
    .wmask0 (display_wmask0[3:0]),
    .addr0  (display_addr0[7:0]),
    .din0   (display_din0[31:0]),
    .dout0  (display_dout0[31:0]),
    .clk1   (display_clk1),
    .csb1   (display_csb1[0]),
    .addr1  (display_addr1[7:0]),
    .dout1  (display_dout1[31:0])
  );

  sram_256x32 display1 (
    .clk0   (display_clk0),
    .csb0   (display_csb0[1]),
    .web0   (display_web0[1]),
    .wmask0 (display_wmask0[7:4]),
    .addr0  (display_addr0[15:8]),
    .din0   (display_din0[63:32]),
    .dout0  (display_dout0[63:32]),
    .clk1   (display_clk1),
    .csb1   (display_csb1[1]),
    .addr1  (display_addr1[15:8]),
    .dout1  (display_dout1[63:32])
  );

endmodule

`default_nettype wire
