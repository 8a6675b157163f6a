--- a/rtl/aeq.sv
+++ b/rtl/aeq.sv
@@ -185,6 +185,8 @@
     logic        restart_request;
     logic        snapshot_request;
 
+    logic        cold_start_load;
+
     aeq_adapt #(
         .TAPS(TAPS)
     ) u_adapt (
@@ -218,6 +220,7 @@
         .restore_valid(restore_valid),
         .restore_index(restore_index),
         .restore_word(restore_word),
+        .cold_start_load(cold_start_load),
         .cm_radius(cm_radius),
         .pilot_amp(pilot_amp),
         .pilot_amp_y(pilot_amp_y),
@@ -362,6 +365,7 @@
         .acknowledge_rdata(acknowledge_rdata),
         .core_in_reset(core_in_reset),
         .apb_reset_n(presetn),
+        .cold_start_load(cold_start_load),
         .mem_request(mem_request),
         .mem_target(mem_target),
         .mem_address(mem_address),
--- a/rtl/aeq_adapt.sv
+++ b/rtl/aeq_adapt.sv
@@ -49,7 +49,8 @@
     input  logic lock_clear,
 
     output logic [36*4*TAPS-1:0] taps,
-    output logic lock
+    output logic lock,
+    output logic cold_start_load        // switch sequence's default load at the next edge
 );
 
     // RESET REPLICAS
@@ -64,6 +65,11 @@
 
     assign default_request = reset | load_default;
 
+    // The centre flag also follows the reset, so a default load that the reset requested is masked with the replica that sampled it.
+    logic centre_flag;
+
+    assign cold_start_load = centre_flag & ~reset_replica[0];
+
     // SYMBOL TAGS
     // Every selected symbol carries its queue entry from edge 2 to E3. A drop kills the tags in flight,
     // which empties the queues.
@@ -319,7 +325,8 @@
         .restore_index   (restore_index),
         .restore_word    (restore_word),
         .gradient        (gradient),
-        .taps            (taps)
+        .taps            (taps),
+        .centre_flag     (centre_flag)
     );
 
 endmodule
--- a/rtl/aeq_regs.sv
+++ b/rtl/aeq_regs.sv
@@ -13,6 +13,7 @@
     output logic [31:0] acknowledge_rdata,
     output logic        core_in_reset,
     input  logic        apb_reset_n,      // presetn pin, asynchronous
+    input  logic        cold_start_load,  // switch sequence's default load at the next edge
 
     // SRAM accesses
     output logic        mem_request,
@@ -67,6 +68,7 @@
     localparam logic [8:0] PWR_MAX = 9'd7;
     localparam logic [8:0] SNAP_INTERVAL = 9'd8;
     localparam logic [8:0] EVENTS = 9'd9;
+    localparam logic [8:0] COLDSTART = 9'd11;
     localparam logic [8:0] SCHED = 9'd16;
 
     // reset replicas, each driving one group of at most 24 flip-flops
@@ -110,6 +112,9 @@
     logic [3:0]  events;
     logic [3:0]  event_set;
     logic [3:0]  event_clear;
+    logic        cold_start_loaded;
+    logic        cold_start;
+    logic        cold_start_clear;
 
     // RESET TREE, SECOND STAGE
     always_ff @(posedge clk) begin
@@ -158,7 +163,7 @@
     assign index = held_address[8:0];
     assign register_space = (held_address[10:9] == 2'b00);
     assign template_space = (held_address[10:9] == 2'b01);
-    assign register_legal = (index <= EVENTS) || (index >= SCHED && index <= SCHED + 9'd7);
+    assign register_legal = (index <= EVENTS) || (index == COLDSTART) || (index >= SCHED && index <= SCHED + 9'd7);
 
     always_comb begin
         if (register_space) begin
@@ -199,6 +204,7 @@
             PWR_MAX: register_rdata[18:0] = pwr_max;
             SNAP_INTERVAL: register_rdata[7:0] = snap_interval;
             EVENTS: register_rdata[3:0] = events;
+            COLDSTART: register_rdata[0] = cold_start;
             default: begin
                 for (int j = 0; j < 8; j++) begin
                     if (index == SCHED + 9'(j)) begin
@@ -389,6 +395,15 @@
         end
     end
 
+    // COLD START
+    // Neither register has a reset. The flag is cleared through the core reset state instead, so it is 0 from the second edge in reset.
+    assign cold_start_clear = register_write && index == COLDSTART && held_wdata[0];
+
+    always_ff @(posedge clk) begin
+        cold_start_loaded <= cold_start_load;
+        cold_start <= !core_in_reset && (cold_start_loaded || (cold_start && !cold_start_clear));
+    end
+
     // SCHEDULE ENTRIES
     for (genvar j = 0; j < 8; j++) begin : entry
         always_ff @(posedge clk) begin
--- a/rtl/aeq_tap_bank.sv
+++ b/rtl/aeq_tap_bank.sv
@@ -10,7 +10,8 @@
     input  logic [4:0]          restore_index,
     input  logic [63:0]         restore_word,
     input  logic [144*TAPS-1:0] gradient,
-    output logic [144*TAPS-1:0] taps
+    output logic [144*TAPS-1:0] taps,
+    output logic                centre_flag         // default load at the next edge
 );
 
     localparam int PARTS = 8 * TAPS;
@@ -60,6 +61,8 @@
         end
     end
 
+    assign centre_flag = centre_load[1];
+
     // TAP PARTS
     // Part p holds bits 18p+17:18p of the tap vector. It spans one or two words of a snapshot slot, and
     // each span has its own select replica so that no select drives more than 19 loads.
