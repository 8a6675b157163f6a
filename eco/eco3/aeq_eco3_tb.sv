`timescale 1ns/1ps

module aeq_eco3_tb;

    import aeq_tb_pkg::*;

    localparam logic [12:0] ADDR_EVENTS    = 13'h024;
    localparam logic [12:0] ADDR_COLDSTART = 13'h02C;
    localparam int          NO_EVENT       = 1 << 20;   // offset that places no switch_event
    localparam int          HISTORY        = 1 << 12;   // edges kept by the expectation

    // RUN CONTROL
    string  test_name;
    int     seed;
    longint cycle_limit;
    int     failures;
    int     mismatches;
    int     model_disagreements;
    longint symbols_compared;
    int     transfers_compared;
    int     coldstart_checks;
    bit     trace;
    bit     four_state;
    int     words;         // snapshot words per slot

    // Unknown only in a four-state simulator
    logic   unknown_probe;

    // CLOCKS
    // One process toggles both clocks, and every pclk edge falls on a falling edge of clk. The process counts the
    // edges itself, so a count read at a falling edge of either clock is the number of rising edges so far.
    real    period_ns;
    int     pclk_half;         // clk periods in half a pclk period
    int     pclk_period;
    int     transfer_latency;  // clk edges from the falling pclk edge of a setup phase to the edge that performs it
    logic   clk  = 1'b0;
    logic   pclk = 1'b0;
    longint cycle  = 0;
    longint pcycle = 0;

    initial begin
        int remaining;
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        pclk_half = $rtoi(5.0 / period_ns + 0.5);
        void'($value$plusargs("pclk_half=%d", pclk_half));
        if (pclk_half < 2)
            pclk_half = 2;
        pclk_period      = 2 * pclk_half;
        transfer_latency = pclk_half + 3;
        remaining = pclk_half;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            cycle++;
            #(period_ns / 2.0);
            clk = 1'b0;
            remaining--;
            if (remaining == 0) begin
                pclk = ~pclk;
                if (pclk)
                    pcycle++;
                remaining = pclk_half;
            end
        end
    end

    // PORTS
    logic        rst_n        = 1'b0;
    logic        presetn      = 1'b0;
    logic        sample_valid = 1'b0;
    logic [11:0] sample_x_i   = '0;
    logic [11:0] sample_x_q   = '0;
    logic [11:0] sample_y_i   = '0;
    logic [11:0] sample_y_q   = '0;
    logic        frame_start  = 1'b0;
    logic        switch_event = 1'b0;
    logic        switch_path  = 1'b0;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [12:0] paddr;
    logic [31:0] pwdata;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = '0;

    logic        symbol_valid;
    logic [8:0]  symbol_x_i;
    logic [8:0]  symbol_x_q;
    logic [8:0]  symbol_y_i;
    logic [8:0]  symbol_y_q;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [7:0]  scan_out;

    logic        model_symbol_valid;
    logic [8:0]  model_symbol_x_i;
    logic [8:0]  model_symbol_x_q;
    logic [8:0]  model_symbol_y_i;
    logic [8:0]  model_symbol_y_q;
    logic [31:0] model_prdata;
    logic        model_pready;
    logic        model_pslverr;
    logic [7:0]  model_scan_out;

    // BLOCK AND MODEL
    aeq dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_x_i   (sample_x_i),
        .sample_x_q   (sample_x_q),
        .sample_y_i   (sample_y_i),
        .sample_y_q   (sample_y_q),
        .symbol_valid (symbol_valid),
        .symbol_x_i   (symbol_x_i),
        .symbol_x_q   (symbol_x_q),
        .symbol_y_i   (symbol_y_i),
        .symbol_y_q   (symbol_y_q),
        .frame_start  (frame_start),
        .switch_event (switch_event),
        .switch_path  (switch_path),
        .pclk         (pclk),
        .presetn      (presetn),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    aeq_model model (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_x_i   (sample_x_i),
        .sample_x_q   (sample_x_q),
        .sample_y_i   (sample_y_i),
        .sample_y_q   (sample_y_q),
        .symbol_valid (model_symbol_valid),
        .symbol_x_i   (model_symbol_x_i),
        .symbol_x_q   (model_symbol_x_q),
        .symbol_y_i   (model_symbol_y_i),
        .symbol_y_q   (model_symbol_y_q),
        .frame_start  (frame_start),
        .switch_event (switch_event),
        .switch_path  (switch_path),
        .pclk         (pclk),
        .presetn      (presetn),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (model_prdata),
        .pready       (model_pready),
        .pslverr      (model_pslverr),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (model_scan_out)
    );

    // REPORTING
    task automatic fail(string message);
        failures++;
        $display("CHECK FAILED at cycle %0d: %s", cycle, message);
    endtask

    task automatic note(string message);
        if (trace)
            $display("cycle %0d: %s", cycle, message);
    endtask

    task automatic finish_bench();
        repeat (40) @(negedge clk);
        $display("%s: pclk_half %0d, %0d symbol cycles and %0d APB transfers compared, %0d COLDSTART checks, %0d mismatches, %0d failed checks",
                 test_name, pclk_half, symbols_compared, transfers_compared, coldstart_checks, mismatches,
                 failures);
        if (failures == 0 && mismatches == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic note_mismatch(string message);
        mismatches++;
        if (mismatches <= 20)
            $display("MISMATCH cycle %0d %s", cycle, message);
        if (mismatches == 100) begin
            $display("%s: too many mismatches, stopped", test_name);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    always @(negedge clk)
        if (cycle > cycle_limit) begin
            $display("WATCHDOG: %s still running at cycle %0d", test_name, cycle);
            $display("BENCH FAIL");
            $finish;
        end

    // RANDOM NUMBERS
    int unsigned traffic_state;
    int unsigned apb_state;

    function automatic int unsigned traffic_random();
        traffic_state = xorshift(traffic_state);
        return traffic_state;
    endfunction

    function automatic int unsigned apb_random();
        apb_state = xorshift(apb_state);
        return apb_state;
    endfunction

    // TRAFFIC
    // 16QAM at input levels of 8 and 24, a new pair every cycle
    function automatic logic [11:0] random_pair();
        int unsigned draw;
        draw = traffic_random();
        return {6'(8 * level(draw[3:2])), 6'(8 * level(draw[1:0]))};
    endfunction

    always @(negedge clk) begin
        logic [11:0] bus [4];
        for (int b = 0; b < 4; b++)
            bus[b] = random_pair();
        sample_valid = 1'b1;
        sample_x_i   = bus[0];
        sample_x_q   = bus[1];
        sample_y_i   = bus[2];
        sample_y_q   = bus[3];
    end

    // SYMBOL COMPARISON
    // The symbol buses have no reset, so they are compared from the first valid symbol of the model on.
    bit compare_enable = 1'b0;
    bit symbol_armed   = 1'b0;

    always @(negedge clk)
        if (compare_enable) begin
            if (symbol_valid !== model_symbol_valid)
                note_mismatch($sformatf("symbol_valid: block %b, model %b", symbol_valid, model_symbol_valid));
            if (model_symbol_valid === 1'b1)
                symbol_armed = 1'b1;
            if (symbol_armed) begin
                if ({symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q}
                    !== {model_symbol_x_i, model_symbol_x_q, model_symbol_y_i, model_symbol_y_q})
                    note_mismatch($sformatf("symbol x_i x_q y_i y_q: block %h %h %h %h, model %h %h %h %h",
                                            symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q,
                                            model_symbol_x_i, model_symbol_x_q, model_symbol_y_i,
                                            model_symbol_y_q));
                symbols_compared++;
            end
        end

    // COLDSTART EXPECTATION
    // The bench keeps its own account of the register from the resets, switch events and transfers that it drives,
    // edge by edge. Tables are indexed by clk edge modulo HISTORY. A table entry for a future edge is cleared once
    // that edge has used it.
    bit     expected_cold [HISTORY];   // bit 0 after the edge
    bit     core_reset    [HISTORY];   // core in reset at the edge
    bit     rst_n_seen    [HISTORY];   // rst_n at the edge
    bit     spike_loaded  [HISTORY];   // a switch sequence loaded the default at the edge
    bit     clear_due     [HISTORY];   // a write of COLDSTART bit 0 is performed at the edge
    bit     snapshot_due  [HISTORY];   // a write of CTRL.SNAPSHOT is performed at the edge
    bit     default_due   [HISTORY];   // a centre-spike load is scheduled for the edge
    bit     valid_path    [2];
    bit     current_path;
    longint tracked_edge   = 0;
    longint sequence_start = -1;       // E0 and R of the last sequence
    longint sequence_end   = -1;
    longint snapshot_take  = -1;       // S and C of the running snapshot
    longint snapshot_done  = -1;
    bit     snapshot_path;

    // A transfer set up while the crossing is idle is performed transfer_latency edges after its setup. After a
    // reset that count is not exact, so the first transfer clears timing_known and its caller checks it.
    bit     timing_known = 1'b1;
    bit     cold_checks  = 1'b1;       // check pslverr and prdata of placed COLDSTART transfers

    function automatic int slot(longint edge_number);
        return int'(edge_number % HISTORY);
    endfunction

    function automatic bit cold_before(longint edge_number);
        return expected_cold[slot(edge_number - 1)];
    endfunction

    always @(posedge clk) begin
        longint now;
        bit     in_reset;
        bit     clearing;
        tracked_edge++;
        now = tracked_edge;
        rst_n_seen[slot(now)]   = rst_n === 1'b1;
        in_reset                = now <= 4 || !rst_n_seen[slot(now - 4)];
        core_reset[slot(now)]   = in_reset;
        spike_loaded[slot(now)] = 1'b0;
        clearing                = clear_due[slot(now)] && !in_reset;

        if (in_reset) begin
            valid_path[0]  = 1'b0;
            valid_path[1]  = 1'b0;
            sequence_end   = -1;
            snapshot_take  = -1;
            snapshot_done  = -1;
            for (int n = 0; n < 8; n++)
                default_due[slot(now + n)] = 1'b0;
        end else begin
            if (core_reset[slot(now - 1)])
                current_path = switch_path;

            // snapshot marked at C
            if (snapshot_done == now) begin
                valid_path[snapshot_path] = 1'b1;
                snapshot_done = -1;
            end

            // centre-spike load of a sequence, at E0 + 2 whatever the later events
            spike_loaded[slot(now)] = default_due[slot(now)];

            // switch_event captured here, aborting a snapshot with S <= E0 < C
            if (switch_event === 1'b1) begin
                if (snapshot_done != -1 && snapshot_take <= now)
                    snapshot_done = -1;
                current_path   = switch_path;
                sequence_start = now;
                if (valid_path[current_path]) begin
                    sequence_end = now + 4 + words;
                end else begin
                    sequence_end = now + 2;
                    default_due[slot(now + 2)] = 1'b1;
                end
            end

            // snapshot request performed here
            if (snapshot_due[slot(now)]) begin
                if (!(sequence_start <= now && now < sequence_end) && snapshot_done == -1) begin
                    snapshot_take = now + 1;
                    snapshot_done = now + 2 + words;
                    snapshot_path = current_path;
                end
            end
        end
        default_due[slot(now)]  = 1'b0;
        snapshot_due[slot(now)] = 1'b0;
        clear_due[slot(now)]    = 1'b0;

        // the register follows the core reset state of the previous edge
        if (now == 1 || core_reset[slot(now - 1)])
            expected_cold[slot(now)] = 1'b0;
        else
            expected_cold[slot(now)] = (expected_cold[slot(now - 1)] && !clearing) || spike_loaded[slot(now - 1)];
    end

    // The model must agree with the bench's own account at every edge.
    always @(negedge clk)
        if (cycle >= 1 && tracked_edge == cycle) begin
            if (model.cold_start !== expected_cold[slot(cycle)]) begin
                model_disagreements++;
                if (model_disagreements <= 10)
                    fail($sformatf("COLDSTART after edge %0d: model %b, expected %b", cycle, model.cold_start,
                                   expected_cold[slot(cycle)]));
            end
            if (!core_reset[slot(cycle)] && (model.path_valid[0] !== valid_path[0]
                                             || model.path_valid[1] !== valid_path[1]))
                fail($sformatf("valid flags after edge %0d: model %b%b, expected %b%b", cycle,
                               model.path_valid[1], model.path_valid[0], valid_path[1], valid_path[0]));
        end

    function automatic bit is_coldstart(logic [12:0] address);
        return {address[12:2], 2'b00} == ADDR_COLDSTART;
    endfunction

    // Tell the expectation about a transfer that the core will perform at perform_edge.
    task automatic announce_transfer(bit write, logic [12:0] address, logic [31:0] data, longint perform_edge);
        if (!timing_known || !write)
            return;
        if (is_coldstart(address) && data[0])
            clear_due[slot(perform_edge)] = 1'b1;
        if ({address[12:2], 2'b00} == ADDR_CTRL && data[CTRL_SNAPSHOT / 2])
            snapshot_due[slot(perform_edge)] = 1'b1;
    endtask

    // A placed COLDSTART transfer, performed at perform_edge with the core out of reset
    task automatic check_coldstart_transfer(bit write, logic [12:0] address, logic [31:0] data, logic error,
                                            longint perform_edge);
        coldstart_checks++;
        if (error !== 1'b0)
            fail($sformatf("%s of %h performed at edge %0d ended with pslverr %b", write ? "write" : "read",
                           address, perform_edge, error));
        if (!write && data !== {31'd0, cold_before(perform_edge)})
            fail($sformatf("read of %h performed at edge %0d returned %h, expected %0d", address, perform_edge,
                           data, cold_before(perform_edge)));
    endtask

    // APB MASTER
    realtime apb_free_time = -1.0;
    int      apb_wait_limit = 200;    // pclk cycles
    longint  setup_pedge;             // pclk edge that sampled the latest setup phase
    longint  setup_cycle;             // clk count at the falling pclk edge that drove it
    longint  last_perform_edge;

    task automatic bus_idle();
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = '0;
        pwdata  = '0;
    endtask

    function automatic bit result_known(logic [12:0] address);
        if (address[12])
            return model.word_known(address[11] ? 3 : 2, int'(address[10:3]));
        if (address[11])
            return model.word_known(address[10] ? 1 : 0, int'(address[9:2]));
        return 1'b1;
    endfunction

    // The model leaves open a transfer set up while the core reset state crosses, and one that a core reset cut off.
    bit model_compare = 1'b1;
    bit last_free;

    task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int     waited;
        bit     known;
        bit     placed;
        longint perform_edge;
        if ($realtime != apb_free_time)
            @(negedge pclk);
        setup_cycle  = cycle;
        setup_pedge  = pcycle + 1;
        perform_edge = cycle + transfer_latency;
        placed       = timing_known;
        last_perform_edge = perform_edge;
        note($sformatf("APB %s %h %h, setup at pclk edge %0d, performed at edge %0d", write ? "write" : "read",
                       address, data, setup_pedge, perform_edge));
        announce_transfer(write, address, data, perform_edge);
        known   = result_known(address);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? data : apb_random();
        @(negedge pclk);
        penable = 1'b1;
        if (pready !== 1'b0)
            fail($sformatf("pready is %b in the first access cycle of a transfer to %h", pready, address));

        waited = 0;
        while (pready !== 1'b1) begin
            if ($isunknown(pready)) begin
                fail($sformatf("pready unknown in the access phase of a transfer to %h", address));
                finish_bench();
            end
            @(negedge pclk);
            waited++;
            if (waited == apb_wait_limit) begin
                fail($sformatf("pready did not rise within %0d pclk cycles, address %h", waited, address));
                finish_bench();
            end
        end

        // the transfer ends at the next pclk edge with these values
        read_data = prdata;
        error     = pslverr;
        if ($isunknown({pslverr, prdata}))
            fail($sformatf("pslverr %b or prdata %h unknown at the end of a transfer to %h", pslverr, prdata,
                           address));
        last_free = model.apb_result_free;
        if (!last_free && model_compare) begin
            transfers_compared++;
            if (pslverr !== model_pslverr)
                note_mismatch($sformatf("pslverr of the %s of %h: block %b, model %b", write ? "write" : "read",
                                        address, pslverr, model_pslverr));
            else if (!write && known && result_known(address) && prdata !== model_prdata)
                note_mismatch($sformatf("prdata of the read of %h: block %h, model %h", address, prdata,
                                        model_prdata));
        end
        if (placed && cold_checks && is_coldstart(address))
            check_coldstart_transfer(write, address, read_data, error, perform_edge);

        @(negedge pclk);
        bus_idle();
        apb_free_time = $realtime;
    endtask

    task automatic apb_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
        if (error !== 1'b0)
            fail($sformatf("write to %h ended with pslverr", address));
    endtask

    task automatic apb_read(logic [12:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, '0, data, error);
        if (error !== 1'b0)
            fail($sformatf("read of %h ended with pslverr", address));
    endtask

    task automatic expect_read(logic [12:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
    endtask

    // An unmapped address: pslverr, read data 0 and no effect
    task automatic expect_error(bit write, logic [12:0] address);
        logic [31:0] data;
        logic        error;
        apb_transfer(write, address, 32'hFFFF_FFFF, data, error);
        if (error !== 1'b1 || (!write && data !== 32'd0))
            fail($sformatf("%s of unmapped %h ended with pslverr %b, prdata %h", write ? "write" : "read", address,
                           error, data));
    endtask

    // Set up the next transfer so that the front end samples it at pclk edge target.
    task automatic place_setup(longint target);
        do
            @(negedge pclk);
        while (pcycle < target - 1);
        if (pcycle != target - 1)
            fail($sformatf("setup for pclk edge %0d placed too late, at pclk edge %0d", target, pcycle));
        apb_free_time = $realtime;
    endtask

    // Rising pclk edge n comes with the falling clk edge after rising edge pclk_half (2n - 1), so the first one after
    // clk edge edge_number is this.
    function automatic longint pclk_edge_after(longint edge_number);
        return (edge_number + longint'(pclk_half) + longint'(pclk_period) - 1) / longint'(pclk_period);
    endfunction

    // SWITCH EVENTS AND RESETS
    task automatic switch_at(longint capture_edge, bit path);
        if (cycle >= capture_edge)
            fail($sformatf("switch_event for edge %0d placed too late", capture_edge));
        while (cycle < capture_edge - 1)
            @(negedge clk);
        note($sformatf("switch_event to path %0d, captured at edge %0d", path, capture_edge));
        switch_event = 1'b1;
        switch_path  = path;
        @(negedge clk);
        switch_event = 1'b0;
    endtask

    task automatic switch_now(bit path);
        @(negedge clk);
        switch_at(cycle + 1, path);
    endtask

    // The core is in reset at edges first_edge to first_edge + length - 1, and E0 = first_edge + length.
    task automatic core_reset_at(longint first_edge, int length);
        if (cycle > first_edge - 5)
            fail($sformatf("core reset for edge %0d placed too late", first_edge));
        while (cycle < first_edge - 5)
            @(negedge clk);
        note($sformatf("core in reset at edges %0d to %0d", first_edge, first_edge + length - 1));
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Set up a transfer so that the core performs it at perform_edge, with switch events captured at the given
    // offsets from that edge. The second event, if any, comes after the first.
    task automatic placed_access(bit write, logic [12:0] address, logic [31:0] data, int first_offset,
                                 bit first_path, int second_offset, bit second_path, output longint perform_edge,
                                 output logic [31:0] read_data, output logic error);
        int earliest;
        int lead;
        earliest = first_offset;
        if (second_offset < earliest)
            earliest = second_offset;
        lead = 0;
        while (transfer_latency + lead * pclk_period + earliest < 2)
            lead++;
        @(negedge pclk);
        perform_edge = cycle + lead * pclk_period + transfer_latency;
        fork
            begin
                repeat (lead) @(negedge pclk);
                apb_free_time = $realtime;
                apb_transfer(write, address, data, read_data, error);
            end
            begin
                if (first_offset != NO_EVENT)
                    switch_at(perform_edge + first_offset, first_path);
                if (second_offset != NO_EVENT)
                    switch_at(perform_edge + second_offset, second_path);
            end
        join
        if (last_perform_edge != perform_edge)
            fail($sformatf("transfer placed for edge %0d, set up for edge %0d", perform_edge, last_perform_edge));
    endtask

    // A COLDSTART read performed at P, with the switch events captured at P + offset
    task automatic placed_read(int first_offset, bit first_path, int second_offset, bit second_path,
                               output logic [31:0] data);
        longint perform_edge;
        logic   error;
        placed_access(1'b0, ADDR_COLDSTART, '0, first_offset, first_path, second_offset, second_path,
                      perform_edge, data, error);
    endtask

    task automatic placed_clear(int first_offset, bit first_path, int second_offset, bit second_path);
        longint      perform_edge;
        logic [31:0] data;
        logic        error;
        placed_access(1'b1, ADDR_COLDSTART, 32'd1, first_offset, first_path, second_offset, second_path,
                      perform_edge, data, error);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Long enough for a restore to end
    task automatic settle();
        wait_cycles(words + 8);
    endtask

    task automatic clear_coldstart();
        apb_write(ADDR_COLDSTART, 32'd1);
        expect_read(ADDR_COLDSTART, 32'd0, "after a clearing write");
    endtask

    // Snapshot of the current path, which is then valid
    task automatic snapshot_current(bit path);
        logic [31:0] status;
        apb_write(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
        wait_cycles(words + 6);
        apb_read(ADDR_STATUS, status);
        if (status[16 + path] !== 1'b1)
            fail($sformatf("path %0d not valid after a snapshot, STATUS %h", path, status));
    endtask

    // REGISTERS
    localparam int RW_COUNT = 15;
    logic [12:0] rw_address [RW_COUNT];
    logic [31:0] rw_reset   [RW_COUNT];

    task automatic fill_register_table();
        rw_address[0] = ADDR_CM_RADIUS;     rw_reset[0] = 32'd13517;
        rw_address[1] = ADDR_PILOT_AMP;     rw_reset[1] = 32'd32;
        rw_address[2] = ADDR_PILOT_FRAME;   rw_reset[2] = 32'h1000_0000;
        rw_address[3] = ADDR_LOCK_ERR;      rw_reset[3] = 32'd0;
        rw_address[4] = ADDR_PWR_MIN;       rw_reset[4] = 32'd0;
        rw_address[5] = ADDR_PWR_MAX;       rw_reset[5] = 32'd0;
        rw_address[6] = ADDR_SNAP_INTERVAL; rw_reset[6] = 32'd0;
        for (int j = 0; j < 8; j++) begin
            rw_address[7 + j] = ADDR_SCHED + 13'(4 * j);
            rw_reset[7 + j]   = j == 0 ? 32'h81 : 32'd0;
        end
    endtask

    task automatic check_reset_values(string what);
        expect_read(ADDR_CTRL, 32'd0, what);
        expect_read(ADDR_STATUS, {30'd0, switch_path, 1'b0}, what);
        expect_read(ADDR_EVENTS, 32'd0, what);
        expect_read(ADDR_COLDSTART, 32'd0, what);
        for (int r = 0; r < RW_COUNT; r++)
            expect_read(rw_address[r], rw_reset[r], what);
    endtask

    // START
    // presetn low at five pclk edges, rst_n released three pclk periods later, and a first transfer as early as it
    // is performed
    task automatic start_plain();
        longint core_out_edge;
        longint front_out_pedge;
        while (pcycle < 5)
            @(negedge pclk);
        presetn = 1'b1;
        front_out_pedge = pcycle + 5;
        while (pcycle < 8)
            @(negedge pclk);
        rst_n = 1'b1;
        core_out_edge = cycle + 5;
        place_setup(pclk_edge_after(core_out_edge) + 1 > front_out_pedge ? pclk_edge_after(core_out_edge) + 1
                                                                          : front_out_pedge);
        check_reset_values("after the start");
    endtask

    // Core reset at edges E1 to E0 - 1, then a read at the first pclk edge that is performed. The read's perform
    // edge is not exact after a reset, so it is checked here.
    task automatic core_reset_then_read(longint first_edge, int length, logic [31:0] expected, string what);
        logic [31:0] data;
        logic        error;
        core_reset_at(first_edge, length);
        place_setup(pclk_edge_after(first_edge + length) + 1);
        timing_known = 1'b0;
        apb_transfer(1'b0, ADDR_COLDSTART, '0, data, error);
        timing_known = 1'b1;
        coldstart_checks++;
        if (error !== 1'b0 || data !== expected)
            fail($sformatf("%s: first read after the core reset ended with pslverr %b, prdata %h, expected %h", what,
                           error, data, expected));
    endtask

    // TESTS
    // Cold start after the core reset. The first switch_event to a path without a valid set is captured at E0 so that
    // a COLDSTART read is performed at P = L + lead, L = E0 + 2. The bit is set at L + 1, so the read returns 0 for
    // a lead of 1 or less.
    task automatic test_cold_reset();
        logic [31:0] data;
        int          leads [4] = '{1, 2, 0, 3};

        cycle_limit = 30000;
        start_plain();
        foreach (leads[n]) begin
            if (n > 0)
                core_reset_then_read(cycle + 12, 2 + n, 32'd0, "cold_reset");
            placed_read(-(leads[n] + 2), n % 2, NO_EVENT, 1'b0, data);
            if (data !== {31'd0, leads[n] >= 2})
                fail($sformatf("COLDSTART read at L + %0d of the first cold start returned %h", leads[n], data));
            settle();
            expect_read(ADDR_COLDSTART, 32'd1, "after the first cold start");
        end

        // writes of 0 leave the bit, bits 31:1 ignore writes, bits 1:0 of the address are ignored
        apb_write(ADDR_COLDSTART, 32'd0);
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of 0");
        apb_write(ADDR_COLDSTART, 32'hFFFF_FFFE);
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of FFFFFFFE");
        expect_read(ADDR_COLDSTART | 13'h3, 32'd1, "read at 0x02F");

        // unmapped neighbours
        for (int address = 13'h028; address <= 13'h03C; address += 4)
            if (address != ADDR_COLDSTART) begin
                expect_error(1'b1, 13'(address));
                expect_error(1'b0, 13'(address));
            end
        // 0x82C and up fall in the templates, so bit 10 is the highest index bit left to try
        for (int n = 0; n <= 4; n++) begin
            expect_error(1'b1, ADDR_COLDSTART | (13'h040 << n));
            expect_error(1'b0, ADDR_COLDSTART | (13'h040 << n));
        end
        expect_read(ADDR_COLDSTART, 32'd1, "after writes to unmapped addresses");

        // clearing writes
        apb_write(ADDR_COLDSTART | 13'h2, 32'd1);
        expect_read(ADDR_COLDSTART, 32'd0, "after a write of 1 at 0x02E");
        apb_write(ADDR_COLDSTART, 32'hFFFF_FFFF);
        expect_read(ADDR_COLDSTART, 32'd0, "after a write of FFFFFFFF to the clear bit");

        // a second cold start after the clear, read at L' + 1 and after
        placed_read(-3, 1'b0, NO_EVENT, 1'b0, data);
        if (data !== 32'd0)
            fail($sformatf("COLDSTART read at L + 1 of a second cold start returned %h", data));
        expect_read(ADDR_COLDSTART, 32'd1, "after a second cold start");
        clear_coldstart();
    endtask

    // Switches to paths with a valid set restore it and set nothing. Reads are placed from E0 + 1 to past R.
    task automatic test_warm_switch();
        logic [31:0] data;

        cycle_limit = 40000;
        start_plain();
        snapshot_current(1'b0);
        switch_now(1'b1);
        settle();
        expect_read(ADDR_COLDSTART, 32'd1, "after a cold start to path 1");
        snapshot_current(1'b1);
        clear_coldstart();

        for (int offset = 1; offset <= words + 6; offset++) begin
            placed_read(-offset, offset % 2, NO_EVENT, 1'b0, data);
            if (data !== 32'd0)
                fail($sformatf("COLDSTART read at E0 + %0d of a restore returned %h", offset, data));
        end
        settle();
        expect_read(ADDR_COLDSTART, 32'd0, "after the restores");

        // a restore cut by another restore
        for (int offset = 1; offset <= words + 4; offset += 3) begin
            placed_read(-offset - 4, 1'b0, -4, 1'b1, data);
            settle();
        end
        expect_read(ADDR_COLDSTART, 32'd0, "after restores cut by restores");

        // the snapshots still hold after the core reset, but the valid flags do not
        core_reset_then_read(cycle + 12, 3, 32'd0, "warm_switch");
        placed_read(-3, 1'b0, NO_EVENT, 1'b0, data);
        if (data !== 32'd0)
            fail($sformatf("COLDSTART read at L + 1 after the core reset returned %h", data));
        settle();
        expect_read(ADDR_COLDSTART, 32'd1, "after a switch to path 0 once the core reset cleared its valid flag");

        // A switch_event to the path being snapshotted, captured from C - 2 to C + 1 of its first snapshot. Up to
        // C - 1 the snapshot is aborted and the path has no valid set.
        for (int offset = -2; offset <= 1; offset++) begin
            longint perform_edge;
            logic   error;
            core_reset_then_read(cycle + 12, 3, 32'd0, "warm_switch");
            placed_access(1'b1, ADDR_CTRL, 32'(CTRL_SNAPSHOT), words + 2 + offset, switch_path, NO_EVENT, 1'b0,
                          perform_edge, data, error);
            settle();
            expect_read(ADDR_COLDSTART, {31'd0, offset < 0},
                        $sformatf("after a switch_event at C %0d of a snapshot of the same path", offset));
        end
    endtask

    // A restore to path 0 captured at E0, cut at E0' = E0 + k by a switch to path 1, which has no valid set. The
    // default is loaded at L = E0' + 2 and the bit is set at E0' + 3. Reads are placed at L + 1 and L + 2.
    task automatic test_restore_cut();
        logic [31:0] data;

        cycle_limit = 60000;
        start_plain();
        snapshot_current(1'b0);
        for (int k = 1; k <= words + 4; k++)
            for (int lead = 1; lead <= 2; lead++) begin
                placed_read(-(k + lead + 2), 1'b0, -(lead + 2), 1'b1, data);
                if (data !== {31'd0, lead == 2})
                    fail($sformatf("restore cut at E0 + %0d: COLDSTART read at L + %0d returned %h", k, lead, data));
                settle();
                apb_write(ADDR_COLDSTART, 32'd1);
            end
    endtask

    // A cold start to path 1 captured at E0, followed at E0' = E0 + 1 or E0 + 2 by a switch to path 0 (valid) or to
    // path 1 again. Reads are placed at E0 + 3 to E0 + 5, and clearing writes at E0 + 3 to E0 + 6.
    task automatic test_cold_cut();
        logic [31:0] data;
        logic [31:0] expected;
        bit          second_cold;

        cycle_limit = 40000;
        start_plain();
        snapshot_current(1'b0);
        for (int gap = 1; gap <= 2; gap++)
            for (int newer = 0; newer < 2; newer++) begin
                second_cold = newer == 1;

                // reads
                for (int at = 3; at <= 5; at++) begin
                    placed_read(-at, 1'b1, -at + gap, newer[0], data);
                    expected = {31'd0, at >= 4};
                    if (data !== expected)
                        fail($sformatf("E0' = E0 + %0d to path %0d: COLDSTART read at E0 + %0d returned %h", gap,
                                       newer, at, data));
                    settle();
                    apb_write(ADDR_COLDSTART, 32'd1);
                end

                // clearing writes: the second load at E0' + 2 sets the bit again at E0' + 3
                for (int at = 3; at <= 6; at++) begin
                    placed_clear(-at, 1'b1, -at + gap, newer[0]);
                    settle();
                    expected = {31'd0, at <= 3 || (second_cold && at <= gap + 3)};
                    apb_read(ADDR_COLDSTART, data);
                    if (data !== expected)
                        fail($sformatf("E0' = E0 + %0d to path %0d: COLDSTART %h after a clear at E0 + %0d", gap,
                                       newer, data, at));
                    apb_write(ADDR_COLDSTART, 32'd1);
                end
            end
    endtask

    // A clearing write performed at P = L + lead around the set at L + 1, with the bit clear or set before
    task automatic test_clear_race();
        logic [31:0] data;

        cycle_limit = 40000;
        start_plain();
        for (int set_before = 0; set_before < 2; set_before++)
            for (int lead = -2; lead <= 3; lead++) begin
                if (set_before == 1) begin
                    switch_now(1'b1);
                    wait_cycles(6);
                end
                placed_clear(-(lead + 2), lead[0], NO_EVENT, 1'b0);
                apb_read(ADDR_COLDSTART, data);
                if (data !== {31'd0, lead <= 1})
                    fail($sformatf("COLDSTART %h after a clear at L + %0d, bit %0d before", data, lead, set_before));
                clear_coldstart();
            end
    endtask

    // Core resets around the set and around the clear
    task automatic test_core_reset();
        logic [31:0] data;
        logic        error;
        longint      first_edge;
        longint      perform_edge;
        int          length;

        cycle_limit = 60000;
        start_plain();

        // a set bit is 0 after the reset
        switch_now(1'b1);
        settle();
        expect_read(ADDR_COLDSTART, 32'd1, "before the core reset");
        core_reset_then_read(cycle + 12, 3, 32'd0, "bit set before the reset");

        // cold starts captured at E1 - k, with the load at E1 + 2 - k
        for (int k = 1; k <= 6; k++) begin
            @(negedge clk);
            first_edge = cycle + 12;
            fork
                switch_at(first_edge - k, k % 2);
                core_reset_then_read(first_edge, 2 + k % 3, 32'd0,
                                     $sformatf("switch_event captured at E1 - %0d", k));
            join
            settle();
            expect_read(ADDR_COLDSTART, 32'd0, $sformatf("after a switch_event at E1 - %0d", k));
        end

        // cold starts captured around E0, path 0 valid before the reset
        snapshot_current(switch_path);
        for (int offset = -1; offset <= 1; offset++) begin
            @(negedge clk);
            first_edge = cycle + 12;
            length = 3 + (offset + 1);
            fork
                switch_at(first_edge + length + offset, 1'b0);
                core_reset_then_read(first_edge, length, {31'd0, offset >= 0},
                                     $sformatf("switch_event captured at E0 + %0d", offset));
            join
            settle();
            expect_read(ADDR_COLDSTART, {31'd0, offset >= 0}, $sformatf("after a switch_event at E0 + %0d", offset));
            if (offset >= 0)
                clear_coldstart();
        end

        // a clearing write performed at P against a reset from E1 = P + j, with a cold start captured at E0
        for (int j = -2; j <= 2; j++)
            for (int short_reset = 0; short_reset < 2; short_reset++) begin
                switch_now(1'b1);
                settle();
                length = short_reset ? 2 : 6;
                @(negedge pclk);
                perform_edge = cycle + pclk_period + transfer_latency;
                first_edge   = perform_edge + j;
                model_compare = 1'b0;
                cold_checks   = 1'b0;
                fork
                    begin
                        @(negedge pclk);
                        apb_free_time = $realtime;
                        apb_transfer(1'b1, ADDR_COLDSTART, 32'd1, data, error);
                    end
                    core_reset_at(first_edge, length);
                    switch_at(first_edge + length, 1'b1);
                join
                model_compare = 1'b1;
                cold_checks   = 1'b1;
                coldstart_checks++;
                if (j <= 0 && error !== 1'b1)
                    fail($sformatf("clearing write placed for E1 + %0d ended with pslverr %b", -j, error));
                repeat (4) @(negedge pclk);
                timing_known = 1'b0;
                apb_read(ADDR_COLDSTART, data);
                timing_known = 1'b1;
                if (data !== 32'd1)
                    fail($sformatf("clearing write cut by a core reset at P + %0d: COLDSTART %h after a cold start at E0",
                                   j, data));
                clear_coldstart();
            end
    endtask

    // Writes to the neighbouring registers leave COLDSTART, and a COLDSTART write leaves EVENTS. Lock never rises
    // with PWR_MAX at its reset value of 0, so the RESTART sets no lock-lost event and EVENTS holds bit 1 alone.
    task automatic test_neighbours();
        cycle_limit = 20000;
        start_plain();

        // cold start sets COLDSTART and EVENTS bit 1
        switch_now(1'b1);
        settle();
        expect_read(ADDR_EVENTS, 32'h2, "after a cold start");
        expect_read(ADDR_COLDSTART, 32'd1, "after a cold start");

        // writes with bit 0 set to other registers
        apb_write(ADDR_CM_RADIUS, 32'd13517);
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of 13517 to CM_RADIUS");
        apb_write(ADDR_EVENTS, 32'd1);
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of 1 to EVENTS");
        apb_write(ADDR_CTRL, 32'(CTRL_RESTART));
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of RESTART to CTRL");
        expect_read(ADDR_CM_RADIUS, 32'd13517, "after the neighbour writes");
        expect_read(ADDR_EVENTS, 32'h2, "after the neighbour writes");

        // COLDSTART write with all EVENTS bits set in pwdata
        apb_write(ADDR_COLDSTART, 32'hF);
        expect_read(ADDR_EVENTS, 32'h2, "after a write of F to COLDSTART");
        expect_read(ADDR_COLDSTART, 32'd0, "after a write of F to COLDSTART");

        // and the other way round, with both set again
        switch_now(1'b0);
        settle();
        expect_read(ADDR_COLDSTART, 32'd1, "after a second cold start");
        apb_write(ADDR_EVENTS, 32'hF);
        expect_read(ADDR_EVENTS, 32'd0, "after a write of F to EVENTS");
        expect_read(ADDR_COLDSTART, 32'd1, "after a write of F to EVENTS");
        clear_coldstart();
    endtask

    // APB resets. The core keeps the register, and a clearing write that the core copied before the front end went
    // into reset is performed.
    task automatic apb_reset_pulse(int length, output longint front_out_pedge);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (length) @(negedge pclk);
        presetn = 1'b1;
        front_out_pedge = pcycle + 5;
    endtask

    task automatic read_after_apb_reset(longint front_out_pedge, logic [31:0] expected, string what);
        logic [31:0] data;
        logic        error;
        place_setup(front_out_pedge);
        timing_known = 1'b0;
        apb_transfer(1'b0, ADDR_COLDSTART, '0, data, error);
        timing_known = 1'b1;
        coldstart_checks++;
        if (error !== 1'b0 || data !== expected)
            fail($sformatf("%s: first read after the APB reset ended with pslverr %b, prdata %h, expected %h", what,
                           error, data, expected));
    endtask

    task automatic test_apb_reset();
        longint front_out_pedge;
        longint setup_edge;
        longint reset_pedge;

        cycle_limit = 40000;
        start_plain();

        // the register is kept through the APB reset, and set by a cold start during it
        switch_now(1'b1);
        settle();
        apb_reset_pulse(2, front_out_pedge);
        read_after_apb_reset(front_out_pedge, 32'd1, "bit set before");
        clear_coldstart();
        fork
            apb_reset_pulse(3, front_out_pedge);
            begin
                repeat (6) @(negedge pclk);
                switch_now(1'b0);
            end
        join
        read_after_apb_reset(front_out_pedge, 32'd1, "cold start during the APB reset");

        // a clearing write set up at pclk edge m, with the front end in reset from m + r
        for (int r = 0; r <= 3; r++) begin
            switch_now(r[0]);
            settle();
            @(negedge pclk);
            setup_edge  = pcycle + 6;
            reset_pedge = setup_edge + r - 4;     // first pclk edge that samples presetn low
            model_compare = 1'b0;
            fork
                begin
                    while (pcycle < reset_pedge - 1)
                        @(negedge pclk);
                    presetn = 1'b0;
                    repeat (3) @(negedge pclk);
                    presetn = 1'b1;
                    front_out_pedge = pcycle + 5;
                end
                begin
                    place_setup(setup_edge);
                    timing_known = r > 0;
                    announce_transfer(1'b1, ADDR_COLDSTART, 32'd1, cycle + transfer_latency);
                    timing_known = 1'b1;
                    psel    = 1'b1;
                    penable = 1'b0;
                    pwrite  = 1'b1;
                    paddr   = ADDR_COLDSTART;
                    pwdata  = 32'd1;
                    @(negedge pclk);
                    penable = 1'b1;
                    while (pcycle < setup_edge + r && pready !== 1'b1)
                        @(negedge pclk);
                    @(negedge pclk);
                    bus_idle();
                end
            join
            model_compare = 1'b1;
            read_after_apb_reset(front_out_pedge, {31'd0, r == 0},
                                 $sformatf("clearing write, front end in reset from m + %0d", r));
            clear_coldstart();
        end

        // A clearing write set up at the first pclk edge F out of an APB reset raises its request only at F + 2,
        // once the acknowledge synchroniser has left its reset value. A second APB reset from F + 1 or F + 2 drops
        // it before the core copies it, one from F + 3 does not.
        for (int s = 1; s <= 3; s++) begin
            longint second_out_pedge;
            switch_now(s[0]);
            settle();
            model_compare = 1'b0;
            apb_reset_pulse(2, front_out_pedge);
            fork
                begin
                    while (pcycle < front_out_pedge - 5 + s)
                        @(negedge pclk);
                    presetn = 1'b0;
                    repeat (2) @(negedge pclk);
                    presetn = 1'b1;
                    second_out_pedge = pcycle + 5;
                end
                begin
                    place_setup(front_out_pedge);
                    if (s == 3)
                        announce_transfer(1'b1, ADDR_COLDSTART, 32'd1,
                                          cycle + 2 * pclk_period + transfer_latency);
                    psel    = 1'b1;
                    penable = 1'b0;
                    pwrite  = 1'b1;
                    paddr   = ADDR_COLDSTART;
                    pwdata  = 32'd1;
                    @(negedge pclk);
                    penable = 1'b1;
                    while (pcycle < front_out_pedge + s && pready !== 1'b1)
                        @(negedge pclk);
                    bus_idle();
                end
            join
            model_compare = 1'b1;
            read_after_apb_reset(second_out_pedge, {31'd0, s < 3},
                                 $sformatf("clearing write set up at F, front end in reset again from F + %0d", s));
            if (s == 3)
                clear_coldstart();
        end
    endtask

    initial begin
        unknown_probe       = 1'bx;
        four_state          = $isunknown(unknown_probe);
        failures            = 0;
        mismatches          = 0;
        model_disagreements = 0;
        symbols_compared    = 0;
        transfers_compared  = 0;
        coldstart_checks    = 0;
        cycle_limit         = 60000;
        seed                = 1;
        bus_idle();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cold_reset";
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        traffic_state = seed_state(seed, 1);
        apb_state     = seed_state(seed, 2);
        words = (4 * model.TAPS * 36 + 63) / 64;
        fill_register_table();
        #0;
        $display("%s: seed %0d, clk period %.3f ns, %0d clk periods in half a pclk period, %s", test_name, seed,
                 period_ns, pclk_half, four_state ? "four-state" : "two-state");

        // symbols are compared from the first edge at which the core is certainly in reset
        fork
            begin
                wait (cycle >= 6);
                @(negedge clk);
                compare_enable = 1'b1;
            end
        join_none

        case (test_name)
            "cold_reset":   test_cold_reset();
            "warm_switch":  test_warm_switch();
            "restore_cut":  test_restore_cut();
            "cold_cut":     test_cold_cut();
            "clear_race":   test_clear_race();
            "core_reset":   test_core_reset();
            "apb_reset":    test_apb_reset();
            "neighbours":   test_neighbours();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
