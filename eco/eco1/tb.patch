--- a/tb/aeq_tb.sv
+++ b/tb/aeq_tb.sv
@@ -2128,7 +2128,7 @@
 
         // addresses that fail
         traffic_enable = 1'b0;
-        expect_error(1'b0, 13'h024);
+        expect_error(1'b0, 13'h028);
         expect_error(1'b1, 13'h03C);
         expect_error(1'b0, 13'h060);
         expect_error(1'b1, 13'h07C);
@@ -2227,6 +2227,8 @@
         wait_cycles(50);
     endtask
 
+    `include "aeq_tb_events.svh"
+
     initial begin
         failures           = 0;
         mismatches         = 0;
@@ -2256,6 +2258,7 @@
             "contention":     test_contention();
             "gaps":           test_gaps();
             "lock_switch":    test_lock_switch();
+            "events":         test_events();
             default: begin
                 fail($sformatf("unknown test %s", test_name));
             end
--- /dev/null
+++ b/tb/aeq_tb_events.svh
@@ -0,0 +1,700 @@
+    // EVENTS REGISTER
+    localparam logic [12:0] ADDR_EVENTS = 13'h024;
+
+    localparam logic [3:0] LOCK_LOST        = 4'b0001;
+    localparam logic [3:0] SWITCHED         = 4'b0010;
+    localparam logic [3:0] SWITCHED_AGAIN   = 4'b0100;
+    localparam logic [3:0] SNAPSHOT_DROPPED = 4'b1000;
+
+    // edges seen in the model
+    longint lock_fall_edge     = -1;
+    longint timer_request_edge = -1;
+    bit     lock_previous      = 1'b0;
+
+    always @(negedge clk) begin
+        if (lock_previous && !model.lock)
+            lock_fall_edge = cycle;
+        lock_previous = model.lock;
+        if (model.auto_request)
+            timer_request_edge = cycle;
+    end
+
+    // EDGE PLACEMENT
+    // A transfer set up at a pclk falling edge at cycle c, with the low phase stretched by r clk periods, is
+    // performed at P = c + transfer_latency + r, so any edge at least transfer_lead cycles ahead can be met.
+    task automatic transfer_at(longint edge_number, bit write, logic [12:0] address, logic [31:0] data,
+                               output logic [31:0] read_data, output logic error);
+        longint step;
+        forever begin
+            @(negedge pclk);
+            step = edge_number - cycle - transfer_latency;
+            if (step < pclk_period)
+                break;
+        end
+        if (step < 0) begin
+            fail($sformatf("a transfer due at edge %0d was set up too late", edge_number));
+            step = 0;
+        end
+        pclk_step     = int'(step);
+        apb_free_time = $realtime;
+        apb_transfer(write, address, data, read_data, error);
+        if (transfer_edge != edge_number)
+            fail($sformatf("a transfer due at edge %0d was performed at edge %0d", edge_number, transfer_edge));
+    endtask
+
+    task automatic switch_at(longint edge_number, int path);
+        while (cycle < edge_number - 1)
+            @(negedge clk);
+        if (cycle != edge_number - 1)
+            fail($sformatf("a switch event due at edge %0d was driven too late", edge_number));
+        note($sformatf("switch_event to path %0d, captured at edge %0d", path, cycle + 1));
+        switch_event = 1'b1;
+        switch_path  = path[0];
+        channel_path = path;
+        @(negedge clk);
+        switch_event = 1'b0;
+    endtask
+
+    // R - E0 for a switch to this path now
+    function automatic longint sequence_length(int path);
+        return model.path_valid[path] ? longint'(4 + words) : 2;
+    endfunction
+
+    // READS AND CLEARS
+    task automatic check_events(string what, logic [31:0] data, logic error, logic [3:0] expected);
+        if (error !== 1'b0)
+            fail($sformatf("%s: EVENTS access ended with pslverr %b", what, error));
+        else if (data !== {28'd0, expected})
+            fail($sformatf("%s: EVENTS reads %h, expected %h", what, data, expected));
+    endtask
+
+    task automatic expect_events(string what, logic [3:0] expected);
+        logic [31:0] data;
+        logic        error;
+        apb_transfer(1'b0, ADDR_EVENTS, '0, data, error);
+        check_events(what, data, error, expected);
+    endtask
+
+    task automatic write_events(logic [31:0] value);
+        logic [31:0] data;
+        logic        error;
+        apb_transfer(1'b1, ADDR_EVENTS, value, data, error);
+        if (error !== 1'b0)
+            fail($sformatf("write of %h to EVENTS ended with pslverr", value));
+    endtask
+
+    task automatic read_events_at(string what, longint edge_number, logic [3:0] expected);
+        logic [31:0] data;
+        logic        error;
+        transfer_at(edge_number, 1'b0, ADDR_EVENTS, '0, data, error);
+        check_events(what, data, error, expected);
+    endtask
+
+    task automatic write_events_at(longint edge_number, logic [31:0] value);
+        logic [31:0] data;
+        logic        error;
+        transfer_at(edge_number, 1'b1, ADDR_EVENTS, value, data, error);
+        if (error !== 1'b0)
+            fail($sformatf("write of %h to EVENTS at edge %0d ended with pslverr", value, edge_number));
+    endtask
+
+    task automatic request_snapshot_at(longint edge_number);
+        logic [31:0] data;
+        logic        error;
+        transfer_at(edge_number, 1'b1, ADDR_CTRL, 32'(CTRL_SNAPSHOT), data, error);
+        if (error !== 1'b0)
+            fail("CTRL.SNAPSHOT write ended with pslverr");
+    endtask
+
+    // LOCK
+    // Wide thresholds give lock at the end of the first window of updates. Entry 0 waits for one pilot block, and
+    // the blind entry after it gives an update from every selected symbol.
+    task automatic wait_for_lock(string what);
+        longint start;
+        bit     running;
+        running        = traffic_enable;
+        traffic_enable = 1'b1;
+        start          = cycle;
+        while (!model.lock && cycle - start < 3000)
+            @(negedge clk);
+        if (!model.lock)
+            fail($sformatf("%s: no lock within 3000 cycles", what));
+        traffic_enable = running;
+    endtask
+
+    // With samples in every cycle, selected symbols are four captures apart, so the decision edge of the window
+    // follows from the number of symbols already in the sums. The edge is taken at least six edges beyond
+    // transfer_lead, so that a transfer can still be placed against it.
+    task automatic next_decision_edge(output longint edge_number);
+        int count;
+        count = model.lock_count;
+        forever begin
+            @(negedge clk);
+            if (model.lock_count != count && 4 * (64 - model.lock_count) >= transfer_lead + 6)
+                break;
+            count = model.lock_count;
+        end
+        edge_number = cycle + 4 * longint'(64 - model.lock_count);
+    endtask
+
+    // Edge at which the snapshot timer raises its next request, while lock holds and nothing restarts
+    function automatic longint timer_request_due();
+        return cycle + 1024 * longint'(model.reg_snap_interval[7:0]) - model.snapshot_timer;
+    endfunction
+
+    task automatic wait_for_timer(int lead);
+        while (model.snapshot_running || model.snapshot_timer == 0 || timer_request_due() - cycle < lead)
+            @(negedge clk);
+    endtask
+
+    // LOSS OF LOCK BY THE DETECTOR
+    // A power floor above every symbol clears lock at the next decision edge L, and bit 0 is set at L + 1.
+    task automatic lock_lost_by_detector(int offset, bit clear);
+        longint decision;
+        logic [3:0] expected;
+        wait_for_lock("before the detector case");
+        traffic_enable = 1'b1;
+
+        // The floor is written well before the end of a window, so that the decision at its end sees it and a
+        // transfer can still be placed against that decision: the write takes up to seven pclk periods.
+        while (4 * (64 - model.lock_count) < 7 * pclk_period + transfer_lead + 6)
+            @(negedge clk);
+        apb_write_checked(ADDR_PWR_MIN, 32'h7_FFFF);
+        lock_fall_edge = -1;
+        next_decision_edge(decision);
+        if (clear) begin
+            write_events_at(decision + 1 + offset, 32'(LOCK_LOST));
+            expected = offset <= 0 ? LOCK_LOST : 4'd0;
+            hazard_hit("EVENTS clear against a loss of lock, edges after the set edge",
+                       transfer_edge - lock_fall_edge - 1);
+        end else begin
+            read_events_at($sformatf("read at L + 1 + %0d of a loss of lock", offset), decision + 1 + offset,
+                           offset > 0 ? LOCK_LOST : 4'd0);
+            expected = LOCK_LOST;
+            hazard_hit("EVENTS read against a loss of lock, edges after the set edge",
+                       transfer_edge - lock_fall_edge - 1);
+        end
+        if (lock_fall_edge != decision)
+            fail($sformatf("lock fell at edge %0d, the detector was due at %0d", lock_fall_edge, decision));
+        expect_events("after a loss of lock by the detector", expected);
+        write_events(32'h0000_000F);
+        apb_write_checked(ADDR_PWR_MIN, 32'd0);
+    endtask
+
+    // LOSS OF LOCK AT THE END OF A SWITCH SEQUENCE
+    // With restart_too, CTRL.RESTART is performed at R - 1, so that both restarts clear lock at R.
+    task automatic lock_lost_at_restart(int path, int offset, bit restart_too);
+        longint start_edge;
+        longint end_edge;
+        logic [31:0] data;
+        logic        error;
+        wait_for_lock("before the restart case");
+        lock_fall_edge = -1;
+        start_edge = cycle + 40;
+        end_edge   = start_edge + sequence_length(path);
+        fork
+            switch_at(start_edge, path);
+            if (restart_too) begin
+                transfer_at(end_edge - 1, 1'b1, ADDR_CTRL, 32'(CTRL_RESTART), data, error);
+                if (error !== 1'b0)
+                    fail("CTRL.RESTART write ended with pslverr");
+            end else begin
+                read_events_at($sformatf("read at R + 1 + %0d of a switch to path %0d", offset, path),
+                               end_edge + 1 + offset, offset > 0 ? LOCK_LOST | SWITCHED : SWITCHED);
+            end
+        join
+        if (!restart_too)
+            hazard_hit("EVENTS read against the restart at R, edges after the set edge",
+                       transfer_edge - lock_fall_edge - 1);
+        if (lock_fall_edge != end_edge)
+            fail($sformatf("lock fell at edge %0d, the restart was due at %0d", lock_fall_edge, end_edge));
+        expect_events("after a switch that cleared lock", LOCK_LOST | SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    // A sequence replaced at R - 1 still restarts at its R, and the new one restarts again at R'. STATUS is read
+    // at R + 1, the first edge at which it shows the restart, while the new sequence runs.
+    task automatic switch_replaced_at_end(int first_path, int second_path);
+        longint start_edge;
+        longint end_edge;
+        longint new_end_edge;
+        logic [31:0] status;
+        logic        error;
+        wait_for_lock("before the switch replaced at R - 1");
+        lock_fall_edge = -1;
+        start_edge   = cycle + 40;
+        end_edge     = start_edge + sequence_length(first_path);
+        new_end_edge = end_edge - 1 + sequence_length(second_path);
+        fork
+            begin
+                switch_at(start_edge, first_path);
+                switch_at(end_edge - 1, second_path);
+            end
+            transfer_at(end_edge + 1, 1'b0, ADDR_STATUS, '0, status, error);
+        join
+        if (error !== 1'b0 || status[STATUS_LOCK] !== 1'b0 || status[STATUS_SWITCH] !== 1'b1 || status[10:8] !== 3'd0
+            || status[STATUS_PATH] !== second_path[0])
+            fail($sformatf("STATUS at R + 1 of a sequence to path %0d replaced at R - 1 by one to path %0d is %h",
+                           first_path, second_path, status));
+        while (cycle <= new_end_edge + 1)
+            @(negedge clk);
+        hazard_hit("sequence replaced at R - 1, STATUS read at edges after R", transfer_edge - end_edge);
+        if (lock_fall_edge != end_edge)
+            fail($sformatf("lock fell at edge %0d, the replaced sequence ends at %0d", lock_fall_edge, end_edge));
+        expect_events($sformatf("after a sequence to path %0d replaced at R - 1 by one to path %0d", first_path,
+                                second_path), LOCK_LOST | SWITCHED | SWITCHED_AGAIN);
+        write_events(32'h0000_000F);
+    endtask
+
+    // STATUS bit 2 for reads at E0 + 1, E0 + 2, R and R + 1 of a restore, with the current path alongside
+    task automatic status_against_restore(longint offset_from_end, bit from_end);
+        longint start_edge;
+        longint end_edge;
+        longint read_edge;
+        logic [31:0] status;
+        logic        error;
+        switch_at(cycle + 2, 1);
+        start_edge = cycle + 40;
+        end_edge   = start_edge + sequence_length(0);
+        read_edge  = from_end ? end_edge + offset_from_end : start_edge + offset_from_end;
+        fork
+            switch_at(start_edge, 0);
+            transfer_at(read_edge, 1'b0, ADDR_STATUS, '0, status, error);
+        join
+        hazard_hit(from_end ? "STATUS read against a restore, edges after R" : "STATUS read against a restore, edges after E0",
+                   from_end ? transfer_edge - end_edge : transfer_edge - start_edge);
+        if (error !== 1'b0 || status[STATUS_SWITCH] !== (read_edge >= start_edge + 2 && read_edge <= end_edge)
+            || status[STATUS_PATH] !== (read_edge < start_edge + 2))
+            fail($sformatf("STATUS read at edge %0d of a restore from %0d to %0d is %h", read_edge, start_edge,
+                           end_edge, status));
+        wait_cycles(words + 8);
+    endtask
+
+    // STATUS bit 3 for reads at S, S + 1, C and C + 1 of an automatic snapshot
+    task automatic status_against_auto(int offset);
+        longint start_edge;
+        logic [31:0] status;
+        logic        error;
+        wait_for_timer(transfer_lead + 12);
+        start_edge = timer_request_due() + 1;
+        transfer_at(start_edge + offset, 1'b0, ADDR_STATUS, '0, status, error);
+        wait_cycles(words + 8);
+        if (timer_request_edge != start_edge - 1)
+            fail($sformatf("the timer request came at edge %0d, expected %0d", timer_request_edge, start_edge - 1));
+        hazard_hit("STATUS read against an automatic snapshot, edges after S", transfer_edge - timer_request_edge - 1);
+        if (error !== 1'b0 || status[STATUS_SNAPSHOT] !== (offset >= 1 && offset <= words + 1))
+            fail($sformatf("STATUS read at S + %0d of an automatic snapshot is %h", offset, status));
+    endtask
+
+    // SNAPSHOT REQUEST AGAINST A RUNNING SNAPSHOT
+    // The timer request is taken at S. A CTRL.SNAPSHOT write performed at S - 1 meets the timer request.
+    task automatic snapshot_request_against_auto(int offset);
+        longint request_edge;
+        longint start_edge;
+        bit     dropped;
+        wait_for_timer(transfer_lead + 12);
+        request_edge = timer_request_due();
+        start_edge   = request_edge + 1;
+        request_snapshot_at(start_edge + offset);
+        wait_cycles(words + 8);
+        if (timer_request_edge != request_edge)
+            fail($sformatf("the timer request came at edge %0d, expected %0d", timer_request_edge, request_edge));
+        dropped = offset >= 0 && offset <= words;
+        hazard_hit("CTRL.SNAPSHOT against an automatic snapshot, edges after S",
+                   transfer_edge - timer_request_edge - 1);
+        expect_events($sformatf("CTRL.SNAPSHOT performed at S + %0d of an automatic snapshot", offset),
+                      dropped ? SNAPSHOT_DROPPED : 4'd0);
+        if (dropped)
+            write_events(32'(SNAPSHOT_DROPPED));
+    endtask
+
+    // TIMER REQUEST DURING A SWITCH SEQUENCE
+    // The timer raises its request at P = E0 + lead, before R. A CTRL.SNAPSHOT write at P gives bit 3 two causes.
+    typedef enum int {
+        READ_AT_SET,
+        CLEAR_AT_SET,
+        SNAPSHOT_WRITE_TOO
+    } timer_access_t;
+
+    task automatic timer_request_in_switch(int lead, timer_access_t access);
+        longint request_edge;
+        longint start_edge;
+        logic [31:0] data;
+        logic        error;
+        wait_for_lock("before the timer case");
+        traffic_enable = 1'b0;
+        wait_for_timer(60);
+        request_edge = timer_request_due();
+        start_edge   = request_edge - lead;
+        if (request_edge < start_edge || request_edge >= start_edge + sequence_length(0))
+            fail($sformatf("timer request at %0d is outside the sequence started at %0d", request_edge, start_edge));
+        fork
+            switch_at(start_edge, 0);
+            case (access)
+                READ_AT_SET: begin
+                    read_events_at($sformatf("read at P + 1 of a timer request at E0 + %0d", lead), request_edge + 1,
+                                   lead > 0 ? SWITCHED : 4'd0);
+                end
+                CLEAR_AT_SET: begin
+                    write_events_at(request_edge + 1, 32'(SWITCHED | SNAPSHOT_DROPPED));
+                end
+                default: begin
+                    request_snapshot_at(request_edge);
+                end
+            endcase
+        join
+        wait_cycles(30);
+        if (timer_request_edge != request_edge)
+            fail($sformatf("the timer request came at edge %0d, expected %0d", timer_request_edge, request_edge));
+        hazard_hit("timer request during a switch sequence, edges after E0", timer_request_edge - start_edge);
+        expect_events($sformatf("timer request at E0 + %0d", lead), LOCK_LOST | SWITCHED | SNAPSHOT_DROPPED);
+        write_events(32'(SNAPSHOT_DROPPED));
+        expect_events("bit 3 cleared by one write", LOCK_LOST | SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    // SWITCH EVENTS
+    // Two switches one edge apart set bit 2 ahead of a clear, which must take it away whatever bit 1 does.
+    task automatic switch_against_access(int offset, bit clear);
+        longint start_edge;
+        if (clear) begin
+            switch_at(cycle + 2, 1);
+            switch_at(cycle + 1, 1);
+        end
+        start_edge = cycle + 40;
+        fork
+            switch_at(start_edge, 1);
+            if (clear)
+                write_events_at(start_edge + 1 + offset, 32'h0000_000F);
+            else
+                read_events_at($sformatf("read at E0 + 1 + %0d", offset), start_edge + 1 + offset,
+                               offset > 0 ? SWITCHED : 4'd0);
+        join
+        hazard_hit(clear ? "EVENTS clear against a switch, edges after the set edge"
+                         : "EVENTS read against a switch, edges after the set edge", transfer_edge - start_edge - 1);
+        expect_events($sformatf("switch with the %s at E0 + 1 + %0d", clear ? "clear" : "read", offset),
+                      clear && offset > 0 ? 4'd0 : SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    typedef enum int {
+        NO_ACCESS,
+        READ_AT_AGAIN,
+        CLEAR_AT_AGAIN
+    } again_access_t;
+
+    task automatic switch_again(int first_path, int distance, again_access_t access, int offset);
+        longint start_edge;
+        longint end_edge;
+        longint again_edge;
+        bit     again;
+        start_edge = cycle + (access == NO_ACCESS ? 2 : 40);
+        end_edge   = start_edge + sequence_length(first_path);
+        again_edge = start_edge + distance;
+        again      = again_edge < end_edge;
+        fork
+            begin
+                switch_at(start_edge, first_path);
+                switch_at(again_edge, 0);
+            end
+            case (access)
+                READ_AT_AGAIN: begin
+                    read_events_at($sformatf("read at E0' + 1 + %0d", offset), again_edge + 1 + offset,
+                                   offset > 0 ? SWITCHED | SWITCHED_AGAIN : SWITCHED);
+                    hazard_hit("EVENTS read against a second switch, edges after the set edge",
+                               transfer_edge - again_edge - 1);
+                end
+                CLEAR_AT_AGAIN: begin
+                    write_events_at(again_edge + 1 + offset, 32'(SWITCHED_AGAIN));
+                    hazard_hit("EVENTS clear against a second switch, edges after the set edge",
+                               transfer_edge - again_edge - 1);
+                end
+                default: ;
+            endcase
+        join
+        if (access == NO_ACCESS)
+            hazard_hit($sformatf("second switch after a switch to path %0d, edges after E0", first_path), distance);
+        expect_events($sformatf("second switch at E0 + %0d after a switch to path %0d", distance, first_path),
+                      again && !(access == CLEAR_AT_AGAIN && offset > 0) ? SWITCHED | SWITCHED_AGAIN : SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    // A third switch lands after the R of the first but before the R of the second, at E0 + 5.
+    task automatic switch_third(int distance);
+        longint start_edge;
+        longint again_edge;
+        bit     again;
+        start_edge = cycle + 40;
+        again_edge = start_edge + 5;
+        again      = start_edge + distance < again_edge + sequence_length(0);
+        fork
+            begin
+                switch_at(start_edge, 0);
+                switch_at(again_edge, 0);
+                switch_at(start_edge + distance, 0);
+            end
+            write_events_at(start_edge + 8, 32'(SWITCHED_AGAIN));
+        join
+        expect_events($sformatf("third switch at E0 + %0d", distance),
+                      again ? SWITCHED | SWITCHED_AGAIN : SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    // switch to a stored set at E0 = P + distance
+    task automatic snapshot_request_against_switch(int distance);
+        longint request_edge;
+        longint start_edge;
+        bit     dropped;
+        request_edge = cycle + 50;
+        start_edge   = request_edge + distance;
+        dropped      = request_edge >= start_edge && request_edge < start_edge + sequence_length(0);
+        fork
+            switch_at(start_edge, 0);
+            request_snapshot_at(request_edge);
+        join
+        wait_cycles(2 * words + 10);
+        hazard_hit("switch against CTRL.SNAPSHOT, edges after P", start_edge - transfer_edge);
+        expect_events($sformatf("switch captured at P + %0d of a CTRL.SNAPSHOT write", distance),
+                      dropped ? SWITCHED | SNAPSHOT_DROPPED : SWITCHED);
+        write_events(32'h0000_000F);
+    endtask
+
+    // RESETS
+    // The setup phase of the read is sampled at the second pclk edge after E, the earliest that is performed.
+    task automatic core_reset_then_read(int switch_offset);
+        longint first_edge;
+        logic [31:0] data;
+        logic        error;
+        @(negedge clk);
+        note("rst_n low for 5 cycles");
+        rst_n = 1'b0;
+        repeat (5) @(negedge clk);
+        rst_n = 1'b1;
+        first_edge = cycle + 5;
+        fork
+            switch_at(first_edge + switch_offset, 1);
+            begin
+                while (cycle < first_edge - 1)
+                    @(negedge clk);
+                @(posedge pclk);
+                @(negedge pclk);
+                apb_free_time = $realtime;
+                apb_transfer(1'b0, ADDR_EVENTS, '0, data, error);
+                check_events($sformatf("first read after a core reset, switch at E + %0d", switch_offset), data,
+                             error, switch_offset >= 0 ? SWITCHED : 4'd0);
+            end
+        join
+    endtask
+
+    // presetn rises after pclk edge r, so r + 5 is the first pclk edge out of the APB reset.
+    task automatic release_apb_reset();
+        longint release_pcycle;
+        presetn = 1'b1;
+        release_pcycle = pcycle;
+        while (pcycle < release_pcycle + 4)
+            @(negedge pclk);
+        apb_free_time = $realtime;
+    endtask
+
+    task automatic test_events();
+        logic [31:0] data;
+        logic        error;
+        longint      start_edge;
+        int          snapshot_distances [7];
+
+        cycle_limit = 80000;
+        snapshot_distances = '{words + 2, words + 1, 1, 0, -1, -3 - words, -4 - words};
+        start_bench();
+        write_templates(0, 1);
+        program_frames(16, 0, 8, 1);
+        program_schedule(0, 1'b1, 15, 1);
+        program_schedule(1, 1'b0, 15, 0);
+        program_lock(32'h1F_FFFF, 0, 32'h7_FFFF);
+        start_frames(tx_count + 8);
+        traffic_enable = 1'b1;
+        wait_for_lock("first lock");
+        expect_status("lock with wide thresholds", STATUS_LOCK, 1'b1);
+        snapshot_now();
+        expect_events("after the first lock and snapshot", 4'd0);
+
+        // loss of lock by the detector, by CTRL.RESTART and by the restart at R
+        lock_lost_by_detector(0, 1'b0);
+        lock_lost_by_detector(0, 1'b1);
+        hazard_require("EVENTS read against a loss of lock, edges after the set edge", 0, 0);
+        hazard_require("EVENTS clear against a loss of lock, edges after the set edge", 0, 0);
+
+        wait_for_lock("before CTRL.RESTART");
+        lock_fall_edge = -1;
+        apb_write_checked(ADDR_CTRL, 32'(CTRL_RESTART));
+        start_edge = transfer_edge;
+        expect_events("after CTRL.RESTART in lock", LOCK_LOST);
+        if (lock_fall_edge != start_edge + 1)
+            fail($sformatf("lock fell at edge %0d after CTRL.RESTART performed at %0d", lock_fall_edge, start_edge));
+        write_events(32'h0000_000F);
+
+        lock_lost_at_restart(1, 0, 1'b0);
+        lock_lost_at_restart(0, 1, 1'b0);
+        lock_lost_at_restart(0, 0, 1'b1);
+        hazard_require("EVENTS read against the restart at R, edges after the set edge", 0, 1);
+        switch_replaced_at_end(0, 1);
+        switch_replaced_at_end(1, 0);
+        hazard_require("sequence replaced at R - 1, STATUS read at edges after R", 1, 1);
+
+        // snapshot requests against automatic snapshots, in lock without samples
+        wait_for_lock("before the automatic snapshots");
+        traffic_enable = 1'b0;
+        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd1);
+        snapshot_request_against_auto(0);
+        snapshot_request_against_auto(words);
+        snapshot_request_against_auto(words + 1);
+        hazard_require("CTRL.SNAPSHOT against an automatic snapshot, edges after S", 0, 0);
+        hazard_require("CTRL.SNAPSHOT against an automatic snapshot, edges after S", words, words + 1);
+        status_against_auto(0);
+        status_against_auto(1);
+        status_against_auto(words + 1);
+        status_against_auto(words + 2);
+        hazard_require("STATUS read against an automatic snapshot, edges after S", 0, 1);
+        hazard_require("STATUS read against an automatic snapshot, edges after S", words + 1, words + 2);
+
+        // timer requests during switch sequences
+        timer_request_in_switch(3, READ_AT_SET);
+        timer_request_in_switch(0, CLEAR_AT_SET);
+        timer_request_in_switch(3 + words, SNAPSHOT_WRITE_TOO);
+        hazard_require("timer request during a switch sequence, edges after E0", 0, 0);
+        hazard_require("timer request during a switch sequence, edges after E0", 3, 3);
+        hazard_require("timer request during a switch sequence, edges after E0", 3 + words, 3 + words);
+        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd0);
+
+        // switch events, without samples and without lock
+        traffic_enable = 1'b0;
+        for (int offset = -1; offset <= 1; offset++) begin
+            switch_against_access(offset, 1'b0);
+            switch_against_access(offset, 1'b1);
+        end
+        hazard_require("EVENTS read against a switch, edges after the set edge", -1, 1);
+        hazard_require("EVENTS clear against a switch, edges after the set edge", -1, 1);
+        status_against_restore(1, 1'b0);
+        status_against_restore(2, 1'b0);
+        status_against_restore(0, 1'b1);
+        status_against_restore(1, 1'b1);
+        hazard_require("STATUS read against a restore, edges after E0", 1, 2);
+        hazard_require("STATUS read against a restore, edges after R", 0, 1);
+
+        for (int distance = 1; distance <= 5 + words; distance++)
+            switch_again(0, distance, NO_ACCESS, 0);
+        for (int distance = 1; distance <= 2; distance++)
+            switch_again(1, distance, NO_ACCESS, 0);
+        hazard_require("second switch after a switch to path 0, edges after E0", 1, 5 + words);
+        hazard_require("second switch after a switch to path 1, edges after E0", 1, 2);
+        switch_again(0, 5, READ_AT_AGAIN, 0);
+        switch_again(0, 5, READ_AT_AGAIN, 1);
+        switch_again(0, 5, CLEAR_AT_AGAIN, 0);
+        switch_again(0, 5, CLEAR_AT_AGAIN, 1);
+        hazard_require("EVENTS read against a second switch, edges after the set edge", 0, 1);
+        hazard_require("EVENTS clear against a second switch, edges after the set edge", 0, 1);
+        switch_third(6 + words);
+
+        foreach (snapshot_distances[n])
+            snapshot_request_against_switch(snapshot_distances[n]);
+        hazard_require("switch against CTRL.SNAPSHOT, edges after P", -4 - words, -3 - words);
+        hazard_require("switch against CTRL.SNAPSHOT, edges after P", -1, 1);
+        hazard_require("switch against CTRL.SNAPSHOT, edges after P", words + 1, words + 2);
+
+        // writes of 0, unused bits, neighbouring addresses
+        switch_at(cycle + 2, 1);
+        wait_cycles(10);
+        write_events(32'd0);
+        expect_events("after a write of 0", SWITCHED);
+        write_events(32'hFFFF_FFF0);
+        expect_events("after a write of ones to bits 31:4", SWITCHED);
+        apb_write_checked(template_address(0, 9), 32'hFFFF_FFFF);
+        expect_events("after a template write to word 9", SWITCHED);
+        apb_read(template_address(0, 9), data);
+        apb_read(snapshot_address(0, 4, 1), data);
+        expect_error(1'b0, 13'h028);
+        expect_error(1'b1, 13'h028);
+        write_events(32'hFFFF_FFFF);
+        expect_events("after a write of ones", 4'd0);
+
+        // RESETS WITH SAMPLES FLOWING
+        // Lock and every bit stand before the core reset, which records neither.
+        traffic_enable = 1'b1;
+        wait_for_lock("before the events ahead of the core reset");
+        start_edge = cycle + 60;
+        fork
+            begin
+                switch_at(start_edge, 0);
+                switch_at(start_edge + 3, 0);
+            end
+            request_snapshot_at(start_edge + 5);
+        join
+        wait_for_lock("before the core reset");
+        expect_events("before the core reset", 4'hF);
+        core_reset_then_read(0);
+        core_reset_then_read(-1);
+
+        // a clearing write cut off by a core reset, and a switch at E after it
+        // The core is in reset for four edges from two edges before the one that would perform the write (one edge
+        // before it at 4 clk periods in half a pclk period).
+        switch_at(cycle + 2, 1);
+        wait_cycles(10);
+        @(negedge pclk);
+        fork
+            begin
+                apb_free_time = $realtime;
+                apb_transfer(1'b1, ADDR_EVENTS, 32'h0000_000F, data, error);
+                if (error !== 1'b1)
+                    fail("a write to EVENTS cut off by a core reset ended without pslverr");
+            end
+            begin
+                repeat (transfer_latency > 8 ? transfer_latency - 8 : 0) @(negedge clk);
+                @(negedge clk);
+                rst_n = 1'b0;
+                repeat (4) @(negedge clk);
+                rst_n = 1'b1;
+                switch_at(cycle + 5, 1);
+            end
+        join
+        expect_events("after a write cut off by a core reset", SWITCHED);
+
+        // APB reset alone: a switch while it lasts, then a read at the first pclk edge out of it
+        write_events(32'h0000_000F);
+        @(negedge pclk);
+        note("presetn low for 8 pclk cycles");
+        presetn = 1'b0;
+        fork
+            switch_at(cycle + 7 * pclk_period, 0);
+            repeat (8) @(negedge pclk);
+        join
+        release_apb_reset();
+        expect_events("first read after the APB reset", SWITCHED);
+
+        // a clearing write that the core has copied when the APB reset comes
+        apb_begin(1'b1, ADDR_EVENTS, 32'(SWITCHED));
+        @(negedge pclk);
+        presetn = 1'b0;
+        apb_abandon();
+        repeat (2) @(negedge pclk);
+        release_apb_reset();
+        expect_events("after a write copied before the APB reset", 4'd0);
+
+        // A clearing write set up at the first pclk edge out of an APB reset waits for the acknowledge to be
+        // seen low, and a second reset two edges later ends it before its request rises.
+        switch_at(cycle + 2, 1);
+        wait_cycles(10);
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (3) @(negedge pclk);
+        presetn = 1'b1;
+        repeat (2) @(negedge pclk);
+        presetn = 1'b0;
+        @(negedge pclk);
+        apb_begin(1'b1, ADDR_EVENTS, 32'h0000_000F);
+        repeat (3) @(negedge pclk);
+        apb_abandon();
+        repeat (2) @(negedge pclk);
+        release_apb_reset();
+        expect_events("after a write not copied before the APB reset", SWITCHED);
+        write_events(32'h0000_000F);
+        wait_cycles(50);
+    endtask
