`timescale 1ns / 1ps

module four_state_reset_tb;

  localparam real PERIOD = 12.8;
  localparam real MINIMUM_RESET = 8.0 * PERIOD + 0.4;
  localparam real AFTER_RESET = 40.0 * PERIOD;

  // PORTS

  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clk [4];
  logic         lane_rst_n [4];
  logic [31:0]  lane_data [4];
  logic         lane_frame [4];
  logic         trig_in;
  logic [3:0]   trig_pos;
  wire          trig_armed;
  wire          trig_seg_done;
  wire  [127:0] ro_data;
  wire          ro_valid;
  wire          ro_last;
  logic         ro_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  shelf_acq dut (
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane0_frame   (lane_frame[0]),
    .lane1_frame   (lane_frame[1]),
    .lane2_frame   (lane_frame[2]),
    .lane3_frame   (lane_frame[3]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .trig_in       (trig_in),
    .trig_pos      (trig_pos),
    .trig_armed    (trig_armed),
    .trig_seg_done (trig_seg_done),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_last       (ro_last),
    .ro_ready      (ro_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The lanes run at the core period, each with a phase of its own, so no two clocks share an edge.

  real lane_phase [4] = '{1.1, 3.7, 9.1, 11.9};

  initial begin
    core_clk = 0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  for (genvar k = 0; k < 4; k++) begin : lanes
    initial begin
      lane_clk[k] = 0;
      #(lane_phase[k]);
      forever begin
        lane_clk[k] = 1;
        #(PERIOD / 2.0);
        lane_clk[k] = 0;
        #(PERIOD / 2.0);
      end
    end
  end

  // INPUTS
  // Every input is known from time 0. Lane words count up and carry a marker every 256 words, the
  // first one about 20 cycles after the lane resets end. Each word changes 2 ns after its edge,
  // away from the sampling flops.

  int unsigned lane_word [4];

  initial begin
    trig_in = 0;
    trig_pos = '0;
    ro_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    for (int k = 0; k < 4; k++) begin
      lane_word[k] = 223;
      lane_data[k] = {8'(k), 24'(lane_word[k])};
      lane_frame[k] = 0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lane_inputs
    always @(posedge lane_clk[k]) begin
      #2;
      lane_word[k]++;
      lane_data[k] = {8'(k), 24'(lane_word[k])};
      lane_frame[k] = lane_word[k] % 256 == 0;
    end
  end

  // RESETS
  // Every flop and SRAM output starts unknown. The clocks run three cycles before the resets are
  // asserted, each at its own time off the clock edges, and each is held for the minimum length
  // of 8 cycles of every clock, the lanes a little longer, so the domains leave reset in the order
  // core, lane 1, lane 3, lane 0, lane 2.

  real core_assert = 41.3;
  real lane_assert [4] = '{43.0, 45.9, 40.2, 48.6};
  real lane_extra [4] = '{17.1, 3.3, 29.5, 8.2};
  function automatic real lane_release(input int k);
    return lane_assert[k] + MINIMUM_RESET + lane_extra[k];
  endfunction

  initial begin
    core_rst_n = 1;
    #(core_assert);
    core_rst_n = 0;
    #(MINIMUM_RESET);
    core_rst_n = 1;
  end

  for (genvar k = 0; k < 4; k++) begin : lane_resets
    initial begin
      lane_rst_n[k] = 1;
      #(lane_assert[k]);
      lane_rst_n[k] = 0;
      #(MINIMUM_RESET + lane_extra[k]);
      lane_rst_n[k] = 1;
    end
  end

  // JUDGED OUTPUTS
  // The control outputs are judged: trig_armed, trig_seg_done, ro_valid, ro_last and reg_ack,
  // each a registered output with a reset value of 0. reg_rdata is judged as well, because the
  // interface reads it as zero whenever reg_ack is low, and no request is made here. ro_data is
  // only reported, as its value while ro_valid is low is not specified, and so is scan_out, which
  // carries the last flop of each chain and is read only in shift mode. Outputs are judged from
  // the first release of a reset to the end of the run.

  logic judging;

  four_state_reset_judge #(.NAME("trig_armed")) trig_armed_judge (.value(trig_armed), .judging(judging));
  four_state_reset_judge #(.NAME("trig_seg_done")) trig_seg_done_judge (.value(trig_seg_done), .judging(judging));
  four_state_reset_judge #(.NAME("ro_valid")) ro_valid_judge (.value(ro_valid), .judging(judging));
  four_state_reset_judge #(.NAME("ro_last")) ro_last_judge (.value(ro_last), .judging(judging));
  four_state_reset_judge #(.NAME("reg_ack")) reg_ack_judge (.value(reg_ack), .judging(judging));
  four_state_reset_judge #(.NAME("reg_rdata"), .WIDTH(32)) reg_rdata_judge (.value(reg_rdata), .judging(judging));

  four_state_reset_judge #(.NAME("scan_out"), .WIDTH(12), .PER_BIT(1), .JUDGED(0)) scan_out_judge (.value(scan_out), .judging(judging));
  four_state_reset_judge #(.NAME("ro_data"), .WIDTH(128), .JUDGED(0)) ro_data_judge (.value(ro_data), .judging(judging));

  // START STATE
  // Before the first clock edge every registered output must still be unknown. A flop model that
  // started at 0 would let the check pass on nothing.

  int errors;

  initial begin
    string known;
    errors = 0;
    #0.5;
    known = "";
    if (trig_armed !== 1'bx)
      known = {known, " trig_armed"};
    if (trig_seg_done !== 1'bx)
      known = {known, " trig_seg_done"};
    if (ro_valid !== 1'bx)
      known = {known, " ro_valid"};
    if (ro_last !== 1'bx)
      known = {known, " ro_last"};
    if (reg_ack !== 1'bx)
      known = {known, " reg_ack"};
    if (reg_rdata !== 32'bx)
      known = {known, " reg_rdata"};
    if (known == "") begin
      $display("PASS start: every registered output is unknown before the first clock edge");
    end else begin
      $display("FAIL start: known before the first clock edge:%0s", known);
      errors++;
    end
  end

  // RUN

  initial begin
    real first_release;
    real last_release;
    int failures;
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(1, four_state_reset_tb);
    end

    first_release = core_assert + MINIMUM_RESET;
    last_release = first_release;
    for (int k = 0; k < 4; k++) begin
      if (lane_release(k) < first_release)
        first_release = lane_release(k);
      if (lane_release(k) > last_release)
        last_release = lane_release(k);
    end
    $display("INFO core_rst_n low from %0.1f to %0.1f ns", core_assert, core_assert + MINIMUM_RESET);
    for (int k = 0; k < 4; k++)
      $display("INFO lane_rst_n%0d low from %0.1f to %0.1f ns", k, lane_assert[k], lane_release(k));
    $display("INFO judged from %0.1f to %0.1f ns", first_release, last_release + AFTER_RESET);

    judging = 0;
    #(first_release);
    judging = 1;
    #(last_release + AFTER_RESET - first_release);

    trig_armed_judge.report(failures);
    errors += failures;
    trig_seg_done_judge.report(failures);
    errors += failures;
    ro_valid_judge.report(failures);
    errors += failures;
    ro_last_judge.report(failures);
    errors += failures;
    reg_ack_judge.report(failures);
    errors += failures;
    reg_rdata_judge.report(failures);
    errors += failures;
    scan_out_judge.report(failures);
    errors += failures;
    ro_data_judge.report(failures);

    if (errors == 0)
      $display("FOUR-STATE RESET PASS");
    else
      $display("FOUR-STATE RESET FAIL");
    $finish;
  end

endmodule
