--- a/rtl/aeq.sv
+++ b/rtl/aeq.sv
@@ -361,6 +361,7 @@
         .acknowledge_error(acknowledge_error),
         .acknowledge_rdata(acknowledge_rdata),
         .core_in_reset(core_in_reset),
+        .apb_reset_n(presetn),
         .mem_request(mem_request),
         .mem_target(mem_target),
         .mem_address(mem_address),
--- a/rtl/aeq_regs.sv
+++ b/rtl/aeq_regs.sv
@@ -12,6 +12,7 @@
     output logic        acknowledge_error,
     output logic [31:0] acknowledge_rdata,
     output logic        core_in_reset,
+    input  logic        apb_reset_n,      // presetn pin, asynchronous
 
     // SRAM accesses
     output logic        mem_request,
@@ -89,7 +90,11 @@
 
     state_t      state;
     logic        reset_replica [REPLICAS];
+    logic        request_synced;
     logic        request_seen;
+    logic        apb_active;
+    logic        apb_started;
+    logic        apb_seen;
     logic        perform;
     logic [8:0]  index;
     logic        register_space;
@@ -111,7 +116,12 @@
         for (int r = 0; r < REPLICAS; r++) begin
             reset_replica[r] <= reset;
         end
-        core_in_reset <= reset;
+    end
+
+    // CORE RESET STATE
+    // Taken one stage after the replicas, so that it is 1 exactly after the edges at which the core is in reset.
+    always_ff @(posedge clk) begin
+        core_in_reset <= reset_replica[CONTROL_GROUP];
     end
 
     // REQUEST SYNCHRONISER
@@ -120,9 +130,29 @@
         .clk(clk),
         .reset(1'b0),
         .d(request),
-        .q(request_seen)
+        .q(request_synced)
+    );
+
+    // APB RESET STATE
+    // The front end's request is undefined until its own reset has acted, and the core may leave reset long before that. After a core reset the request is therefore taken only once presetn has been seen high.
+    aeq_sync apb_active_sync (
+        .clk(clk),
+        .reset(1'b0),
+        .d(apb_reset_n),
+        .q(apb_active)
     );
 
+    always_ff @(posedge clk) begin
+        if (reset_replica[CONTROL_GROUP]) begin
+            apb_started <= 1'b0;
+        end else if (apb_active) begin
+            apb_started <= 1'b1;
+        end
+    end
+
+    assign apb_seen = apb_active || apb_started;
+    assign request_seen = request_synced && apb_seen;
+
     // ADDRESS DECODE
     assign perform = (state == IDLE) && request_seen;
     assign index = held_address[8:0];
@@ -191,13 +221,13 @@
             mem_request <= 1'b0;
         end else begin
             case (state)
-                // A request still high here was raised before the reset ended, so it is answered with an error and not performed.
+                // A request still high here was raised before the reset ended, so it is answered with an error and not performed. The decision waits until presetn has been seen high, since until then the request may be undefined.
                 STARTUP: begin
                     if (request_seen) begin
                         acknowledge <= 1'b1;
                         acknowledge_error <= 1'b1;
                         state <= ANSWER;
-                    end else begin
+                    end else if (apb_seen) begin
                         state <= IDLE;
                     end
                 end
--- a/rtl/aeq_tap_ctrl.sv
+++ b/rtl/aeq_tap_ctrl.sv
@@ -352,9 +352,9 @@
     assign latest_slot_1 = latest_slot[1];
 
     // SNAPSHOT TIMER
-    // The timer counts cycles in lock and starts again after every request and every snapshot.
+    // The timer counts cycles in lock and starts again after every request and every snapshot. The count is compared as a bound, since SNAP_INTERVAL can be lowered below it while the timer runs.
     assign timer_next = timer + 18'd1;
-    assign timer_hit = timer == {snap_interval - 8'd1, 10'h3ff};
+    assign timer_hit = timer >= {snap_interval - 8'd1, 10'h3ff};
 
     assign timer_hold = reset_replica[SNAPSHOT_GROUP] || restart || !lock || snap_interval == 8'd0
         || snapshot_running || timer_request || timer_hit;
