--- a/rtl/segment_ctrl.sv
+++ b/rtl/segment_ctrl.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0] W0_ADDRESS = 8'h26;
   localparam logic [7:0] W1_ADDRESS = 8'h27;
   localparam logic [7:0] W2_ADDRESS = 8'h28;
+  localparam logic [7:0] HOLDOFF_ADDRESS = 8'h29;
 
   // TRIGGER INPUT REGISTERS
 
@@ -68,6 +69,7 @@
   logic cmd_write;
   logic status_write;
   logic index_write;
+  logic holdoff_write;
   logic register_read;
   logic arm_command;
   logic stop_command;
@@ -78,6 +80,7 @@
   assign cmd_write = bus_request && bus_write && bus_address == CMD_ADDRESS;
   assign status_write = bus_request && bus_write && bus_address == STATUS_ADDRESS;
   assign index_write = bus_request && bus_write && bus_address == INDEX_ADDRESS;
+  assign holdoff_write = bus_request && bus_write && bus_address == HOLDOFF_ADDRESS;
   assign register_read = bus_request && !bus_write;
   assign arm_command = cmd_write && bus_write_data[0];
   assign stop_command = cmd_write && bus_write_data[1];
@@ -89,6 +92,7 @@
   logic [9:0]  cfg_pre;
   logic [10:0] cfg_post;
   logic [4:0]  record_select;
+  logic [15:0] cfg_holdoff;        // trigger holdoff in core cycles, used from the next accepted trigger
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -97,6 +101,7 @@
       cfg_pre <= '0;
       cfg_post <= 11'd1;
       record_select <= '0;
+      cfg_holdoff <= '0;
     end else begin
       if (cfg_write) begin
         cfg_segments_log2 <= bus_write_data[2:0];
@@ -111,6 +116,9 @@
       if (index_write) begin
         record_select <= bus_write_data[4:0];
       end
+      if (holdoff_write) begin
+        cfg_holdoff <= bus_write_data[15:0];
+      end
     end
   end
 
@@ -309,6 +317,33 @@
     end
   end
 
+  // TRIGGER HOLDOFF
+
+  // A trigger accepted in this cycle (its port cycle was the one before) with a holdoff H of 3 or
+  // more holds trig_armed low from the cycle after next to port cycle H-1 after the trigger: the
+  // flag's register shows the hold from the cycle after this one, and holdoff_left counts the
+  // cycles after this one in which armed_next is still held low. A holdoff of 0, 1 or 2 needs no
+  // hold, since a trigger in the cycle after an accepted one is already ignored. ARM starts with no
+  // holdoff; after STOP or the last segment trig_armed is low until the next ARM anyway.
+  logic [15:0] holdoff_left;
+  logic        holdoff_long;
+  logic        holdoff_hold;
+
+  assign holdoff_long = cfg_holdoff > 16'd2;
+  assign holdoff_hold = holdoff_left != '0 || (accept && holdoff_long);
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      holdoff_left <= '0;
+    end else if (arm) begin
+      holdoff_left <= '0;
+    end else if (accept && holdoff_long) begin
+      holdoff_left <= cfg_holdoff - 16'd3;
+    end else if (holdoff_left != '0) begin
+      holdoff_left <= holdoff_left - 16'd1;
+    end
+  end
+
   // TRIGGER OUTPUTS
 
   logic armed_next;
@@ -317,7 +352,7 @@
   always_comb begin
     if (arm) begin
       armed_next = cfg_pre == '0;
-    end else if (stop_command || !now_acquiring) begin
+    end else if (stop_command || !now_acquiring || holdoff_hold) begin
       armed_next = 1'b0;
     end else if (close_now) begin
       armed_next = !finishing && pre_count == '0;
@@ -529,6 +564,7 @@
                                      entry_first[record_select]};
         W1_ADDRESS:     read_data = hold_timestamp;
         W2_ADDRESS:     read_data = {3'd0, hold_generation, hold_post, hold_pre};
+        HOLDOFF_ADDRESS: read_data = {16'd0, cfg_holdoff};
         default:        read_data = '0;
       endcase
     end
