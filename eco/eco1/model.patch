--- a/model/aeq_model.sv
+++ b/model/aeq_model.sv
@@ -238,6 +238,13 @@
 
     bit       memory_busy [2];
 
+    // events
+    bit [3:0] events;                        // EVENTS as it stands after the last edge
+    bit [3:0] events_before;                 // EVENTS before the current edge, as a read returns it
+    bit [3:0] event_set;                     // bits set at the current edge
+    bit [3:0] event_clear;                   // bits that a write performed at the current edge clears
+    bit       lock_fell;                     // lock fell at the last edge
+
     // TAP VECTOR
     function automatic bit [WORDS*64-1:0] pack_taps();
         bit [WORDS*64-1:0] vector;
@@ -431,6 +438,7 @@
         auto_request     = 1'b0;
         switch_captured  = 1'b0;
         sequence_running = 1'b0;
+        lock_fell        = 1'b0;
         symbol_valid    <= 1'b0;
     endtask
 
@@ -735,6 +743,7 @@
         bit lock_before;
         bit snapshot_was_running;
         bit sequence_was_running;
+        bit sequence_ending;
         bit starting;
         bit restarted;
         bit requested;
@@ -744,6 +753,7 @@
         status_aligned       = aligned;
         snapshot_was_running = snapshot_running;
         sequence_was_running = sequence_running;
+        sequence_ending      = sequence_running && edge_number == sequence_end;
         starting             = switch_captured;
         restarted            = 1'b0;
 
@@ -765,6 +775,11 @@
         if (leaving_reset)
             current_path = switch_path;
 
+        // events: lock fell at the last edge, a switch was captured there
+        event_set[0] = lock_fell;
+        event_set[1] = starting;
+        event_set[2] = starting && sequence_was_running;
+
         // tap updates and loads, then the switch sequence drops what is left in flight
         apply_due_updates(snapshot_was_running || sequence_was_running);
         load_taps();
@@ -775,8 +790,10 @@
         snapshot_step(lock_before);
 
         // restarts
-        if (sequence_running && edge_number == sequence_end) begin
-            sequence_running = 1'b0;
+        // A sequence replaced at R - 1 still restarts at its R, since its end is decided at R - 1.
+        if (sequence_ending) begin
+            if (!starting)
+                sequence_running = 1'b0;
             restarted = 1'b1;
         end
         if (restart_pending)
@@ -789,6 +806,8 @@
         requested = manual_request || auto_request;
         if (requested && !snapshot_was_running && !sequence_was_running && !starting)
             take_snapshot();
+        else if (requested)
+            event_set[3] = 1'b1;
         manual_request = 1'b0;
         auto_request   = 1'b0;
 
@@ -812,6 +831,7 @@
 
         switch_captured      = switch_event;
         switch_captured_path = switch_path;
+        lock_fell            = lock_before && !lock;
     endtask
 
     // APB IN THE CORE
@@ -894,6 +914,7 @@
                 13'h018: reg_pwr_min       = held_data & 32'h0007_FFFF;
                 13'h01C: reg_pwr_max       = held_data & 32'h0007_FFFF;
                 13'h020: reg_snap_interval = held_data & 32'h0000_00FF;
+                13'h024: event_clear       = held_data[3:0];
                 13'h040, 13'h044, 13'h048, 13'h04C,
                 13'h050, 13'h054, 13'h058, 13'h05C:
                     reg_sched[address[4:2]] = held_data & 32'h0FFF_00F1;
@@ -910,6 +931,7 @@
                 13'h018: data = reg_pwr_min;
                 13'h01C: data = reg_pwr_max;
                 13'h020: data = reg_snap_interval;
+                13'h024: data = {28'd0, events_before};
                 13'h040, 13'h044, 13'h048, 13'h04C,
                 13'h050, 13'h054, 13'h058, 13'h05C:
                     data = reg_sched[address[4:2]];
@@ -989,6 +1011,9 @@
         in_reset      = !reset_history[3];
         reset_history = {reset_history[2:0], rst_n === 1'b1};
         status_before = status_word();
+        events_before = events;
+        event_set     = '0;
+        event_clear   = '0;
         memory_busy[0] = 1'b0;
         memory_busy[1] = 1'b0;
         if (in_reset)
@@ -997,6 +1022,12 @@
             run_core(core_in_reset);
         core_in_reset = in_reset;
         apb_core_edge(in_reset, status_before);
+
+        // A bit set at the edge of a clearing write stays set.
+        if (in_reset)
+            events = '0;
+        else
+            events = (events_before & ~event_clear) | event_set;
     end
 
     // APB FRONT END EDGE
@@ -1091,6 +1122,8 @@
         symbol_y_i   = '0;
         symbol_y_q   = '0;
         pready       = 1'b0;
+        events       = '0;
+        lock_fell    = 1'b0;
         for (int target = 0; target < 2; target++)
             for (int address = 0; address < 256; address++) begin
                 template_word[target][address]  = '0;
--- a/model/readings.rst
+++ b/model/readings.rst
@@ -101,9 +101,7 @@
 - "Every update in flight is dropped" is read as: at E0+1, after the update due at E0+1
   is applied, every selected symbol is forgotten. It counts no block and adds nothing to
   the lock sums, also where its error was formed at E0-1 or E0.
-- A new event captured at E0' = R-1 starts the new sequence at R, and the old sequence
-  does not restart the schedule at R. An event captured at R completes the old sequence
-  first.
+- An event captured at R completes the old sequence first, and the new one starts at R+1.
 - A snapshot that would complete at C = E0+1 is aborted, so its slot is not marked.
 - A snapshot request taken at S = E0+1 is not taken, since the abort at that edge wins.
 - A restore reads word w from the SRAM at E0+2+w. After a second event at E0', reads up to
@@ -126,6 +124,16 @@
   may not happen. The model marks that word as not known. Writes due after the abort edge
   do not happen.
 
+Events
+~~~~~~
+
+- Lock falls at edge L when it was 1 before L and is 0 after it. A decision and a restart
+  at the same edge therefore clear it once, and a decision that sets lock at the edge of a
+  restart is no fall.
+- The snapshot timer keeps counting during a switch sequence, since lock holds until the
+  restart at R. Its request can therefore be dropped there, and a ``CTRL.SNAPSHOT`` write
+  performed at the same edge is dropped with it.
+
 Outputs and resets
 ~~~~~~~~~~~~~~~~~~
 
@@ -173,6 +181,10 @@
   The core answers the cut-off request with an error acknowledge, so the request of the
   read rises one ``pclk`` period after its setup phase. The testbench places these marks
   itself and leaves the others off meanwhile.
+- Bit 0 of ``EVENTS`` set by ``CTRL.RESTART`` and bit 3 set by a dropped ``CTRL.SNAPSHOT``
+  write cannot be placed to the edge at the ports, because no other transfer can be
+  performed within two edges of that write. The events run checks them with the next read
+  and places every other cause against a read or a clearing write at its set edge.
 - Two mutants of the control draw survive, and no port can show either of them:
 
   - ``reset_replica[SRAM_GROUP]`` stuck at 0 in ``u_tap_ctrl.read_return``. Without that
