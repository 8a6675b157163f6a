`timescale 1ns/1ps

module aeq_xcheck_tb;

    localparam logic [12:0] ADDR_STATUS     = 13'h004;
    localparam logic [12:0] ADDR_CM_RADIUS  = 13'h008;
    localparam logic [12:0] ADDR_TEMPLATE_X = 13'h800;
    localparam int          CM_RADIUS_RESET = 13517;
    localparam int          TRAFFIC_CYCLES  = 4000;

    // CLOCKS
    // pclk edges sit 0.3 ns after clk edges, so that no two edges coincide.
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    initial forever #0.5 clk = ~clk;

    initial begin
        #5.3;
        forever begin
            pclk = ~pclk;
            #5.0;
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
    logic        psel         = 1'b0;
    logic        penable      = 1'b0;
    logic        pwrite       = 1'b0;
    logic [12:0] paddr        = '0;
    logic [31:0] pwdata       = '0;
    logic        symbol_valid;
    logic [8:0]  symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [7:0]  scan_out;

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
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // UNKNOWN OUTPUTS
    // Armed once both resets have acted, and never disarmed: a later reset must keep the outputs known too. scan_out is left out, since in the netlist it carries the last flip-flop of a chain, which may be a datapath register without reset.
    bit armed = 1'b0;
    int unknowns;
    int failures;
    int symbols;

    task automatic report(string what);
        failures++;
        if (failures <= 10)
            $display("%0t ns: %s", $realtime, what);
    endtask

    always @(negedge clk) begin
        if (armed) begin
            if ($isunknown(symbol_valid)) begin
                unknowns++;
                report("symbol_valid is unknown");
            end
            if (symbol_valid === 1'b1)
                symbols++;
        end
    end

    always @(negedge pclk) begin
        if (armed) begin
            if ($isunknown(pready)) begin
                unknowns++;
                report("pready is unknown");
            end
            if ($isunknown(pslverr)) begin
                unknowns++;
                report("pslverr is unknown");
            end
        end
    end

    // APB MASTER
    int transfers;

    task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited;
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        waited  = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 200);
        if (pready !== 1'b1)
            report($sformatf("APB transfer to 0x%h got no pready", address));
        read_data = prdata;
        error     = pslverr;
        transfers++;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_read_known(logic [12:0] address, output logic [31:0] read_data);
        logic error;
        apb_transfer(1'b0, address, '0, read_data, error);
        if (error === 1'b0 && $isunknown(read_data))
            report($sformatf("read of 0x%h returned %h", address, read_data));
    endtask

    task automatic apb_write(logic [12:0] address, logic [31:0] data, bit error_expected = 1'b0);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
        if (error !== error_expected)
            report($sformatf("write to 0x%h ended with pslverr %b", address, error));
    endtask

    // SAMPLE TRAFFIC
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic sample_traffic(int cycles);
        int unsigned value;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            value        = next_random();
            sample_valid = value[1:0] != 2'd0;
            sample_x_i   = value[13:2];
            sample_x_q   = value[25:14];
            value        = next_random();
            sample_y_i   = value[11:0];
            sample_y_q   = value[23:12];
            frame_start  = cycle % 200 == 10;
            switch_event = cycle == 1500;
            switch_path  = cycle >= 1500;
        end
        @(negedge clk);
        sample_valid = 1'b0;
        frame_start  = 1'b0;
        switch_event = 1'b0;
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        logic        error;
        unknowns  = 0;
        failures  = 0;
        symbols   = 0;
        transfers = 0;

        // Both resets are low from the start, so each has acted after four edges of its own clock.
        repeat (8) @(posedge pclk);
        armed = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge pclk);

        fork
            sample_traffic(TRAFFIC_CYCLES);

            begin
                apb_write(ADDR_CM_RADIUS, 32'h0001_2345);
                apb_read_known(ADDR_CM_RADIUS, data);
                if (data !== 32'h0001_2345)
                    report($sformatf("CM_RADIUS reads %h after a write of 00012345", data));
                apb_read_known(ADDR_STATUS, data);
                apb_write(ADDR_TEMPLATE_X, 32'hA5A5_5A5A);
                apb_read_known(ADDR_TEMPLATE_X, data);
                apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);

                // Core reset alone, during an APB transfer and sample traffic
                fork
                    apb_transfer(1'b0, ADDR_CM_RADIUS, '0, data, error);
                    begin
                        repeat (2) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (12) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                repeat (3) @(negedge pclk);
                apb_read_known(ADDR_CM_RADIUS, data);
                if (data !== 32'(CM_RADIUS_RESET))
                    report($sformatf("CM_RADIUS reads %h after the core reset", data));

                // APB reset alone, then transfers again
                repeat (5) @(negedge pclk);
                presetn = 1'b0;
                repeat (3) @(negedge pclk);
                presetn = 1'b1;
                repeat (3) @(negedge pclk);
                apb_read_known(ADDR_STATUS, data);
                apb_read_known(ADDR_CM_RADIUS, data);
            end
        join
        repeat (50) @(negedge pclk);

        // RESULT
        if (symbols == 0)
            report("symbol_valid never rose");
        if (transfers < 10)
            report($sformatf("only %0d APB transfers ended", transfers));
        $display("%0d symbols, %0d APB transfers, %0d unknown samples of the one-bit outputs", symbols, transfers, unknowns);
        if (failures != 0) begin
            $error("XCHECK FAIL: %0d faults", failures);
            $finish;
        end
        $display("XCHECK PASS");
        $finish;
    end

    initial begin
        #100us;
        $error("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
