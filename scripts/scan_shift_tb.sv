`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int LANES = 4;
  localparam int MARGIN = 512;           // bits compared beyond the longest chain
  localparam int FALLBACK_LENGTH = 1100; // sizes the run when the chain report gives nothing
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 50.0;         // shift at 20 MHz

  // CLOCKS
  // The clocks run at the shift rate with phases of their own, so no chain can rely on two
  // clocks rising together.
  logic             core_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;

  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
    initial begin
      #(PERIOD / 2 + 7.0 * (lane + 1));
      forever #(PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DEVICE
  logic              core_rst_n = 1'b1;
  logic [LANES-1:0]  lane_rst_n = '1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  shelf_acq dut (
    .lane_clk0     (lane_clk[0]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane0_data    (32'd0),
    .lane0_frame   (1'b0),
    .lane_clk1     (lane_clk[1]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane1_data    (32'd0),
    .lane1_frame   (1'b0),
    .lane_clk2     (lane_clk[2]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane2_data    (32'd0),
    .lane2_frame   (1'b0),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane3_data    (32'd0),
    .lane3_frame   (1'b0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .trig_in       (1'b0),
    .trig_pos      (4'd0),
    .trig_armed    (),
    .trig_seg_done (),
    .ro_data       (),
    .ro_valid      (),
    .ro_last       (),
    .ro_ready      (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN REPORT
  int length [CHAINS];
  int failures = 0;

  function automatic string chain_domain(int chain);
    if (chain < LANES)
      return $sformatf("lane_clk%0d", chain);
    return "core_clk";
  endfunction

  task automatic read_report(input string path);
    int file;
    int fields;
    int chain;
    int flops;
    real wire_um;
    reg [8*64-1:0] domain;
    reg [8*512-1:0] first;
    reg [8*512-1:0] last;
    reg [8*512-1:0] extra;
    reg [8*1024-1:0] line;
    string text;

    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain report: cannot open %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      text = line;
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      fields = $sscanf(text, "%d %s %d %f %s %s %s", chain, domain, flops, wire_um, first, last, extra);
      if (fields <= 0 && (text.substr(0, 4) == "chain" || text == ""))
        continue;
      if (fields != 6 || chain < 0 || chain >= CHAINS || flops <= 0) begin
        $display("FAIL chain report: line not understood: %s", text);
        failures++;
      end else if (length[chain] != 0) begin
        $display("FAIL chain report: chain %0d is listed twice", chain);
        failures++;
      end else if ($sformatf("%0s", domain) != chain_domain(chain)) begin
        $display("FAIL chain report: chain %0d is clocked by %0s, expected %s", chain, domain,
                 chain_domain(chain));
        failures++;
      end else begin
        length[chain] = flops;
      end
    end
    $fclose(file);
  endtask

  // STIMULUS AND CAPTURE
  // Chain k takes bit n of its sequence at its n-th falling edge, and scan_out[k] is sampled at
  // the same edge before scan_in[k] changes, so it shows bit n - length there.
  logic sent     [CHAINS * MAX_CYCLES];
  logic observed [CHAINS * MAX_CYCLES];
  int   cycles = 0;
  int   count [CHAINS];
  bit   running = 1'b0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire clk;

    if (chain < LANES) begin : lane_domain
      assign clk = lane_clk[chain];
    end else begin : core_domain
      assign clk = core_clk;
    end

    always @(negedge clk) begin
      if (running && count[chain] < cycles) begin
        observed[chain * MAX_CYCLES + count[chain]] = scan_out[chain];
        scan_in[chain] <= sent[chain * MAX_CYCLES + count[chain]];
        count[chain]++;
      end
    end
  end

  // One PRBS31 sequence per chain and flush
  task automatic fill_sequences(int flush_index);
    logic [30:0] prbs;
    for (int k = 0; k < CHAINS; k++) begin
      prbs = 31'h2545F491 ^ (31'h1F3A5C07 * (k + 1)) ^ (31'h0BADC0DE * flush_index);
      for (int n = 0; n < cycles; n++) begin
        sent[k * MAX_CYCLES + n] = prbs[30];
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      end
    end
  endtask

  function automatic bit shifted_all();
    bit done = 1'b1;
    for (int k = 0; k < CHAINS; k++)
      done &= count[k] >= cycles;
    return done;
  endfunction

  // CHECK
  // Icarus 13 gets $isunknown wrong on an array word indexed by an expression inside a task, so
  // bits are tested with the case operators instead.
  function automatic bit unknown_bit(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Where the sequence came out wrong, the shortest delay at which scan_out follows scan_in
  // from then on tells a short or long chain from a broken one.
  function automatic int seen_delay(int chain);
    int base = chain * MAX_CYCLES;
    int found = -1;
    bit matched;
    for (int delay = 0; delay < cycles - 64 && found < 0; delay++) begin
      matched = 1'b1;
      for (int n = delay; n < cycles && matched; n++)
        matched = observed[base + n] === sent[base + n - delay] && !unknown_bit(observed[base + n]);
      if (matched)
        found = delay;
    end
    return found;
  endfunction

  function automatic string diagnosis(int chain);
    int base = chain * MAX_CYCLES;
    int from = cycles / 2;
    int delay;
    bit constant = 1'b1;
    for (int n = from; n < cycles; n++)
      constant &= observed[base + n] === observed[base + from];
    if (constant)
      return $sformatf("scan_out stuck at %b", observed[base + from]);
    delay = seen_delay(chain);
    if (delay >= 0)
      return $sformatf("scan_in is seen %0d cycles later", delay);
    return "scan_out does not follow scan_in at any delay";
  endfunction

  task automatic check_chain(int chain, string label);
    int base = chain * MAX_CYCLES;
    int unknown = 0;
    int wrong = 0;
    int first = -1;
    int compared;
    string verdict;

    if (length[chain] <= 0) begin
      $display("FAIL chain %0d: no length in the chain report, %s (%s)", chain, diagnosis(chain), label);
      failures++;
      return;
    end
    if (count[chain] != cycles) begin
      $display("FAIL chain %0d: %0d of %0d shift cycles ran (%s)", chain, count[chain], cycles, label);
      failures++;
      return;
    end
    compared = cycles - length[chain];
    for (int n = length[chain]; n < cycles; n++) begin
      if (unknown_bit(observed[base + n]))
        unknown++;
      if (observed[base + n] !== sent[base + n - length[chain]]) begin
        wrong++;
        if (first < 0)
          first = n;
      end
    end
    if (wrong == 0) begin
      $display("PASS chain %0d: %0d flops, %0d bits compared (%s)", chain, length[chain], compared, label);
      return;
    end
    verdict = $sformatf("%0d flops, %0d of %0d bits differ, first at cycle %0d", length[chain], wrong,
                        compared, first);
    if (unknown > 0)
      verdict = $sformatf("%s, %0d unknown", verdict, unknown);
    $display("FAIL chain %0d: %s, %s (%s)", chain, verdict, diagnosis(chain), label);
    failures++;
  endtask

  task automatic flush(int flush_index, string label);
    fill_sequences(flush_index);
    for (int k = 0; k < CHAINS; k++)
      count[k] = 0;
    running = 1'b1;
    while (!shifted_all())
      @(posedge core_clk);
    running = 1'b0;
    for (int k = 0; k < CHAINS; k++)
      check_chain(k, label);
  endtask

  // SEQUENCE
  // The second flush holds every reset pin asserted, so only scan_mode keeps the reset
  // synchronizers' outputs inactive.
  initial begin
    string report;
    int longest;

    if (!$value$plusargs("chain_report=%s", report))
      report = "scan_chains.rpt";
    read_report(report);
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = length[k] > longest ? length[k] : longest;
    if (longest == 0)
      longest = FALLBACK_LENGTH;
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chain report: a chain of %0d flops is longer than the testbench holds", longest);
      failures++;
      cycles = MAX_CYCLES;
    end

    repeat (4) @(posedge core_clk);
    flush(0, "reset pins high");

    core_rst_n = 1'b0;
    lane_rst_n = '0;
    repeat (4) @(posedge core_clk);
    flush(1, "reset pins low, scan_mode alone");

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * 3 * MAX_CYCLES);
    $display("FAIL time-out: the flushes did not end");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule

`default_nettype wire
