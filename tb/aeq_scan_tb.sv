`timescale 1ns/1ps

module aeq_scan_tb;

    localparam int  CHAINS       = 8;
    localparam int  COMPARED     = 512;    // bits checked at each scan output
    localparam real PERIOD_NS    = 10.0;

    // CLOCKS
    // Both clocks run at the shift rate, pclk 3 ns behind clk. Inputs change and outputs are read 1 ns after a clk falling edge, away from both rising edges.
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    initial forever #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.0;
        forever #(PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // DESIGN
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        symbol_valid;
    logic [8:0]  symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q;
    logic [31:0] prdata;
    logic        pready, pslverr;

    aeq dut (
        .clk          (clk),
        .rst_n        (1'b1),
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
        .switch_event (1'b0),
        .switch_path  (1'b0),
        .pclk         (pclk),
        .presetn      (1'b1),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .paddr        (13'd0),
        .pwdata       (32'd0),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // CHAINS FROM THE NETLIST
    int length [CHAINS];
    bit invert [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (!$value$plusargs($sformatf("scan_length%0d=%%d", index), length[index])
                || !$value$plusargs($sformatf("scan_invert%0d=%%d", index), invert[index]))
                $fatal(1, "SCAN FAIL: no length or polarity given for chain %0d", index);
            if (length[index] < 1)
                $fatal(1, "SCAN FAIL: chain %0d has length %0d", index, length[index]);
            longest = (length[index] > longest) ? length[index] : longest;
        end
    end

    // PATTERN
    // Each chain gets its own pseudo-random stream, so a swapped or shortened chain shows as mismatches.
    int unsigned state [CHAINS];
    bit          sent [CHAINS][$];

    function automatic int unsigned xorshift(int unsigned value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // FLUSH
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int failures;

    initial begin
        failures = 0;
        for (int index = 0; index < CHAINS; index++) begin
            state[index] = 32'h2545_F491 + 32'(index) * 32'h9E37_79B9;
            compared[index] = 0;
            mismatches[index] = 0;
        end
        #1.0;

        for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
            @(negedge clk);
            #1.0;

            // Bit cycle - length is at the scan output now
            for (int index = 0; index < CHAINS; index++) begin
                int position;
                logic expected;
                position = cycle - length[index];
                if (position < 0 || position >= COMPARED)
                    continue;
                expected = sent[index][position] ^ invert[index];
                compared[index]++;
                if (scan_out[index] !== expected) begin
                    mismatches[index]++;
                    if (mismatches[index] <= 4)
                        $display("chain %0d: bit %0d arrives as %b, expected %b",
                                 index, position, scan_out[index], expected);
                end
            end

            for (int index = 0; index < CHAINS; index++) begin
                state[index] = xorshift(state[index]);
                scan_in[index] = state[index][7];
                sent[index].push_back(state[index][7]);
            end
        end

        // RESULT
        for (int index = 0; index < CHAINS; index++) begin
            $display("chain %0d: %0d flip-flops, %s, %0d bits compared, %0d mismatches",
                     index, length[index], invert[index] ? "inverting" : "not inverting",
                     compared[index], mismatches[index]);
            if (mismatches[index] != 0 || compared[index] != COMPARED)
                failures++;
        end
        if (failures != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $finish;
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
