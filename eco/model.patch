--- a/tb/shelf_acq_model.sv
+++ b/tb/shelf_acq_model.sv
@@ -210,6 +210,11 @@
     record_t record;
   } record_event_t;
 
+  typedef struct {
+    longint taken;
+    int value;
+  } holdoff_write_t;
+
   class acquisition_model;
     int nseg_log2;
     int segments;
@@ -229,7 +234,9 @@
     longint last_cycle;
     longint stale_cycle;
     longint stop_cycle;
+    longint holdoff_end;          // first cycle that the last accepted trigger leaves free
     longint done_pulses[$];
+    holdoff_write_t holdoff_writes[$];
 
     record_t records[32];
     int generations[32];
@@ -254,6 +261,7 @@
       end
       writes.delete();
       done_pulses.delete();
+      holdoff_writes.delete();
       acquiring = 0;
       finished = 0;
       closed_total = 0;
@@ -289,6 +297,7 @@
       trigger_cycle = -10;
       stale_cycle = -10;
       stop_cycle = -1;
+      holdoff_end = -1;
       writes.delete();
       done_pulses.delete();
     endfunction
@@ -305,6 +314,23 @@
       stop_cycle = cycle;
     endfunction
 
+    function void write_holdoff(longint taken, bit [31:0] value);
+      holdoff_write_t entry;
+      entry.taken = taken;
+      entry.value = int'(value[15:0]);
+      holdoff_writes.push_back(entry);
+    endfunction
+
+    // A trigger accepted in cycle v is held off by the last write taken in v-2 or earlier.
+    function int holdoff_for(longint trigger_cycle);
+      int value;
+      value = 0;
+      foreach (holdoff_writes[i])
+        if (holdoff_writes[i].taken <= trigger_cycle - 2)
+          value = holdoff_writes[i].value;
+      return value;
+    endfunction
+
     // One cycle: trigger inputs in, expected outputs out.
     function void step(longint cycle, bit trigger, bit [3:0] position, output bit armed,
                        output bit segment_done);
@@ -338,12 +364,13 @@
       if (cycle == stale_cycle)
         armed = 1;
       else
-        armed = !triggered && (cycle - open_cycle) >= pre;
+        armed = !triggered && (cycle - open_cycle) >= pre && cycle >= holdoff_end;
 
       if (trigger && armed && cycle != stale_cycle) begin
         triggered = 1;
         trigger_cycle = cycle;
         stale_cycle = cycle + 1;
+        holdoff_end = cycle + holdoff_for(cycle);
         last_cycle = cycle + post - 1;
         records[segment].trigger_address = entry.address;
         records[segment].trigger_position = position;
@@ -396,6 +423,7 @@
         m.close_cycles[i] = close_cycles[i];
       end
       m.closed_total = closed_total;
+      m.holdoff_writes = holdoff_writes;
       return m;
     endfunction
 
@@ -475,6 +503,7 @@
   localparam bit [7:0] REC_W0 = 8'h26;
   localparam bit [7:0] REC_W1 = 8'h27;
   localparam bit [7:0] REC_W2 = 8'h28;
+  localparam bit [7:0] ACQ_HOLDOFF = 8'h29;
   localparam bit [7:0] SEARCH_RANGE = 8'h30;
   localparam bit [7:0] SEARCH_CMD = 8'h31;
   localparam bit [7:0] SEARCH_STATUS = 8'h32;
@@ -499,6 +528,7 @@
       ACQ_PRE: return 32'h3ff;
       ACQ_POST: return 32'h7ff;
       REC_INDEX: return 32'h1f;
+      ACQ_HOLDOFF: return 32'hffff;
       SEARCH_RANGE: return 32'h1f1f;
       RESULT_INDEX: return 32'h1f;
       RO_SOURCE: return 32'h3;
@@ -518,8 +548,8 @@
 
   function automatic bit is_read_write(bit [7:0] address);
     case (address)
-      ALIGN_CTRL, ACQ_CFG, ACQ_PRE, ACQ_POST, REC_INDEX, SEARCH_RANGE, RESULT_INDEX, RO_SOURCE,
-      RO_START, RO_LENGTH: return 1;
+      ALIGN_CTRL, ACQ_CFG, ACQ_PRE, ACQ_POST, REC_INDEX, ACQ_HOLDOFF, SEARCH_RANGE, RESULT_INDEX,
+      RO_SOURCE, RO_START, RO_LENGTH: return 1;
       default: return address >= PAT_LOWER && address < PAT_LOWER + 8;
     endcase
   endfunction
@@ -541,7 +571,7 @@
   function automatic bit is_mapped(bit [7:0] address);
     case (address)
       ID_ADDRESS, PARAM_ADDRESS, ALIGN_CTRL, ALIGN_STATUS, ALIGN_CMD, ACQ_CFG, ACQ_PRE, ACQ_POST,
-      ACQ_CMD, ACQ_STATUS, REC_INDEX, REC_W0, REC_W1, REC_W2, SEARCH_RANGE, SEARCH_CMD,
+      ACQ_CMD, ACQ_STATUS, REC_INDEX, REC_W0, REC_W1, REC_W2, ACQ_HOLDOFF, SEARCH_RANGE, SEARCH_CMD,
       SEARCH_STATUS, RESULT_INDEX, RESULT, RO_SOURCE, RO_START, RO_LENGTH, RO_CMD,
       RO_STATUS: return 1;
       default: return address >= PAT_LOWER && address < PAT_LOWER + 8;
