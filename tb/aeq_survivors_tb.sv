`timescale 1ns/1ps

module aeq_survivors_tb;

    import aeq_tb_pkg::*;

    localparam logic [12:0] ADDR_EVENTS = 13'h024;

    // RUN CONTROL
    string  test_name;
    longint cycle_limit        = 20000;
    int     failures           = 0;
    int     mismatches         = 0;
    longint symbols_compared   = 0;
    int     transfers_compared = 0;

    // CLOCKS
    // Every pclk edge falls on a falling edge of clk, half a period away from the rising edges, so that the
    // crossing counts of the specification are exact. A directed case can hold pclk low until the falling clk
    // edge at which cycle equals pclk_rise, which places the next setup phase at a chosen core edge.
    real    period_ns = 1.0;
    int     pclk_half = 5;          // clk periods in half a pclk period
    logic   clk       = 1'b0;
    logic   pclk      = 1'b0;
    longint cycle     = 0;          // rising clk edges so far
    longint pclk_rise = -1;

    initial begin
        int remaining;
        void'($value$plusargs("period_ns=%f", period_ns));
        pclk_half = $rtoi(5.0 / period_ns + 0.5);
        remaining = pclk_half;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            if (pclk_rise >= 0 && !pclk) begin
                if (cycle >= pclk_rise) begin
                    pclk      = 1'b1;
                    remaining = pclk_half;
                    pclk_rise = -1;
                end
            end else begin
                remaining--;
                if (remaining == 0) begin
                    pclk = ~pclk;
                    remaining = pclk_half;
                end
            end
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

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
    logic        psel         = 1'b0;
    logic        penable      = 1'b0;
    logic        pwrite       = 1'b0;
    logic [12:0] paddr        = '0;
    logic [31:0] pwdata       = '0;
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

    task automatic note_mismatch(string message);
        mismatches++;
        if (mismatches <= 20)
            $display("MISMATCH at cycle %0d: %s", cycle, message);
    endtask

    task automatic finish_bench();
        repeat (20) @(negedge clk);
        $display("%s: %0d symbol cycles and %0d APB transfers compared, %0d mismatches, %0d failed checks",
                 test_name, symbols_compared, transfers_compared, mismatches, failures);
        if (failures == 0 && mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%s failed", test_name);
        end
        $finish;
    endtask

    always @(negedge clk)
        if (cycle > cycle_limit) begin
            $display("WATCHDOG: %s still running at cycle %0d", test_name, cycle);
            $display("BENCH FAIL");
            $error("%s hit the watchdog", test_name);
            $finish;
        end

    // TRAFFIC
    bit          traffic_on     = 1'b0;
    bit          zero_samples   = 1'b0;
    longint      pair_budget    = -1;      // pairs still to send, -1 for no limit
    longint      pairs_sent     = 0;
    int          frame_period   = 0;       // pairs from one frame mark to the next, 0 for no marks
    int unsigned traffic_state  = 32'h1234_5678;

    function automatic logic [11:0] random_bus();
        traffic_state = xorshift(traffic_state);
        return traffic_state[11:0];
    endfunction

    always @(negedge clk) begin
        bit valid;
        valid = traffic_on && pair_budget != 0;
        sample_valid = valid;
        frame_start  = valid && frame_period > 0 && pairs_sent % frame_period == 0;
        if (valid && zero_samples) begin
            sample_x_i = '0;
            sample_x_q = '0;
            sample_y_i = '0;
            sample_y_q = '0;
        end else begin
            // also while sample_valid is 0, when the block must ignore them
            sample_x_i = random_bus();
            sample_x_q = random_bus();
            sample_y_i = random_bus();
            sample_y_q = random_bus();
        end
        if (valid) begin
            pairs_sent++;
            if (pair_budget > 0)
                pair_budget--;
        end
    end

    task automatic send_pairs(longint count);
        pair_budget = count;
        traffic_on  = 1'b1;
        wait (pair_budget == 0);
        @(negedge clk);
        traffic_on  = 1'b0;
        pair_budget = -1;
    endtask

    // SYMBOL COMPARISON
    bit compare_on   = 1'b0;
    bit symbol_armed = 1'b0;

    always @(negedge clk)
        if (compare_on) begin
            if (symbol_valid !== model_symbol_valid)
                note_mismatch($sformatf("symbol_valid: block %b, model %b", symbol_valid, model_symbol_valid));
            if (model_symbol_valid === 1'b1)
                symbol_armed = 1'b1;
            if (symbol_armed && {symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q}
                                !== {model_symbol_x_i, model_symbol_x_q, model_symbol_y_i, model_symbol_y_q})
                note_mismatch($sformatf("symbol x_i x_q y_i y_q: block %0d %0d %0d %0d, model %0d %0d %0d %0d",
                                        $signed(symbol_x_i), $signed(symbol_x_q),
                                        $signed(symbol_y_i), $signed(symbol_y_q),
                                        $signed(model_symbol_x_i), $signed(model_symbol_x_q),
                                        $signed(model_symbol_y_i), $signed(model_symbol_y_q)));
            if (symbol_armed)
                symbols_compared++;
        end

    // APB MASTER
    bit          apb_checks = 1'b0;
    int          apb_wait;                 // pclk cycles from the first access cycle to pready
    int unsigned apb_state  = 32'h0BAD_CAFE;

    always @(negedge pclk)
        if (apb_checks && $isunknown({pready, pslverr}))
            fail($sformatf("pready or pslverr unknown (%b %b)", pready, pslverr));

    // Every transfer starts its setup phase at the next falling edge of pclk. With setup_cycle set, the pclk edge
    // that samples the setup phase waits for the falling clk edge at which cycle equals setup_cycle.
    task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data,
                                output logic [31:0] read_data, output logic error, input longint setup_cycle = -1);
        @(negedge pclk);
        if (setup_cycle >= 0) begin
            if (setup_cycle <= cycle)
                fail($sformatf("the setup edge at cycle %0d is already past", setup_cycle));
            pclk_rise = setup_cycle;
        end
        apb_state = xorshift(apb_state);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? data : apb_state;
        @(negedge pclk);
        penable = 1'b1;
        if (pready !== 1'b0)
            fail($sformatf("pready is %b in the first access cycle of a transfer to %h", pready, address));

        apb_wait = 0;
        while (pready !== 1'b1) begin
            @(negedge pclk);
            apb_wait++;
            if (apb_wait == 400) begin
                fail($sformatf("pready did not rise within %0d pclk cycles, address %h", apb_wait, address));
                finish_bench();
            end
        end

        // pready is 1, so the transfer ends at the next pclk edge with these values
        read_data = prdata;
        error     = pslverr;
        if ($isunknown(pslverr))
            fail($sformatf("pslverr unknown at the end of a transfer to %h", address));
        if (!write && pslverr === 1'b1 && prdata !== 32'd0)
            fail($sformatf("the read of %h ended with pslverr and prdata %h instead of 0", address, prdata));
        if (!model.apb_result_free) begin
            transfers_compared++;
            if (pslverr !== model_pslverr)
                note_mismatch($sformatf("pslverr of the %s of %h: block %b, model %b", write ? "write" : "read",
                                        address, pslverr, model_pslverr));
            else if (!write && prdata !== model_prdata)
                note_mismatch($sformatf("prdata of the read of %h: block %h, model %h", address, prdata,
                                        model_prdata));
        end

        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
        if (error !== 1'b0)
            fail($sformatf("the write to %h ended with pslverr", address));
    endtask

    task automatic apb_read(logic [12:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, '0, data, error);
        if (error !== 1'b0)
            fail($sformatf("the read of %h ended with pslverr", address));
    endtask

    // RESETS
    task automatic wait_core_out_of_reset();
        repeat (8) @(negedge clk);
        repeat (4) @(negedge pclk);
    endtask

    // The front end is in reset from the fifth pclk edge on, which sets its request to 0. The core must not leave
    // reset before that, because the core's request synchroniser has no reset and would carry an unknown request.
    task automatic start_bench();
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
        repeat (12) @(negedge clk);
        rst_n      = 1'b1;
        compare_on = 1'b1;
        apb_checks = 1'b1;
        wait_core_out_of_reset();
    endtask

    // LOCK THRESHOLD
    // The samples are 0, so every symbol is 0, no update moves a tap and a pilot's error is its pilot point
    // alone. Frames of 8 pilots then give exactly known error powers. The selected symbols take one pilot from
    // each half of a frame in turn, so a window holds 32 of each half. LOCK_ERR is set to the mean and to one
    // below it, so that an error sum off by a single unit of the mean shows in lock.
    function automatic int pilot_part(bit [1:0] code, int amplitude);
        int value;
        value = level(code) * amplitude;
        if (value > 511)
            return 511;
        if (value < -512)
            return -512;
        return value;
    endfunction

    function automatic longint pilot_power(logic [3:0] index_x, logic [3:0] index_y, int amplitude);
        longint sum;
        sum = 0;
        sum += longint'(pilot_part(index_x[1:0], amplitude)) ** 2;
        sum += longint'(pilot_part(index_x[3:2], amplitude)) ** 2;
        sum += longint'(pilot_part(index_y[1:0], amplitude)) ** 2;
        sum += longint'(pilot_part(index_y[3:2], amplitude)) ** 2;
        return sum;
    endfunction

    localparam int LOCK_AMPLITUDE = 255;

    task automatic lock_window(logic [3:0] first_x, logic [3:0] first_y, logic [3:0] second_x,
                               logic [3:0] second_y, int below);
        longint      mean;
        longint      threshold;
        bit          expected;
        logic [31:0] status;

        mean = (32 * pilot_power(first_x, first_y, LOCK_AMPLITUDE)
                + 32 * pilot_power(second_x, second_y, LOCK_AMPLITUDE)) >> 6;
        threshold = mean - longint'(below);
        expected  = below <= 0;

        apb_write(template_address(0, 0), {{4{second_x}}, {4{first_x}}});
        apb_write(template_address(1, 0), {{4{second_y}}, {4{first_y}}});
        apb_write(ADDR_LOCK_ERR, 32'(threshold));
        apb_write(ADDR_CTRL, 32'(CTRL_RESTART));

        // 64 selected pilots from the restart on, and the decision at edge 11 of the last
        send_pairs(256);
        repeat (16) @(negedge clk);
        apb_read(ADDR_STATUS, status);
        $display("mean error power %0d, LOCK_ERR %0d: lock %b, expected %b", mean, threshold, status[STATUS_LOCK],
                 expected);
        if (status[STATUS_LOCK] !== expected)
            fail($sformatf("lock is %b with a mean error power of %0d and LOCK_ERR %0d", status[STATUS_LOCK], mean,
                           threshold));
    endtask

    task automatic test_lock_threshold();
        cycle_limit  = 12000;
        zero_samples = 1'b1;
        frame_period = 8;
        start_bench();
        apb_write(ADDR_PILOT_AMP, 32'(LOCK_AMPLITUDE));
        apb_write(ADDR_PILOT_FRAME, pilot_frame_word(0, 8, 1));
        apb_write(ADDR_SCHED, schedule_word(1'b1, 15, 0));

        // Odd powers, all alike: the sum is 64 times the mean and its low six bits are 0.
        lock_window(4'b0000, 4'b1000, 4'b0000, 4'b1000, 0);
        lock_window(4'b0000, 4'b1000, 4'b0000, 4'b1000, 1);

        // two powers of odd sum, which leaves 32 in the low six bits of the sum
        lock_window(4'b0000, 4'b1000, 4'b0101, 4'b1111, 0);
        lock_window(4'b0000, 4'b1000, 4'b0101, 4'b1111, 1);
    endtask

    // CORE RESET AGAINST A WAITING TRANSFER
    // The first transfer after an APB reset waits for the acknowledge synchroniser, which resets to 1, to see the
    // acknowledge low. A core reset whose state reaches the front end in that wait must end the transfer with
    // pslverr and prdata 0, although prdata still holds the word of the read before the APB reset. The core reset
    // is swept across the setup edge in steps of 3 clk cycles.
    task automatic test_pending_reset();
        logic [31:0] data;
        logic        error;
        longint      release_cycle;
        longint      setup_cycle;
        longint      fall_cycle;
        int          met;

        cycle_limit = 14000;
        start_bench();
        traffic_on = 1'b1;
        met = 0;

        for (int offset = -4 * pclk_half - 2; offset <= 2; offset += 3) begin
            apb_read(ADDR_CM_RADIUS, data);
            if (data !== 32'd13517)
                fail($sformatf("CM_RADIUS reads %h", data));

            @(negedge pclk);
            presetn = 1'b0;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;

            // The front end leaves reset at the fourth pclk edge after presetn rises, and that edge samples the
            // setup phase. The core's reset state reaches the front end four clk edges after rst_n falls.
            release_cycle = cycle;
            setup_cycle   = release_cycle + 9 * pclk_half;
            fall_cycle    = setup_cycle + offset - 4;
            fork
                begin
                    repeat (3) @(negedge pclk);
                    apb_transfer(1'b0, ADDR_PILOT_FRAME, '0, data, error);
                end
                begin
                    while (cycle < fall_cycle)
                        @(negedge clk);
                    rst_n = 1'b0;
                    repeat (8 * pclk_half) @(negedge clk);
                    rst_n = 1'b1;
                end
            join
            $display("core reset at offset %0d from the setup edge: pslverr %b, prdata %h, pready after %0d cycles",
                     offset, error, data, apb_wait);
            if (error !== 1'b1)
                fail($sformatf("the read cut off by the core reset at offset %0d ended without pslverr", offset));
            if (error === 1'b1 && apb_wait == 2)
                met++;
            wait_core_out_of_reset();
        end

        if (met == 0)
            fail("no core reset reached the front end while the first transfer waited for the acknowledge");
    endtask

    // SNAPSHOT AFTER AN ABORT
    // An automatic snapshot taken at S is aborted by a switch event captured at S to a path without a valid set.
    // The centre-spike default is loaded at S + 2, where the sequence ends, and a CTRL.SNAPSHOT write performed
    // at S + delay takes the next snapshot at S + delay + 1, while the word selects of the aborted one would still
    // be running. Its slot must hold the default exactly, and nothing else of the aborted snapshot.
    localparam int TIMER_LEAD = 30;     // edges from the timer reading to the automatic snapshot

    function automatic logic [63:0] default_word(int word);
        logic [63:0] value;
        int          position;
        value = '0;
        for (int f = 0; f < 4; f += 3) begin
            position = 36 * (model.TAPS * f + (model.TAPS - 1) / 2) + 16;
            if (position / 64 == word)
                value[position % 64] = 1'b1;
        end
        return value;
    endfunction

    task automatic snapshot_after_abort(bit path, int delay);
        longint      start;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] data;
        logic        error;
        int          words;

        words = (4 * model.TAPS * 36 + 63) / 64;

        // The timer counts one edge at a time while lock holds, and the request is raised when it reaches 1024.
        while (model.snapshot_timer != 1024 - TIMER_LEAD)
            @(negedge clk);
        start = cycle + TIMER_LEAD + 1;

        fork
            begin
                while (cycle < start - 1)
                    @(negedge clk);
                switch_event = 1'b1;
                switch_path  = path;
                @(negedge clk);
                switch_event = 1'b0;
                if (!(model.snapshot_auto && model.snapshot_start == start))
                    fail($sformatf("no automatic snapshot was taken at edge %0d", start));
            end
            apb_transfer(1'b1, ADDR_CTRL, 32'(CTRL_SNAPSHOT), data, error, start + delay - 3);
        join
        if (error !== 1'b0)
            fail("the CTRL.SNAPSHOT write after the abort ended with pslverr");
        if (model.snapshot_start != start + delay + 1)
            fail($sformatf("the snapshot after the abort was taken at edge %0d, not %0d", model.snapshot_start,
                           start + delay + 1));
        repeat (words + 4) @(negedge clk);

        apb_read(ADDR_STATUS, data);
        if (data[STATUS_PATH] !== path || data[16 + path] !== 1'b1 || data[20 + 4 * path +: 4] !== 4'd0)
            fail($sformatf("STATUS after the snapshot on path %0d is %h", path, data));
        apb_read(ADDR_EVENTS, data);
        if (data[3:0] !== 4'b0011)
            fail($sformatf("EVENTS after the abort and the snapshot is %h, expected lock lost and switch", data));
        apb_write(ADDR_EVENTS, 32'hF);

        // Automatic snapshots go on into later slots meanwhile.
        for (int w = 0; w < words; w++) begin
            apb_read(snapshot_address(path, w, 0), low);
            apb_read(snapshot_address(path, w, 1), high);
            if ({high, low} !== default_word(w))
                fail($sformatf("word %0d of slot 0 of path %0d is %h, the centre-spike default has %h", w, path,
                               {high, low}, default_word(w)));
        end
        $display("snapshot taken %0d edges after the aborted one, on path %0d: %0d words compared", delay + 1, path,
                 words);
    endtask

    task automatic test_snapshot_after_abort();
        cycle_limit  = 12000;
        zero_samples = 1'b1;
        frame_period = 8;
        start_bench();
        apb_write(template_address(0, 0), 32'h2D2D_2D2D);
        apb_write(template_address(1, 0), 32'h7E7E_7E7E);
        apb_write(ADDR_PILOT_FRAME, pilot_frame_word(0, 8, 1));
        apb_write(ADDR_LOCK_ERR, 32'h001F_FFFF);
        apb_write(ADDR_SNAP_INTERVAL, 32'd1);
        traffic_on = 1'b1;

        // the request at the end of the sequence, then the last edge before the aborted selects run out
        snapshot_after_abort(1'b1, 2);
        snapshot_after_abort(1'b0, 8);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "lock_threshold";
        #0;
        $display("%s: clk period %.3f ns, pclk half period %0d clk cycles", test_name, period_ns, pclk_half);

        case (test_name)
            "lock_threshold": test_lock_threshold();
            "pending_reset":  test_pending_reset();
            "snapshot_after_abort": test_snapshot_after_abort();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
