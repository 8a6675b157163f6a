--- a/model/aeq_model.sv
+++ b/model/aeq_model.sv
@@ -245,6 +245,13 @@
     bit [3:0] event_clear;                   // bits that a write performed at the current edge clears
     bit       lock_fell;                     // lock fell at the last edge
 
+    // cold starts
+    bit       cold_start;                    // COLDSTART bit 0 after the last edge
+    bit       cold_start_before;             // COLDSTART bit 0 before the current edge
+    bit       cold_start_clear;              // a write performed at the current edge clears it
+    bit       cold_load;                     // a switch sequence loads the default at the current edge
+    bit       cold_load_last;                // one did so at the last edge
+
     // TAP VECTOR
     function automatic bit [WORDS*64-1:0] pack_taps();
         bit [WORDS*64-1:0] vector;
@@ -510,6 +517,7 @@
         if (default_edge == edge_number) begin
             load_centre_spike();
             default_edge = -1;
+            cold_load    = 1'b1;
         end
     endtask
 
@@ -915,6 +923,7 @@
                 13'h01C: reg_pwr_max       = held_data & 32'h0007_FFFF;
                 13'h020: reg_snap_interval = held_data & 32'h0000_00FF;
                 13'h024: event_clear       = held_data[3:0];
+                13'h02C: cold_start_clear  = held_data[0];
                 13'h040, 13'h044, 13'h048, 13'h04C,
                 13'h050, 13'h054, 13'h058, 13'h05C:
                     reg_sched[address[4:2]] = held_data & 32'h0FFF_00F1;
@@ -932,6 +941,7 @@
                 13'h01C: data = reg_pwr_max;
                 13'h020: data = reg_snap_interval;
                 13'h024: data = {28'd0, events_before};
+                13'h02C: data = {31'd0, cold_start_before};
                 13'h040, 13'h044, 13'h048, 13'h04C,
                 13'h050, 13'h054, 13'h058, 13'h05C:
                     data = reg_sched[address[4:2]];
@@ -1006,6 +1016,7 @@
 
     always @(posedge clk) begin
         bit        in_reset;
+        bit        was_in_reset;
         bit [31:0] status_before;
         edge_number++;
         in_reset      = !reset_history[3];
@@ -1014,6 +1025,10 @@
         events_before = events;
         event_set     = '0;
         event_clear   = '0;
+        cold_start_before = cold_start;
+        cold_start_clear  = 1'b0;
+        cold_load         = 1'b0;
+        was_in_reset      = core_in_reset;
         memory_busy[0] = 1'b0;
         memory_busy[1] = 1'b0;
         if (in_reset)
@@ -1028,6 +1043,13 @@
             events = '0;
         else
             events = (events_before & ~event_clear) | event_set;
+
+        // COLDSTART has no reset of its own: the core reset state clears it one edge late.
+        if (was_in_reset)
+            cold_start = 1'b0;
+        else
+            cold_start = (cold_start_before && !cold_start_clear) || cold_load_last;
+        cold_load_last = cold_load;
     end
 
     // APB FRONT END EDGE
@@ -1124,6 +1146,8 @@
         pready       = 1'b0;
         events       = '0;
         lock_fell    = 1'b0;
+        cold_start     = 1'b0;
+        cold_load_last = 1'b0;
         for (int target = 0; target < 2; target++)
             for (int address = 0; address < 256; address++) begin
                 template_word[target][address]  = '0;
