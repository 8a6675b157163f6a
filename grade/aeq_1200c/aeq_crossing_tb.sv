`timescale 1ns/1ps

module aeq_crossing_tb;

    import aeq_tb_pkg::*;

    localparam logic [31:0] RADIUS_RESET   = 32'd13517;
    localparam logic [31:0] AMP_RESET      = 32'd32;
    localparam logic [31:0] AMP_BEFORE     = 32'h99;      // PILOT_AMP ahead of each core reset
    localparam logic [31:0] TEMPLATE_WORD  = 32'h5A5A_1234;
    localparam int          TEMPLATE_INDEX = 7;
    localparam int          TEMPLATE_LAG   = 4;           // edges from P to the acknowledge of a template read
    localparam int          CASE_WAIT      = 60;          // pclk cycles allowed for a transfer that meets a reset
    localparam int          NORMAL_WAIT    = 40;          // pclk cycles allowed for any other transfer
    localparam int          REPORT_LIMIT   = 20;
    localparam int          MAX_DELAY      = 128;

    localparam int ENDED   = 0;
    localparam int UNKNOWN = 1;
    localparam int TIMEOUT = 2;

    // RUN CONTROL
    string  test_name;
    int     only_length;
    int     cases;
    int     error_ends;        // placed transfers that ended with pslverr 1
    int     failures;
    longint cycle_limit;

    // CLOCKS
    // One process toggles both clocks, so every pclk edge falls on a falling edge of clk. A count read at a falling
    // edge of either clock is the number of rising edges so far.
    int     pclk_half;
    int     pclk_period;
    logic   clk  = 1'b0;
    logic   pclk = 1'b0;
    longint cycle  = 0;
    longint pcycle = 0;

    initial begin
        int remaining;
        pclk_half = 5;
        void'($value$plusargs("pclk_half=%d", pclk_half));
        if (pclk_half < 2)
            pclk_half = 2;
        pclk_period = 2 * pclk_half;
        remaining   = pclk_half;
        forever begin
            #0.5;
            clk = 1'b1;
            cycle++;
            #0.5;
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
    logic        switch_event = 1'b0;
    logic        switch_path  = 1'b0;
    logic        psel         = 1'b0;
    logic        penable      = 1'b0;
    logic        pwrite       = 1'b0;
    logic [12:0] paddr        = '0;
    logic [31:0] pwdata       = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        symbol_valid;
    logic [8:0]  symbol_x_i;
    logic [8:0]  symbol_x_q;
    logic [8:0]  symbol_y_i;
    logic [8:0]  symbol_y_q;
    logic [7:0]  scan_out;

    aeq dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (1'b0),
        .sample_x_i   (12'd0),
        .sample_x_q   (12'd0),
        .sample_y_i   (12'd0),
        .sample_y_q   (12'd0),
        .symbol_valid (symbol_valid),
        .symbol_x_i   (symbol_x_i),
        .symbol_x_q   (symbol_x_q),
        .symbol_y_i   (symbol_y_i),
        .symbol_y_q   (symbol_y_q),
        .frame_start  (1'b0),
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
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // REPORTING
    // Failing offsets of each group, printed as spans at the end
    string  group_name [$];
    string  group_spans [$];

    task automatic case_failed(string label, string message);
        failures++;
        if (failures <= REPORT_LIMIT)
            $display("CASE FAILED %s: %s", label, message);
        else if (failures == REPORT_LIMIT + 1)
            $display("further failing cases not listed");
    endtask

    function automatic string spans(int values [$]);
        string text;
        int    first;
        text = "";
        for (int n = 0; n < values.size(); n++) begin
            if (n > 0 && values[n] == values[n - 1] + 1)
                continue;
            first = n;
            while (n + 1 < values.size() && values[n + 1] == values[n] + 1)
                n++;
            if (text != "")
                text = {text, ", "};
            if (n == first)
                text = {text, $sformatf("%0d", values[first])};
            else
                text = {text, $sformatf("%0d to %0d", values[first], values[n])};
        end
        return text == "" ? "none" : text;
    endfunction

    task automatic finish_bench(string reason);
        if (reason != "")
            $display("RUN STOPPED: %s", reason);
        foreach (group_name[g])
            $display("failing %s: %s", group_name[g], group_spans[g]);
        $display("%s pclk_half %0d: %0d cases (%0d ended with pslverr 1), %0d failed", test_name, pclk_half, cases,
                 error_ends, failures);
        $display("%s", failures == 0 && reason == "" ? "BENCH PASS" : "BENCH FAIL");
        $finish;
    endtask

    always @(negedge clk)
        if (cycle > cycle_limit)
            finish_bench($sformatf("watchdog at edge %0d", cycle));

    // APB MASTER
    task automatic bus_idle();
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = '0;
        pwdata  = '0;
    endtask

    // Called at a falling pclk edge, which drives the setup phase. The outputs are taken at the rising pclk edge that
    // ends the transfer, ahead of any register update at that edge.
    task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data, int wait_limit,
                                output logic [31:0] read_data, output logic error, output int outcome);
        int waited;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write ? data : 32'd0;
        @(posedge pclk);
        @(negedge pclk);
        penable = 1'b1;

        outcome = ENDED;
        waited  = 0;
        forever begin
            @(posedge pclk);
            waited++;
            read_data = prdata;
            error     = pslverr;
            if ($isunknown(pready)) begin
                outcome = UNKNOWN;
                break;
            end
            if (pready)
                break;
            if (waited == wait_limit) begin
                outcome = TIMEOUT;
                break;
            end
        end

        @(negedge pclk);
        bus_idle();
    endtask

    // A transfer outside the placed cases must end normally. A front end that does not answer ends the run.
    task automatic normal_transfer(bit write, logic [12:0] address, logic [31:0] data, string what,
                                   output logic [31:0] read_data, output logic error);
        int outcome;
        @(negedge pclk);
        apb_transfer(write, address, data, NORMAL_WAIT, read_data, error, outcome);
        if (outcome == TIMEOUT)
            finish_bench($sformatf("%s: no pready within %0d pclk cycles", what, NORMAL_WAIT));
        if (outcome == UNKNOWN)
            finish_bench($sformatf("%s: pready unknown", what));
    endtask

    // Empty when the read ends with pslverr 0 and the expected data
    task automatic check_read(logic [12:0] address, logic [31:0] expected, string what, output string problem);
        logic [31:0] data;
        logic        error;
        normal_transfer(1'b0, address, '0, what, data, error);
        problem = "";
        if (error !== 1'b0 || data !== expected)
            problem = $sformatf("%s: read of %h ended with pslverr %b, prdata %h, expected %h", what, address, error,
                                data, expected);
    endtask

    task automatic setup_read(logic [12:0] address, logic [31:0] expected, string what);
        string problem;
        check_read(address, expected, what, problem);
        if (problem != "")
            finish_bench(problem);
    endtask

    task automatic setup_write(logic [12:0] address, logic [31:0] data, string what);
        logic [31:0] ignored;
        logic        error;
        normal_transfer(1'b1, address, data, what, ignored, error);
        if (error !== 1'b0)
            finish_bench($sformatf("%s: write of %h ended with pslverr %b", what, address, error));
    endtask

    task automatic idle_pclk(int count);
        repeat (count) @(negedge pclk);
    endtask

    // RESETS AND SWITCH EVENTS
    // The core is in reset at edges first_edge to first_edge + length - 1.
    task automatic core_reset_at(longint first_edge, int length);
        if (cycle > first_edge - 5)
            finish_bench($sformatf("core reset for edge %0d placed too late", first_edge));
        while (cycle < first_edge - 5)
            @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic switch_at(longint capture_edge, bit path);
        if (cycle > capture_edge - 1)
            finish_bench($sformatf("switch_event for edge %0d placed too late", capture_edge));
        while (cycle < capture_edge - 1)
            @(negedge clk);
        switch_event = 1'b1;
        switch_path  = path;
        @(negedge clk);
        switch_event = 1'b0;
    endtask

    // Two pclk periods after the core leaves reset at out_edge, a transfer set up at the next falling pclk edge is
    // performed.
    task automatic settle_after(longint out_edge);
        while (cycle < out_edge + 2 * pclk_period)
            @(negedge clk);
    endtask

    // START
    // presetn low at the first six pclk edges and rst_n low until the eighth
    task automatic start_up();
        while (pcycle < 6)
            @(negedge pclk);
        presetn = 1'b1;
        while (pcycle < 8)
            @(negedge pclk);
        rst_n = 1'b1;
        settle_after(cycle + 5);
        idle_pclk(2);
        setup_read(ADDR_CM_RADIUS, RADIUS_RESET, "CM_RADIUS after power-up");
        setup_read(ADDR_STATUS, 32'd0, "STATUS after power-up");
        setup_write(template_address(0, TEMPLATE_INDEX), TEMPLATE_WORD, "template write");
        setup_read(template_address(0, TEMPLATE_INDEX), TEMPLATE_WORD, "template read back");
    endtask

    // A register access set up at a falling pclk edge with the crossing idle is performed at edge P, pclk_half + 3 edges
    // after that falling edge. A switch_event captured at P - 2 changes STATUS bit 1 for a read performed at P, and
    // one captured at P - 1 does not, so two reads fix P from the outside before any case relies on it.
    function automatic longint perform_edge_from(longint setup_edge);
        return setup_edge + longint'(pclk_half) + 3;
    endfunction

    task automatic placed_status(int offset, bit path, output logic [31:0] data);
        longint perform_edge;
        logic   error;
        int     outcome;
        idle_pclk(2);
        perform_edge = perform_edge_from(cycle);
        fork
            apb_transfer(1'b0, ADDR_STATUS, '0, NORMAL_WAIT, data, error, outcome);
            switch_at(perform_edge + offset, path);
        join
        if (outcome != ENDED || error !== 1'b0)
            finish_bench($sformatf("STATUS read with a switch_event at P %0d ended with outcome %0d, pslverr %b",
                                   offset, outcome, error));
    endtask

    task automatic check_timing();
        logic [31:0] data;
        placed_status(-1, 1'b1, data);
        if (data[STATUS_PATH] !== 1'b0)
            finish_bench($sformatf("STATUS read at P shows a switch_event captured at P - 1 (%h)", data));
        idle_pclk(4);
        setup_read(ADDR_STATUS, 32'd2, "STATUS after a switch to path 1");
        placed_status(-2, 1'b0, data);
        if (data[STATUS_PATH] !== 1'b0)
            finish_bench($sformatf("STATUS read at P misses a switch_event captured at P - 2 (%h)", data));
        idle_pclk(4);
    endtask

    // READ MET BY A CORE RESET
    // The acknowledge is raised at A and the core is in reset at A + delay to A + delay + length - 1. Register reads
    // alternate between the reset value of CM_RADIUS and a written one. A reset from A or earlier leaves the
    // acknowledge unraised, so the read must then end with pslverr 1 and prdata 0.
    task automatic read_case(int length, int delay, bit template_read, bit written, output bit failed);
        logic [12:0] address;
        logic [31:0] expected;
        logic [31:0] data;
        logic        error;
        int          outcome;
        longint      acknowledge_edge;
        longint      first_edge;
        string       label;
        string       problem;
        string       next_problem;

        label = $sformatf("L %0d, d %0d, %s read", length, delay, template_read ? "template" : "register");
        address  = template_read ? template_address(0, TEMPLATE_INDEX) : ADDR_CM_RADIUS;
        expected = template_read ? TEMPLATE_WORD : RADIUS_RESET;
        if (!template_read && written) begin
            expected = 32'h2_0000 | 32'((delay + 8) * 613 + length);
            setup_write(ADDR_CM_RADIUS, expected, "CM_RADIUS write");
            label = {label, " of a written value"};
        end
        idle_pclk(2);

        acknowledge_edge = perform_edge_from(cycle) + (template_read ? TEMPLATE_LAG : 0);
        first_edge       = acknowledge_edge + delay;
        fork
            apb_transfer(1'b0, address, '0, CASE_WAIT, data, error, outcome);
            core_reset_at(first_edge, length);
        join

        cases++;
        if (outcome == ENDED && error === 1'b1)
            error_ends++;
        problem = "";
        if (outcome == TIMEOUT)
            problem = $sformatf("no pready within %0d pclk cycles", CASE_WAIT);
        else if (outcome == UNKNOWN)
            problem = "pready unknown";
        else if ($isunknown({error, data}))
            problem = $sformatf("ended with pslverr %b, prdata %h", error, data);
        else if (error == 1'b0 && data !== expected)
            problem = $sformatf("ended with pslverr 0, prdata %h, expected %h", data, expected);
        else if (error == 1'b1 && data !== 32'd0)
            problem = $sformatf("ended with pslverr 1, prdata %h", data);
        else if (delay <= 0 && error == 1'b0)
            problem = "ended with pslverr 0, although the reset came before the acknowledge";

        // normal read after the reset
        settle_after(first_edge + length);
        check_read(ADDR_CM_RADIUS, RADIUS_RESET, "next read", next_problem);
        if (next_problem != "")
            problem = problem == "" ? next_problem : {problem, ", then ", next_problem};

        failed = problem != "";
        if (failed)
            case_failed(label, problem);
    endtask

    task automatic test_read_reset();
        int lengths [3] = '{3, 12, 40};
        int earliest;
        int latest;
        bit failed;
        int marks [2][$];

        earliest = 2 - pclk_half > -3 ? 2 - pclk_half : -3;
        latest   = 5 * pclk_period;
        cycle_limit = 3_000_000;
        start_up();
        check_timing();
        foreach (lengths[l]) begin
            if (only_length != 0 && lengths[l] != only_length)
                continue;
            marks[0].delete();
            marks[1].delete();
            for (int delay = earliest; delay <= latest; delay++)
                for (int kind = 0; kind < 2; kind++) begin
                    read_case(lengths[l], delay, kind == 1, ((delay + l) & 1) == 1, failed);
                    if (failed)
                        marks[kind].push_back(delay);
                end
            for (int kind = 0; kind < 2; kind++) begin
                group_name.push_back($sformatf("d, L %0d, %s reads", lengths[l], kind == 1 ? "template" : "register"));
                group_spans.push_back(spans(marks[kind]));
            end
        end
    endtask

    // WRITE AFTER A CORE RESET
    // The core is in reset at length edges and E is the first edge out of it. The write of PILOT_AMP is sampled at
    // the first pclk edge j1 after E, with E placed gap edges ahead of j1.
    task automatic write_case(int length, int gap, logic [31:0] value, output bit failed);
        logic [31:0] data;
        logic        error;
        int          outcome;
        longint      target;
        longint      out_edge;
        longint      first_edge;
        logic [31:0] expected;
        string       label;
        string       problem;
        string       next_problem;

        label = $sformatf("L %0d, E %0d edges before j1", length, gap);
        setup_write(ADDR_PILOT_AMP, AMP_BEFORE, "PILOT_AMP write");
        @(negedge pclk);

        // rising pclk edge n follows clk edge pclk_half (2n - 1)
        target     = pcycle + 8;
        out_edge   = longint'(pclk_half) * (2 * target - 1) + 1 - gap;
        first_edge = out_edge - length;
        fork
            core_reset_at(first_edge, length);
            begin
                while (pcycle < target - 1)
                    @(negedge pclk);
                apb_transfer(1'b1, ADDR_PILOT_AMP, value, CASE_WAIT, data, error, outcome);
            end
        join

        cases++;
        if (outcome == ENDED && error === 1'b1)
            error_ends++;
        problem = "";
        if (outcome == TIMEOUT)
            problem = $sformatf("no pready within %0d pclk cycles", CASE_WAIT);
        else if (outcome == UNKNOWN)
            problem = "pready unknown";
        else if ($isunknown(error))
            problem = $sformatf("ended with pslverr %b", error);

        // The old value is the one that the core reset left.
        settle_after(out_edge);
        if (problem == "") begin
            expected = error ? AMP_RESET : value;
            check_read(ADDR_PILOT_AMP, expected, "read after the write", problem);
            if (problem != "")
                problem = $sformatf("write ended with pslverr %b, then %s", error, problem);
        end else begin
            check_read(ADDR_CM_RADIUS, RADIUS_RESET, "next read", next_problem);
            if (next_problem != "")
                problem = {problem, ", then ", next_problem};
        end

        failed = problem != "";
        if (failed)
            case_failed(label, problem);
    endtask

    task automatic test_write_after_reset();
        int lengths [2];
        bit failed;
        int marks [$];

        lengths[0] = 3;
        lengths[1] = pclk_period + 2;
        cycle_limit = 1_000_000;
        start_up();
        check_timing();
        foreach (lengths[l]) begin
            if (only_length != 0 && lengths[l] != only_length)
                continue;
            marks.delete();
            for (int gap = 1; gap <= pclk_period; gap++) begin
                write_case(lengths[l], gap, 32'h40 + 32'((cases * 7) % 64), failed);
                if (failed)
                    marks.push_back(gap);
            end
            group_name.push_back($sformatf("edges from E to j1, L %0d", lengths[l]));
            group_spans.push_back(spans(marks));
        end
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "read_reset";
        only_length = 0;
        void'($value$plusargs("length=%d", only_length));
        cycle_limit = 100_000;
        @(negedge clk);
        case (test_name)
            "read_reset":        test_read_reset();
            "write_after_reset": test_write_after_reset();
            default:             finish_bench($sformatf("unknown test %s", test_name));
        endcase
        finish_bench("");
    end

endmodule
