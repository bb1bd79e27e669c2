--- a/tb/shelf_acq_tb.sv
+++ b/tb/shelf_acq_tb.sv
@@ -434,6 +434,8 @@
         fail($sformatf("no reg_ack for address %h", address));
       read_data = reg_rdata;
       taken = reg_taken;
+      if (write && address == ACQ_HOLDOFF)
+        acq.write_holdoff(taken, data);
       @(tick);
       reg_req_drive = 0;
       ->inputs_change;
@@ -2758,9 +2760,312 @@
           fail($sformatf("trigger latency: segment %0d trigger taken in cycle %0d, driven in %0d", i,
                          m.word_cycle(m.records[i], m.records[i].pre), trigger_cycle[i]));
       end
+      trigger_holdoff();
       expect_no_overflow("trigger");
     endtask
 
+    // TRIGGER HOLDOFF
+
+    task pulse_trigger(longint when);
+      if (cycle > when)
+        fail($sformatf("bench reached cycle %0d, past the trigger due in cycle %0d", cycle, when));
+      while (cycle < when)
+        @(tick);
+      trig_in_drive = 1;
+      trig_pos_drive = 4'(random32());
+      ->inputs_change;
+      @(tick);
+      trig_in_drive = 0;
+      ->inputs_change;
+    endtask
+
+    task wait_armed(int limit, string what, output longint armed_cycle);
+      longint begin_cycle;
+      begin_cycle = cycle;
+      while (trig_armed !== 1'b1 && cycle < begin_cycle + limit)
+        @(tick);
+      if (trig_armed !== 1'b1)
+        fail($sformatf("%s: trig_armed still low %0d cycles after cycle %0d", what, limit, begin_cycle));
+      armed_cycle = cycle;
+    endtask
+
+    task expect_armed(longint first, longint last, bit value, string what);
+      for (longint c = first; c <= last; c++)
+        if (trace_armed[c] != value) begin
+          fail($sformatf("%s: trig_armed %0d in cycle %0d, expected %0d", what, trace_armed[c], c, value));
+          return;
+        end
+    endtask
+
+    // With ACQ_POST 1 a trigger accepted in cycle v closes its segment, so trig_seg_done is high in
+    // v+2 exactly.
+    task expect_accepted(longint trigger_cycle, bit accepted, string what);
+      if (trace_done[trigger_cycle + 2] != accepted)
+        fail($sformatf("%s: trigger in cycle %0d %s", what, trigger_cycle, accepted ? "not accepted" : "accepted"));
+    endtask
+
+    // trig_in held high with ACQ_PRE 0 and ACQ_POST 1, so a segment closes every max(H, 2) cycles.
+    // Bits 31:16 of the write carry junk.
+    task held_trigger(int holdoff, int log2, string what);
+      session_t session;
+      acquisition_model m;
+      longint closes[$];
+      int spacing;
+      spacing = holdoff > 2 ? holdoff : 2;
+      write_register(ACQ_HOLDOFF, {16'(random32()), 16'(holdoff)});
+      trigger_mode = 0;
+      configure(log2, 0, 0, 1);
+      trig_in_drive = 1;
+      ->inputs_change;
+      write_register_at(ACQ_CMD, 1, session.arm_taken);
+      session.nseg_log2 = log2;
+      session.continuous = 0;
+      session.pre = 0;
+      session.post = 1;
+      session.stop_taken = -1;
+      wait_acquisition(session, spacing * (1 << log2) + 2000);
+      trig_in_drive = 0;
+      ->inputs_change;
+      check_acquisition(session, 1, what, m);
+      for (longint c = session.arm_taken; c <= session.end_cycle; c++)
+        if (trace_done[c])
+          closes.push_back(c);
+      if (closes.size() != (1 << log2))
+        fail($sformatf("%s: %0d segments closed, expected %0d", what, closes.size(), 1 << log2));
+      for (int i = 1; i < closes.size(); i++)
+        if (closes[i] - closes[i - 1] != spacing)
+          fail($sformatf("%s: segments %0d and %0d closed %0d cycles apart, expected %0d", what, i - 1, i,
+                         closes[i] - closes[i - 1], spacing));
+    endtask
+
+    // Triggers as soon as armed into eight segments. Consecutive timestamps differ by the holdoff,
+    // by ACQ_PRE + ACQ_POST or by 2, whichever is largest.
+    task spaced_triggers(int holdoff, int pre, int post, string what);
+      session_t session;
+      acquisition_model m;
+      bit [31:0] w0, w1, w2;
+      bit [31:0] previous;
+      longint when;
+      int spacing;
+      spacing = pre + post > 2 ? pre + post : 2;
+      if (holdoff > spacing)
+        spacing = holdoff;
+      write_register(ACQ_HOLDOFF, holdoff);
+      trigger_mode = 1;
+      arm(3, 0, pre, post, session);
+      wait_acquisition(session, 8 * spacing + 2000);
+      check_acquisition(session, 1, what, m);
+      for (int i = 0; i < 8; i++) begin
+        read_record(i, w0, w1, w2, when);
+        if (i > 0 && w1 - previous != spacing)
+          fail($sformatf("%s: timestamps of segments %0d and %0d differ by %0d, expected %0d", what, i - 1, i,
+                         w1 - previous, spacing));
+        previous = w1;
+      end
+    endtask
+
+    // Single triggers in the last held-off cycle and in the first free one, ACQ_PRE 0 and ACQ_POST 1.
+    task held_off_edges(int holdoff, string what);
+      session_t session;
+      acquisition_model m;
+      longint first, second, third;
+      write_register(ACQ_HOLDOFF, holdoff);
+      trigger_mode = 0;
+      arm(5, 0, 0, 1, session);
+      wait_armed(200, what, first);
+      pulse_trigger(first);
+      pulse_trigger(first + holdoff - 1);
+      second = first + holdoff + random_range(1, 6);
+      pulse_trigger(second);
+      third = second + holdoff;
+      pulse_trigger(third);
+      wait_cycles(4);
+      stop_acquisition(session);
+      check_acquisition(session, 1, what, m);
+
+      expect_armed(first, first + 1, 1, {what, ", accepted trigger and the cycle after"});
+      expect_armed(first + 2, first + holdoff - 1, 0, {what, ", holdoff"});
+      expect_armed(first + holdoff, second, 1, {what, ", after the holdoff"});
+      expect_armed(third, third, 1, {what, ", first free cycle"});
+      expect_accepted(first, 1, what);
+      expect_accepted(first + holdoff - 1, 0, {what, ", last held-off cycle"});
+      expect_accepted(second, 1, {what, ", after the holdoff"});
+      expect_accepted(third, 1, {what, ", first free cycle"});
+    endtask
+
+    // A write during a holdoff leaves it running at its old length. A write taken in cycle t applies
+    // to triggers from t+2 on, so of the triggers in t, t+1 and t+2 only the last gets the new length.
+    task holdoff_write_during(string what);
+      session_t session;
+      acquisition_model m;
+      bit [31:0] status;
+      longint first, second, third, when, taken, start, trigger_cycle;
+      write_register(ACQ_HOLDOFF, 300);
+      trigger_mode = 0;
+      arm(5, 0, 0, 1, session);
+      wait_armed(200, what, first);
+      pulse_trigger(first);
+      wait_cycles(20);
+      write_register(ACQ_HOLDOFF, 40);
+      read_register_at(ACQ_STATUS, status, when);
+      if (status[1:0] != 2'b01)
+        fail($sformatf("%s: ACQ_STATUS reads %h in cycle %0d of a holdoff, expected ACQUIRING without ARMED", what,
+                       status, when - first));
+      pulse_trigger(first + 120);
+      pulse_trigger(first + 299);
+      second = first + 300;
+      pulse_trigger(second);
+      pulse_trigger(second + 39);
+      third = second + 40;
+      pulse_trigger(third);
+      wait_cycles(45);
+      read_register_at(ACQ_STATUS, status, when);
+      if (status[1:0] != 2'b11)
+        fail($sformatf("%s: ACQ_STATUS reads %h after the holdoff, expected ACQUIRING and ARMED", what, status));
+      expect_accepted(first + 120, 0, {what, ", old length kept"});
+      expect_accepted(first + 299, 0, {what, ", last cycle of the old length"});
+      expect_accepted(second, 1, {what, ", end of the old length"});
+      expect_accepted(second + 39, 0, {what, ", last cycle of the new length"});
+      expect_accepted(third, 1, {what, ", end of the new length"});
+
+      for (int k = 0; k < 3; k++) begin
+        write_register(ACQ_HOLDOFF, 50);
+        wait_armed(200, what, start);
+        trigger_cycle = start + k;
+        fork
+          write_register_at(ACQ_HOLDOFF, 10, taken);
+          pulse_trigger(trigger_cycle);
+        join
+        if (taken != start)
+          fail($sformatf("%s: bench's write taken in cycle %0d, presented in %0d", what, taken, start));
+        pulse_trigger(trigger_cycle + 10);
+        pulse_trigger(trigger_cycle + 50);
+        wait_cycles(12);
+        expect_accepted(trigger_cycle, 1, what);
+        expect_accepted(trigger_cycle + 10, k == 2, $sformatf("%s, write taken %0d cycles before the trigger", what, k));
+        expect_accepted(trigger_cycle + 50, 1, what);
+      end
+      stop_acquisition(session);
+      check_acquisition(session, 1, what, m);
+    endtask
+
+    // With ACQ_HOLDOFF at 65535 an acquisition must take its trigger in its first cycle and no more.
+    task holdoff_fresh_arm(string what);
+      session_t session;
+      acquisition_model m;
+      bit [31:0] w0, w1, w2;
+      longint when;
+      trigger_mode = 1;
+      arm(5, 0, 0, 1, session);
+      wait_cycles(40);
+      stop_acquisition(session);
+      check_acquisition(session, 1, what, m);
+      read_record(0, w0, w1, w2, when);
+      if (!w0[25] || w1 != 0)
+        fail($sformatf("%s: segment 0 reads {%s}, expected a trigger in the first cycle", what, words_text(w0, w1, w2)));
+      read_record(1, w0, w1, w2, when);
+      if (w0[25])
+        fail($sformatf("%s: segment 1 closed during a holdoff of 65535 cycles", what));
+    endtask
+
+    task holdoff_stop_and_reset();
+      session_t session;
+      acquisition_model m;
+      longint seen;
+      write_register(ACQ_HOLDOFF, '1);
+      expect_bits(ACQ_HOLDOFF, '1, 32'hffff, "ACQ_HOLDOFF after writing ones");
+
+      // ARM ignored, then STOP
+      trigger_mode = 1;
+      arm(5, 0, 0, 1, session);
+      wait_closes(session.arm_taken, 1, 200);
+      wait_cycles(random_range(5, 40));
+      write_register(ACQ_CMD, 1);
+      expect_bits(ACQ_STATUS, 32'h20003, 32'h20001, "ACQ_STATUS after an ARM during a holdoff");
+      write_register(ACQ_STATUS, 32'h20000);
+      stop_acquisition(session);
+      check_acquisition(session, 1, "ARM and STOP during a holdoff", m);
+      holdoff_fresh_arm("ARM after a STOP during a holdoff");
+
+      // single acquisition that ends inside a holdoff
+      trigger_mode = 1;
+      arm(0, 0, 0, 4, session);
+      wait_acquisition(session, 200);
+      check_acquisition(session, 1, "single segment ending inside a holdoff", m);
+      holdoff_fresh_arm("ARM after an acquisition that ended inside a holdoff");
+
+      // core reset
+      trigger_mode = 1;
+      arm(5, 0, 0, 1, session);
+      wait_closes(session.arm_taken, 1, 200);
+      wait_cycles(random_range(5, 40));
+      pulse_core_reset(minimum_reset());
+      @(tick);
+      after_core_reset("core reset during a holdoff");
+      wait_aligned(cycle - 12, "core reset during a holdoff", seen);
+      expect_bits(ACQ_HOLDOFF, '1, 0, "ACQ_HOLDOFF after a core reset");
+      write_register(ACQ_HOLDOFF, '1);
+      holdoff_fresh_arm("ARM after a core reset during a holdoff");
+      write_register(ACQ_HOLDOFF, 0);
+    endtask
+
+    task trigger_holdoff();
+      session_t session;
+      acquisition_model m;
+      int values[$];
+
+      // release 1.2 behaviour at 0, 1 and 2
+      for (int value = 0; value < 3; value++) begin
+        held_trigger(value, 5, $sformatf("holdoff %0d, trig_in held high", value));
+        spaced_triggers(value, 0, 1, $sformatf("holdoff %0d, pre 0 post 1", value));
+        trigger_mode = 2;
+        trigger_percent = 30;
+        arm(5, 0, 5, 7, session);
+        wait_acquisition(session, 4000);
+        check_acquisition(session, 1, $sformatf("holdoff %0d, random triggers, pre 5 post 7", value), m);
+      end
+
+      // trig_in held high
+      values = '{3, 4, 5, 7, 8, 9, 16, 17, 100, 1000, random_range(1100, 3000), 32769};
+      foreach (values[i])
+        held_trigger(values[i], values[i] < 20 ? 4 : (values[i] < 2000 ? 2 : 1),
+                     $sformatf("holdoff %0d, trig_in held high", values[i]));
+
+      foreach (values[i])
+        if (values[i] < 300)
+          held_off_edges(values[i], $sformatf("holdoff %0d, single triggers", values[i]));
+
+      // across segment boundaries with a pre-trigger count
+      spaced_triggers(8, 6, 3, "holdoff 8, pre 6 post 3");
+      spaced_triggers(9, 6, 3, "holdoff 9, pre 6 post 3");
+      spaced_triggers(10, 6, 3, "holdoff 10, pre 6 post 3");
+      spaced_triggers(40, 6, 3, "holdoff 40, pre 6 post 3");
+      spaced_triggers(5, 2, 12, "holdoff 5, pre 2 post 12");
+      spaced_triggers(15, 2, 12, "holdoff 15, pre 2 post 12");
+
+      holdoff_write_during("holdoff written during a holdoff");
+
+      // random holdoffs rewritten while acquiring
+      for (int round = 0; round < 4; round++) begin
+        write_register(ACQ_HOLDOFF, random_range(0, 24));
+        trigger_mode = 2;
+        trigger_percent = random_range(20, 80);
+        arm(5, round % 2, random_range(0, 6), random_range(1, 8), session);
+        for (int i = 0; i < 6; i++) begin
+          wait_cycles(random_range(0, 40));
+          write_register(ACQ_HOLDOFF, random_range(0, 24));
+        end
+        if (session.continuous) begin
+          wait_cycles(1500);
+          stop_acquisition(session);
+        end else
+          wait_acquisition(session, 6000);
+        check_acquisition(session, 1, $sformatf("random holdoffs round %0d", round), m);
+      end
+
+      holdoff_stop_and_reset();
+    endtask
+
     // SEARCH
     task search_and_check(acquisition_model m, int first, int last, string what);
       bit [31:0] results[32];
