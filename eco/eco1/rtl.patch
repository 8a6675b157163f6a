--- a/rtl/aeq.sv	2026-12-21 05:07:32.982708075 +0000
+++ b/rtl/aeq.sv	2026-12-21 05:07:33.235083405 +0000
@@ -295,6 +295,8 @@
     logic [3:0]  latest_slot_1;
     logic        snapshot_done;
     logic [31:0] snapshot_rdata;
+    logic        switch_captured;
+    logic        snapshot_dropped;
 
     aeq_tap_ctrl #(
         .TAPS(TAPS)
@@ -327,7 +329,9 @@
         .latest_slot_0(latest_slot_0),
         .latest_slot_1(latest_slot_1),
         .snapshot_done(snapshot_done),
-        .snapshot_rdata(snapshot_rdata)
+        .snapshot_rdata(snapshot_rdata),
+        .switch_captured(switch_captured),
+        .snapshot_dropped(snapshot_dropped)
     );
 
     // REGISTER FILE
@@ -387,7 +391,9 @@
         .schedule_entry(schedule_entry),
         .path_valid(path_valid),
         .latest_slot_0(latest_slot_0),
-        .latest_slot_1(latest_slot_1)
+        .latest_slot_1(latest_slot_1),
+        .switch_captured(switch_captured),
+        .snapshot_dropped(snapshot_dropped)
     );
 
     // APB FRONT END
--- a/rtl/aeq_regs.sv	2026-12-21 05:07:32.983622468 +0000
+++ b/rtl/aeq_regs.sv	2026-12-21 05:07:33.234035937 +0000
@@ -48,7 +48,11 @@
     input  logic [2:0]  schedule_entry,
     input  logic [1:0]  path_valid,
     input  logic [3:0]  latest_slot_0,
-    input  logic [3:0]  latest_slot_1
+    input  logic [3:0]  latest_slot_1,
+
+    // events
+    input  logic        switch_captured,
+    input  logic        snapshot_dropped
 );
 
     // register indices (word addresses)
@@ -61,6 +65,7 @@
     localparam logic [8:0] PWR_MIN = 9'd6;
     localparam logic [8:0] PWR_MAX = 9'd7;
     localparam logic [8:0] SNAP_INTERVAL = 9'd8;
+    localparam logic [8:0] EVENTS = 9'd9;
     localparam logic [8:0] SCHED = 9'd16;
 
     // reset replicas, each driving one group of at most 24 flip-flops
@@ -96,6 +101,10 @@
     logic        sched_mode_reg [8];
     logic [3:0]  sched_step_reg [8];
     logic [11:0] sched_length_reg [8];
+    logic        lock_last;
+    logic [3:0]  events;
+    logic [3:0]  event_set;
+    logic [3:0]  event_clear;
 
     // RESET TREE, SECOND STAGE
     always_ff @(posedge clk) begin
@@ -119,7 +128,7 @@
     assign index = held_address[8:0];
     assign register_space = (held_address[10:9] == 2'b00);
     assign template_space = (held_address[10:9] == 2'b01);
-    assign register_legal = (index <= SNAP_INTERVAL) || (index >= SCHED && index <= SCHED + 9'd7);
+    assign register_legal = (index <= EVENTS) || (index >= SCHED && index <= SCHED + 9'd7);
 
     always_comb begin
         if (register_space) begin
@@ -159,6 +168,7 @@
             PWR_MIN: register_rdata[18:0] = pwr_min;
             PWR_MAX: register_rdata[18:0] = pwr_max;
             SNAP_INTERVAL: register_rdata[7:0] = snap_interval;
+            EVENTS: register_rdata[3:0] = events;
             default: begin
                 for (int j = 0; j < 8; j++) begin
                     if (index == SCHED + 9'(j)) begin
@@ -331,6 +341,24 @@
         end
     end
 
+    // EVENT FLAGS
+    // A flag set at the edge of a clearing write stays set, so that no event is lost.
+    assign event_set[0] = lock_last && !lock;
+    assign event_set[1] = switch_captured;
+    assign event_set[2] = switch_captured && switch_running;
+    assign event_set[3] = snapshot_dropped;
+    assign event_clear = (register_write && index == EVENTS) ? held_wdata[3:0] : 4'd0;
+
+    always_ff @(posedge clk) begin
+        if (reset_replica[CONTROL_GROUP]) begin
+            lock_last <= 1'b0;
+            events <= 4'd0;
+        end else begin
+            lock_last <= lock;
+            events <= (events & ~event_clear) | event_set;
+        end
+    end
+
     // SCHEDULE ENTRIES
     for (genvar j = 0; j < 8; j++) begin : entry
         always_ff @(posedge clk) begin
--- a/rtl/aeq_tap_ctrl.sv	2026-12-21 05:07:32.983938147 +0000
+++ b/rtl/aeq_tap_ctrl.sv	2026-12-21 05:07:33.231591706 +0000
@@ -30,7 +30,9 @@
     output logic [3:0]            latest_slot_0,
     output logic [3:0]            latest_slot_1,
     output logic                  snapshot_done,
-    output logic [31:0]           snapshot_rdata
+    output logic [31:0]           snapshot_rdata,
+    output logic                  switch_captured,
+    output logic                  snapshot_dropped
 );
 
     localparam int VECTOR = 4 * TAPS * 36;
@@ -274,6 +276,8 @@
     // A request is dropped while a switch sequence or a snapshot runs.
     assign snapshot_take = (snapshot_request || timer_request) && !switch_event_input && !switch_running
         && !snapshot_running;
+    assign switch_captured = switch_event_input;
+    assign snapshot_dropped = (snapshot_request || timer_request) && !snapshot_take;
     assign snapshot_next_slot = !path_valid[current_path] ? 4'd0
         : latest_slot[current_path] == 4'd11 ? 4'd0 : latest_slot[current_path] + 4'd1;
 
