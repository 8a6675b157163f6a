`timescale 1ns/1ps

module aeq_eco2_tb;

    import aeq_tb_pkg::*;

    // RUN CONTROL
    string  test_name;
    int     seed;
    longint cycle_limit;
    int     failures;
    int     mismatches;
    longint symbols_compared;
    int     transfers_compared;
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
        $display("%s: pclk_half %0d, %0d symbol cycles and %0d APB transfers compared, %0d mismatches, %0d failed checks",
                 test_name, pclk_half, symbols_compared, transfers_compared, mismatches, failures);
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
    // 16QAM at input levels of 8 and 24, a new pair every cycle. Frame marks come every 256 pairs when marks_on is set.
    bit     traffic_enable = 1'b1;
    bit     marks_on       = 1'b0;
    longint pairs_sent     = 0;

    function automatic logic [11:0] random_pair();
        int unsigned draw;
        draw = traffic_random();
        return {6'(8 * level(draw[3:2])), 6'(8 * level(draw[1:0]))};
    endfunction

    always @(negedge clk) begin
        logic [11:0] bus [4];
        for (int b = 0; b < 4; b++)
            bus[b] = random_pair();
        sample_valid = traffic_enable;
        frame_start  = traffic_enable && marks_on && pairs_sent % 256 == 0;
        sample_x_i   = bus[0];
        sample_x_q   = bus[1];
        sample_y_i   = bus[2];
        sample_y_q   = bus[3];
        if (traffic_enable)
            pairs_sent++;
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

    // APB MASTER
    realtime apb_free_time = -1.0;
    int      apb_wait_limit = 200;    // pclk cycles
    longint  setup_pedge;             // pclk edge that sampled the latest setup phase
    longint  setup_cycle;             // clk count at the falling pclk edge that drove it

    task automatic bus_idle();
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = '0;
        pwdata  = '0;
    endtask

    // Undefined bus, as from a master that is itself still in reset
    task automatic bus_unknown();
        if (!four_state) begin
            bus_idle();
            return;
        end
        psel    = 1'bx;
        penable = 1'bx;
        pwrite  = 1'bx;
        paddr   = 'x;
        pwdata  = 'x;
    endtask

    function automatic bit result_known(logic [12:0] address);
        if (address[12])
            return model.word_known(address[11] ? 3 : 2, int'(address[10:3]));
        if (address[11])
            return model.word_known(address[10] ? 1 : 0, int'(address[9:2]));
        return 1'b1;
    endfunction

    // The model leaves open a transfer set up while the core reset state crosses, and one that a core reset cut off.
    // Its registers can then differ from the block's, so a caller that places such a transfer clears model_compare
    // for the reads that follow and checks them itself.
    bit model_compare = 1'b1;
    bit last_free;

    task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited;
        bit known;
        if ($realtime != apb_free_time)
            @(negedge pclk);
        setup_cycle = cycle;
        setup_pedge = pcycle + 1;
        note($sformatf("APB %s %h %h, setup at pclk edge %0d", write ? "write" : "read", address, data, setup_pedge));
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

        @(negedge pclk);
        bus_idle();
        apb_free_time = $realtime;
    endtask

    task automatic apb_write(logic [12:0] address, logic [31:0] data, bit expect_ok = 1'b1);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
        if (expect_ok && error !== 1'b0)
            fail($sformatf("write to %h ended with pslverr", address));
    endtask

    task automatic apb_read(logic [12:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, '0, data, error);
        if (error !== 1'b0)
            fail($sformatf("read of %h ended with pslverr", address));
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

    // REGISTERS
    // Read-write registers, with their fields and reset values
    localparam int RW_COUNT = 15;
    logic [12:0] rw_address [RW_COUNT];
    logic [31:0] rw_mask    [RW_COUNT];
    logic [31:0] rw_reset   [RW_COUNT];

    task automatic fill_register_table();
        rw_address[0] = ADDR_CM_RADIUS;     rw_mask[0] = 32'h0003_FFFF; rw_reset[0] = 32'd13517;
        rw_address[1] = ADDR_PILOT_AMP;     rw_mask[1] = 32'h0000_00FF; rw_reset[1] = 32'd32;
        rw_address[2] = ADDR_PILOT_FRAME;   rw_mask[2] = 32'hFFFF_07FF; rw_reset[2] = 32'h1000_0000;
        rw_address[3] = ADDR_LOCK_ERR;      rw_mask[3] = 32'h001F_FFFF; rw_reset[3] = 32'd0;
        rw_address[4] = ADDR_PWR_MIN;       rw_mask[4] = 32'h0007_FFFF; rw_reset[4] = 32'd0;
        rw_address[5] = ADDR_PWR_MAX;       rw_mask[5] = 32'h0007_FFFF; rw_reset[5] = 32'd0;
        rw_address[6] = ADDR_SNAP_INTERVAL; rw_mask[6] = 32'h0000_00FF; rw_reset[6] = 32'd0;
        for (int j = 0; j < 8; j++) begin
            rw_address[7 + j] = ADDR_SCHED + 13'(4 * j);
            rw_mask[7 + j]    = 32'h0FFF_00F1;
            rw_reset[7 + j]   = j == 0 ? 32'h81 : 32'd0;
        end
    endtask

    task automatic expect_read(logic [12:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
    endtask

    // Every register as the core reset leaves it
    task automatic check_reset_values(string what);
        expect_read(ADDR_CTRL, 32'd0, what);
        expect_read(ADDR_STATUS, {30'd0, switch_path, 1'b0}, what);
        expect_read(13'h024, 32'd0, what);
        for (int r = 0; r < RW_COUNT; r++)
            expect_read(rw_address[r], rw_reset[r], what);
    endtask

    // POWER-UP
    // Both resets go low together. Each case keeps to one of the two start-up rules: presetn low at six pclk edges, or
    // rst_n low until the front end's first edge in reset (R). Until R the request is undefined, and in four-state
    // simulation the bus is driven unknown until then.
    typedef enum int {
        CORE_FIRST_SHORT,     // rst_n low at two clk edges, presetn at six pclk edges
        CORE_AT_FRONT_RESET,  // presetn at six pclk edges, the core out of reset one edge before R
        APB_SHORT,            // presetn low at one pclk edge, rst_n released at R
        TOGETHER,             // both released at one instant, after R
        APB_FIRST,            // presetn at five pclk edges, the core three pclk periods later
        CORE_FIRST_LONG,      // rst_n 25 pclk periods, presetn 30 pclk edges
        APB_FIRST_LONG        // presetn 30 pclk edges, rst_n 200 clk periods later
    } power_up_t;

    localparam int POWER_UPS = 7;

    longint core_out_edge;    // core's first clk edge out of reset
    longint front_out_pedge;  // front end's first pclk edge out of reset

    task automatic release_core();
        rst_n = 1'b1;
        core_out_edge = cycle + 5;
    endtask

    task automatic release_front();
        presetn = 1'b1;
        front_out_pedge = pcycle + 5;
    endtask

    // Both pins are low at entry, at a falling pclk edge.
    task automatic run_power_up(power_up_t order);
        longint first_pedge;
        longint front_reset_cycle;
        first_pedge       = pcycle + 1;
        front_reset_cycle = cycle + pclk_half + 4 * pclk_period;   // clk count at pclk edge first_pedge + 4

        fork
            // front end's bus
            begin
                bus_unknown();
                while (pcycle < first_pedge + 3)
                    @(negedge pclk);
                bus_idle();
            end
            // presetn
            begin
                case (order)
                    CORE_FIRST_SHORT, CORE_AT_FRONT_RESET: while (pcycle < first_pedge + 5) @(negedge pclk);
                    APB_SHORT: while (pcycle < first_pedge) @(negedge pclk);
                    CORE_FIRST_LONG, APB_FIRST_LONG: while (pcycle < first_pedge + 29) @(negedge pclk);
                    default: while (pcycle < first_pedge + 4) @(negedge pclk);
                endcase
                release_front();
            end
            // rst_n
            begin
                case (order)
                    CORE_FIRST_SHORT: begin
                        repeat (2) @(negedge clk);
                    end
                    CORE_AT_FRONT_RESET: begin
                        while (cycle < front_reset_cycle - 5)
                            @(negedge clk);
                    end
                    // Released in the time step of R itself, half a clk period before the core samples it.
                    APB_SHORT: begin
                        while (pcycle < first_pedge + 4)
                            @(posedge pclk);
                    end
                    TOGETHER: begin
                        while (pcycle < first_pedge + 4)
                            @(negedge pclk);
                    end
                    APB_FIRST: begin
                        while (pcycle < first_pedge + 7)
                            @(negedge pclk);
                    end
                    CORE_FIRST_LONG: begin
                        while (pcycle < first_pedge + 24)
                            @(negedge pclk);
                    end
                    default: begin
                        while (pcycle < first_pedge + 29)
                            @(negedge pclk);
                        repeat (200) @(negedge clk);
                    end
                endcase
                release_core();
            end
        join
        note($sformatf("power-up %s: core out of reset at edge %0d, front end at pclk edge %0d", order.name(),
                       core_out_edge, front_out_pedge));
    endtask

    // First pclk edge at which a setup phase is performed: out of APB reset, and the second pclk edge after the
    // core's first edge out of reset.
    task automatic first_transfer_edge(output longint target);
        longint after_core;
        after_core = pclk_edge_after(core_out_edge);
        target = after_core + 1 > front_out_pedge ? after_core + 1 : front_out_pedge;
    endtask

    task automatic check_after_power_up(power_up_t order, int index);
        logic [31:0] data;
        logic [31:0] values [RW_COUNT];
        longint      target;
        string       what;
        what = $sformatf("after power-up %0d (%s)", index, order.name());

        // a STATUS read set up at the first edge that performs it
        first_transfer_edge(target);
        place_setup(target);
        expect_read(ADDR_STATUS, {30'd0, switch_path, 1'b0}, what);
        check_reset_values(what);

        // templates keep the word written after the last power-up
        if (index > 0)
            apb_read(template_address(0, 16 + index - 1), data);
        apb_write(template_address(0, 16 + index), apb_random());
        apb_read(template_address(0, 16 + index), data);

        // write and read back every register
        for (int r = 0; r < RW_COUNT; r++) begin
            values[r] = apb_random() & rw_mask[r];
            apb_write(rw_address[r], values[r] | ~rw_mask[r]);
        end
        for (int r = 0; r < RW_COUNT; r++)
            expect_read(rw_address[r], values[r], what);
        expect_read(ADDR_STATUS, {30'd0, switch_path, 1'b0}, what);
    endtask

    task automatic test_startup();
        int        rotate;
        power_up_t order;
        cycle_limit = 200000;
        rotate = 0;
        void'($value$plusargs("rotate=%d", rotate));
        for (int n = 0; n < POWER_UPS; n++) begin
            order = power_up_t'((n + rotate) % POWER_UPS);
            if (n > 0) begin
                wait_cycles(20);
                @(negedge pclk);
                rst_n   = 1'b0;
                presetn = 1'b0;
            end
            run_power_up(order);
            check_after_power_up(order, n);
        end
    endtask

    // CORE RESET RELEASED AT EVERY PCLK PHASE
    // The core leaves reset at edge E0 = phase clk edges after the rising pclk edge m - 1, and a write is set up to be
    // sampled at m + lead. A setup at m ends with pslverr, one at m + 2 is performed, and the front end's view at
    // m + 1 depends on whether the core's reset state had fallen at m - 1.
    task automatic test_release_phases();
        longint reference_cycle;
        longint reference_pedge;
        longint out_edge;
        logic [31:0] value;
        logic [31:0] data;
        logic        error;
        int          iteration;

        cycle_limit = 400000;
        start_plain();
        iteration = 0;
        for (int phase = 1; phase <= pclk_period; phase++)
            for (int lead = 0; lead < 3; lead++) begin
                iteration++;
                value = 32'd64 + 32'(iteration % 190);
                @(negedge pclk);
                rst_n = 1'b0;
                @(posedge pclk);
                @(posedge pclk);
                reference_cycle = cycle;
                reference_pedge = pcycle;
                out_edge = reference_cycle + pclk_period + phase;
                fork
                    begin
                        while (cycle < out_edge - 5)
                            @(negedge clk);
                        rst_n = 1'b1;
                        note($sformatf("rst_n released, core out of reset at edge %0d", out_edge));
                    end
                    begin
                        place_setup(reference_pedge + 2 + lead);
                        apb_transfer(1'b1, ADDR_PILOT_AMP, value, data, error);
                    end
                join
                // The front end sees the core's reset state of the last clk edge before the previous pclk edge.
                if (error !== (lead == 0))
                    fail($sformatf("phase %0d: a write sampled at pclk edge m + %0d after the core reset ended with pslverr %b",
                                   phase, lead, error));
                model_compare = !last_free;
                apb_read(ADDR_PILOT_AMP, data);
                model_compare = 1'b1;
                if (data !== (lead == 0 ? 32'd32 : value))
                    fail($sformatf("phase %0d: PILOT_AMP reads %h after a write sampled at pclk edge m + %0d", phase,
                                   data, lead));
            end
        $display("%0d core resets, released at each of %0d phases", iteration, pclk_period);
    endtask

    // CORE RESET WITH PRESETN LOW AT ITS END
    // A PILOT_AMP transfer is set up for pclk edge S, whose clk count is base, so the core would perform it at
    // base + 3. A short core reset covers that edge, and no pclk edge sees the core's reset state. With E0 the core's
    // first edge out of reset, presetn is low at edge E0 - 2 in a pulse between pclk edges, or in one that pclk edge
    // S or S + 1 samples. The transfer must end with pslverr and not be performed again. Once a pclk edge samples
    // presetn low, the front end is in reset four edges later, before the error acknowledge can reach it, so the
    // master then gives the transfer up as one reset by presetn would.
    typedef enum int {
        PULSE_BETWEEN,  // no pclk edge sees presetn low
        PULSE_AT_SETUP, // pclk edge S sees it low
        PULSE_AFTER     // pclk edge S + 1 sees it low
    } pulse_t;

    task automatic overlap_transfer(bit write, logic [31:0] data, longint cut_pedge, output bit ended,
                                    output logic error, output logic [31:0] read_data);
        int waited;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = ADDR_PILOT_AMP;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        waited  = 0;
        ended   = 1'b0;
        while (!ended && pcycle < cut_pedge && waited < apb_wait_limit) begin
            @(negedge pclk);
            waited++;
            ended = pready === 1'b1;
        end
        error     = pslverr;
        read_data = prdata;
        if (ended && !model.apb_result_free) begin
            transfers_compared++;
            if (pslverr !== model_pslverr)
                note_mismatch($sformatf("pslverr of the %s of %h: block %b, model %b", write ? "write" : "read",
                                        ADDR_PILOT_AMP, pslverr, model_pslverr));
        end
        if (ended || pcycle >= cut_pedge)
            @(negedge pclk);
        bus_idle();

        // The next setup must come after the front end's reset, which would drop it.
        while (pcycle < cut_pedge && cut_pedge < longint'(1) << 62)
            @(negedge pclk);
        apb_free_time = $realtime;
    endtask

    task automatic test_reset_overlap();
        int          reset_starts  [5] = '{3, 2, 1, 3, 2};   // first clk edge in reset, after base
        int          reset_lengths [5] = '{1, 2, 3, 3, 5};
        longint      base;
        longint      setup_edge;
        longint      in_reset_edge;
        longint      out_edge;
        longint      low_from;
        longint      low_to;
        longint      cut_pedge;
        logic [31:0] value;
        logic [31:0] data;
        logic        error;
        bit          ended;
        pulse_t      pulse;
        int          iteration;
        string       what;

        cycle_limit = 200000;
        if (pclk_half < 5) begin
            fail($sformatf("reset_overlap needs pclk_half 5 or more, got %0d", pclk_half));
            return;
        end
        start_plain();
        iteration = 0;
        for (int kind = 0; kind < 3; kind++)
            for (int wide = 0; wide < 2; wide++)
                foreach (reset_starts[n])
                    for (int write = 0; write < 2; write++) begin
                        iteration++;
                        pulse = pulse_t'(kind);
                        value = 32'd64 + 32'(iteration % 190);
                        apb_write(ADDR_PILOT_AMP, value ^ 32'h80);
                        wait_cycles(pclk_period);
                        @(negedge pclk);

                        // the clk edges of the case
                        setup_edge    = pcycle + 2;
                        base          = cycle + pclk_period + pclk_half;
                        in_reset_edge = base + reset_starts[n];
                        out_edge      = in_reset_edge + reset_lengths[n];
                        case (pulse)
                            PULSE_BETWEEN: begin
                                low_from = wide ? base + 2 : out_edge - 2;
                                low_to   = wide ? base + pclk_period - 1 : out_edge - 2;
                            end
                            PULSE_AT_SETUP: begin
                                low_from = base;
                                low_to   = wide ? base + pclk_period - 1 : out_edge - 2;
                            end
                            default: begin
                                low_from = wide ? base + 2 : out_edge - 2;
                                low_to   = wide ? base + 2 * pclk_period - 1 : base + pclk_period + 1;
                            end
                        endcase
                        cut_pedge = pulse == PULSE_BETWEEN ? longint'(1) << 62
                                                           : setup_edge + (pulse == PULSE_AFTER) + 4;
                        what = $sformatf("%s%s, core in reset at base + %0d for %0d edges, %s", pulse.name(),
                                         wide ? " wide" : "", reset_starts[n], reset_lengths[n],
                                         write ? "write" : "read");
                        note($sformatf("%s: setup at pclk edge %0d, E0 %0d, presetn low at edges %0d to %0d", what,
                                       setup_edge, out_edge, low_from, low_to));

                        place_setup(setup_edge);
                        fork
                            overlap_transfer(write[0], write ? value : apb_random(), cut_pedge, ended, error, data);
                            begin
                                while (cycle < in_reset_edge - 5)
                                    @(negedge clk);
                                rst_n = 1'b0;
                                while (cycle < out_edge - 5)
                                    @(negedge clk);
                                rst_n = 1'b1;
                            end
                            begin
                                while (cycle < low_from - 1)
                                    @(negedge clk);
                                presetn = 1'b0;
                                while (cycle < low_to)
                                    @(negedge clk);
                                presetn = 1'b1;
                            end
                        join

                        // outcome
                        note($sformatf("%s: %s", what, ended ? $sformatf("ended with pslverr %b", error)
                                                              : "given up at the front end's reset"));
                        if (pulse == PULSE_BETWEEN && !ended)
                            fail($sformatf("%s: no pready", what));
                        if (ended && error !== 1'b1)
                            fail($sformatf("%s: ended with pslverr %b", what, error));
                        if (ended && !write && data !== 32'd0)
                            fail($sformatf("%s: prdata %h", what, data));
                        expect_read(ADDR_PILOT_AMP, 32'd32, what);
                    end
        $display("%0d core resets with presetn low at their end", iteration);
    endtask

    // SNAPSHOT INTERVAL LOWERED IN LOCK
    // Loose thresholds keep lock from the first window of 64 updates on. SNAP_INTERVAL goes from 3 to 1 once the
    // timer has counted more than 1024 edges in lock. The write is performed at P, the timer requests at P + 1 and
    // the snapshot is taken at S = P + 2. A switch_event captured at P or P + 1 drops that request (EVENTS bit 3),
    // one captured at P + 2 or P + 3 aborts the snapshot.
    task automatic wait_timer(longint low, longint high);
        longint start;
        start = cycle;
        forever begin
            @(negedge pclk);
            if (model.lock && model.snapshot_timer >= low && model.snapshot_timer < high && !model.snapshot_running
                && !model.sequence_running)
                return;
            if (cycle - start > 8000) begin
                fail($sformatf("no lock with the snapshot timer from %0d to %0d within 8000 cycles", low, high));
                finish_bench();
            end
        end
    endtask

    task automatic lower_interval(int switch_offset, output longint perform_edge);
        longint expected_edge;
        expected_edge = cycle + transfer_latency;
        perform_edge  = -1;
        fork
            begin
                apb_free_time = $realtime;
                apb_write(ADDR_SNAP_INTERVAL, 32'd1);
            end
            if (switch_offset > -10) begin
                while (cycle < expected_edge + switch_offset - 1)
                    @(negedge clk);
                note($sformatf("switch_event captured at edge %0d", cycle + 1));
                switch_event = 1'b1;
                @(negedge clk);
                switch_event = 1'b0;
            end
            begin
                while (model.reg_snap_interval != 32'd1 && cycle < expected_edge + 10)
                    @(negedge clk);
                if (model.reg_snap_interval == 32'd1)
                    perform_edge = cycle;
            end
        join
        if (perform_edge != expected_edge)
            fail($sformatf("SNAP_INTERVAL written at edge %0d, placed for %0d", perform_edge, expected_edge));
    endtask

    task automatic test_snap_interval();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] stored;
        longint      perform_edge;
        longint      timer_before;
        int          offsets [4] = '{0, 1, 2, 3};

        cycle_limit = 120000;
        start_plain();
        apb_write(template_address(0, 0), 32'h3C96_A5F0);
        apb_write(template_address(1, 0), 32'h0F5A_693C);
        apb_write(ADDR_PILOT_FRAME, pilot_frame_word(0, 8, 1));
        apb_write(ADDR_SCHED, schedule_word(1'b1, 4, 1));
        apb_write(ADDR_SCHED + 13'h4, schedule_word(1'b0, 7, 0));
        apb_write(ADDR_LOCK_ERR, 32'h001F_FFFF);
        apb_write(ADDR_PWR_MIN, 32'd0);
        apb_write(ADDR_PWR_MAX, 32'h0007_FFFF);
        apb_write(ADDR_SNAP_INTERVAL, 32'd3);
        marks_on = 1'b1;

        // lowered with no other event
        wait_timer(1300, 1300 + pclk_period);
        timer_before = model.snapshot_timer;
        lower_interval(-10, perform_edge);
        if (model.snapshot_start != perform_edge + 2)
            fail($sformatf("the model took the snapshot at edge %0d, the write was performed at %0d",
                           model.snapshot_start, perform_edge));
        apb_read(ADDR_STATUS, status);
        if (status[16] !== 1'b1 || status[23:20] !== 4'd0)
            fail($sformatf("STATUS %h after SNAP_INTERVAL was lowered from 3 to 1 at a count of %0d", status,
                           timer_before));
        for (int w = 0; w < words; w += words - 1)
            for (int half = 0; half < 2; half++)
                apb_read(snapshot_address(0, w, half), data);
        apb_read(13'h024, data);
        if (data !== 32'd0)
            fail($sformatf("EVENTS %h after the automatic snapshot", data));

        // against switch events, from the capture at P to P + 3
        foreach (offsets[n]) begin
            apb_write(ADDR_SNAP_INTERVAL, 32'd3);
            apb_write(13'h024, 32'hF);
            wait_timer(1100 + 2 * n, 1100 + 2 * n + pclk_period);
            timer_before = model.snapshot_timer;
            lower_interval(offsets[n], perform_edge);
            wait_cycles(words + 20);
            apb_read(13'h024, data);
            if (data[3] !== (offsets[n] <= 1))
                fail($sformatf("switch_event captured at P + %0d, count %0d: EVENTS %h", offsets[n],
                               timer_before, data));
            apb_read(ADDR_STATUS, status);
        end

        // lowered again in lock, after the switches
        apb_write(ADDR_SNAP_INTERVAL, 32'd3);
        wait_timer(1500, 1500 + pclk_period);
        apb_read(ADDR_STATUS, status);
        lower_interval(-10, perform_edge);
        apb_read(ADDR_STATUS, data);
        if (data[23:20] !== 4'((status[23:20] + 1) % SLOTS))
            fail($sformatf("latest slot %0d after the second lowered interval, %0d before", data[23:20],
                           status[23:20]));
        apb_write(ADDR_SNAP_INTERVAL, 32'd0);
        apb_write(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
        wait_cycles(words + 10);
        for (int w = 0; w < words; w++)
            apb_read(snapshot_address(0, ((data[23:20] + 1) % SLOTS) * words + w, w % 2), stored);
    endtask

    // START
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // presetn first, then rst_n, and a first transfer as early as it is performed
    task automatic start_plain();
        longint target;
        run_power_up(APB_FIRST);
        first_transfer_edge(target);
        place_setup(target);
        check_reset_values("after the start");
    endtask

    initial begin
        unknown_probe      = 1'bx;
        four_state         = $isunknown(unknown_probe);
        failures           = 0;
        mismatches         = 0;
        symbols_compared   = 0;
        transfers_compared = 0;
        cycle_limit        = 400000;
        seed               = 1;
        bus_idle();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "startup";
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
            "startup":        test_startup();
            "release_phases": test_release_phases();
            "snap_interval":  test_snap_interval();
            "reset_overlap":  test_reset_overlap();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
