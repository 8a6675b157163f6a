`timescale 1ns/1ps

// EVENTS read back through the APB pins of the hand-off netlist.
module events_view_tb;

    localparam logic [12:0] ADDR_EVENTS = 13'h024;
    localparam logic [12:0] ADDR_UNUSED = 13'h028;

    // CLOCKS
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
    logic        switch_event = 1'b0;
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
        .switch_path  (1'b0),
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

    // APB MASTER
    int failures;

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
        read_data = prdata;
        error     = (pready === 1'b1) ? pslverr : 1'bx;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic expect_access(bit write, logic [12:0] address, logic [31:0] data,
                                 logic [31:0] expected, bit expected_error, string what);
        logic [31:0] read_data;
        logic        error;
        apb_transfer(write, address, data, read_data, error);
        if (error !== expected_error || (!write && read_data !== expected)) begin
            failures++;
            $display("EVENTS VIEW: %s FAIL (pslverr %b, prdata 0x%h, expected pslverr %b, prdata 0x%h)",
                     what, error, read_data, expected_error, expected);
        end else begin
            $display("EVENTS VIEW: %s PASS (pslverr %b, prdata 0x%h)", what, error, read_data);
        end
    endtask

    // SEQUENCE
    // No samples arrive, so lock never rises: bit 1 is the one event that the pins can raise here.
    initial begin
        repeat (20) @(posedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge pclk);

        expect_access(1'b0, ADDR_EVENTS, 32'd0, 32'h0, 1'b0, "read after reset");

        @(negedge clk);
        switch_event = 1'b1;
        @(negedge clk);
        switch_event = 1'b0;
        repeat (40) @(posedge clk);
        expect_access(1'b0, ADDR_EVENTS, 32'd0, 32'h2, 1'b0, "read after a switch event");

        expect_access(1'b1, ADDR_EVENTS, 32'hffff_fffd, 32'd0, 1'b0, "write of 0 to bit 1");
        expect_access(1'b0, ADDR_EVENTS, 32'd0, 32'h2, 1'b0, "read after writing 0");
        expect_access(1'b1, ADDR_EVENTS, 32'h0000_0002, 32'd0, 1'b0, "write of 1 to bit 1");
        expect_access(1'b0, ADDR_EVENTS, 32'd0, 32'h0, 1'b0, "read after clearing");
        expect_access(1'b0, ADDR_UNUSED, 32'd0, 32'h0, 1'b1, "read of the next address");

        if (failures > 0) begin
            $display("EVENTS VIEW FAIL: %0d accesses", failures);
            $error("EVENTS VIEW FAIL");
        end else begin
            $display("EVENTS VIEW PASS");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("EVENTS VIEW FAIL: watchdog");
        $error("EVENTS VIEW FAIL");
        $finish;
    end

endmodule
