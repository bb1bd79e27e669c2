`timescale 1ns / 1ps

module shelf_acq_tb;
  import shelf_acq_model::*;

  localparam int TRACE_CYCLES = 1 << 20;
  localparam int ALIGN_LIMIT = 768;
  localparam int LANE_ALIGN_LIMIT = 308;   // lane reset release to ALIGNED, from the interface

  // PORTS

  logic core_clk;
  logic core_rst_n;
  logic lane_clk [4];
  logic lane_rst_n [4];
  logic [31:0] lane_data [4];
  logic lane_frame [4];
  logic trig_in;
  logic [3:0] trig_pos;
  wire trig_armed;
  wire trig_seg_done;
  wire [127:0] ro_data;
  wire ro_valid;
  wire ro_last;
  logic ro_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  shelf_acq dut (
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_frame(lane_frame[0]),
    .lane1_frame(lane_frame[1]),
    .lane2_frame(lane_frame[2]),
    .lane3_frame(lane_frame[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .trig_in(trig_in),
    .trig_pos(trig_pos),
    .trig_armed(trig_armed),
    .trig_seg_done(trig_seg_done),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL

  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  bit checking;
  longint cycle;
  event tick;
  int pattern_length;
  int words_checked;
  int records_checked;
  int results_checked;
  int holes_seen;
  int lane_align_limit;

  function automatic void fail(string what);
    errors++;
    if (errors <= 200)
      $display("CHECK FAILED: %s [cycle %0d]", what, cycle);
  endfunction

  task automatic finish_run();
    $display("%0d words, %0d records and %0d search results checked, %0d holes seen", words_checked,
             records_checked, results_checked, holes_seen);
    if (errors > 0) begin
      $display("%0d checks failed in %s", errors, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // CLOCKS

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.8;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      #1;
      cycle++;
      ->tick;
    end
  end

  // LANES
  // Lane k presents word n = (its cycle count) + 1000 - skew[k]. Its phase follows a slow random
  // walk around a target and slews toward a new target at less than 1% of the period a cycle.

  real lane_phase [4];
  real lane_target [4];
  real lane_wander;
  real lane_walk_step;
  real lane_slew;
  bit lane_drift;
  longint lane_cycle [4];
  longint lane_port_word [4];
  int lane_skew [4];
  longint drop_marker [4];
  realtime marker_time [4];
  bit dropped_word [longint];
  bit lane_stopped [4];         // recovered clock held low
  longint lane_release_cycle;   // end of the last lane reset

  function automatic real phase_step(int k);
    real step;
    if (lane_phase[k] < lane_target[k] - lane_wander)
      step = lane_slew;
    else if (lane_phase[k] > lane_target[k] + lane_wander)
      step = -lane_slew;
    else if (lane_drift)
      step = lane_walk_step * real'(random_range(-1, 1));
    else
      step = 0.0;
    if (step > 0.0 && lane_phase[k] + step > lane_target[k] + lane_wander && lane_phase[k] >= lane_target[k] - lane_wander)
      step = 0.0;
    if (step < 0.0 && lane_phase[k] + step < lane_target[k] - lane_wander && lane_phase[k] <= lane_target[k] + lane_wander)
      step = 0.0;
    lane_phase[k] += step;
    return step;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : lanes
    initial begin
      lane_clk[k] = 0;
      #2;
      #(lane_phase[k] + period_ns);
      forever begin
        // A stopped clock takes no word, but the PHY's word count goes on.
        if (lane_stopped[k]) begin
          dropped_word[lane_port_word[k]] = 1;
          lane_cycle[k] = lane_cycle[k] + 1;
          lane_port_word[k] = lane_cycle[k] + 1000 - lane_skew[k];
        end else
          lane_clk[k] = 1;
        #(period_ns / 2.0);
        lane_clk[k] = 0;
        #(period_ns / 2.0 + phase_step(k));
      end
    end

    always @(posedge lane_rst_n[k])
      lane_release_cycle = cycle;

    always @(posedge lane_clk[k]) begin
      if (!lane_rst_n[k])
        dropped_word[lane_port_word[k]] = 1;
      lane_cycle[k] = lane_cycle[k] + 1;
      lane_port_word[k] = lane_cycle[k] + 1000 - lane_skew[k];
      if (lane_port_word[k] % 256 == 0)
        marker_time[k] = $realtime;
      lane_data[k] <= lane_word(lane_port_word[k], k);
      lane_frame[k] <= (lane_port_word[k] % 256 == 0) && lane_port_word[k] != drop_marker[k];
    end
  end

  // MONITOR
  // Each core cycle is judged at the edge that ends it, before the design's registers move.
  // A cycle counts as in reset when core_rst_n was low at any time in it.

  bit reset_in_cycle;
  bit debug_port;
  longint debug_until;
  bit reset_in_previous;
  longint reg_idle_from;
  longint reg_ack_due;
  longint reg_taken;
  int core_resets;

  typedef struct {
    longint cycle;
    bit [127:0] data;
    bit last;
  } beat_t;

  beat_t ro_beats[$];
  int ro_open;
  bit ro_stalled;
  bit [127:0] ro_stalled_data;
  bit ro_stalled_last;

  bit trace_trigger [TRACE_CYCLES];
  bit [3:0] trace_position [TRACE_CYCLES];
  bit trace_armed [TRACE_CYCLES];
  bit trace_done [TRACE_CYCLES];
  bit trace_reset [TRACE_CYCLES];

  always @(negedge core_rst_n)
    reset_in_cycle = 1;

  always @(posedge core_clk) begin
    bit takeable;
    bit expected_ack;
    beat_t beat;
    if (cycle < TRACE_CYCLES) begin
      trace_trigger[cycle] = (trig_in === 1);
      trace_position[cycle] = trig_pos;
      trace_armed[cycle] = (trig_armed === 1);
      trace_done[cycle] = (trig_seg_done === 1);
      trace_reset[cycle] = reset_in_cycle;
    end

    if (debug_port && cycle < debug_until)
      $display("cycle %0d rst %b req %b addr %h ack %b rdata %h armed %b done %b valid %b ready %b", cycle,
               reset_in_cycle, reg_req, reg_addr, reg_ack, reg_rdata, trig_armed, trig_seg_done, ro_valid, ro_ready);

    // register port
    takeable = !reset_in_cycle && !reset_in_previous && cycle >= reg_idle_from;
    if (reset_in_cycle) begin
      reg_ack_due = -1;
      reg_idle_from = 0;
    end
    expected_ack = (cycle == reg_ack_due);
    if (checking) begin
      if (reg_ack !== expected_ack)
        fail($sformatf("reg_ack is %b, expected %b (request taken in cycle %0d)", reg_ack, expected_ack, reg_taken));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (!core_rst_n && (trig_armed !== 1'b0 || trig_seg_done !== 1'b0))
        fail("trig_armed or trig_seg_done high during core reset");
    end
    if (reg_req === 1'b1 && takeable) begin
      reg_taken = cycle;
      reg_ack_due = cycle + 4;
      reg_idle_from = cycle + 5;
    end

    // readout stream
    if (checking) begin
      if (!core_rst_n && ro_valid !== 1'b0)
        fail("ro_valid high during core reset");
      if (ro_stalled && !reset_in_cycle &&
          (ro_valid !== 1'b1 || ro_data !== ro_stalled_data || ro_last !== ro_stalled_last))
        fail("readout beat changed or withdrawn before it moved");
      if (core_rst_n && ro_valid === 1'b1 && ro_ready === 1'b1) begin
        beat.cycle = cycle;
        beat.data = ro_data;
        beat.last = ro_last;
        if (ro_open <= 0)
          fail("readout beat moved with no transfer outstanding");
        else begin
          ro_open--;
          ro_beats.push_back(beat);
        end
      end
      if (core_rst_n && ro_valid === 1'b1 && ro_valid !== 1'bx && (^ro_data === 1'bx))
        fail("readout beat carries unknown bits");
    end
    ro_stalled = core_rst_n && ro_valid === 1'b1 && ro_ready !== 1'b1;
    ro_stalled_data = ro_data;
    ro_stalled_last = ro_last;

    reset_in_previous = reset_in_cycle;
    reset_in_cycle = !core_rst_n;
  end

  // TRIGGER AND READY DRIVERS

  int trigger_mode;     // 0 driven by the test, 1 as soon as armed, 2 random
  int trigger_percent;
  int ready_mode;       // 0 high, 1 half, 2 mostly high, 3 low, 4 one cycle in four

  always @(tick) begin
    if (trigger_mode != 0) begin
      trig_pos = 4'(random32());
      if (trigger_mode == 1)
        trig_in = (trig_armed === 1'b1);
      else
        trig_in = random_range(0, 99) < trigger_percent;
    end else begin
      trig_in = trig_in_drive;
      trig_pos = trig_pos_drive;
    end
    case (ready_mode)
      0: ro_ready = 1;
      1: ro_ready = random_range(0, 1);
      2: ro_ready = random_range(0, 99) < 85;
      4: ro_ready = random_range(0, 3) == 0;
      default: ro_ready = 0;
    endcase
  end

  // INPUT DRIVE
  // Steps in the class set these copies, and a module process moves them to the ports. A write
  // from a class method does not wake the design's combinational logic in this simulator.

  logic core_rst_n_drive;
  logic lane_rst_n_drive [4];
  logic trig_in_drive;
  logic [3:0] trig_pos_drive;
  logic reg_req_drive;
  logic reg_write_drive;
  logic [7:0] reg_addr_drive;
  logic [31:0] reg_wdata_drive;
  event inputs_change;

  always @(inputs_change) begin
    core_rst_n = core_rst_n_drive;
    for (int k = 0; k < 4; k++)
      lane_rst_n[k] = lane_rst_n_drive[k];
    if (trigger_mode == 0) begin
      trig_in = trig_in_drive;
      trig_pos = trig_pos_drive;
    end
    reg_req = reg_req_drive;
    reg_write = reg_write_drive;
    reg_addr = reg_addr_drive;
    reg_wdata = reg_wdata_drive;
  end

  // BENCH STATE

  bit reg_lock;
  bit holes_known;

  // IDLE REGISTER PORT
  // While no request is held, reg_write, reg_addr and reg_wdata carry junk.

  always @(tick) begin
    if (!reg_lock && reg_req_drive !== 1'b1 && checking) begin
      reg_write_drive = 1'($urandom());
      reg_addr_drive = 8'($urandom());
      reg_wdata_drive = $urandom();
      ->inputs_change;
    end
  end

  typedef struct {
    longint arm_taken;
    int nseg_log2;
    bit continuous;
    int pre;
    int post;
    longint stop_taken;
    longint end_cycle;
  } session_t;

  acquisition_model acq;
  memory_model memory;
  generation_c generation_store [32][$];
  longint anchor_offset;            // word index on the deskew output = cycle - anchor_offset
  pattern_t pattern_now;

  typedef struct {
    int index;
    longint begin_cycle;
    longint end_cycle;
    bit [31:0] result;
  } search_seen_t;

  typedef struct {
    int index;
    longint begin_cycle;
    longint end_cycle;
    bit overwritten;
    bit refused;
    int beats;
  } readout_seen_t;

  bit [127:0] readout_store [$][$];

  // TESTBENCH STEPS
  // Kept in a class so that Verilator compiles each step once instead of inlining it at every call.

  class bench_c;

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    // REGISTER PORT

    task reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                    output bit [31:0] read_data, output longint taken);
      int waited;
      while (reg_lock)
        @(tick);
      reg_lock = 1;
      reg_req_drive = 1;
      ->inputs_change;
      reg_write_drive = write;
      ->inputs_change;
      reg_addr_drive = address;
      ->inputs_change;
      reg_wdata_drive = data;
      ->inputs_change;
      waited = 0;
      do begin
        @(tick);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (waited >= 400)
        fail($sformatf("no reg_ack for address %h", address));
      read_data = reg_rdata;
      taken = reg_taken;
      if (write && address == ACQ_HOLDOFF)
        acq.write_holdoff(taken, data);
      @(tick);
      reg_req_drive = 0;
      ->inputs_change;
      reg_write_drive = 0;
      ->inputs_change;
      reg_lock = 0;
    endtask

    task write_register(bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      longint taken;
      reg_access(1, address, data, unused, taken);
    endtask

    task write_register_at(bit [7:0] address, bit [31:0] data, output longint taken);
      bit [31:0] unused;
      reg_access(1, address, data, unused, taken);
    endtask

    // Reads carry junk on reg_wdata, which the design must ignore.
    task read_register(bit [7:0] address, output bit [31:0] data);
      longint taken;
      reg_access(0, address, $urandom(), data, taken);
    endtask

    // Returns the cycle in which the register was read (two cycles after the request is taken).
    task read_register_at(bit [7:0] address, output bit [31:0] data, output longint when);
      longint taken;
      reg_access(0, address, $urandom(), data, taken);
      when = taken + 2;
    endtask

    task read_register_with(bit [7:0] address, bit [31:0] junk, output bit [31:0] data);
      longint taken;
      reg_access(0, address, junk, data, taken);
    endtask

    task expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    // ALIGNMENT
    // Polls ALIGNED; fails when a read at or after since + limit still shows it low.
    task wait_aligned_within(longint since, int limit, string what, output longint seen);
      bit [31:0] status;
      longint when;
      seen = -1;
      do begin
        read_register_at(ALIGN_STATUS, status, when);
        if (status[0])
          seen = when;
        else if (when >= since + limit)
          fail($sformatf("%s: ALIGNED still low %0d cycles after cycle %0d (limit %0d)", what, when - since,
                         since, limit));
      end while (!status[0] && when < since + limit);
    endtask

    task wait_aligned(longint since, string what, output longint seen);
      wait_aligned_within(since, ALIGN_LIMIT, what, seen);
    endtask

    // After a lane reset the limit counts from the end of the last lane reset.
    task wait_lane_aligned(string what, output longint seen);
      longint since;
      // The drive process moves a release to the port later in this time step.
      #0.01;
      since = lane_release_cycle;
      wait_aligned_within(since, lane_align_limit, what, seen);
      if (seen >= 0)
        $display("%s: ALIGNED read high %0d cycles after the lane reset ended", what, seen - since);
    endtask

    task expect_no_overflow(string what);
      bit [31:0] status;
      read_register(ALIGN_STATUS, status);
      if (status[7:4] != 0)
        fail($sformatf("%s: OVERFLOW flags %b set", what, status[7:4]));
    endtask

    // ACQUISITION

    task configure(int log2, bit continuous, int pre, int post);
      write_register(ACQ_CFG, {23'd0, continuous, 5'd0, 3'(log2)});
      write_register(ACQ_PRE, 32'(pre));
      write_register(ACQ_POST, 32'(post));
    endtask

    task arm(int log2, bit continuous, int pre, int post, output session_t session);
      configure(log2, continuous, pre, post);
      arm_configured(log2, continuous, pre, post, session);
    endtask

    // ARM alone, with ACQ_CFG, ACQ_PRE and ACQ_POST already written.
    task arm_configured(int log2, bit continuous, int pre, int post, output session_t session);
      session.nseg_log2 = log2;
      session.continuous = continuous;
      session.pre = pre;
      session.post = post;
      session.stop_taken = -1;
      session.end_cycle = -1;
      write_register_at(ACQ_CMD, 32'h1, session.arm_taken);
    endtask

    task wait_acquisition(ref session_t session, input int limit);
      bit [31:0] status;
      longint when;
      longint begin_cycle;
      begin_cycle = cycle;
      do
        read_register_at(ACQ_STATUS, status, when);
      while (status[0] && cycle <= begin_cycle + limit);
      if (status[0])
        fail("acquisition did not finish");
      if (!status[2] && !session.continuous && session.stop_taken < 0)
        fail($sformatf("ACQ_STATUS reads %h in cycle %0d: ACQUIRING low but DONE not set after a single acquisition",
                       status, when));
      wait_cycles(4);
      session.end_cycle = cycle - 1;
    endtask

    task stop_acquisition(ref session_t session);
      write_register_at(ACQ_CMD, 32'h2, session.stop_taken);
      wait_cycles(4);
      session.end_cycle = cycle - 1;
    endtask

    task wait_closes(longint since, int count, int limit);
      int seen;
      longint c;
      c = since;
      seen = 0;
      while (seen < count) begin
        @(tick);
        while (c < cycle) begin
          if (trace_done[c])
            seen++;
          c++;
        end
        if (cycle > since + limit) begin
          fail($sformatf("only %0d of %0d segments closed", seen, count));
          return;
        end
      end
    endtask

    task read_record(int index, output bit [31:0] w0, output bit [31:0] w1,
                     output bit [31:0] w2, output longint when);
      write_register(REC_INDEX, 32'(index));
      read_register_at(REC_W0, w0, when);
      read_register(REC_W1, w1);
      read_register(REC_W2, w2);
    endtask

    // Replays the acquisition model over the trace and counts differences on trig_armed and
    // trig_seg_done. Cycles next to a STOP are not judged.
    task replay(session_t session, longint start, int parity, int stop_offset,
                output acquisition_model m, output int mismatches, output string first);
      bit armed;
      bit done;
      m = acq.copy();
      m.arm(session.nseg_log2, session.continuous, session.pre, session.post, start, parity,
            session.arm_taken + 2);
      if (session.stop_taken >= 0)
        m.stop(session.stop_taken + stop_offset);
      mismatches = 0;
      first = "";
      for (longint c = session.arm_taken; c <= session.end_cycle; c++) begin
        if (c < start) begin
          armed = 0;
          done = 0;
        end else
          m.step(c, trace_trigger[c], trace_position[c], armed, done);
        if (session.stop_taken >= 0 && c >= session.stop_taken + 1 && c <= session.stop_taken + 4)
          continue;
        if (armed != trace_armed[c] || done != trace_done[c]) begin
          mismatches++;
          if (first == "")
            first = $sformatf("cycle %0d: trig_armed %0d expected %0d, trig_seg_done %0d expected %0d",
                              c, trace_armed[c], armed, trace_done[c], done);
        end
      end
    endtask

    function int segment_size(session_t session);
      return MEMORY_WORDS >> session.nseg_log2;
    endfunction

    function int record_address(record_t r, int size, int position);
      int base;
      base = (r.first_address / size) * size;
      return base + (r.first_address - base + position) % size;
    endfunction

    task readout(int source, int start, int length, int expected_beats,
                 output bit [127:0] beats[$], output bit overwritten, output bit refused,
                 output longint start_taken, output longint end_cycle);
      bit [31:0] status;
      longint limit;
      int resets;
      beats.delete();
      write_register(RO_SOURCE, 32'(source));
      write_register(RO_START, 32'(start));
      write_register(RO_LENGTH, 32'(length));
      ro_beats.delete();
      ro_open = expected_beats;
      resets = core_resets;
      write_register_at(RO_CMD, 32'h1, start_taken);
      limit = cycle + 8 * expected_beats + 200;
      refused = 0;
      while (ro_beats.size() < expected_beats && cycle < limit && core_resets == resets && !refused) begin
        @(tick);
        if (ro_beats.size() == 0 && cycle == start_taken + 60) begin
          read_register(RO_STATUS, status);
          refused = status[2];
        end
      end
      if (core_resets != resets) begin
        ro_open = 0;
        return;
      end
      if (ro_beats.size() < expected_beats && !refused)
        fail($sformatf("readout source %0d start %0d: %0d of %0d beats arrived", source, start,
                       ro_beats.size(), expected_beats));
      foreach (ro_beats[i]) begin
        beats.push_back(ro_beats[i].data);
        if (ro_beats[i].last != (i == expected_beats - 1))
          fail($sformatf("readout source %0d: ro_last %0d on beat %0d of %0d", source, ro_beats[i].last,
                         i, expected_beats));
        if (ready_mode == 0 && i > 0 && ro_beats[i].cycle != ro_beats[i - 1].cycle + 1)
          fail($sformatf("readout source %0d: with ro_ready high, beat %0d came %0d cycles after beat %0d",
                         source, i, ro_beats[i].cycle - ro_beats[i - 1].cycle, i - 1));
      end
      end_cycle = ro_beats.size() > 0 ? ro_beats[ro_beats.size() - 1].cycle : cycle;
      if (expected_beats == 0)
        wait_cycles(30);
      do
        read_register(RO_STATUS, status);
      while (status[0] && cycle <= limit + 200);
      if (status[0])
        fail("RO_STATUS.BUSY stays high after the last beat");
      if (status[3])
        fail($sformatf("readout source %0d: RO_STATUS.CMD_IGNORED set by a START while idle", source));
      overwritten = status[1];
      refused = status[2];
      if (status[2])
        write_register(RO_STATUS, 32'h4);
      ro_open = 0;
    endtask

    // Expected words of a record, in time order, from the memory model.
    function void record_words(record_t r, int size, output longint words[$]);
      words.delete();
      for (int p = 0; p < r.pre + r.post; p++)
        words.push_back(memory.words[record_address(r, size, p)]);
    endfunction

    // Applies the model's writes with the anchor and keeps every closed generation's words.
    task apply_writes(acquisition_model m, session_t session, longint offset);
      int segment_of_close [longint];
      int size;
      int index;
      generation_c g;
      size = segment_size(session);
      for (int i = 0; i < 32; i++)
        foreach (m.close_cycles[i][j])
          segment_of_close[m.close_cycles[i][j]] = i;
      foreach (m.writes[w]) begin
        memory.words[m.writes[w].address] = m.writes[w].cycle - offset;
        if (segment_of_close.exists(m.writes[w].cycle)) begin
          index = segment_of_close[m.writes[w].cycle];
          g = new();
          g.record = m.record_at(index, m.writes[w].cycle + 1);
          g.closed = m.writes[w].cycle;
          g.reopened = m.first_opened_over(index * size, size, g.closed);
          record_words(g.record, size, g.words);
          generation_store[index].push_back(g);
        end
      end
    endtask

    function bit beats_match(bit [127:0] beats[$], longint words[$], output string where);
      where = "";
      if (beats.size() != words.size()) begin
        where = $sformatf("%0d beats, expected %0d", beats.size(), words.size());
        return 0;
      end
      foreach (words[i])
        if (words[i] != NO_WORD)
          words_checked++;
      foreach (words[i])
        if (words[i] != NO_WORD && beats[i] !== core_word(words[i])) begin
          where = $sformatf("beat %0d holds word %0d, expected word %0d", i, core_decode(beats[i]), words[i]);
          return 0;
        end
      return 1;
    endfunction

    // Checks an acquisition against the model. With exact set, every word was valid on the deskew
    // output, so the records, the stored words and the gap flags are predicted exactly once one
    // trigger word anchors the word index. Otherwise the caller judges the words, and the gap flags
    // too unless holes_known says that every hole is marked in the model.
    task check_acquisition(ref session_t session, input bit exact, input string what,
                           output acquisition_model m);
      acquisition_model trial;
      int mismatches;
      string first;
      int best_mismatches;
      string best_first;
      longint best_start;
      int parity;
      int probe;
      bit [31:0] w0, w1, w2;
      longint when;
      record_t r;
      bit [127:0] beats[$];
      bit [127:0] probe_beats[$];
      bit overwritten, refused;
      longint taken, done_cycle;
      longint words[$];
      string where;
      longint n;
      int size;
      bit [31:0] seen_w0[32];
      bit [31:0] seen_w1[32];
      bit [31:0] seen_w2[32];
      longint seen_when[32];
      string chosen;

      size = segment_size(session);
      best_mismatches = 1 << 30;
      m = null;

      // a plain ARM and STOP set no error flag
      read_register(ACQ_STATUS, w0);
      if (w0[17:16] != 0)
        fail($sformatf("%s: ACQ_STATUS reads %h, CFG_ERROR or CMD_IGNORED set by a plain ARM", what, w0));

      // records as the design holds them
      for (int i = 0; i < (1 << session.nseg_log2); i++) begin
        read_record(i, w0, w1, w2, when);
        seen_w0[i] = w0;
        seen_w1[i] = w1;
        seen_w2[i] = w2;
        seen_when[i] = when;
      end

      // An ACQ_CMD write taken in cycle t acts from the word of cycle t+3, so after ARM that word
      // is the first stored and after STOP the word of t+2 is the last. Only the cycle parity of
      // the banks is free, and the replay that agrees with the ports and the records is kept.
      for (int start_offset = 3; start_offset <= 3; start_offset++)
        for (int stop_offset = 3; stop_offset <= 3; stop_offset++)
          for (int parity_try = 0; parity_try < 2; parity_try++) begin
            replay(session, session.arm_taken + start_offset, parity_try, stop_offset, trial, mismatches, first);
            for (int i = 0; i < trial.segments; i++) begin
              r = trial.record_at(i, seen_when[i]);
              if (!exact && !holes_known)
                r.gap = seen_w0[i][24];
              if (seen_w0[i] !== record_w0(r) || (r.valid && (seen_w1[i] !== record_w1(r) || seen_w2[i] !== record_w2(r)))) begin
                mismatches++;
                if (first == "")
                  first = $sformatf("record %0d reads {%s}, expected {%s}", i,
                                    words_text(seen_w0[i], seen_w1[i], seen_w2[i]), record_text(r));
              end
            end
            if (mismatches < best_mismatches) begin
              best_mismatches = mismatches;
              best_first = first;
              m = trial;
              chosen = $sformatf("first word in t+%0d, parity %0d, STOP in t+%0d", start_offset, parity_try, stop_offset);
            end
          end
      acq = m;
      records_checked += m.segments;
      if (best_mismatches > 0)
        fail($sformatf("%s: %0d differences from the model in the trigger port and the records, first: %s",
                       what, best_mismatches, best_first));
      if (session.stop_taken >= 0 || debug_port)
        $display("%s: %s", what, chosen);
      probe = -1;
      for (int i = 0; i < m.segments; i++)
        if (probe < 0 && m.records[i].valid)
          probe = i;

      // anchor: the trigger word of the first valid record names the word index of its cycle
      if (probe < 0)
        return;
      r = m.records[probe];
      readout(1, probe, 0, r.pre + r.post, beats, overwritten, refused, taken, done_cycle);
      if (beats.size() <= r.pre)
        return;
      probe_beats = beats;
      n = core_decode(beats[r.pre]);
      if (n == NO_WORD) begin
        fail($sformatf("%s: trigger word of segment %0d is not a word of the lanes", what, probe));
        return;
      end
      if (!exact)
        return;
      anchor_offset = (r.timestamp + m.start) - n;
      apply_writes(m, session, anchor_offset);

      for (int i = 0; i < m.segments; i++) begin
        r = m.records[i];
        if (!r.valid)
          continue;
        if (i != probe)
          readout(1, i, 0, r.pre + r.post, beats, overwritten, refused, taken, done_cycle);
        else
          beats = probe_beats;
        record_words(r, size, words);
        if (!beats_match(beats, words, where))
          fail($sformatf("%s: segment %0d readout: %s", what, i, where));
        if (overwritten)
          fail($sformatf("%s: segment %0d readout flagged OVERWRITTEN in single use", what, i));
      end

      // after STOP the word of t+2 is the last stored: the banks around it hold the model's words
      if (session.stop_taken >= 0 && m.writes.size() > 0) begin
        write_t last_write;
        last_write = m.writes[m.writes.size() - 1];
        if (last_write.cycle != session.stop_taken + 2)
          fail($sformatf("%s: model's last write in cycle %0d, STOP taken in %0d", what, last_write.cycle,
                         session.stop_taken));
        readout(0, (last_write.address + 1020) % 1024, 8, 8, beats, overwritten, refused, taken, done_cycle);
        words.delete();
        for (int a = 0; a < 8; a++)
          words.push_back(memory.words[(last_write.address + 1020 + a) % 1024]);
        if (!beats_match(beats, words, where))
          fail($sformatf("%s: words around the last one stored before STOP (address %0d): %s", what,
                         last_write.address, where));
      end
    endtask

    // SEARCH

    task write_pattern(pattern_t p);
      bit [31:0] lower_word, upper_word;
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 4; b++) begin
          lower_word[8 * b +: 8] = p.lower[4 * i + b];
          upper_word[8 * b +: 8] = p.upper[4 * i + b];
        end
        write_register(PAT_LOWER + 8'(i), lower_word);
        write_register(PAT_UPPER + 8'(i), upper_word);
      end
      for (int i = 0; i < 16; i++) begin
        pattern_now.lower[i] = i < pattern_length ? p.lower[i] : 8'd0;
        pattern_now.upper[i] = i < pattern_length ? p.upper[i] : 8'd0;
      end
      pattern_now.length = pattern_length;
    endtask

    function pattern_t wide_pattern();
      pattern_t p;
      p.length = pattern_length;
      for (int i = 0; i < 16; i++) begin
        p.lower[i] = 8'(random_range(0, 40));
        p.upper[i] = 8'(random_range(215, 255));
      end
      return p;
    endfunction

    // Pattern that matches exactly the samples from position p of the given words.
    function pattern_t exact_pattern(bit [127:0] words[$], int position);
      pattern_t p;
      bit [7:0] value;
      p.length = pattern_length;
      for (int i = 0; i < 16; i++) begin
        value = words[(position + i) / 16][8 * ((position + i) % 16) +: 8];
        p.lower[i] = value;
        p.upper[i] = value;
      end
      return p;
    endfunction

    task start_search(int first, int last, output longint taken);
      write_register(SEARCH_RANGE, {19'd0, 5'(last), 3'd0, 5'(first)});
      write_register_at(SEARCH_CMD, 32'h1, taken);
    endtask

    // Polls until DONE, beginning after the given delay, and returns the cycle of the first read
    // that showed it.
    task wait_search(int delay, int limit, output longint done_cycle);
      bit [31:0] status;
      longint when;
      longint begin_cycle;
      begin_cycle = cycle;
      wait_cycles(delay);
      done_cycle = -1;
      do begin
        read_register_at(SEARCH_STATUS, status, when);
        if (status[1]) begin
          if (status[0])
            fail("SEARCH_STATUS shows BUSY and DONE together");
          done_cycle = when;
        end else if (cycle > begin_cycle + limit)
          fail("search did not finish");
      end while (!status[1] && cycle <= begin_cycle + limit);
    endtask

    task read_results(int first, int last, output bit [31:0] results[32]);
      for (int i = 0; i < 32; i++)
        results[i] = '0;
      for (int i = first; i <= last; i++) begin
        write_register(RESULT_INDEX, 32'(i));
        read_register(RESULT, results[i]);
      end
    endtask

    // Expected results of a pass over closed, stable segments, and the words of the pass.
    task expected_pass(acquisition_model m, int size, int first, int last, pattern_t p,
                       output result_t expected[32], output bit [127:0] pass[$]);
      longint words[$];
      bit [127:0] segment_words[$];
      pass.delete();
      for (int i = 0; i < 32; i++)
        expected[i] = '{count: 0, index: 0, overwritten: 0, scanned: 0};
      for (int i = first; i <= last; i++) begin
        if (!m.records[i].valid)
          continue;
        record_words(m.records[i], size, words);
        segment_words.delete();
        foreach (words[j]) begin
          segment_words.push_back(core_word(words[j]));
          pass.push_back(core_word(words[j]));
        end
        expected[i] = search_words(segment_words, p);
      end
    endtask

    task compare_results(bit [31:0] results[32], result_t expected[32], int first, int last,
                         string what);
      results_checked += last - first + 1;
      for (int i = first; i <= last; i++)
        if (results[i] !== result_word(expected[i]))
          fail($sformatf("%s: RESULT %0d reads count %0d index %0d overwritten %0d scanned %0d, expected count %0d index %0d overwritten %0d scanned %0d",
                         what, i, results[i][15:0], results[i][29:16], results[i][30], results[i][31],
                         expected[i].count, expected[i].index, expected[i].overwritten, expected[i].scanned));
    endtask

    task check_display(int first_word, int count, string what);
      bit [127:0] beats[$];
      bit overwritten, refused;
      longint taken, done_cycle;
      int word;
      readout(2, first_word, count, count, beats, overwritten, refused, taken, done_cycle);
      foreach (beats[i]) begin
        word = (first_word + i) % 256;
        if (beats[i][127:64] !== 64'd0)
          fail($sformatf("%s: display beat %0d has nonzero upper bits", what, i));
        if (memory.display_known(word) && beats[i] !== memory.display_word(word))
          fail($sformatf("%s: display word %0d reads %h, expected %h", what, word, beats[i][63:0],
                         memory.display_word(word)));
      end
    endtask

    // RESETS
    task pulse_core_reset(real length_ns);
      core_rst_n_drive = 0;
      ->inputs_change;
      core_resets++;
      ro_open = 0;
      #(length_ns);
      core_rst_n_drive = 1;
      ->inputs_change;
    endtask

    task pulse_lane_reset(int k, real length_ns);
      lane_rst_n_drive[k] = 0;
      ->inputs_change;
      #(length_ns);
      lane_rst_n_drive[k] = 1;
      ->inputs_change;
    endtask

    function real minimum_reset();
      return 8.0 * period_ns + 0.4;
    endfunction

    // Reads every register that has a reset value and compares it.
    task check_reset_values(string what);
      bit [31:0] data;
      bit [7:0] address;
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        if (!is_mapped(address))
          continue;
        read_register(address, data);
        if (address == ALIGN_STATUS) begin
          if (data[8:4] != 0 || data[15:12] != 0 || data[23:16] != 0 || data[3:1] != 0 || data[11:10] != 0)
            fail($sformatf("%s: ALIGN_STATUS reads %h after reset", what, data));
        end else if (data !== reset_value(address, pattern_length))
          fail($sformatf("%s: register %h reads %h, reset value %h", what, address, data,
                         reset_value(address, pattern_length)));
      end
      for (int i = 0; i < 32; i++) begin
        bit [31:0] w0, w1, w2;
        longint when;
        read_record(i, w0, w1, w2, when);
        if (w0 !== 0 || w1 !== 0 || w2 !== 0)
          fail($sformatf("%s: record %0d not cleared by reset: {%s}", what, i, words_text(w0, w1, w2)));
        write_register(RESULT_INDEX, 32'(i));
        expect_register(RESULT, '1, 0, $sformatf("%s: result %0d after reset", what, i));
      end
      write_register(REC_INDEX, 0);
      write_register(RESULT_INDEX, 0);
    endtask

    task core_reset_state_clear();
      acq.reset();
      memory.forget();
      for (int i = 0; i < 32; i++)
        generation_store[i].delete();
      for (int i = 0; i < 16; i++) begin
        pattern_now.lower[i] = 0;
        pattern_now.upper[i] = i < pattern_length ? 8'hff : 8'h00;
      end
      pattern_now.length = pattern_length;
    endtask

    // Every reset starts high and falls once the clocks run, so that flops behind clock gates see
    // a falling edge of their asynchronous reset even in a two-state simulator.
    task power_on();
      longint seen;
      core_rst_n_drive = 1;
      for (int k = 0; k < 4; k++)
        lane_rst_n_drive[k] = 1;
      ->inputs_change;
      #(6.0 * period_ns);
      core_rst_n_drive = 0;
      for (int k = 0; k < 4; k++)
        lane_rst_n_drive[k] = 0;
      ->inputs_change;
      #(30.0 * period_ns);
      checking = 1;
      for (int k = 0; k < 4; k++) begin
        #(0.37 * period_ns);
        lane_rst_n_drive[k] = 1;
        ->inputs_change;
      end
      wait_cycles(12);
      core_rst_n_drive = 1;
      ->inputs_change;
      core_reset_state_clear();
      wait_cycles(2);
      read_register(PARAM_ADDRESS, pattern_length);
      if (pattern_length < 8 || pattern_length > 16)
        fail($sformatf("PARAM gives PATTERN_LENGTH %0d", pattern_length));
      if (pattern_length < 1 || pattern_length > 16)
        pattern_length = 12;
      core_reset_state_clear();
      wait_aligned(cycle - 6, "power-on alignment", seen);
    endtask

    // Sets lane phases and skews while every lane is held in reset, then releases them together.
    task relocate_lanes(real phases[4], int skews[4]);
      for (int k = 0; k < 4; k++)
        lane_rst_n_drive[k] = 0;
      ->inputs_change;
      for (int k = 0; k < 4; k++) begin
        lane_target[k] = phases[k];
        lane_skew[k] = skews[k];
      end
      wait_cycles(170);
      for (int k = 0; k < 4; k++)
        lane_rst_n_drive[k] = 1;
      ->inputs_change;
    endtask

    // COMMON STEPS

    task short_acquisition(string what);
      session_t session;
      acquisition_model m;
      int saved;
      saved = trigger_mode;
      trigger_mode = 1;
      arm(0, 0, 16, 48, session);
      wait_acquisition(session, 4000);
      check_acquisition(session, 1, what, m);
      trigger_mode = saved;
    endtask

    task read_status_bits(bit [7:0] address, output bit [31:0] data);
      read_register(address, data);
    endtask

    task expect_bits(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
      expect_register(address, mask, expected, what);
    endtask

    // Reads the register with the given write data on the port and then checks that it still
    // reads as expected under the mask.
    task expect_read_keeps(bit [7:0] address, bit [31:0] junk, bit [31:0] mask, bit [31:0] expected, string what);
      bit [31:0] data;
      read_register_with(address, junk, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
      expect_register(address, mask, expected, {what, ", after a read with write data ", $sformatf("%h", junk)});
    endtask

    // WORKLOAD
    // Acquisition, search and readout run together. Triggers come as soon as trig_armed rises.
    task test_workload();
      session_t session;
      acquisition_model m;
      bit [127:0] memory_beats[2][$];
      bit [127:0] display_beats[$];
      bit [31:0] results[2][32];
      result_t expected[32];
      bit [127:0] pass[$];
      longint taken, done_cycle, end_cycle;
      bit overwritten, refused;
      string where;
      longint words[$];
      real figure;
      longint span;
      int stored;
      longint best;
      int start;
      pattern_t pattern;

      power_on();
      trigger_mode = 1;
      ready_mode = 2;
      pattern = wide_pattern();
      write_pattern(pattern);

      for (int round = 0; round < 2; round++) begin
        arm(3, 0, 40, 88, session);
        wait_closes(session.arm_taken, 4, 3000);
        fork
          readout(0, 0, 512, 512, memory_beats[0], overwritten, refused, taken, end_cycle);
          begin
            start_search(0, 3, taken);
            wait_search(0, 3000, done_cycle);
            read_results(0, 3, results[0]);
          end
        join
        wait_closes(session.arm_taken, 8, 3000);
        fork
          readout(0, 512, 512, 512, memory_beats[1], overwritten, refused, taken, end_cycle);
          begin
            start_search(4, 7, taken);
            wait_search(0, 3000, done_cycle);
            read_results(4, 7, results[1]);
          end
        join
        readout(2, 0, 128, 128, display_beats, overwritten, refused, taken, end_cycle);
        wait_acquisition(session, 3000);
        check_acquisition(session, 1, $sformatf("workload round %0d", round), m);

        for (int half = 0; half < 2; half++) begin
          words.delete();
          for (int a = 0; a < 512; a++)
            words.push_back(memory.words[512 * half + a]);
          if (!beats_match(memory_beats[half], words, where))
            fail($sformatf("workload memory readout of half %0d during acquisition: %s", half, where));
        end
        expected_pass(m, 128, 0, 3, pattern_now, expected, pass);
        compare_results(results[0], expected, 0, 3, "workload search 0-3");
        expected_pass(m, 128, 4, 7, pattern_now, expected, pass);
        compare_results(results[1], expected, 4, 7, "workload search 4-7");
        memory.display_pass(pass);
        foreach (display_beats[i])
          if (display_beats[i] !== memory.display_word(i))
            fail($sformatf("workload display word %0d reads %h, expected %h", i, display_beats[i][63:0],
                           memory.display_word(i)));

        if (round == 0) begin
          stored = 0;
          for (int i = 0; i < 8; i++)
            stored += m.records[i].pre + m.records[i].post;
          span = (m.records[7].timestamp + m.records[7].post - 1) - (m.records[0].timestamp - m.records[0].pre) + 1;
          figure = 16.0 * real'(stored) / real'(span);
          $display("FIGURE acq_samples_per_cycle %0.3f", figure);
          if (stored * 1 != span)
            fail($sformatf("workload: %0d words stored in %0d cycles of consecutive segments", stored, span));
        end
      end

      // one full segment, searched five times with the polls shifted by a cycle each time
      arm(0, 0, 300, 724, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "workload full segment", m);
      pattern = wide_pattern();
      write_pattern(pattern);
      expected_pass(m, 1024, 0, 0, pattern_now, expected, pass);
      best = 1 << 30;
      for (int phase = 0; phase < 5; phase++) begin
        ready_mode = 1;
        start = random_range(0, 1023);
        fork
          readout(0, start, 1024, 1024, memory_beats[0], overwritten, refused, taken, end_cycle);
          begin
            wait_cycles(30);
            start_search(0, 0, taken);
            wait_search(phase, 3000, done_cycle);
            if (done_cycle - taken < best)
              best = done_cycle - taken;
            read_results(0, 0, results[0]);
            compare_results(results[0], expected, 0, 0, "workload full-segment search");
          end
        join
        words.delete();
        for (int a = 0; a < 1024; a++)
          words.push_back(memory.words[(start + a) % 1024]);
        if (!beats_match(memory_beats[0], words, where))
          fail($sformatf("workload memory readout from %0d: %s", start, where));
      end
      $display("FIGURE search_record_cycles %0d", best);
      if (best > 1048)
        fail($sformatf("search of a 1024-word segment took %0d cycles from START, limit 1048", best));
      memory.display_pass(pass);
      ready_mode = 0;
      check_display(0, 256, "workload display after full segment");
      expect_no_overflow("workload");
    endtask

    // ALIGNMENT
    task realign_and_check(longint at_cycle, string what);
      bit [31:0] earlier, later;
      longint taken, seen;
      read_register(ALIGN_STATUS, earlier);
      while (cycle < at_cycle - 2)
        @(tick);
      write_register_at(ALIGN_CMD, 32'h1, taken);
      wait_aligned(taken, what, seen);
      read_register(ALIGN_STATUS, later);
      if (later[31:24] == earlier[31:24] && earlier[31:24] != 255)
        fail($sformatf("%s: ATTEMPTS did not count the REALIGN (%0d)", what, later[31:24]));
      if (later[7:4] != 0)
        fail($sformatf("%s: OVERFLOW flags %b after realignment", what, later[7:4]));
      short_acquisition(what);
    endtask

    function longint next_marker_cycle(int margin);
      longint n;
      n = cycle + margin - anchor_offset;
      n = ((n + 255) / 256) * 256;
      return n + anchor_offset;
    endfunction

    task test_align_skew0();
      bit [31:0] status, earlier;
      longint marker;
      longint seen;
      int lane;
      power_on();
      expect_no_overflow("skew 0 power-on");
      short_acquisition("skew 0 first acquisition");

      // realign at points spread over a marker period
      for (int i = 0; i < 5; i++)
        realign_and_check(next_marker_cycle(40) + 60 * i - 120, $sformatf("skew 0 realign %0d", i));

      // marker withheld on one lane while aligned, with REALIGN_ON_ERROR set
      lane = random_range(0, 3);
      read_register(ALIGN_STATUS, earlier);
      drop_marker[lane] = ((lane_port_word[lane] / 256) + 1) * 256;
      while (lane_port_word[lane] < drop_marker[lane] + 30)
        @(tick);
      read_register(ALIGN_STATUS, status);
      if (!status[8])
        fail("skew 0: a withheld marker did not set MARKER_MISS");
      if (status[31:24] == earlier[31:24])
        fail("skew 0: a marker miss with REALIGN_ON_ERROR did not start an attempt");
      write_register(ALIGN_STATUS, 32'h0);
      expect_bits(ALIGN_STATUS, 32'h100, 32'h100, "MARKER_MISS after writing 0");
      expect_read_keeps(ALIGN_STATUS, '1, 32'h100, 32'h100, "MARKER_MISS read with ones");
      write_register(ALIGN_STATUS, 32'h100);
      expect_bits(ALIGN_STATUS, 32'h100, 32'h0, "MARKER_MISS after writing 1");
      wait_aligned(cycle, "skew 0 after marker miss", seen);
      expect_no_overflow("skew 0 marker miss");
      short_acquisition("skew 0 after marker miss");

      // marker withheld with REALIGN_ON_ERROR clear: flag only, alignment kept
      write_register(ALIGN_CTRL, 32'h0);
      read_register(ALIGN_STATUS, earlier);
      lane = random_range(0, 3);
      drop_marker[lane] = ((lane_port_word[lane] / 256) + 1) * 256;
      while (lane_port_word[lane] < drop_marker[lane] + 30)
        @(tick);
      read_register(ALIGN_STATUS, status);
      if (!status[8] || !status[0] || status[31:24] != earlier[31:24])
        fail($sformatf("skew 0: marker miss without REALIGN_ON_ERROR gave ALIGN_STATUS %h (before %h)", status, earlier));
      short_acquisition("skew 0 aligned through a marker miss");
      write_register(ALIGN_STATUS, 32'h100);
      write_register(ALIGN_CTRL, 32'h1);

      // one lane slips a word
      lane = random_range(0, 3);
      lane_skew[lane] = lane_skew[lane] + 1;
      marker = cycle;
      wait_cycles(600);
      read_register(ALIGN_STATUS, status);
      if (!status[8] && status[7:4] == 0)
        fail("skew 0: a slipped lane set neither MARKER_MISS nor OVERFLOW");
      write_register(ALIGN_STATUS, 32'h3f0);
      wait_aligned(cycle, "skew 0 after slip", seen);
      short_acquisition("skew 0 after slip");
      expect_no_overflow("skew 0 end");
    endtask

    // Eight words of skew in several lane phases, realignment started inside the skew window, and
    // a marker withheld during an attempt.
    task test_align_skew8();
      real phases[4];
      int skews[4];
      int order[4];
      real base;
      real spread[4];
      longint seen, marker, taken;
      bit [31:0] status;
      int late;
      int offsets[4];
      spread = '{0.5, 6.0, 11.0, 12.2};
      offsets = '{-6, -1, 3, 8};
      lane_wander = 0.25;
      power_on();
      short_acquisition("skew 8 start");
      for (int setup = 0; setup < 4; setup++) begin
        // each lane in turn is the earliest, which holds the most words
        for (int k = 0; k < 4; k++)
          order[k] = (7 - setup + k) % 4;
        for (int k = 3; k > 1; k--) begin
          int j, t;
          j = random_range(1, k);
          t = order[k];
          order[k] = order[j];
          order[j] = t;
        end
        // order[0] is earliest (skew 0, earliest phase), order[3] latest (skew 8, latest phase)
        base = 1.0 + real'(random_range(0, 500)) / 100.0;
        skews[order[0]] = 0;
        skews[order[1]] = random_range(0, 8);
        skews[order[2]] = random_range(0, 8);
        skews[order[3]] = 8;
        phases[order[0]] = base;
        phases[order[1]] = base + real'(random_range(0, 1200)) / 100.0;
        phases[order[2]] = base + real'(random_range(0, 1200)) / 100.0;
        phases[order[3]] = base + spread[setup];
        $display("skew 8 configuration %0d: skews %0d %0d %0d %0d, phases %0.2f %0.2f %0.2f %0.2f", setup,
                 skews[0], skews[1], skews[2], skews[3], phases[0], phases[1], phases[2], phases[3]);
        relocate_lanes(phases, skews);
        wait_lane_aligned($sformatf("skew 8 configuration %0d", setup), seen);
        expect_no_overflow($sformatf("skew 8 configuration %0d", setup));
        short_acquisition($sformatf("skew 8 configuration %0d", setup));

        // every lane drifts a word early together, the drift that the occupancy budget allows
        drift_lanes(-period_ns, $sformatf("skew 8 configuration %0d drifted a word early", setup));
        drift_lanes(period_ns, $sformatf("skew 8 configuration %0d drifted back", setup));

        // realign inside the skew window
        realign_and_check(next_marker_cycle(30) + offsets[setup],
                          $sformatf("skew 8 configuration %0d realign at marker %0d", setup, offsets[setup]));

        // marker withheld on one lane during the attempt
        marker = next_marker_cycle(60);
        late = order[random_range(0, 3)];
        drop_marker[late] = marker - anchor_offset;
        while (cycle < marker - 30)
          @(tick);
        write_register_at(ALIGN_CMD, 32'h1, taken);
        wait_aligned(taken, $sformatf("skew 8 configuration %0d with a withheld marker", setup), seen);
        expect_no_overflow($sformatf("skew 8 configuration %0d withheld marker", setup));
        short_acquisition($sformatf("skew 8 configuration %0d after withheld marker", setup));
        write_register(ALIGN_STATUS, 32'h3f0);
      end

      // A lane whose clock runs ahead overflows its buffer and flags exactly its own bit. With
      // REALIGN_ON_ERROR clear the readers keep running until the flag is seen.
      late = random_range(0, 3);
      write_register(ALIGN_CTRL, 32'h0);
      write_register(ALIGN_STATUS, 32'h3f0);
      lane_slew = 0.16;
      lane_target[late] -= 16.0 * period_ns;
      wait_cycles(1340);
      read_register(ALIGN_STATUS, status);
      if (status[7:4] != 4'(1 << late))
        fail($sformatf("skew 8: lane %0d ran 16 words ahead, OVERFLOW reads %b", late, status[7:4]));
      lane_target[late] += 16.0 * period_ns;
      wait_cycles(1340);
      lane_slew = 0.08;
      write_register(ALIGN_CTRL, 32'h1);
      write_register_at(ALIGN_CMD, 32'h1, taken);
      write_register(ALIGN_STATUS, 32'h3f0);
      wait_aligned(taken, "skew 8 after an overflow", seen);
      expect_no_overflow("skew 8 after an overflow");
      short_acquisition("skew 8 after an overflow");
    endtask

    // Moves every lane's phase by the same amount at the slew rate, then checks that no buffer
    // flagged overflow and that the words still arrive aligned.
    task drift_lanes(real shift, string what);
      for (int k = 0; k < 4; k++)
        lane_target[k] += shift;
      wait_cycles(int'((shift < 0 ? -shift : shift) / lane_slew) + 60);
      expect_no_overflow(what);
      short_acquisition(what);
    endtask

    // RESETS
    task start_traffic(bit all_segments = 0);
      session_t session;
      longint taken;
      trigger_mode = 1;
      ready_mode = 1;
      if (all_segments) begin
        arm(5, 1, 6, 18, session);
        start_search(0, 31, taken);
      end else begin
        arm(2, 1, 20, 60, session);
        start_search(0, 3, taken);
      end
      write_register(RO_SOURCE, 0);
      write_register(RO_START, 32'(random_range(0, 1023)));
      write_register(RO_LENGTH, 1024);
      ro_open = 1024;
      write_register(RO_CMD, 1);
    endtask

    // Trigger and register request in the first cycle after a core reset ends. The request must be
    // taken two cycles after core_rst_n rises, which the port monitor checks.
    // The release cycle is the last one that the monitor saw in reset, because the release can
    // fall before or after the bench's own step in that cycle.
    task after_core_reset(string what);
      bit [31:0] data;
      longint taken;
      longint presented;
      longint release_cycle;
      presented = cycle;
      trigger_mode = 0;
      trig_in_drive = 1;
      ->inputs_change;
      fork
        begin
          @(tick);
          trig_in_drive = 0;
          ->inputs_change;
        end
      join_none
      reg_access(0, ID_ADDRESS, 0, data, taken);
      release_cycle = presented;
      while (!trace_reset[release_cycle])
        release_cycle--;
      if (presented > release_cycle + 1)
        fail($sformatf("%s: bench presented its request %0d cycles after the release", what, presented - release_cycle));
      if (data !== ID_VALUE)
        fail($sformatf("%s: ID reads %h in the first access after reset", what, data));
      if (taken != release_cycle + 2)
        fail($sformatf("%s: first request taken %0d cycles after core_rst_n rose, expected 2", what, taken - release_cycle));
      for (longint c = release_cycle; c < cycle; c++)
        if (trace_armed[c] || trace_done[c])
          fail($sformatf("%s: trigger port active in cycle %0d after core reset", what, c));
      core_reset_state_clear();
    endtask

    task test_reset_core();
      longint seen;
      longint released;
      bit [31:0] data;
      bit [31:0] status;
      power_on();
      short_acquisition("core reset start");
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++)
          lane_target[k] = 0.5 + real'(random_range(0, 1100)) / 100.0;
        wait_cycles(random_range(0, 400));
        start_traffic(i % 2 == 0);
        wait_cycles(i % 2 == 0 ? random_range(900, 1200) : random_range(20, 300));

        // request in flight across the reset
        // The reset falls while the request is on the register bus. A bus_request flop that lost
        // its reset would still hold 1 until the first edge in reset, and then load 0 from the
        // port stage, which is reset. The core reset lasts at least two edges after core_rst_n
        // rises and every unit that reads the bus is held in reset meanwhile, so no output can
        // tell that flop apart. Only a scan_mode pulse could end a core reset between two edges,
        // and scan_mode is static.
        fork
          begin
            bit [31:0] id;
            longint taken;
            reg_access(0, ID_ADDRESS, 0, id, taken);
            if (id !== ID_VALUE)
              fail($sformatf("core reset %0d: request held across the reset read %h", i, id));
          end
        join_none
        wait_cycles(2);

        // trig_in is held high through the reset and in its first cycle after
        trigger_mode = 0;
        trig_in_drive = 1;
        core_rst_n_drive = 0;
        ->inputs_change;
        core_resets++;
        ro_open = 0;
        wait_cycles(8);
        #0.4;
        core_rst_n_drive = 1;
        ->inputs_change;
        released = cycle;
        @(tick);
        trig_in_drive = 0;
        ->inputs_change;
        while (reg_lock)
          @(tick);
        if (reg_taken != released + 2)
          fail($sformatf("core reset %0d: held request taken %0d cycles after core_rst_n rose, expected 2", i,
                         reg_taken - released));
        for (longint c = released; c < cycle; c++)
          if (trace_armed[c] || trace_done[c])
            fail($sformatf("core reset %0d: trigger port active in cycle %0d after reset", i, c));
        core_reset_state_clear();
        wait_aligned(released, $sformatf("core reset %0d", i), seen);
        expect_no_overflow($sformatf("core reset %0d", i));
        check_reset_values($sformatf("core reset %0d", i));
        if (i % 2 == 1) begin
          // a request presented exactly in the first cycle after the next reset
          core_rst_n_drive = 0;
          ->inputs_change;
          core_resets++;
          wait_cycles(8);
          #0.4;
          core_rst_n_drive = 1;
          ->inputs_change;
          after_core_reset($sformatf("core reset %0d, idle", i));
          wait_aligned(cycle - 8, $sformatf("core reset %0d, idle", i), seen);
        end
        short_acquisition($sformatf("after core reset %0d", i));
      end

      // core reset with every overflow flag held
      // All four lanes run 16 words ahead and come back, so the skew does not change. With
      // REALIGN_ON_ERROR clear the readers keep running, and each lane's flag and both flops of
      // its synchronizer in the core stay high. OVERFLOW must read clear in the first accesses
      // after the reset. The argument given for bus_request also covers the synchronizer's second
      // flop. Without its reset it would load the reset first flop at the first edge in reset, so
      // no output can tell it apart.
      write_register(ALIGN_CTRL, 32'h0);
      write_register(ALIGN_STATUS, 32'h3f0);
      lane_slew = 0.16;
      for (int k = 0; k < 4; k++)
        lane_target[k] -= 16.0 * period_ns;
      wait_cycles(1340);
      for (int k = 0; k < 4; k++)
        lane_target[k] += 16.0 * period_ns;
      wait_cycles(1340);
      lane_slew = 0.08;
      read_register(ALIGN_STATUS, status);
      if (status[7:4] != 4'hf || status[0] != 1)
        fail($sformatf("core reset with overflow: every lane ran 16 words ahead, ALIGN_STATUS reads %h", status));
      pulse_core_reset(minimum_reset());
      @(tick);
      after_core_reset("core reset with every overflow flag held");
      read_register(ALIGN_STATUS, status);
      if (status[7:4] != 0)
        fail($sformatf("core reset with overflow: OVERFLOW reads %b straight after the reset", status[7:4]));
      wait_aligned(cycle - 12, "core reset with every overflow flag held", seen);
      expect_bits(ALIGN_CTRL, '1, 1, "ALIGN_CTRL after a core reset with overflow flags held");
      expect_no_overflow("core reset with every overflow flag held");
      short_acquisition("after a core reset with overflow flags held");
      expect_no_overflow("core reset end");
    endtask

    // Judges the words of a record that a lane reset may have cut. Words that still hold the old
    // content are holes. Every other word must be a word of the lanes, later than the one before,
    // never a word that arrived during a lane reset, and consecutive with its neighbours inside a
    // run. A run after a hole starts on a marker, and a run before the reset keeps the anchor of the
    // last alignment. No hole may lie later than the lane reset limit after the end of the last
    // lane reset.
    task judge_cut_record(acquisition_model m, int index, bit [127:0] beats[$],
                          longint old_words[MEMORY_WORDS], longint reset_cycle,
                          longint aligned_cycle, bit gap, string what);
      record_t r;
      int size;
      int address;
      longint t, n, previous, offset;
      bit in_run, hole_seen, holes, old_known;
      r = m.records[index];
      size = m.size;
      previous = -1;
      in_run = 0;
      hole_seen = 0;
      holes = 0;
      old_known = 1;
      for (int p = 0; p < beats.size(); p++) begin
        address = record_address(r, size, p);
        t = m.word_cycle(r, p);
        words_checked++;
        if (old_words[address] == NO_WORD)
          old_known = 0;
        if (old_words[address] != NO_WORD && beats[p] === core_word(old_words[address])) begin
          if (t >= lane_release_cycle + lane_align_limit)
            fail($sformatf("%s: segment %0d word %0d (cycle %0d) is a hole %0d cycles after the lane reset ended",
                           what, index, p, t, t - lane_release_cycle));
          holes_seen++;
          holes = 1;
          hole_seen = 1;
          in_run = 0;
          memory.words[address] = old_words[address];
          continue;
        end
        n = core_decode(beats[p]);
        memory.words[address] = n;
        if (n == NO_WORD) begin
          fail($sformatf("%s: segment %0d word %0d (cycle %0d) is not one word of all four lanes", what, index, p, t));
          continue;
        end
        if (dropped_word.exists(n))
          fail($sformatf("%s: segment %0d word %0d is word %0d, which arrived during a lane reset", what, index, p, n));
        if (n <= previous)
          fail($sformatf("%s: segment %0d word %0d is word %0d after word %0d (stale or repeated)", what, index, p, n, previous));
        if (t >= reset_cycle + 6 && t <= aligned_cycle - 10)
          fail($sformatf("%s: segment %0d word %0d stored in cycle %0d while the lanes were realigning", what, index, p, t));
        if (in_run && t - n != offset)
          fail($sformatf("%s: segment %0d word %0d is word %0d, not consecutive with the one before", what, index, p, n));
        if (!in_run && hole_seen && n % 256 != 0)
          fail($sformatf("%s: segment %0d: first word %0d after a hole is not a marker word", what, index, n));
        if (!in_run && t < reset_cycle && t - n != anchor_offset)
          fail($sformatf("%s: segment %0d word %0d before the reset is word %0d, expected %0d", what, index, p, n, t - anchor_offset));
        offset = t - n;
        in_run = 1;
        previous = n;
      end
      if (holes && !gap)
        fail($sformatf("%s: segment %0d holds unwritten words but its gap flag is clear", what, index));
      // A hole shows only where the old word is known.
      if (!holes && gap && old_known && beats.size() == r.pre + r.post)
        fail($sformatf("%s: segment %0d sets its gap flag, but every word of its record was written", what, index));

      // A realignment may move the words a cycle against the core, so the last run is the anchor
      // for the words before the next reset.
      if (in_run)
        anchor_offset = offset;
    endtask

    task test_reset_lane();
      session_t session;
      acquisition_model m;
      longint old_words[MEMORY_WORDS];
      bit [127:0] beats[$];
      bit [127:0] segment_words[$];
      bit [31:0] earlier, status, data;
      bit overwritten, refused;
      longint taken, end_cycle, reset_cycle, seen;
      bit [31:0] w0, w1, w2;
      longint when;
      bit [31:0] results[32];
      result_t expected;
      realtime mark;
      int lane;
      power_on();
      trigger_mode = 1;
      ready_mode = 2;
      arm(0, 0, 256, 768, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "lane reset start", m);
      write_pattern(wide_pattern());
      for (int i = 0; i < 7; i++) begin
        lane = i < 4 ? i : 0;
        old_words = memory.words;
        read_register(ALIGN_STATUS, earlier);
        arm(2, 0, 32, 96, session);
        wait_cycles(random_range(150, 250));
        if (i >= 4) begin
          // just after lane 0 presented and wrote a frame marker
          mark = marker_time[0];
          while (marker_time[0] == mark)
            #1;
          #((real'(i - 3) + 0.3) * period_ns);
        end else
          #(real'(random_range(0, 1280)) / 100.0);
        reset_cycle = cycle;
        pulse_lane_reset(lane, minimum_reset());
        @(tick);
        // trigger in the first cycle after the lane reset ends
        trigger_mode = 0;
        trig_in_drive = 1;
        ->inputs_change;
        @(tick);
        trig_in_drive = 0;
        ->inputs_change;
        trigger_mode = 1;
        wait_lane_aligned($sformatf("lane %0d reset %0d", lane, i), seen);
        wait_acquisition(session, 4000);
        check_acquisition(session, 0, $sformatf("lane %0d reset %0d", lane, i), m);
        foreach (m.writes[w])
          memory.words[m.writes[w].address] = NO_WORD;
        for (int s = 0; s < 4; s++) begin
          if (!m.records[s].valid)
            continue;
          readout(1, s, 0, m.records[s].pre + m.records[s].post, beats, overwritten, refused, taken, end_cycle);
          read_record(s, w0, w1, w2, when);
          judge_cut_record(m, s, beats, old_words, reset_cycle, seen, w0[24],
                           $sformatf("lane %0d reset %0d", lane, i));
          if (i == 0 || i == 4) begin
            segment_words = beats;
            expected = search_words(segment_words, pattern_now);
            start_search(s, s, taken);
            wait_search(0, 3000, end_cycle);
            write_register(RESULT_INDEX, 32'(s));
            read_register(RESULT, data);
            if (data !== result_word(expected))
              fail($sformatf("lane reset %0d: search of segment %0d gives %h, the words read out give %h", i, s, data, result_word(expected)));
          end
        end
        read_register(ALIGN_STATUS, status);
        if (status[15:12] != 4'(1 << lane))
          fail($sformatf("lane %0d reset %0d: LANE_RESET reads %b", lane, i, status[15:12]));
        if (status[31:24] == earlier[31:24])
          fail($sformatf("lane %0d reset %0d: ATTEMPTS did not count", lane, i));
        if (status[7:4] != 0)
          fail($sformatf("lane %0d reset %0d: OVERFLOW %b", lane, i, status[7:4]));
        write_register(ALIGN_STATUS, 32'h0000f000);
        expect_bits(ALIGN_STATUS, 32'h0000f000, 0, "LANE_RESET after writing 1");
        expect_bits(ACQ_CFG, '1, 32'h2, "ACQ_CFG kept through a lane reset");
        expect_bits(ACQ_PRE, '1, 32, "ACQ_PRE kept through a lane reset");
        expect_bits(ACQ_POST, '1, 96, "ACQ_POST kept through a lane reset");
        expect_bits(ALIGN_CTRL, '1, 1, "ALIGN_CTRL kept through a lane reset");
        expect_bits(PAT_LOWER, writable_mask(PAT_LOWER, pattern_length),
                    {pattern_now.lower[3], pattern_now.lower[2], pattern_now.lower[1], pattern_now.lower[0]},
                    "PAT_LOWER kept through a lane reset");
      end

      // Lane 0 reset just after it wrote a marker, with the previous reset's length stepped so
      // that the write pointer stops at every one of its 32 codes against the read pointer. One of
      // them leaves the old read pointer two entries behind a write pointer of zero.
      // The same with all four lanes reset together inside an acquisition, where a reader that
      // started on the old entries would store the old marker word and then jump.
      for (int j = 0; j < 64; j++) begin
        bit together;
        string what;
        together = j >= 32;
        what = $sformatf("%s reset after a marker, length %0d", together ? "all lanes" : "lane 0", 8 + j % 32);
        if (together) begin
          old_words = memory.words;
          arm(0, 0, 400, 600, session);
        end
        mark = marker_time[0];
        while (marker_time[0] == mark)
          #1;
        #(2.3 * period_ns);
        reset_cycle = cycle;
        for (int k = 0; k < 4; k++)
          if (k == 0 || together)
            lane_rst_n_drive[k] = 0;
        ->inputs_change;
        #(real'(8 + j % 32) * period_ns + 0.4);
        for (int k = 0; k < 4; k++)
          lane_rst_n_drive[k] = 1;
        ->inputs_change;
        @(tick);
        wait_lane_aligned(what, seen);
        expect_no_overflow(what);
        if (together) begin
          wait_acquisition(session, 4000);
          check_acquisition(session, 0, what, m);
          foreach (m.writes[w])
            memory.words[m.writes[w].address] = NO_WORD;
          readout(1, 0, 0, 1000, beats, overwritten, refused, taken, end_cycle);
          read_record(0, w0, w1, w2, when);
          judge_cut_record(m, 0, beats, old_words, reset_cycle, seen, w0[24], what);
        end else if (j % 4 == 3)
          short_acquisition({"after ", what});
      end
      write_register(ALIGN_STATUS, 32'h0000f000);
      short_acquisition("after the lane reset sweep");
    endtask

    task test_reset_sweep();
      longint seen;
      bit [31:0] status;
      real offset;
      realtime edge_time;
      int skews[4];
      real phases[4];
      power_on();
      short_acquisition("sweep start");

      // lane resets across a pointer transfer
      for (int i = 0; i < 8; i++) begin
        int lane;
        lane = i % 4;
        wait_cycles(random_range(0, 120));
        @(posedge lane_clk[lane]);
        #(real'(i) * 0.375 * period_ns + 0.05);
        pulse_lane_reset(lane, minimum_reset());
        @(tick);
        read_register(ALIGN_STATUS, status);
        if (status[15:12] != 4'(1 << lane))
          fail($sformatf("sweep lane reset %0d: LANE_RESET reads %b", i, status[15:12]));
        write_register(ALIGN_STATUS, 32'h0000f000);
        wait_lane_aligned($sformatf("sweep lane %0d reset at %0.2f cycles", lane, real'(i) * 0.375), seen);
        expect_no_overflow($sformatf("sweep lane reset %0d", i));
        if (i % 2 == 1)
          short_acquisition($sformatf("sweep after lane reset %0d", i));
      end

      // core resets across a pointer transfer
      for (int i = 0; i < 8; i++) begin
        wait_cycles(random_range(0, 120));
        @(posedge lane_clk[i % 4]);
        #(real'(i) * 0.375 * period_ns + 0.05);
        // keep the edges of core_rst_n off the core clock edge
        edge_time = $realtime - (period_ns / 2.0);
        offset = edge_time - period_ns * $floor(edge_time / period_ns);
        if (offset < 0.3 || offset > period_ns - 0.3)
          #0.6;
        core_rst_n_drive = 0;
        ->inputs_change;
        core_resets++;
        ro_open = 0;
        #(minimum_reset());
        core_rst_n_drive = 1;
        ->inputs_change;
        @(tick);
        after_core_reset($sformatf("sweep core reset %0d", i));
        wait_aligned(cycle - 10, $sformatf("sweep core reset %0d", i), seen);
        expect_no_overflow($sformatf("sweep core reset %0d", i));
        expect_bits(ALIGN_CTRL, '1, 1, "ALIGN_CTRL after core reset");
        expect_bits(ACQ_POST, '1, 1, "ACQ_POST after core reset");
        if (i % 2 == 0)
          short_acquisition($sformatf("sweep after core reset %0d", i));
      end

      // all resets together from a random state
      for (int i = 0; i < 4; i++) begin
        int low;
        wait_cycles(random_range(0, 200));
        low = random_range(0, 8);
        for (int k = 0; k < 4; k++) begin
          skews[k] = low > 0 ? random_range(0, 8) : random_range(0, 3);
          phases[k] = 0.5 + real'(random_range(0, 1100)) / 100.0;
        end
        if (i % 2 == 1)
          start_traffic();
        wait_cycles(random_range(10, 100));
        #(real'(random_range(10, 1270)) / 100.0);
        core_rst_n_drive = 0;
        ->inputs_change;
        core_resets++;
        ro_open = 0;
        for (int k = 0; k < 4; k++) begin
          lane_rst_n_drive[k] = 0;
          ->inputs_change;
          lane_skew[k] = skews[k];
          lane_target[k] = phases[k];
        end
        #(minimum_reset());
        core_rst_n_drive = 1;
        ->inputs_change;
        for (int k = 0; k < 4; k++)
          lane_rst_n_drive[k] = 1;
        ->inputs_change;
        @(tick);
        after_core_reset($sformatf("resets together %0d", i));
        wait_lane_aligned($sformatf("resets together %0d", i), seen);
        expect_no_overflow($sformatf("resets together %0d", i));
        write_register(ALIGN_STATUS, 32'h0000f000);
        short_acquisition($sformatf("after resets together %0d", i));
      end

      stale_entry_sweep();
      resets_together_unskewed();
      lane_clock_stop();
    endtask

    // With the core and every lane released together, every pointer starts from zero. Lanes
    // without skew whose edges of each word fall on one side of the release start their readers on
    // the same word and align at the first attempt. The release is placed up to 31 words before a
    // marker, where a reader that started on another word would hold a marker that the others
    // passed, and the check asks for one attempt and no error.
    task resets_together_unskewed();
      bit [31:0] status;
      longint word, seen;
      int ahead;
      string what;
      for (int i = 0; i < 8; i++) begin
        ahead = random_range(0, 31);
        what = $sformatf("resets together without skew, %0d words before a marker", ahead);
        word = ((lane_port_word[0] + 40) / 256 + 1) * 256 - 2 - ahead;
        while (lane_port_word[0] != word - 9)
          @(posedge lane_clk[0]);
        #(0.5 * period_ns);
        core_rst_n_drive = 0;
        for (int k = 0; k < 4; k++)
          lane_rst_n_drive[k] = 0;
        ->inputs_change;
        core_resets++;
        ro_open = 0;
        while (lane_port_word[0] != word)
          @(posedge lane_clk[0]);
        #(real'(random_range(10, 90)) / 100.0 * period_ns);
        core_rst_n_drive = 1;
        for (int k = 0; k < 4; k++)
          lane_rst_n_drive[k] = 1;
        ->inputs_change;
        @(tick);
        after_core_reset(what);
        wait_lane_aligned(what, seen);
        read_register(ALIGN_STATUS, status);
        if (status[31:24] != 1 || status[9:4] != 0)
          fail($sformatf("%s: ALIGN_STATUS reads %h, expected one attempt and no error", what, status));
      end
      write_register(ALIGN_STATUS, '1);
      short_acquisition("after resets together without skew");
    endtask

    // A lane's PHY loses lock: the lane's reset is asserted, its recovered clock stops and comes
    // back at a new phase, and the reset ends 8 cycles of the restarted clock later. Meanwhile the
    // other lanes keep writing and acquisition goes on: the trigger port and the records follow the
    // model, the cycles without alignment leave holes and the gap flag, ALIGN_STATUS shows the
    // lane's reset and no error, and no attempt starts. The block then realigns within the lane
    // reset limit.
    task lane_clock_stop();
      session_t session;
      longint old_words[MEMORY_WORDS];
      longint reset_cycle, seen;
      bit [31:0] status;
      int lane;
      string what;
      acquisition_model m;

      // whole memory written, so that every hole shows a known old word
      trigger_mode = 1;
      arm(0, 0, 300, 724, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "clock stop setup", m);

      for (int i = 0; i < 3; i++) begin
        lane = i == 0 ? 3 : random_range(0, 3);
        what = $sformatf("lane %0d clock stopped in reset %0d", lane, i);
        write_register(ALIGN_STATUS, '1);
        old_words = memory.words;
        arm(0, 0, 400, 600, session);
        wait_cycles(random_range(20, 80));
        reset_cycle = cycle;
        lane_rst_n_drive[lane] = 0;
        ->inputs_change;
        repeat (random_range(8, 12))
          @(posedge lane_clk[lane]);
        #(0.6 * period_ns);
        lane_stopped[lane] = 1;
        lane_target[lane] = 0.5 + real'(random_range(0, 1100)) / 100.0;

        wait_cycles(random_range(40, 80));
        read_register(ALIGN_STATUS, status);
        if (status[0] || status[9:4] != 0 || status[15:12] != 4'(1 << lane) || status[31:24] != 0)
          fail($sformatf("%s: ALIGN_STATUS reads %h while the clock is stopped", what, status));
        write_register(ALIGN_STATUS, 32'h0000f000);
        expect_bits(ALIGN_STATUS, 32'h0000f000, 32'(1 << (12 + lane)), {what, ": LANE_RESET cleared while in reset"});
        expect_bits(ACQ_STATUS, 32'h3, 32'h1, {what, ": ACQUIRING while the clock is stopped"});
        wait_cycles(random_range(100, 200));
        expect_no_overflow(what);

        lane_stopped[lane] = 0;
        repeat (8)
          @(posedge lane_clk[lane]);
        #(0.3 * period_ns);
        lane_rst_n_drive[lane] = 1;
        ->inputs_change;
        wait_lane_aligned(what, seen);
        cut_acquisition(session, old_words, reset_cycle, seen, what);
        read_register(ALIGN_STATUS, status);
        if (status[8:4] != 0 || status[15:12] != 4'(1 << lane) || status[31:24] == 0)
          fail($sformatf("%s: ALIGN_STATUS reads %h after realignment", what, status));
        expect_bits(ACQ_CFG, '1, 32'h0, {what, ": ACQ_CFG kept"});
        expect_bits(ACQ_PRE, '1, 400, {what, ": ACQ_PRE kept"});
        expect_bits(ACQ_POST, '1, 600, {what, ": ACQ_POST kept"});
        short_acquisition({what, ", afterwards"});
      end
    endtask

    // Waits on the core clock until shortly before the given time, then to that time exactly.
    task wait_until(realtime when);
      while ($realtime + period_ns < when)
        @(tick);
      if (when > $realtime)
        #(when - $realtime);
    endtask

    // Steady lanes at no skew and one common phase, and the whole memory written once so that
    // every hole in a later record shows known old words.
    task steady_lanes(string what);
      real phases[4];
      int skews[4];
      real common;
      longint seen;
      session_t session;
      acquisition_model m;
      lane_drift = 0;
      lane_wander = 0.1;
      common = 1.0 + real'(random_range(0, 600)) / 100.0;
      for (int k = 0; k < 4; k++) begin
        phases[k] = common;
        skews[k] = 0;
      end
      relocate_lanes(phases, skews);
      wait_lane_aligned(what, seen);
      write_register(ALIGN_STATUS, '1);
      trigger_mode = 1;
      ready_mode = 0;
      arm(0, 0, 300, 724, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, what, m);
    endtask

    // A lane reset must not leave its reader to start on stale entries (write pointer stepped
    // twice in the start rule). A short lane 0 reset released half a cycle before or after the
    // word two ahead of a marker leaves the markers at write pointer code 30 or 31. Lane 0 is
    // then reset again with its read pointer frozen at 30, which a write pointer of zero makes
    // look two entries behind, and with the marker in one of those two entries. The reset lasts
    // nearly a frame, so the other lanes bring the next marker to their heads just after the
    // release. A reader that started on the old entries would align on lane 0's old marker and
    // store a word whose lane 0 part is a frame old.
    task stale_entry_sweep();
      session_t session;
      longint old_words[MEMORY_WORDS];
      longint seen, reset_cycle, freeze;
      realtime mark;
      bit [31:0] status;
      string what;
      int codes[4];
      int freezes[4];
      int lengths[4];
      codes = '{0, 1, 1, 0};
      freezes = '{-1, -1, -2, -1};
      lengths = '{247, 247, 248, 251};
      steady_lanes("stale entry sweep setup");
      for (int step = 0; step < 4; step++) begin
        what = $sformatf("lane 0 reset over a frame, marker at code %0d, freeze %0d, length %0d", 30 + codes[step],
                         freezes[step], lengths[step]);

        // marker code
        mark = marker_time[0];
        while (marker_time[0] == mark)
          #1;
        wait_until(marker_time[0] + (256.0 - real'(codes[step]) + 0.5 - 8.3) * period_ns);
        pulse_lane_reset(0, 8.3 * period_ns);
        @(tick);
        wait_lane_aligned({what, ", first reset"}, seen);
        write_register(ALIGN_STATUS, '1);

        // long reset with the read pointer at code 30, judged in an acquisition across the release
        freeze = next_marker_cycle(40) - 1 + freezes[step];
        while (cycle < freeze)
          @(tick);
        #(0.3 * period_ns);
        reset_cycle = cycle;
        lane_rst_n_drive[0] = 0;
        ->inputs_change;
        mark = $realtime;
        old_words = memory.words;
        arm(0, 0, 200, 100, session);
        wait_until(mark + real'(lengths[step]) * period_ns);
        lane_rst_n_drive[0] = 1;
        ->inputs_change;
        @(tick);
        wait_lane_aligned(what, seen);
        cut_acquisition(session, old_words, reset_cycle, seen, what);
        read_register(ALIGN_STATUS, status);
        if (status[15:12] != 4'b0001 || status[8] || status[7:4] != 0)
          fail($sformatf("%s: ALIGN_STATUS reads %h", what, status));
        write_register(ALIGN_STATUS, '1);
      end
    endtask

    // Acquisition into one segment, armed before or during a lane reset, and judged word by word
    // against what the banks held before.
    task cut_acquisition(ref session_t session, input longint old_words[MEMORY_WORDS], input longint reset_cycle,
                         input longint aligned_cycle, input string what);
      acquisition_model m;
      bit [127:0] beats[$];
      bit [31:0] w0, w1, w2;
      bit overwritten, refused;
      longint taken, end_cycle, when;
      wait_acquisition(session, 4000);
      check_acquisition(session, 0, what, m);
      foreach (m.writes[w])
        memory.words[m.writes[w].address] = NO_WORD;
      readout(1, 0, 0, session.pre + session.post, beats, overwritten, refused, taken, end_cycle);
      read_record(0, w0, w1, w2, when);
      judge_cut_record(m, 0, beats, old_words, reset_cycle, aligned_cycle, w0[24], what);
    endtask

    task judge_search(acquisition_model m, search_seen_t seen, string what);
      bit [127:0] words[$];
      result_t r;
      bit found;
      int i;
      i = seen.index;
      if (!seen.result[31]) begin
        if (seen.result[30:0] != 0)
          fail($sformatf("%s: segment %0d not scanned but result %h", what, i, seen.result));
        if (m.record_at(i, seen.begin_cycle).valid && !m.opened_within(i, seen.begin_cycle, seen.end_cycle))
          fail($sformatf("%s: segment %0d stayed closed during the search but shows SCANNED 0", what, i));
        return;
      end
      if (seen.result[30]) begin
        if (!m.opened_over(i * m.size, m.size, seen.begin_cycle, seen.end_cycle))
          fail($sformatf("%s: segment %0d flagged OVERWRITTEN with no reopen during the search", what, i));
        return;
      end
      found = 0;
      foreach (generation_store[i][g]) begin
        if (generation_store[i][g].closed > seen.end_cycle)
          continue;
        if (generation_store[i][g].reopened >= 0 && generation_store[i][g].reopened < seen.begin_cycle)
          continue;
        words.delete();
        foreach (generation_store[i][g].words[w])
          words.push_back(core_word(generation_store[i][g].words[w]));
        r = search_words(words, pattern_now);
        if (result_word(r) == seen.result)
          found = 1;
      end
      if (!found)
        fail($sformatf("%s: segment %0d gives a clean result %h that no closed generation gives", what, i, seen.result));
    endtask

    task judge_readout(acquisition_model m, readout_seen_t seen, bit [127:0] beats[$], string what);
      bit found;
      longint words[$];
      string where;
      int i;
      i = seen.index;
      if (seen.refused) begin
        if (m.record_at(i, seen.begin_cycle + 2).valid && m.record_at(i, seen.begin_cycle).valid)
          fail($sformatf("%s: readout of closed segment %0d refused", what, i));
        return;
      end
      if (seen.overwritten) begin
        if (!m.opened_over(i * m.size, m.size, seen.begin_cycle, seen.end_cycle))
          fail($sformatf("%s: readout of segment %0d flagged OVERWRITTEN with no reopen", what, i));
        return;
      end
      found = 0;
      foreach (generation_store[i][g]) begin
        if (generation_store[i][g].closed > seen.end_cycle)
          continue;
        if (generation_store[i][g].reopened >= 0 && generation_store[i][g].reopened < seen.begin_cycle)
          continue;
        words = generation_store[i][g].words;
        if (beats_match(beats, words, where))
          found = 1;
      end
      if (!found)
        fail($sformatf("%s: clean readout of segment %0d matches no closed generation", what, i));
    endtask

    task test_continuous();
      session_t session;
      acquisition_model m;
      search_seen_t searches[$];
      readout_seen_t readouts[$];
      search_seen_t s;
      readout_seen_t r;
      bit [127:0] beats[$];
      bit [31:0] status, w0, w1, w2;
      longint taken, done_cycle, when, close;
      int current;
      record_t held;
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      int target;

      power_on();
      trigger_mode = 1;
      write_pattern(wide_pattern());
      for (int part = 0; part < 2; part++) begin
        searches.delete();
        readouts.delete();
        readout_store.delete();
        if (part == 0)
          arm(0, 1, 100, 300, session);
        else
          arm(5, 1, 8, 24, session);
        wait_closes(session.arm_taken, part == 0 ? 1 : 40, 3000);
        for (int j = 0; j < 6; j++) begin
          // search swept across the reopen
          if (part == 0) begin
            close = -1;
            for (longint c = session.arm_taken; c < cycle; c++)
              if (trace_done[c])
                close = c;
            while (cycle < close + 400 - 12 + 3 * j)
              @(tick);
            start_search(0, 0, taken);
          end else
            start_search(0, 31, taken);
          wait_search(0, 4000, done_cycle);
          read_results(0, part == 0 ? 0 : 31, results);
          for (int i = 0; i < (part == 0 ? 1 : 32); i++) begin
            s.index = i;
            s.begin_cycle = taken;
            s.end_cycle = done_cycle;
            s.result = results[i];
            searches.push_back(s);
          end

          // readout of a segment that is about to reopen, and of one that is not
          read_register(ACQ_STATUS, status);
          current = status[12:8];
          target = part == 0 ? 0 : (j % 2 == 0 ? (current + 1) % 32 : (current + 16) % 32);
          ready_mode = 1;
          r.index = target;
          readout(1, target, 0, part == 0 ? 400 : 32, beats, r.overwritten, r.refused, r.begin_cycle, r.end_cycle);
          if (!r.refused && beats.size() != (part == 0 ? 400 : 32))
            fail($sformatf("continuous: readout of segment %0d sent %0d beats", target, beats.size()));
          r.end_cycle = cycle;
          readouts.push_back(r);
          readout_store.push_back(beats);

          // record read across a reopen
          if (part == 1) begin
            read_register(ACQ_STATUS, status);
            target = (status[12:8] + 1) % 32;
            write_register(REC_INDEX, 32'(target));
            read_register_at(REC_W0, w0, when);
            wait_cycles(45);
            read_register(REC_W1, w1);
            read_register(REC_W2, w2);
            r.index = -1 - target;
            r.begin_cycle = when;
            r.end_cycle = cycle;
            r.overwritten = 0;
            r.refused = 0;
            readouts.push_back(r);
            readout_store.push_back('{{32'd0, w2, w1, w0}});
          end
        end
        stop_acquisition(session);
        check_acquisition(session, 1, $sformatf("continuous part %0d", part), m);

        foreach (searches[k])
          judge_search(m, searches[k], $sformatf("continuous part %0d search", part));
        foreach (readouts[k]) begin
          if (readouts[k].index >= 0) begin
            judge_readout(m, readouts[k], readout_store[k], $sformatf("continuous part %0d", part));
          end else begin
            bit matched;
            bit reopened;
            target = -1 - readouts[k].index;
            w0 = readout_store[k][0][31:0];
            w1 = readout_store[k][0][63:32];
            w2 = readout_store[k][0][95:64];
            matched = 0;
            for (longint d = -2; d <= 2; d++) begin
              held = m.record_at(target, readouts[k].begin_cycle + d);
              if (w0 == record_w0(held) && w1 == record_w1(held) && w2 == record_w2(held))
                matched = 1;
            end
            reopened = m.opened_within(target, readouts[k].begin_cycle + 3, readouts[k].end_cycle);
            if (!matched)
              fail($sformatf("continuous: record %0d read across a reopen gives {%s}, not the record of cycle %0d {%s}%s",
                             target, words_text(w0, w1, w2), readouts[k].begin_cycle,
                             record_text(m.record_at(target, readouts[k].begin_cycle)),
                             reopened ? "" : " (no reopen in between)"));
          end
        end

        // after STOP every closed segment is stable and searched exactly
        start_search(0, m.segments - 1, taken);
        wait_search(0, 4000, done_cycle);
        read_results(0, m.segments - 1, results);
        expected_pass(m, m.size, 0, m.segments - 1, pattern_now, expected, pass);
        compare_results(results, expected, 0, m.segments - 1, $sformatf("continuous part %0d after STOP", part));
      end
      expect_no_overflow("continuous");
    endtask

    // READOUT
    task check_memory_readout(int start, int length, string what);
      bit [127:0] beats[$];
      longint words[$];
      bit overwritten, refused;
      longint taken, end_cycle;
      string where;
      readout(0, start, length, length, beats, overwritten, refused, taken, end_cycle);
      words.delete();
      for (int n = 0; n < length; n++)
        words.push_back(memory.words[(start + n) % 1024]);
      if (!beats_match(beats, words, where))
        fail($sformatf("%s: memory readout from %0d of %0d beats: %s", what, start, length, where));
    endtask

    task test_readout();
      session_t session;
      acquisition_model m;
      bit [127:0] beats[$];
      bit [127:0] first_beats[$];
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      bit overwritten, refused;
      longint taken, end_cycle, done_cycle;
      longint words[$];
      string where;
      int start;
      bit [31:0] status;

      power_on();
      trigger_mode = 1;
      arm(0, 0, 400, 624, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "readout setup", m);
      write_pattern(wide_pattern());
      start_search(0, 0, taken);
      wait_search(0, 3000, done_cycle);
      expected_pass(m, 1024, 0, 0, pattern_now, expected, pass);
      memory.display_pass(pass);

      for (int mode = 0; mode < 3; mode++) begin
        ready_mode = mode;
        check_memory_readout(random_range(0, 1023), 1, $sformatf("ready mode %0d", mode));
        check_memory_readout(random_range(0, 1023), 2, $sformatf("ready mode %0d", mode));
        check_memory_readout(random_range(0, 1023), random_range(3, 40), $sformatf("ready mode %0d", mode));
        check_memory_readout(random_range(0, 1023), 1024, $sformatf("ready mode %0d", mode));
        check_display(random_range(0, 255), random_range(1, 300), $sformatf("ready mode %0d display", mode));
      end
      ready_mode = 0;
      check_memory_readout(700, 1500, "wrapping memory readout");
      ready_mode = 2;
      readout(1, 0, 0, 1024, beats, overwritten, refused, taken, end_cycle);
      record_words(m.records[0], 1024, words);
      if (!beats_match(beats, words, where))
        fail($sformatf("segment readout with random ro_ready: %s", where));

      // long stall with ro_ready low
      ready_mode = 3;
      fork
        begin
          wait_cycles(80);
          ready_mode = 0;
        end
      join_none
      check_memory_readout(3, 20, "readout after a stall");

      // refused transfers
      ready_mode = 0;
      readout(0, 5, 0, 0, beats, overwritten, refused, taken, end_cycle);
      if (!refused)
        fail("memory readout of length 0 not refused");
      readout(2, 5, 0, 0, beats, overwritten, refused, taken, end_cycle);
      if (!refused)
        fail("display readout of length 0 not refused");
      readout(1, 7, 0, 0, beats, overwritten, refused, taken, end_cycle);
      if (!refused)
        fail("readout of a segment with no valid record not refused");

      // commands and writes while busy
      ready_mode = 1;
      start = random_range(0, 1023);
      write_register(RO_SOURCE, 0);
      write_register(RO_START, 32'(start));
      write_register(RO_LENGTH, 600);
      ro_beats.delete();
      ro_open = 600;
      write_register(RO_CMD, 1);
      read_register(RO_STATUS, status);
      if (status[4:0] != 5'b00001)
        fail($sformatf("RO_STATUS reads %b after a START while idle, expected 00001", status[4:0]));
      write_register(RO_CMD, 1);
      write_register(RO_START, 32'((start + 5) % 1024));
      write_register(RO_LENGTH, 3);
      write_register(RO_SOURCE, 2);
      read_register(RO_STATUS, status);
      if (status[4:0] != 5'b11001)
        fail($sformatf("RO_STATUS reads %b while busy after a second START and writes, expected 11001", status[4:0]));
      expect_bits(RO_START, '1, 32'(start), "RO_START written while busy");
      expect_bits(RO_LENGTH, '1, 600, "RO_LENGTH written while busy");
      expect_bits(RO_SOURCE, '1, 0, "RO_SOURCE written while busy");
      while (ro_beats.size() < 600 && cycle < done_cycle + 100000)
        @(tick);
      wait_cycles(40);
      first_beats.delete();
      foreach (ro_beats[i])
        first_beats.push_back(ro_beats[i].data);
      words.delete();
      for (int n = 0; n < 600; n++)
        words.push_back(memory.words[(start + n) % 1024]);
      if (!beats_match(first_beats, words, where))
        fail($sformatf("readout with ignored commands: %s", where));
      read_register(RO_STATUS, status);
      write_register(RO_STATUS, 32'h0);
      expect_bits(RO_STATUS, 32'h18, 32'h18, "RO_STATUS flags after writing 0");
      expect_read_keeps(RO_STATUS, '1, 32'h1f, 32'h18, "RO_STATUS flags read with ones");
      write_register(RO_STATUS, 32'h18);
      expect_bits(RO_STATUS, 32'h1f, 32'h0, "RO_STATUS after writing 1s");
      ro_open = 0;
    endtask

    // REGISTERS
    task test_registers();
      session_t session;
      acquisition_model m;
      bit [31:0] data, value, mask, status;
      bit [7:0] address;
      longint taken, done_cycle, when;
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      pattern_t first_pattern, second_pattern;

      power_on();
      check_reset_values("power-on");

      // unmapped addresses read zero and ignore writes
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        if (is_mapped(address))
          continue;
        write_register(address, random32() | 32'h1);
        expect_bits(address, '1, 0, $sformatf("unmapped address %h", address));
      end
      check_reset_values("after writes to unmapped addresses");

      // read-write registers keep exactly their fields
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        if (!is_read_write(address))
          continue;
        mask = writable_mask(address, pattern_length);
        value = random32();
        write_register(address, value);
        expect_bits(address, '1, value & mask, $sformatf("register %h after writing %h", address, value));
        write_register(address, '1);
        expect_bits(address, '1, mask, $sformatf("register %h after writing ones", address));
        write_register(address, reset_value(address, pattern_length));
        expect_bits(address, '1, reset_value(address, pattern_length), $sformatf("register %h restored", address));
      end

      // commands read zero
      expect_bits(ALIGN_CMD, '1, 0, "ALIGN_CMD");
      expect_bits(ACQ_CMD, '1, 0, "ACQ_CMD");
      expect_bits(SEARCH_CMD, '1, 0, "SEARCH_CMD");
      expect_bits(RO_CMD, '1, 0, "RO_CMD");

      // reads with write data act on nothing
      ready_mode = 0;
      read_register(ALIGN_STATUS, status);
      for (int i = 0; i < 3; i++) begin
        read_register_with(ACQ_CMD, i == 0 ? 32'h1 : (i == 1 ? 32'h3 : '1), data);
        read_register_with(ALIGN_CMD, '1, data);
        read_register_with(SEARCH_CMD, '1, data);
        read_register_with(RO_CMD, '1, data);
        expect_bits(ACQ_STATUS, '1, 0, "ACQ_STATUS after reads of ACQ_CMD with write data");
        expect_bits(SEARCH_STATUS, '1, 0, "SEARCH_STATUS after reads of SEARCH_CMD with write data");
        expect_bits(RO_STATUS, '1, 0, "RO_STATUS after reads of RO_CMD with write data");
        expect_bits(ALIGN_STATUS, '1, status, "ALIGN_STATUS after reads of ALIGN_CMD with write data");
      end
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        if (is_read_write(address))
          expect_read_keeps(address, ~reset_value(address, pattern_length), '1, reset_value(address, pattern_length),
                            $sformatf("register %h", address));
      end

      // requests in order of effect
      for (int i = 0; i < 4; i++) begin
        value = random32();
        write_register(ACQ_PRE, value);
        read_register(ACQ_PRE, data);
        if (data != (value & 32'h3ff))
          fail("ACQ_PRE read right after its write");
      end

      // illegal configurations
      configure(6, 0, 0, 1);
      write_register(ACQ_CMD, 1);
      expect_bits(ACQ_STATUS, 32'h10007, 32'h10000, "ARM with NSEG_LOG2 6");
      expect_read_keeps(ACQ_STATUS, '1, 32'h30007, 32'h10000, "CFG_ERROR read with ones");
      read_register_with(ACQ_CMD, 32'h1, data);
      expect_bits(ACQ_STATUS, 32'h30007, 32'h10000, "ACQ_STATUS after a read of ACQ_CMD with ARM");
      write_register(ACQ_STATUS, 32'h0);
      expect_bits(ACQ_STATUS, 32'h10000, 32'h10000, "CFG_ERROR after writing 0");
      write_register(ACQ_STATUS, 32'h10000);
      expect_bits(ACQ_STATUS, 32'h10000, 32'h0, "CFG_ERROR after writing 1");
      configure(0, 0, 5, 0);
      write_register(ACQ_CMD, 1);
      expect_bits(ACQ_STATUS, 32'h10001, 32'h10000, "ARM with ACQ_POST 0");
      write_register(ACQ_STATUS, 32'h10000);
      configure(5, 0, 20, 13);
      write_register(ACQ_CMD, 1);
      expect_bits(ACQ_STATUS, 32'h10001, 32'h10000, "ARM with pre + post over the segment");
      write_register(ACQ_STATUS, 32'h10000);

      // ARM while acquiring, and configuration written while acquiring
      trigger_mode = 2;
      trigger_percent = 3;
      arm(2, 1, 10, 20, session);
      write_register(ACQ_CMD, 1);
      expect_bits(ACQ_STATUS, 32'h30001, 32'h20001, "ARM while acquiring");
      expect_read_keeps(ACQ_STATUS, '1, 32'h30001, 32'h20001, "CMD_IGNORED read with ones");
      read_register_with(ACQ_CMD, 32'h3, data);
      read_register_with(ACQ_CMD, 32'h2, data);
      expect_bits(ACQ_STATUS, 32'h30001, 32'h20001, "ACQ_STATUS after reads of ACQ_CMD with STOP while acquiring");
      write_register(ACQ_PRE, 33);
      write_register(ACQ_POST, 44);
      write_register(ACQ_CFG, 32'h3);
      expect_bits(ACQ_PRE, '1, 33, "ACQ_PRE written while acquiring");
      expect_bits(ACQ_POST, '1, 44, "ACQ_POST written while acquiring");
      expect_bits(ACQ_CFG, '1, 3, "ACQ_CFG written while acquiring");
      for (int i = 0; i < 20; i++) begin
        read_register_at(ACQ_STATUS, status, when);
        if (status[1] != trace_armed[when] && status[1] != trace_armed[when - 1] && status[1] != trace_armed[when + 1])
          fail($sformatf("ACQ_STATUS.ARMED %0d differs from trig_armed in cycle %0d", status[1], when));
        wait_cycles(random_range(0, 30));
      end
      write_register(ACQ_STATUS, 32'h20000);
      expect_bits(ACQ_STATUS, 32'h20000, 32'h0, "CMD_IGNORED after writing 1");
      stop_acquisition(session);
      expect_bits(ACQ_STATUS, 32'h7, 32'h0, "ACQ_STATUS after STOP");
      check_acquisition(session, 1, "acquisition with configuration written while acquiring", m);

      // DONE is not W1C and clears at ARM
      trigger_mode = 1;
      arm(1, 0, 3, 9, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "short single acquisition", m);
      expect_bits(ACQ_STATUS, 32'h7, 32'h4, "ACQ_STATUS after a single acquisition");
      write_register(ACQ_STATUS, 32'h4);
      expect_bits(ACQ_STATUS, 32'h4, 32'h4, "DONE after writing 1");
      arm(0, 0, 200, 824, session);
      expect_bits(ACQ_STATUS, 32'h5, 32'h1, "DONE after ARM");
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "full acquisition", m);

      // search commands and writes while busy
      first_pattern = wide_pattern();
      second_pattern = wide_pattern();
      write_pattern(first_pattern);
      start_search(3, 1, taken);
      expect_bits(SEARCH_STATUS, 32'h13, 32'h10, "SEARCH_STATUS after a range error");
      write_register(SEARCH_STATUS, 32'h10);
      start_search(0, 0, taken);
      expect_bits(SEARCH_STATUS, 32'h3, 32'h1, "SEARCH_STATUS after START");
      write_register(SEARCH_CMD, 1);
      write_register(SEARCH_RANGE, 32'h0505);
      write_register(PAT_LOWER, {second_pattern.lower[3], second_pattern.lower[2], second_pattern.lower[1], second_pattern.lower[0]});
      write_register(PAT_UPPER + 1, 32'h0);
      expect_bits(SEARCH_STATUS, 32'h1f, 32'h0d, "SEARCH_STATUS after a START and writes while busy");
      expect_read_keeps(SEARCH_STATUS, '1, 32'h1c, 32'h0c, "SEARCH_STATUS read with ones");
      expect_bits(SEARCH_RANGE, '1, 0, "SEARCH_RANGE written while busy");
      expect_bits(PAT_LOWER, '1, {first_pattern.lower[3], first_pattern.lower[2], first_pattern.lower[1], first_pattern.lower[0]},
                  "PAT_LOWER written while busy");
      wait_search(0, 3000, done_cycle);
      read_results(0, 31, results);
      expected_pass(m, 1024, 0, 0, pattern_now, expected, pass);
      compare_results(results, expected, 0, 31, "search with ignored writes");
      for (int i = 0; i < 32; i += 3) begin
        write_register(RESULT_INDEX, 32'(i));
        for (int r = 0; r < 3; r++)
          expect_read_keeps(RESULT, r == 0 ? '1 : $urandom(), '1, result_word(expected[i]),
                            $sformatf("RESULT %0d read with write data", i));
        expect_bits(RESULT_INDEX, '1, 32'(i), "RESULT_INDEX after reads of RESULT with write data");
      end
      write_register(SEARCH_STATUS, 32'h1e);
      expect_bits(SEARCH_STATUS, 32'h1f, 32'h02, "SEARCH_STATUS after clearing its W1C bits");

      // ALIGN_STATUS counters and LANE_RESET
      read_register(ALIGN_STATUS, status);
      write_register(ALIGN_CMD, 1);
      read_register(ALIGN_STATUS, data);
      if (data[31:24] == status[31:24] && status[31:24] != 255)
        fail("REALIGN did not count in ATTEMPTS");
      write_register(ALIGN_STATUS, 32'h01000000);
      read_register(ALIGN_STATUS, data);
      if (data[31:24] > 2)
        fail($sformatf("ATTEMPTS reads %0d after writing bit 24", data[31:24]));
      wait_aligned(cycle, "registers realign", when);
      pulse_lane_reset(3, minimum_reset());
      @(tick);
      expect_bits(ALIGN_STATUS, 32'hf000, 32'h8000, "LANE_RESET after lane 3 reset");
      read_register(ALIGN_STATUS, status);
      expect_read_keeps(ALIGN_STATUS, '1, 32'h0000f1f0, status & 32'h0000f1f0, "ALIGN_STATUS read with ones");
      write_register(ALIGN_STATUS, 32'h7000);
      expect_bits(ALIGN_STATUS, 32'hf000, 32'h8000, "LANE_RESET after writing other bits");
      write_register(ALIGN_STATUS, 32'h8000);
      expect_bits(ALIGN_STATUS, 32'hf000, 32'h0, "LANE_RESET after writing 1");
      wait_lane_aligned("registers lane reset", when);
      expect_no_overflow("registers");
    endtask

    // SEGMENTS AT BOTH PARITIES
    task test_seg32();
      session_t session;
      acquisition_model m;
      bit [127:0] beats[$];
      bit [127:0] segment_beats[32][$];
      bit [127:0] memory_beats[32][$];
      bit taken_segment[32];
      bit [31:0] status;
      bit overwritten, refused;
      longint taken, end_cycle;
      longint words[$];
      string where;
      int parities[2];
      int current;
      power_on();
      trigger_mode = 2;
      trigger_percent = 40;
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 32; i++)
          taken_segment[i] = 0;
        ready_mode = round == 0 ? 2 : 0;
        arm(5, 0, 9, 14, session);
        do begin
          read_register(ACQ_STATUS, status);
          current = status[2] ? 32 : status[12:8];
          if (current >= 1 && !taken_segment[current - 1]) begin
            taken_segment[current - 1] = 1;
            readout(1, current - 1, 0, 23, segment_beats[current - 1], overwritten, refused, taken, end_cycle);
            readout(0, (current - 1) * 32, 32, 32, memory_beats[current - 1], overwritten, refused, taken, end_cycle);
          end
        end while (status[0]);
        wait_acquisition(session, 3000);
        check_acquisition(session, 1, $sformatf("32 segments round %0d", round), m);
        parities = '{0, 0};
        for (int i = 0; i < 32; i++) begin
          parities[m.close_cycles[i][m.close_cycles[i].size() - 1] % 2]++;
          if (!taken_segment[i])
            continue;
          record_words(m.records[i], 32, words);
          if (!beats_match(segment_beats[i], words, where))
            fail($sformatf("32 segments round %0d: segment %0d read during acquisition: %s", round, i, where));
          words.delete();
          for (int a = 0; a < 32; a++)
            words.push_back(memory.words[32 * i + a]);
          if (!beats_match(memory_beats[i], words, where))
            fail($sformatf("32 segments round %0d: memory of segment %0d read during acquisition: %s", round, i, where));
        end
        if (parities[0] == 0 || parities[1] == 0)
          fail($sformatf("32 segments round %0d: segments closed at one cycle parity only", round));
      end
      expect_no_overflow("32 segments");
    endtask

    // TRIGGER RULES AND LATENCY
    task test_trigger();
      session_t session;
      acquisition_model m;
      bit [31:0] w0_seen[8];
      bit [31:0] w1_seen[8];
      longint trigger_cycle[8];
      longint taken;
      bit [31:0] data;
      power_on();

      // trig_in held high: ACQ_POST 1 and ACQ_PRE 0
      trigger_mode = 0;
      configure(5, 0, 0, 1);
      trig_in_drive = 1;
      ->inputs_change;
      write_register_at(ACQ_CMD, 1, session.arm_taken);
      session.nseg_log2 = 5;
      session.continuous = 0;
      session.pre = 0;
      session.post = 1;
      session.stop_taken = -1;
      wait_acquisition(session, 3000);
      trig_in_drive = 0;
      ->inputs_change;
      check_acquisition(session, 1, "trig_in held high, pre 0 post 1", m);

      trigger_mode = 1;
      arm(5, 0, 0, 3, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "triggers as soon as armed, pre 0 post 3", m);

      trigger_mode = 2;
      trigger_percent = 30;
      arm(5, 0, 5, 7, session);
      wait_acquisition(session, 4000);
      check_acquisition(session, 1, "random triggers, pre 5 post 7", m);

      arm(5, 0, 20, 12, session);
      wait_acquisition(session, 4000);
      check_acquisition(session, 1, "random triggers, pre 20 post 12", m);

      trigger_mode = 1;
      arm(0, 0, 1023, 1, session);
      wait_acquisition(session, 4000);
      check_acquisition(session, 1, "pre 1023 post 1", m);

      // trigger port to record: a REC_W0 request taken with the trigger reads its fields
      trigger_mode = 0;
      arm(3, 0, 30, 50, session);
      for (int i = 0; i < 8; i++) begin
        write_register(REC_INDEX, 32'(i));
        while (trig_armed !== 1'b1)
          @(tick);
        wait_cycles(random_range(0, 3));
        trig_in_drive = 1;
        ->inputs_change;
        trig_pos_drive = 4'(random32());
        ->inputs_change;
        trigger_cycle[i] = cycle;
        fork
          begin
            @(tick);
            trig_in_drive = 0;
            ->inputs_change;
          end
        join_none
        reg_access(0, REC_W0, 0, w0_seen[i], taken);
        if (taken != trigger_cycle[i])
          fail("trigger latency: REC_W0 request not taken with the trigger");
        read_register(REC_W1, w1_seen[i]);
      end
      wait_acquisition(session, 4000);
      check_acquisition(session, 1, "trigger latency", m);
      for (int i = 0; i < 8; i++) begin
        if (w0_seen[i][23:10] != {4'(m.records[i].trigger_position), 10'(m.records[i].trigger_address)} ||
            w1_seen[i] != 32'(m.records[i].timestamp))
          fail($sformatf("trigger latency: segment %0d record read 2 cycles after the trigger shows trigger %0d pos %0d ts %0d, expected %0d %0d %0d",
                         i, w0_seen[i][19:10], w0_seen[i][23:20], w1_seen[i], m.records[i].trigger_address,
                         m.records[i].trigger_position, m.records[i].timestamp));
        if (m.word_cycle(m.records[i], m.records[i].pre) != trigger_cycle[i])
          fail($sformatf("trigger latency: segment %0d trigger taken in cycle %0d, driven in %0d", i,
                         m.word_cycle(m.records[i], m.records[i].pre), trigger_cycle[i]));
      end
      trigger_holdoff();
      expect_no_overflow("trigger");
    endtask

    // TRIGGER HOLDOFF

    task pulse_trigger(longint when);
      if (cycle > when)
        fail($sformatf("bench reached cycle %0d, past the trigger due in cycle %0d", cycle, when));
      while (cycle < when)
        @(tick);
      trig_in_drive = 1;
      trig_pos_drive = 4'(random32());
      ->inputs_change;
      @(tick);
      trig_in_drive = 0;
      ->inputs_change;
    endtask

    task wait_armed(int limit, string what, output longint armed_cycle);
      longint begin_cycle;
      begin_cycle = cycle;
      while (trig_armed !== 1'b1 && cycle < begin_cycle + limit)
        @(tick);
      if (trig_armed !== 1'b1)
        fail($sformatf("%s: trig_armed still low %0d cycles after cycle %0d", what, limit, begin_cycle));
      armed_cycle = cycle;
    endtask

    task expect_armed(longint first, longint last, bit value, string what);
      for (longint c = first; c <= last; c++)
        if (trace_armed[c] != value) begin
          fail($sformatf("%s: trig_armed %0d in cycle %0d, expected %0d", what, trace_armed[c], c, value));
          return;
        end
    endtask

    // With ACQ_POST 1 a trigger accepted in cycle v closes its segment, so trig_seg_done is high in
    // v+2 exactly.
    task expect_accepted(longint trigger_cycle, bit accepted, string what);
      if (trace_done[trigger_cycle + 2] != accepted)
        fail($sformatf("%s: trigger in cycle %0d %s", what, trigger_cycle, accepted ? "not accepted" : "accepted"));
    endtask

    // trig_in held high with ACQ_PRE 0 and ACQ_POST 1, so a segment closes every max(H, 2) cycles.
    // Bits 31:16 of the write carry junk.
    task held_trigger(int holdoff, int log2, string what);
      session_t session;
      acquisition_model m;
      longint closes[$];
      int spacing;
      spacing = holdoff > 2 ? holdoff : 2;
      write_register(ACQ_HOLDOFF, {16'(random32()), 16'(holdoff)});
      trigger_mode = 0;
      configure(log2, 0, 0, 1);
      trig_in_drive = 1;
      ->inputs_change;
      write_register_at(ACQ_CMD, 1, session.arm_taken);
      session.nseg_log2 = log2;
      session.continuous = 0;
      session.pre = 0;
      session.post = 1;
      session.stop_taken = -1;
      wait_acquisition(session, spacing * (1 << log2) + 2000);
      trig_in_drive = 0;
      ->inputs_change;
      check_acquisition(session, 1, what, m);
      for (longint c = session.arm_taken; c <= session.end_cycle; c++)
        if (trace_done[c])
          closes.push_back(c);
      if (closes.size() != (1 << log2))
        fail($sformatf("%s: %0d segments closed, expected %0d", what, closes.size(), 1 << log2));
      for (int i = 1; i < closes.size(); i++)
        if (closes[i] - closes[i - 1] != spacing)
          fail($sformatf("%s: segments %0d and %0d closed %0d cycles apart, expected %0d", what, i - 1, i,
                         closes[i] - closes[i - 1], spacing));
    endtask

    // Triggers as soon as armed into eight segments. Consecutive timestamps differ by the holdoff,
    // by ACQ_PRE + ACQ_POST or by 2, whichever is largest.
    task spaced_triggers(int holdoff, int pre, int post, string what);
      session_t session;
      acquisition_model m;
      bit [31:0] w0, w1, w2;
      bit [31:0] previous;
      longint when;
      int spacing;
      spacing = pre + post > 2 ? pre + post : 2;
      if (holdoff > spacing)
        spacing = holdoff;
      write_register(ACQ_HOLDOFF, holdoff);
      trigger_mode = 1;
      arm(3, 0, pre, post, session);
      wait_acquisition(session, 8 * spacing + 2000);
      check_acquisition(session, 1, what, m);
      for (int i = 0; i < 8; i++) begin
        read_record(i, w0, w1, w2, when);
        if (i > 0 && w1 - previous != spacing)
          fail($sformatf("%s: timestamps of segments %0d and %0d differ by %0d, expected %0d", what, i - 1, i,
                         w1 - previous, spacing));
        previous = w1;
      end
    endtask

    // Single triggers in the last held-off cycle and in the first free one, ACQ_PRE 0 and ACQ_POST 1.
    task held_off_edges(int holdoff, string what);
      session_t session;
      acquisition_model m;
      longint first, second, third;
      write_register(ACQ_HOLDOFF, holdoff);
      trigger_mode = 0;
      arm(5, 0, 0, 1, session);
      wait_armed(200, what, first);
      pulse_trigger(first);
      pulse_trigger(first + holdoff - 1);
      second = first + holdoff + random_range(1, 6);
      pulse_trigger(second);
      third = second + holdoff;
      pulse_trigger(third);
      wait_cycles(4);
      stop_acquisition(session);
      check_acquisition(session, 1, what, m);

      expect_armed(first, first + 1, 1, {what, ", accepted trigger and the cycle after"});
      expect_armed(first + 2, first + holdoff - 1, 0, {what, ", holdoff"});
      expect_armed(first + holdoff, second, 1, {what, ", after the holdoff"});
      expect_armed(third, third, 1, {what, ", first free cycle"});
      expect_accepted(first, 1, what);
      expect_accepted(first + holdoff - 1, 0, {what, ", last held-off cycle"});
      expect_accepted(second, 1, {what, ", after the holdoff"});
      expect_accepted(third, 1, {what, ", first free cycle"});
    endtask

    // A write during a holdoff leaves it running at its old length. A write taken in cycle t applies
    // to triggers from t+2 on, so of the triggers in t, t+1 and t+2 only the last gets the new length.
    task holdoff_write_during(string what);
      session_t session;
      acquisition_model m;
      bit [31:0] status;
      longint first, second, third, when, taken, start, trigger_cycle;
      write_register(ACQ_HOLDOFF, 300);
      trigger_mode = 0;
      arm(5, 0, 0, 1, session);
      wait_armed(200, what, first);
      pulse_trigger(first);
      wait_cycles(20);
      write_register(ACQ_HOLDOFF, 40);
      read_register_at(ACQ_STATUS, status, when);
      if (status[1:0] != 2'b01)
        fail($sformatf("%s: ACQ_STATUS reads %h in cycle %0d of a holdoff, expected ACQUIRING without ARMED", what,
                       status, when - first));
      pulse_trigger(first + 120);
      pulse_trigger(first + 299);
      second = first + 300;
      pulse_trigger(second);
      pulse_trigger(second + 39);
      third = second + 40;
      pulse_trigger(third);
      wait_cycles(45);
      read_register_at(ACQ_STATUS, status, when);
      if (status[1:0] != 2'b11)
        fail($sformatf("%s: ACQ_STATUS reads %h after the holdoff, expected ACQUIRING and ARMED", what, status));
      expect_accepted(first + 120, 0, {what, ", old length kept"});
      expect_accepted(first + 299, 0, {what, ", last cycle of the old length"});
      expect_accepted(second, 1, {what, ", end of the old length"});
      expect_accepted(second + 39, 0, {what, ", last cycle of the new length"});
      expect_accepted(third, 1, {what, ", end of the new length"});

      for (int k = 0; k < 3; k++) begin
        write_register(ACQ_HOLDOFF, 50);
        wait_armed(200, what, start);
        trigger_cycle = start + k;
        fork
          write_register_at(ACQ_HOLDOFF, 10, taken);
          pulse_trigger(trigger_cycle);
        join
        if (taken != start)
          fail($sformatf("%s: bench's write taken in cycle %0d, presented in %0d", what, taken, start));
        pulse_trigger(trigger_cycle + 10);
        pulse_trigger(trigger_cycle + 50);
        wait_cycles(12);
        expect_accepted(trigger_cycle, 1, what);
        expect_accepted(trigger_cycle + 10, k == 2, $sformatf("%s, write taken %0d cycles before the trigger", what, k));
        expect_accepted(trigger_cycle + 50, 1, what);
      end
      stop_acquisition(session);
      check_acquisition(session, 1, what, m);
    endtask

    // With ACQ_HOLDOFF at 65535 an acquisition must take its trigger in its first cycle and no more.
    task holdoff_fresh_arm(string what);
      session_t session;
      acquisition_model m;
      bit [31:0] w0, w1, w2;
      longint when;
      trigger_mode = 1;
      arm(5, 0, 0, 1, session);
      wait_cycles(40);
      stop_acquisition(session);
      check_acquisition(session, 1, what, m);
      read_record(0, w0, w1, w2, when);
      if (!w0[25] || w1 != 0)
        fail($sformatf("%s: segment 0 reads {%s}, expected a trigger in the first cycle", what, words_text(w0, w1, w2)));
      read_record(1, w0, w1, w2, when);
      if (w0[25])
        fail($sformatf("%s: segment 1 closed during a holdoff of 65535 cycles", what));
    endtask

    task holdoff_stop_and_reset();
      session_t session;
      acquisition_model m;
      longint seen;
      write_register(ACQ_HOLDOFF, '1);
      expect_bits(ACQ_HOLDOFF, '1, 32'hffff, "ACQ_HOLDOFF after writing ones");

      // ARM ignored, then STOP
      trigger_mode = 1;
      arm(5, 0, 0, 1, session);
      wait_closes(session.arm_taken, 1, 200);
      wait_cycles(random_range(5, 40));
      write_register(ACQ_CMD, 1);
      expect_bits(ACQ_STATUS, 32'h20003, 32'h20001, "ACQ_STATUS after an ARM during a holdoff");
      write_register(ACQ_STATUS, 32'h20000);
      stop_acquisition(session);
      check_acquisition(session, 1, "ARM and STOP during a holdoff", m);
      holdoff_fresh_arm("ARM after a STOP during a holdoff");

      // single acquisition that ends inside a holdoff
      trigger_mode = 1;
      arm(0, 0, 0, 4, session);
      wait_acquisition(session, 200);
      check_acquisition(session, 1, "single segment ending inside a holdoff", m);
      holdoff_fresh_arm("ARM after an acquisition that ended inside a holdoff");

      // core reset
      trigger_mode = 1;
      arm(5, 0, 0, 1, session);
      wait_closes(session.arm_taken, 1, 200);
      wait_cycles(random_range(5, 40));
      pulse_core_reset(minimum_reset());
      @(tick);
      after_core_reset("core reset during a holdoff");
      wait_aligned(cycle - 12, "core reset during a holdoff", seen);
      expect_bits(ACQ_HOLDOFF, '1, 0, "ACQ_HOLDOFF after a core reset");
      write_register(ACQ_HOLDOFF, '1);
      holdoff_fresh_arm("ARM after a core reset during a holdoff");
      write_register(ACQ_HOLDOFF, 0);
    endtask

    task trigger_holdoff();
      session_t session;
      acquisition_model m;
      int values[$];

      // release 1.2 behaviour at 0, 1 and 2
      for (int value = 0; value < 3; value++) begin
        held_trigger(value, 5, $sformatf("holdoff %0d, trig_in held high", value));
        spaced_triggers(value, 0, 1, $sformatf("holdoff %0d, pre 0 post 1", value));
        trigger_mode = 2;
        trigger_percent = 30;
        arm(5, 0, 5, 7, session);
        wait_acquisition(session, 4000);
        check_acquisition(session, 1, $sformatf("holdoff %0d, random triggers, pre 5 post 7", value), m);
      end

      // trig_in held high
      values = '{3, 4, 5, 7, 8, 9, 16, 17, 100, 1000, random_range(1100, 3000), 32769};
      foreach (values[i])
        held_trigger(values[i], values[i] < 20 ? 4 : (values[i] < 2000 ? 2 : 1),
                     $sformatf("holdoff %0d, trig_in held high", values[i]));

      foreach (values[i])
        if (values[i] < 300)
          held_off_edges(values[i], $sformatf("holdoff %0d, single triggers", values[i]));

      // across segment boundaries with a pre-trigger count
      spaced_triggers(8, 6, 3, "holdoff 8, pre 6 post 3");
      spaced_triggers(9, 6, 3, "holdoff 9, pre 6 post 3");
      spaced_triggers(10, 6, 3, "holdoff 10, pre 6 post 3");
      spaced_triggers(40, 6, 3, "holdoff 40, pre 6 post 3");
      spaced_triggers(5, 2, 12, "holdoff 5, pre 2 post 12");
      spaced_triggers(15, 2, 12, "holdoff 15, pre 2 post 12");

      holdoff_write_during("holdoff written during a holdoff");

      // random holdoffs rewritten while acquiring
      for (int round = 0; round < 4; round++) begin
        write_register(ACQ_HOLDOFF, random_range(0, 24));
        trigger_mode = 2;
        trigger_percent = random_range(20, 80);
        arm(5, round % 2, random_range(0, 6), random_range(1, 8), session);
        for (int i = 0; i < 6; i++) begin
          wait_cycles(random_range(0, 40));
          write_register(ACQ_HOLDOFF, random_range(0, 24));
        end
        if (session.continuous) begin
          wait_cycles(1500);
          stop_acquisition(session);
        end else
          wait_acquisition(session, 6000);
        check_acquisition(session, 1, $sformatf("random holdoffs round %0d", round), m);
      end

      holdoff_stop_and_reset();
    endtask

    // SEARCH
    task search_and_check(acquisition_model m, int first, int last, string what);
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      longint taken, done_cycle;
      start_search(first, last, taken);
      wait_search(0, 6000, done_cycle);
      read_results(0, 31, results);
      expected_pass(m, m.size, first, last, pattern_now, expected, pass);
      compare_results(results, expected, 0, 31, what);
      memory.display_pass(pass);
      check_display(0, (pass.size() + 3) / 4, {what, " display"});
    endtask

    task test_search();
      session_t session;
      acquisition_model m;
      bit [127:0] words[$];
      longint model_words[$];
      bit [127:0] beats[$];
      bit overwritten, refused;
      longint taken, end_cycle;
      string where;
      pattern_t p;
      int position;

      power_on();
      trigger_mode = 1;
      ready_mode = 0;

      // one record of 1024 words, searched after the counts are rewritten
      arm(0, 0, 200, 824, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "search record", m);
      configure(0, 0, 10, 20);
      record_words(m.records[0], 1024, model_words);
      foreach (model_words[i])
        words.push_back(core_word(model_words[i]));

      write_pattern(wide_pattern());
      search_and_check(m, 0, 0, "wide pattern over 1024 words");
      position = random_range(0, 16 * 1024 - 16);
      write_pattern(exact_pattern(words, position));
      search_and_check(m, 0, 0, "exact pattern over 1024 words");
      for (int i = 0; i < 16; i++) begin
        p.lower[i] = 0;
        p.upper[i] = 8'hff;
      end
      p.length = pattern_length;
      write_pattern(p);
      search_and_check(m, 0, 0, "pattern that matches everywhere");

      // Bounds that sit on sample values: one side open, the other random in a narrow range,
      // four passes a side with fresh bounds and every bound's parity taken both ways, so that
      // every comparator meets value == bound and value == bound - 1 in windows that match
      // elsewhere.
      for (int side = 0; side < 2; side++) begin
        bit [15:0] parity;
        for (int round = 0; round < 4; round++) begin
          bit [31:0] seen;
          result_t expected_one;
          longint done_cycle;
          parity = round % 2 == 0 ? 16'(random32()) : ~parity;
          for (int i = 0; i < 16; i++) begin
            bit [7:0] bound;
            bound = {4'd0, 3'(random32()), parity[i]};
            p.lower[i] = side == 0 ? bound : 8'h00;
            p.upper[i] = side == 0 ? 8'hff : ~bound;
          end
          write_pattern(p);
          start_search(0, 0, taken);
          wait_search(0, 3000, done_cycle);
          write_register(RESULT_INDEX, 0);
          read_register(RESULT, seen);
          expected_one = search_words(words, pattern_now);
          results_checked++;
          if (seen !== result_word(expected_one))
            fail($sformatf("%s bounds on sample values, round %0d: RESULT reads count %0d index %0d, expected count %0d index %0d",
                           side == 0 ? "lower" : "upper", round, seen[15:0], seen[29:16], expected_one.count,
                           expected_one.index));
        end
      end

      readout(1, 0, 0, 1024, beats, overwritten, refused, taken, end_cycle);
      if (!beats_match(beats, model_words, where))
        fail($sformatf("readout after the counts were rewritten: %s", where));

      // four segments with their own counts
      arm(2, 0, 50, 150, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "search segments", m);
      configure(2, 0, 7, 9);
      write_pattern(wide_pattern());
      search_and_check(m, 0, 3, "four segments after rewritten counts");
      search_and_check(m, 1, 2, "segments 1 to 2");
      search_and_check(m, 3, 3, "segment 3");
      readout(1, 2, 0, 200, beats, overwritten, refused, taken, end_cycle);
      record_words(m.records[2], 256, model_words);
      if (!beats_match(beats, model_words, where))
        fail($sformatf("segment 2 readout after the counts were rewritten: %s", where));

      // range with segments that never closed
      trigger_mode = 0;
      arm(3, 0, 20, 40, session);
      for (int i = 0; i < 3; i++) begin
        while (trig_armed !== 1'b1)
          @(tick);
        wait_cycles(random_range(0, 20));
        trig_in_drive = 1;
        ->inputs_change;
        @(tick);
        trig_in_drive = 0;
        ->inputs_change;
      end
      wait_cycles(60);
      stop_acquisition(session);
      check_acquisition(session, 1, "stopped acquisition", m);
      write_pattern(exact_pattern(words, 77));
      search_and_check(m, 0, 7, "range with open segments");
      search_and_check(m, 2, 5, "range starting on the last closed segment");

      // last window of segment 12
      // Segment 12 can close only with 16 or 32 segments, so its record holds at most 64 words and
      // its first match index is at most 1024 - L. Index bits 10 to 13 (RESULT bits 26 to 29) of
      // result 12 are therefore zero in every reachable state, and a result flop stuck at 0 there
      // cannot be seen at any output. This pass reads back the largest index that result 12 can
      // hold, a match in the last window of a full record.
      trigger_mode = 1;
      arm(4, 0, 0, 64, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "sixteen full segments", m);
      record_words(m.records[12], 64, model_words);
      words.delete();
      foreach (model_words[i])
        words.push_back(core_word(model_words[i]));
      write_pattern(exact_pattern(words, 64 * 16 - pattern_length));
      if (search_words(words, pattern_now).index != 64 * 16 - pattern_length)
        fail("last window of segment 12: the pattern also matches earlier in the record");
      search_and_check(m, 12, 12, "last window of segment 12");
    endtask

    // COMMON STEPS FOR PORT RULES

    task wait_parity(int parity);
      while (cycle % 2 != parity)
        @(tick);
    endtask

    // Reads the whole memory and takes every word as the model's content.
    task refresh_memory(string what);
      bit [127:0] beats[$];
      bit overwritten, refused;
      longint taken, end_cycle, n;
      readout(0, 0, 1024, 1024, beats, overwritten, refused, taken, end_cycle);
      foreach (beats[a]) begin
        n = core_decode(beats[a]);
        if (n == NO_WORD)
          fail($sformatf("%s: address %0d holds no word of the lanes", what, a));
        memory.words[a] = n;
      end
    endtask

    // NEW ARM UNDER A SEARCH OR A SEGMENT READOUT

    task expect_overwritten(bit [31:0] result, int index, longint begin_cycle, longint opened,
                            longint end_cycle, string what);
      results_checked++;
      if (opened <= begin_cycle || opened >= end_cycle)
        fail($sformatf("%s: segment %0d opened in cycle %0d, outside the search from %0d to %0d", what, index,
                       opened, begin_cycle, end_cycle));
      if (result[31] !== 1'b1 || result[30] !== 1'b1)
        fail($sformatf("%s: RESULT %0d reads %h (SCANNED %0d OVERWRITTEN %0d), expected SCANNED 1 OVERWRITTEN 1 for a segment opened in cycle %0d under its scan (START taken in %0d, DONE read in %0d)",
                       what, index, result, result[31], result[30], opened, begin_cycle, end_cycle));
    endtask

    // Waits for trig_armed and triggers once. Returns the trigger cycle.
    task trigger_when_armed(output longint when);
      while (trig_armed !== 1'b1)
        @(tick);
      when = cycle;
      pulse_trigger(when);
    endtask

    // ARM WITH ANOTHER SEGMENT COUNT

    // Segment readout of a full segment with ro_ready high one cycle in four, and an ARM into
    // new_log2 at a random beat, followed by the given number of triggers. OVERWRITTEN follows the
    // model's openings over the segment's words, and covered says whether the new acquisition must
    // open one before the last read or none at all. A beat that moved before the new acquisition's
    // first write to its address must be the record's word, and a later one is either that word or
    // one that the new acquisition stored there.
    task arm_under_readout(int old_log2, int index, int new_log2, int triggers, bit covered, string what);
      session_t session;
      session_t fresh;
      acquisition_model earlier;
      acquisition_model later;
      acquisition_model m;
      bit [127:0] beats[$];
      beat_t moved[$];
      longint words[$];
      bit overwritten, refused, must, may, known;
      longint taken, end_cycle, trigger_cycle, first_word, last_read, reached, opened;
      int size, pre, arm_beat, mismatches, address, fresh_beats;
      string text;

      size = MEMORY_WORDS >> old_log2;
      pre = random_range(0, size / 2);
      trigger_mode = 1;
      arm(old_log2, 0, pre, size - pre, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, {what, ", setup"}, earlier);
      record_words(earlier.records[index], size, words);

      configure(new_log2, 0, 0, 1);
      trigger_mode = 0;
      ready_mode = 4;
      arm_beat = random_range(1, size - 24 - 2 * triggers);
      ro_beats.delete();
      fork
        readout(1, index, 0, size, beats, overwritten, refused, taken, end_cycle);
        begin
          while (ro_beats.size() < arm_beat)
            @(tick);
          arm_configured(new_log2, 0, 0, 1, fresh);
          repeat (triggers) begin
            trigger_when_armed(trigger_cycle);
            wait_cycles(2);
          end
        end
      join
      moved = ro_beats;
      ready_mode = 0;
      stop_acquisition(fresh);

      // Bank parity is known from the setup's records, while the new acquisition may close none.
      first_word = fresh.arm_taken + 3;
      replay(fresh, first_word, earlier.parity_of(first_word), 3, later, mismatches, text);
      check_acquisition(fresh, 1, {what, ", new acquisition"}, m);

      if (beats.size() != size || moved.size() != size) begin
        fail($sformatf("%s: %0d beats of %0d", what, beats.size(), size));
        return;
      end

      // The output queue holds eight beats, so the last read cannot leave before beat size - 10
      // has moved. Beat size - 17 leaves a margin.
      last_read = moved[size - 17].cycle;
      must = later.opened_over(index * size, size, taken + 3, last_read - 1);
      may = later.opened_over(index * size, size, taken, end_cycle);
      opened = later.first_opened_over(index * size, size, taken - 1);
      if (covered && !must)
        fail($sformatf("%s: no new segment over the transfer's words opened before its last read (ARM taken in %0d, START in %0d, beat %0d moved in %0d)",
                       what, fresh.arm_taken, taken, size - 17, last_read));
      if (!covered && may)
        fail($sformatf("%s: a new segment over the transfer's words opened in cycle %0d, which the step should avoid",
                       what, opened));
      if (must && !overwritten)
        fail($sformatf("%s: segment %0d (words %0d to %0d) overwritten from cycle %0d, readout from %0d to %0d, RO_STATUS.OVERWRITTEN clear",
                       what, index, index * size, index * size + size - 1, opened, taken, end_cycle));
      if (!may && overwritten)
        fail($sformatf("%s: RO_STATUS.OVERWRITTEN set, but no new segment over words %0d to %0d opened during the readout from %0d to %0d",
                       what, index * size, index * size + size - 1, taken, end_cycle));

      fresh_beats = 0;
      for (int n = 0; n < size; n++) begin
        address = record_address(earlier.records[index], size, n);
        reached = -1;
        foreach (later.writes[w])
          if (reached < 0 && later.writes[w].address == address)
            reached = later.writes[w].cycle;
        if (beats[n] === core_word(words[n])) begin
          words_checked++;
          continue;
        end
        known = 0;
        if (reached >= 0 && moved[n].cycle > reached)
          foreach (later.writes[w])
            if (later.writes[w].address == address && later.writes[w].cycle < moved[n].cycle &&
                beats[n] === core_word(later.writes[w].cycle - anchor_offset))
              known = 1;
        if (known)
          fresh_beats++;
        else
          fail($sformatf("%s: beat %0d (address %0d) moved in cycle %0d holds word %0d, expected the record's word %0d%s",
                         what, n, address, moved[n].cycle, core_decode(beats[n]), words[n],
                         reached >= 0 ? $sformatf(" or, from cycle %0d, the new acquisition's", reached) : ""));
      end
      $display("%s: ARM taken in cycle %0d at beat %0d, %0d of %0d beats from the new acquisition, OVERWRITTEN %0d",
               what, fresh.arm_taken, arm_beat, fresh_beats, size, overwritten);
    endtask

    // Search from a random segment up to the last, and an ARM into new_log2 in the middle of the
    // scan of the given segment, which the new segment 0 covers. Earlier segments are exact and
    // later ones are not scanned, since the ARM cleared their records.
    task arm_under_search(int old_log2, int index, int new_log2, string what);
      session_t session;
      session_t fresh;
      acquisition_model m;
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      longint taken, done_cycle, due;
      int size, pre, first, ahead;

      size = MEMORY_WORDS >> old_log2;
      pre = random_range(0, size / 2);
      trigger_mode = 1;
      arm(old_log2, 0, pre, size - pre, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, {what, ", setup"}, m);
      first = random_range(0, index);
      expected_pass(m, size, first, (1 << old_log2) - 1, pattern_now, expected, pass);
      for (int i = index; i < 32; i++)
        expected[i] = '{count: 0, index: 0, overwritten: 0, scanned: 0};

      // The scan of segment index starts within 25 + 3k cycles of the k full segments before it
      // (from the DONE bound), and its last read is at least size cycles later.
      configure(new_log2, 0, 0, 1);
      trigger_mode = 0;
      start_search(first, (1 << old_log2) - 1, taken);
      ahead = index - first;
      due = taken + ahead * (size + 3) + 30 + random_range(0, size - 90);
      while (cycle < due)
        @(tick);
      arm_configured(new_log2, 0, 0, 1, fresh);
      wait_search(0, 4000, done_cycle);
      read_results(0, 31, results);
      compare_results(results, expected, 0, index - 1, {what, ", segments scanned before the ARM"});
      compare_results(results, expected, index + 1, 31, {what, ", segments after the ARM"});
      expect_overwritten(results[index], index, taken + 25 + ahead * (size + 3), fresh.arm_taken + 3, done_cycle, what);
      stop_acquisition(fresh);
      check_acquisition(fresh, 1, {what, ", new acquisition"}, m);
    endtask

    // Search over segments first and first + 1 of a full acquisition, with an ARM into new_log2
    // taken in each cycle from START + size - 2 to START + size + 1. The scan of segment first
    // reads a word a cycle, so an ARM taken at START + size acts in the cycle in which the search
    // takes the record of segment first + 1. That record still belongs to the old layout, while the
    // size code already belongs to the new one.
    task arm_edge(int old_log2, int first, int new_log2, string what);
      session_t session;
      session_t fresh;
      acquisition_model earlier;
      acquisition_model later;
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      longint taken, done_cycle;
      int size, last, delay, scanned_points;
      bit may_skip, may_overwrite;
      string allowed, seen;

      size = MEMORY_WORDS >> old_log2;
      last = first + 1;
      scanned_points = 0;
      seen = "";
      for (int offset = -2; offset <= 1; offset++) begin
        trigger_mode = 1;
        arm(old_log2, 0, 0, size, session);
        wait_acquisition(session, 3000);
        check_acquisition(session, 1, {what, ", setup"}, earlier);
        expected_pass(earlier, size, first, last, pattern_now, expected, pass);

        configure(new_log2, 0, 0, 1);
        trigger_mode = 0;
        start_search(first, last, taken);
        while (cycle < taken + size + offset)
          @(tick);
        arm_configured(new_log2, 0, 0, 1, fresh);
        wait_search(0, 4000, done_cycle);
        read_results(first, last, results);
        stop_acquisition(fresh);
        check_acquisition(fresh, 1, {what, ", new acquisition"}, later);

        delay = int'(fresh.arm_taken - taken);
        if (delay != size + offset)
          fail($sformatf("%s: ARM taken %0d cycles after START, the step needs %0d", what, delay, size + offset));

        // The first segment's record is taken from the START, long before the ARM.
        results_checked += last - first + 1;
        for (int i = first; i <= last; i++) begin
          may_skip = i != first && !later.record_at(i, done_cycle).valid;
          may_overwrite = later.opened_over(i * size, size, taken, done_cycle);
          if (results[i] === result_word(expected[i]))
            continue;
          if (may_skip && results[i] === 32'd0)
            continue;
          if (may_overwrite && results[i][31:30] === 2'b11)
            continue;
          allowed = $sformatf("%h", result_word(expected[i]));
          if (may_skip)
            allowed = {allowed, " or not scanned"};
          if (may_overwrite)
            allowed = {allowed, " or OVERWRITTEN"};
          fail($sformatf("%s: ARM taken %0d cycles after START (DONE read %0d after), RESULT %0d reads %h (SCANNED %0d OVERWRITTEN %0d), expected %s",
                         what, delay, done_cycle - taken, i, results[i], results[i][31], results[i][30], allowed));
        end
        if (results[last][31])
          scanned_points++;
        seen = {seen, $sformatf(" %0d:%h", delay, results[last])};
      end

      // A window that never meets the record take would test nothing.
      if (scanned_points == 0 || scanned_points == 4)
        fail($sformatf("%s: RESULT %0d shows SCANNED %0d for every ARM from %0d to %0d cycles after START, so none met the take of its record",
                       what, last, scanned_points > 0, size - 2, size + 1));
      $display("%s: RESULT %0d by ARM delay%s", what, last, seen);
    endtask

    task test_reopen_arm();
      session_t session;
      session_t fresh;
      acquisition_model m;
      bit [31:0] results[32];
      result_t expected[32];
      bit [127:0] pass[$];
      bit [127:0] beats[$];
      longint words[$];
      bit overwritten, refused;
      longint taken, done_cycle, end_cycle, trigger_cycle, opened;
      string where;
      int old_log2, index, new_log2;

      power_on();
      ready_mode = 0;
      write_pattern(wide_pattern());

      // search of one segment, new single acquisition
      trigger_mode = 1;
      arm(0, 0, 0, 1024, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "reopen setup with one segment", m);
      configure(0, 0, 0, 1);
      start_search(0, 0, taken);
      wait_cycles(80);
      arm_configured(0, 0, 0, 1, fresh);
      wait_search(0, 3000, done_cycle);
      read_results(0, 0, results);
      expect_overwritten(results[0], 0, taken, fresh.arm_taken + 3, done_cycle, "single ARM under a search");
      wait_acquisition(fresh, 100);
      check_acquisition(fresh, 1, "one-word acquisition after a search", m);

      // search of two segments, new continuous acquisition: segment 1 opens under its own scan
      arm(1, 0, 0, 512, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "reopen setup with two segments", m);
      expected_pass(m, 512, 0, 1, pattern_now, expected, pass);
      trigger_mode = 0;
      configure(1, 1, 0, 1);
      start_search(0, 1, taken);
      wait_cycles(600);
      arm_configured(1, 1, 0, 1, fresh);
      trigger_when_armed(trigger_cycle);
      wait_search(0, 3000, done_cycle);
      read_results(0, 1, results);
      compare_results(results, expected, 0, 0, "continuous ARM after the scan of segment 0");
      expect_overwritten(results[1], 1, taken + 520, trigger_cycle + 1, done_cycle, "continuous ARM under a search");
      stop_acquisition(fresh);
      check_acquisition(fresh, 1, "continuous acquisition after a search", m);

      // segment readout, new single acquisition
      trigger_mode = 1;
      arm(0, 0, 0, 1024, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "reopen setup for a readout", m);
      record_words(m.records[0], 1024, words);
      configure(0, 0, 0, 1);
      ready_mode = 1;
      ro_beats.delete();
      fork
        readout(1, 0, 0, 1024, beats, overwritten, refused, taken, end_cycle);
        begin
          while (ro_beats.size() == 0)
            @(tick);
          wait_cycles(60);
          arm_configured(0, 0, 0, 1, fresh);
        end
      join
      ready_mode = 0;
      if (!overwritten)
        fail($sformatf("single ARM under a segment readout: first word in cycle %0d, readout from %0d to %0d, RO_STATUS.OVERWRITTEN clear",
                       fresh.arm_taken + 3, taken, end_cycle));
      if (beats.size() != 1024)
        fail($sformatf("single ARM under a segment readout: %0d beats of 1024", beats.size()));
      for (int i = 0; i < 16 && i < beats.size(); i++)
        if (beats[i] !== core_word(words[i]))
          fail($sformatf("single ARM under a segment readout: beat %0d holds word %0d, expected %0d", i,
                         core_decode(beats[i]), words[i]));
      wait_acquisition(fresh, 100);
      check_acquisition(fresh, 1, "one-word acquisition after a readout", m);

      // segment readout, new continuous acquisition: segment 1 opens under its readout
      arm(1, 0, 0, 512, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "reopen setup for a readout of segment 1", m);
      configure(1, 1, 0, 1);
      trigger_mode = 0;
      ready_mode = 1;
      ro_beats.delete();
      opened = -1;
      fork
        readout(1, 1, 0, 512, beats, overwritten, refused, taken, end_cycle);
        begin
          while (ro_beats.size() == 0)
            @(tick);
          wait_cycles(60);
          arm_configured(1, 1, 0, 1, fresh);
          trigger_when_armed(trigger_cycle);
          opened = trigger_cycle + 1;
        end
      join
      ready_mode = 0;
      if (!overwritten || beats.size() != 512)
        fail($sformatf("continuous ARM under a readout of segment 1: segment opened in cycle %0d, readout from %0d to %0d, %0d beats, RO_STATUS.OVERWRITTEN %0d",
                       opened, taken, end_cycle, beats.size(), overwritten));
      stop_acquisition(fresh);
      check_acquisition(fresh, 1, "continuous acquisition after a readout", m);

      // segment readout whose last read left before the ARM
      trigger_mode = 1;
      arm(0, 0, 0, 8, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "reopen setup for a short readout", m);
      record_words(m.records[0], 1024, words);
      configure(0, 0, 0, 1);
      ready_mode = 3;
      fork
        readout(1, 0, 0, 8, beats, overwritten, refused, taken, end_cycle);
        begin
          while (ro_open == 0)
            @(tick);
          wait_cycles(40);
          arm_configured(0, 0, 0, 1, fresh);
          wait_cycles(10);
          ready_mode = 0;
        end
      join
      if (overwritten)
        fail($sformatf("ARM after the last read of a segment readout (first word in cycle %0d, START taken in %0d): RO_STATUS.OVERWRITTEN set",
                       fresh.arm_taken + 3, taken));
      if (!beats_match(beats, words, where))
        fail($sformatf("ARM after the last read of a segment readout: %s", where));
      wait_acquisition(fresh, 100);
      check_acquisition(fresh, 1, "one-word acquisition after a short readout", m);

      // fewer, larger segments over a readout and a search
      arm_under_readout(1, 1, 0, 0, 1, "reopen_fewer: readout of segment 1 of 2, ARM into one segment");
      old_log2 = random_range(2, 3);
      index = random_range(1, (1 << (old_log2 - 1)) - 1);
      new_log2 = old_log2 - $clog2(index + 1);
      arm_under_readout(old_log2, index, new_log2, 0, 1,
                        $sformatf("reopen_fewer: readout of segment %0d of %0d, ARM into %0d", index,
                                  1 << old_log2, 1 << new_log2));
      old_log2 = random_range(2, 3);
      index = random_range(1 << (old_log2 - 1), (1 << old_log2) - 1);
      arm_under_readout(old_log2, index, 1, 0, 0,
                        $sformatf("reopen_fewer: readout of segment %0d of %0d, ARM into 2 below it", index,
                                  1 << old_log2));
      old_log2 = random_range(2, 3);
      index = random_range(1, (1 << (old_log2 - 1)) - 1);
      new_log2 = old_log2 - $clog2(index + 1);
      arm_under_search(old_log2, index, new_log2,
                       $sformatf("reopen_fewer: search of segment %0d of %0d, ARM into %0d", index,
                                 1 << old_log2, 1 << new_log2));

      // more, smaller segments below the readout's words, then up to its first word
      old_log2 = random_range(1, 3);
      index = random_range(1, (1 << old_log2) - 1);
      new_log2 = random_range(old_log2 + 1, 5);
      arm_under_readout(old_log2, index, new_log2, index, 0,
                        $sformatf("reopen_more: readout of segment %0d of %0d, ARM into %0d and %0d triggers",
                                  index, 1 << old_log2, 1 << new_log2, index));
      old_log2 = random_range(1, 3);
      index = random_range(1, (1 << old_log2) - 1);
      new_log2 = random_range(old_log2 + 1, 5);
      arm_under_readout(old_log2, index, new_log2, index << (new_log2 - old_log2), 1,
                        $sformatf("reopen_more: readout of segment %0d of %0d, ARM into %0d and %0d triggers",
                                  index, 1 << old_log2, 1 << new_log2, index << (new_log2 - old_log2)));

      // more, smaller segments in the cycles around a later segment's record take
      arm_edge(1, 0, 5, "arm_edge: search of segments 0 and 1 of 2, ARM into 32");
      index = random_range(0, 2);
      new_log2 = random_range(3, 5);
      arm_edge(2, index, new_log2,
               $sformatf("arm_edge: search of segments %0d and %0d of 4, ARM into %0d", index, index + 1,
                         1 << new_log2));
      expect_no_overflow("reopen by ARM");
    endtask

    // GAP FLAG AND THE RECORD'S WORDS
    // Holes come from REALIGN in the middle of one single-mode acquisition of at most 1024 words,
    // so every address is written once and a hole keeps the word that the model held before.

    longint hole_delay;              // REALIGN taken to its first hole

    function int cycle_address(session_t session, longint when);
      longint first;
      first = session.arm_taken + 3;
      return int'((longint'(acq.parity_of(first)) + when - first) % 1024);
    endfunction

    // Reads the words of cycles first to last and tells the holes among them.
    task hole_map(session_t session, longint first, longint last, string what, output bit holes[$],
                  output longint found[$]);
      bit [127:0] beats[$];
      bit overwritten, refused;
      longint taken, end_cycle, n, previous;
      int start, address;
      holes.delete();
      found.delete();
      start = cycle_address(session, first);
      readout(0, start, int'(last - first + 1), int'(last - first + 1), beats, overwritten, refused, taken, end_cycle);
      previous = -1;
      foreach (beats[i]) begin
        address = (start + i) % 1024;
        if (beats[i] === core_word(memory.words[address])) begin
          holes.push_back(1);
          found.push_back(memory.words[address]);
          continue;
        end
        n = core_decode(beats[i]);
        if (n == NO_WORD || n <= previous)
          fail($sformatf("%s: word of cycle %0d at address %0d is word %0d after word %0d", what, first + i,
                         address, n, previous));
        previous = n;
        holes.push_back(0);
        found.push_back(n);
      end
    endtask

    // Judges the record against the holes of the whole acquisition, and takes its words into the
    // memory model.
    task judge_gap(ref session_t session, input longint last_word, input int expected_gap, input bit made_holes,
                   input string what, output longint first_hole, output longint last_hole);
      acquisition_model m;
      bit holes[$];
      longint found[$];
      bit [31:0] w0, w1, w2;
      longint when, first_cycle, word_cycle;
      int in_record, ahead;
      first_cycle = session.arm_taken + 3;
      if (last_word - first_cycle + 1 > 1024)
        fail($sformatf("%s: acquisition of %0d words wraps", what, last_word - first_cycle + 1));
      hole_map(session, first_cycle, last_word, what, holes, found);
      foreach (found[i])
        memory.words[cycle_address(session, first_cycle + i)] = found[i];

      read_record(0, w0, w1, w2, when);
      in_record = 0;
      ahead = 0;
      first_hole = -1;
      last_hole = -1;
      foreach (holes[i]) begin
        word_cycle = first_cycle + i;
        if (!holes[i])
          continue;
        acq.mark_hole(word_cycle);
        if (first_hole < 0)
          first_hole = word_cycle;
        last_hole = word_cycle;
        if (word_cycle >= first_cycle + w1 - w2[9:0])
          in_record++;
        else
          ahead++;
      end
      if (w0[25] !== 1'b1)
        fail($sformatf("%s: record not valid", what));
      if (w0[24] !== (in_record > 0))
        fail($sformatf("%s: REC_W0 %h has gap %0d, with %0d holes among the record's %0d words from cycle %0d and %0d before them (holes from cycle %0d to %0d)",
                       what, w0, w0[24], in_record, w2[9:0] + w2[20:10], first_cycle + w1 - w2[9:0], ahead,
                       first_hole, last_hole));
      if (expected_gap >= 0 && (in_record > 0) != expected_gap)
        fail($sformatf("%s: the record's words hold %0d holes, the test meant %0d (holes from cycle %0d to %0d, record from cycle %0d)",
                       what, in_record, expected_gap, first_hole, last_hole, first_cycle + w1 - w2[9:0]));
      if (made_holes && first_hole < 0)
        fail($sformatf("%s: REALIGN left no hole", what));
      if (!made_holes && first_hole >= 0)
        fail($sformatf("%s: hole in cycle %0d, before the REALIGN", what, first_hole));
      holes_known = 1;
      check_acquisition(session, 0, what, m);
      holes_known = 0;
    endtask

    // The record's first word falls on the last hole (shift 0) or the word after it (shift 1).
    task first_word_pass(int pre, int post, int shift, string what);
      session_t session;
      bit holes[$];
      longint found[$];
      longint realign_taken, seen, trigger_cycle, first_hole, resumed, last_hole;
      wait_aligned(cycle, what, seen);
      configure(0, 0, pre, post);
      arm_configured(0, 0, pre, post, session);
      wait_cycles(20);
      write_register_at(ALIGN_CMD, 32'h1, realign_taken);
      wait_aligned(realign_taken, what, seen);
      hole_map(session, realign_taken, seen, what, holes, found);
      first_hole = -1;
      resumed = -1;
      foreach (holes[i]) begin
        if (holes[i] && first_hole < 0)
          first_hole = realign_taken + i;
        if (holes[i])
          resumed = realign_taken + i + 1;
      end
      if (first_hole < 0) begin
        fail($sformatf("%s: no hole between REALIGN in cycle %0d and ALIGNED in %0d", what, realign_taken, seen));
        stop_acquisition(session);
        return;
      end
      if (hole_delay >= 0 && first_hole - realign_taken != hole_delay)
        $display("%s: first hole %0d cycles after REALIGN, %0d before", what, first_hole - realign_taken, hole_delay);
      hole_delay = first_hole - realign_taken;
      trigger_cycle = resumed - 1 + shift + pre;
      pulse_trigger(trigger_cycle);
      wait_acquisition(session, 3000);
      judge_gap(session, trigger_cycle + post - 1, shift == 0, 1, what, first_hole, last_hole);
      if (last_hole != trigger_cycle - pre - shift)
        fail($sformatf("%s: last hole in cycle %0d, the record's first word in %0d", what, last_hole,
                       trigger_cycle - pre));
    endtask

    // The record's last word falls on the first hole of a REALIGN (shift 0) or on the word before
    // it (shift -1). The REALIGN is taken in a planned cycle, since the trigger may come first.
    task last_word_pass(int pre, int post, int shift, string what);
      session_t session;
      longint realign_cycle, realign_taken, trigger_cycle, seen, first_hole, last_hole;
      wait_aligned(cycle, what, seen);
      configure(0, 0, pre, post);
      arm_configured(0, 0, pre, post, session);
      realign_cycle = session.arm_taken + 3 + pre + post + 20;
      trigger_cycle = realign_cycle + hole_delay + shift - (post - 1);
      fork
        begin
          while (cycle < realign_cycle)
            @(tick);
          write_register_at(ALIGN_CMD, 32'h1, realign_taken);
          if (realign_taken != realign_cycle)
            fail($sformatf("%s: REALIGN taken in cycle %0d, planned for %0d", what, realign_taken, realign_cycle));
        end
        pulse_trigger(trigger_cycle);
      join
      wait_acquisition(session, 3000);
      judge_gap(session, trigger_cycle + post - 1, shift == 0, shift == 0, what, first_hole, last_hole);
      if (shift == 0 && first_hole != trigger_cycle + post - 1)
        fail($sformatf("%s: first hole in cycle %0d, the record's last word in %0d", what, first_hole,
                       trigger_cycle + post - 1));
    endtask

    task test_gap_record();
      session_t session;
      acquisition_model m;
      longint realign_taken, seen, trigger_cycle, first_hole, last_hole;
      string what;
      hole_delay = -1;
      power_on();
      steady_lanes("gap record setup");
      trigger_mode = 0;

      // holes before the record's words
      configure(0, 0, 100, 100);
      arm_configured(0, 0, 100, 100, session);
      wait_cycles(20);
      write_register_at(ALIGN_CMD, 32'h1, realign_taken);
      wait_aligned(realign_taken, "holes before the record", seen);
      trigger_cycle = seen + 100 + 20;
      pulse_trigger(trigger_cycle);
      wait_acquisition(session, 3000);
      judge_gap(session, trigger_cycle + 99, 0, 1, "holes before the record", first_hole, last_hole);

      // first word of the record on either side of the last hole
      for (int shift = 0; shift < 2; shift++) begin
        what = shift == 0 ? "record from the last hole" : "record from the word after the last hole";
        first_word_pass(600, 50, shift, {what, ", post 50"});
        first_word_pass(600, 1, shift, {what, ", post 1"});
      end

      // last word of the record on either side of the first hole
      for (int shift = 0; shift > -2; shift--) begin
        what = shift == 0 ? "record up to the first hole" : "record up to the word before the first hole";
        last_word_pass(20, 1, shift, {what, ", post 1"});
        last_word_pass(20, 30, shift, {what, ", post 30"});
      end

      // ARM just after a realignment: the holes before ARM are no word of the record
      write_register_at(ALIGN_CMD, 32'h1, realign_taken);
      configure(0, 0, 0, 4);
      wait_aligned(realign_taken, "ARM after holes", seen);
      arm_configured(0, 0, 0, 4, session);
      trigger_mode = 1;
      wait_acquisition(session, 3000);
      trigger_mode = 0;
      holes_known = 1;
      check_acquisition(session, 0, "ARM just after a realignment", m);
      holes_known = 0;
      expect_no_overflow("gap record");
    endtask

    // READOUT WITH RO_READY HIGH WHILE WRITES START

    // Every beat of a memory readout holds the word of its address before or after the acquisition.
    task judge_stream(bit [127:0] beats[$], int start, longint earlier[MEMORY_WORDS], string what);
      int address;
      foreach (beats[i]) begin
        address = (start + i) % 1024;
        words_checked++;
        if (beats[i] !== core_word(earlier[address]) && beats[i] !== core_word(memory.words[address]))
          fail($sformatf("%s: beat %0d at address %0d holds word %0d, expected %0d or %0d", what, i, address,
                         core_decode(beats[i]), earlier[address], memory.words[address]));
      end
    endtask

    // The readout task keeps the cycle of every beat in ro_beats.
    task judge_cadence(string writes, string what);
      for (int i = 1; i < ro_beats.size(); i++)
        if (ro_beats[i].cycle != ro_beats[i - 1].cycle + 1) begin
          fail($sformatf("%s: beat %0d came in cycle %0d, %0d cycles after beat %0d (%s)", what, i,
                         ro_beats[i].cycle, ro_beats[i].cycle - ro_beats[i - 1].cycle, i - 1, writes));
          return;
        end
    endtask

    task test_readout_steady();
      session_t session;
      acquisition_model m;
      longint earlier[MEMORY_WORDS];
      bit [127:0] beats[$];
      bit overwritten, refused;
      longint taken, end_cycle, realign_taken, seen, marker;
      int start;
      string what;

      power_on();
      trigger_mode = 1;
      ready_mode = 0;
      arm(0, 0, 300, 724, session);
      wait_acquisition(session, 3000);
      check_acquisition(session, 1, "steady readout setup", m);

      // ARM under the stream, at both read parities against the writes
      for (int k = 0; k < 4; k++) begin
        start = 2 * random_range(0, 511) + k % 2;
        what = $sformatf("ARM under a readout from %0d, command at cycle parity %0d", start, k / 2);
        earlier = memory.words;
        trigger_mode = 1;
        configure(0, 0, 0, 1024);
        wait_parity(k / 2);
        ro_beats.delete();
        fork
          readout(0, start, 600, 600, beats, overwritten, refused, taken, end_cycle);
          begin
            while (ro_beats.size() < 20)
              @(tick);
            arm_configured(0, 0, 0, 1024, session);
          end
        join
        if (session.arm_taken + 3 + 40 > end_cycle)
          fail($sformatf("%s: first word in cycle %0d, last beat in %0d", what, session.arm_taken + 3, end_cycle));
        judge_cadence($sformatf("first word stored in cycle %0d", session.arm_taken + 3), what);
        wait_acquisition(session, 3000);
        refresh_memory(what);
        judge_stream(beats, start, earlier, what);
      end

      // writes resume after a realignment under the stream
      for (int k = 0; k < 4; k++) begin
        start = 2 * random_range(0, 511) + k % 2;
        what = $sformatf("realignment under a readout from %0d, command at cycle parity %0d", start, k / 2);
        earlier = memory.words;
        trigger_mode = 0;
        configure(0, 0, 0, 1024);
        marker = next_marker_cycle(30);
        while (cycle < marker - 6)
          @(tick);
        arm_configured(0, 0, 0, 1024, session);
        write_register_at(ALIGN_CMD, 32'h1, realign_taken);
        wait_parity(k / 2);
        ro_beats.delete();
        fork
          readout(0, start, 600, 600, beats, overwritten, refused, taken, end_cycle);
          wait_aligned(realign_taken, what, seen);
        join
        if (taken + 40 > seen || seen + 40 > end_cycle)
          fail($sformatf("%s: stream from cycle %0d to %0d, ALIGNED again in %0d", what, taken, end_cycle, seen));
        judge_cadence($sformatf("REALIGN taken in cycle %0d, ALIGNED read high in %0d", realign_taken, seen), what);
        stop_acquisition(session);
        refresh_memory(what);
        judge_stream(beats, start, earlier, what);
      end
      expect_no_overflow("steady readout");
    endtask

    // Returns the bench's own drivers to their starting modes between two tests of one run.
    task next_test();
      trigger_mode = 0;
      ready_mode = 0;
      trig_in_drive = 0;
      ->inputs_change;
      ro_open = 0;
      holes_known = 0;
      lane_wander = 0.8;
      lane_walk_step = 0.01;
      lane_slew = 0.08;
      lane_drift = 1;
      for (int k = 0; k < 4; k++) begin
        drop_marker[k] = -1;
        lane_stopped[k] = 0;
      end
    endtask

    // SELECTION
    task run_test(string name);
      case (name)
        "workload": test_workload();
        "align_skew0": test_align_skew0();
        "align_skew8": test_align_skew8();
        "reset_core": test_reset_core();
        "reset_lane": test_reset_lane();
        "reset_sweep": test_reset_sweep();
        "continuous": test_continuous();
        "readout": test_readout();
        "registers": test_registers();
        "seg32": test_seg32();
        "trigger": test_trigger();
        "search": test_search();
        "reopen_arm": test_reopen_arm();
        "gap_record": test_gap_record();
        "readout_steady": test_readout_steady();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // START

  bench_c bench;
  string test_list;
  string seed_list;

  function automatic void split_list(string text, output string items[$]);
    int from;
    items.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    string names[$];
    string seeds[$];
    errors = 0;
    words_checked = 0;
    records_checked = 0;
    results_checked = 0;
    holes_seen = 0;
    checking = 0;
    core_resets = 0;
    reset_in_cycle = 1;
    reset_in_previous = 1;
    reg_idle_from = 0;
    reg_ack_due = -1;
    reg_taken = -1;
    reg_lock = 0;
    ro_open = 0;
    ro_stalled = 0;
    trigger_mode = 0;
    trigger_percent = 0;
    ready_mode = 0;
    anchor_offset = 0;
    core_rst_n = 0;
    core_rst_n_drive = 0;
    trig_in_drive = 0;
    trig_pos_drive = 0;
    reg_req_drive = 0;
    reg_write_drive = 0;
    reg_addr_drive = 0;
    reg_wdata_drive = 0;
    trig_in = 0;
    trig_pos = 0;
    ro_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    lane_wander = 0.8;
    lane_walk_step = 0.01;
    lane_slew = 0.08;
    lane_drift = 1;
    for (int k = 0; k < 4; k++) begin
      lane_rst_n[k] = 0;
      lane_rst_n_drive[k] = 0;
      lane_cycle[k] = 0;
      lane_port_word[k] = 0;
      lane_skew[k] = 0;
      drop_marker[k] = -1;
      marker_time[k] = 0;
      lane_data[k] = 0;
      lane_frame[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    test_name = test_list;
    debug_port = $value$plusargs("debug=%d", debug_until);
    if (!$value$plusargs("seed=%s", seed_list))
      seed_list = "1";
    split_list(test_list, names);
    split_list(seed_list, seeds);
    seed = seeds[0].atoi();
    if (!$value$plusargs("lane_align_limit=%d", lane_align_limit))
      lane_align_limit = LANE_ALIGN_LIMIT;
    random_seed(seed);
    for (int k = 0; k < 4; k++) begin
      lane_phase[k] = 0.5 + real'(random_range(0, 1100)) / 100.0;
      lane_target[k] = lane_phase[k];
    end
    acq = new();
    memory = new();
    $display("shelf_acq_tb: test %s seed %s period %0.3f ns", test_list, seed_list, period_ns);
    bench = new();
    // Each further test of the list starts from power-on with its own seed.
    foreach (names[i]) begin
      if (i > 0) begin
        seed = i < seeds.size() ? seeds[i].atoi() : seed + 1;
        random_seed(seed);
        bench.next_test();
      end
      bench.run_test(names[i]);
    end
    finish_run();
  end

  initial begin
    real limit_ns;
    limit_ns = 400000.0 * 12.8;
    #(limit_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
