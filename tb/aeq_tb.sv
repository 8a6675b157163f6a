`timescale 1ns/1ps

module aeq_tb;

    import aeq_tb_pkg::*;

    localparam int MAX_WORDS = 21;      // snapshot words per slot at 9 taps
    localparam int RING      = 4096;

    // SIZE
    // The bench takes the number of taps from the model, which must have the block's default.
    int taps;
    int words;       // snapshot words per slot
    int oldest;      // pair of the oldest window sample, relative to the symbol's own pair

    // RUN CONTROL
    string       test_name;
    int          seed;
    longint      cycle_limit;
    int          failures;
    int          mismatches;
    longint      symbols_compared;
    int          transfers_compared;
    bit          trace;

    // CLOCKS
    real  period_ns;
    int   pclk_half;          // clk periods in half a pclk period
    int   pclk_period;        // clk periods in a pclk period
    int   transfer_latency;   // clk edges from the setup phase's pclk falling edge to the edge that performs it
    int   transfer_lead;      // fewest clk edges ahead at which transfer placement can meet any edge
    logic clk  = 1'b0;
    logic pclk = 1'b0;
    longint cycle  = 0;       // clk rising edges so far
    longint pcycle = 0;       // pclk rising edges so far

    // One process toggles both clocks. Every pclk edge falls on a falling edge of clk, half a period away from
    // the rising edges, so that the crossing counts are exact and the clocks share their time steps. A phase step
    // stretches one low phase of pclk by whole clk periods, which moves later transfers against the core cycles.
    // The counts of clk edges that place transfers against pclk edges come from pclk_half. The front end samples a
    // setup phase at the pclk rising edge pclk_half edges after the falling edge that set it up, and the core
    // performs it at the third clk edge after that, through its request synchronizer.
    int pclk_step = 0;

    initial begin
        int remaining;
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        pclk_half        = $rtoi(5.0 / period_ns + 0.5);
        pclk_period      = 2 * pclk_half;
        transfer_latency = pclk_half + 3;
        transfer_lead    = transfer_latency + pclk_period;
        remaining = pclk_half;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            remaining--;
            if (remaining == 0 && !pclk && pclk_step > 0) begin
                remaining = pclk_step;
                pclk_step = 0;
            end else if (remaining == 0) begin
                pclk = ~pclk;
                remaining = pclk_half;
            end
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge pclk)
        pcycle <= pcycle + 1;

    // PORTS
    logic        rst_n         = 1'b0;
    logic        presetn       = 1'b0;
    logic        sample_valid  = 1'b0;
    logic [11:0] sample_x_i    = '0;
    logic [11:0] sample_x_q    = '0;
    logic [11:0] sample_y_i    = '0;
    logic [11:0] sample_y_q    = '0;
    logic [11:0] clean_x_i     = '0;   // unperturbed copy for the latency model
    logic [11:0] clean_x_q     = '0;
    logic [11:0] clean_y_i     = '0;
    logic [11:0] clean_y_q     = '0;
    logic        frame_start   = 1'b0;
    logic        switch_event  = 1'b0;
    logic        switch_path   = 1'b0;
    logic        psel          = 1'b0;
    logic        penable       = 1'b0;
    logic        pwrite        = 1'b0;
    logic [12:0] paddr         = '0;
    logic [31:0] pwdata        = '0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;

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

    logic        latency_symbol_valid;
    logic [8:0]  latency_symbol_x_i;
    logic [8:0]  latency_symbol_x_q;
    logic [8:0]  latency_symbol_y_i;
    logic [8:0]  latency_symbol_y_q;
    logic [31:0] latency_prdata;
    logic        latency_pready;
    logic        latency_pslverr;
    logic [7:0]  latency_scan_out;

    // BLOCK AND MODELS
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

    // Second copy for the latency figures: it sees the unperturbed samples and can skip one update.
    aeq_model latency_model (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_x_i   (clean_x_i),
        .sample_x_q   (clean_x_q),
        .sample_y_i   (clean_y_i),
        .sample_y_q   (clean_y_q),
        .symbol_valid (latency_symbol_valid),
        .symbol_x_i   (latency_symbol_x_i),
        .symbol_x_q   (latency_symbol_x_q),
        .symbol_y_i   (latency_symbol_y_i),
        .symbol_y_q   (latency_symbol_y_q),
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
        .prdata       (latency_prdata),
        .pready       (latency_pready),
        .pslverr      (latency_pslverr),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (latency_scan_out)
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
        $display("%s: %0d symbol cycles and %0d APB transfers compared, %0d mismatches, %0d failed checks",
                 test_name, symbols_compared, transfers_compared, mismatches, failures);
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
        if (mismatches == 200) begin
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

    // CHANNEL
    // Per fiber path: a polarization rotation and ISI at half-symbol spacing, taps at delays -1 to 2.
    real mix_re [2][2][2];
    real mix_im [2][2][2];
    real isi_re [2][4];
    real isi_im [2][4];
    real noise_sigma;
    real dead_sigma;

    task automatic set_channel(int path, real theta, real phi,
                               real pre_re, real pre_im, real post_re, real post_im,
                               real late_re, real late_im);
        real c;
        real s;
        c = $cos(theta);
        s = $sin(theta);
        mix_re[path][0][0] = c;
        mix_im[path][0][0] = 0.0;
        mix_re[path][0][1] = -s * $cos(phi);
        mix_im[path][0][1] = -s * $sin(phi);
        mix_re[path][1][0] = s * $cos(phi);
        mix_im[path][1][0] = -s * $sin(phi);
        mix_re[path][1][1] = c;
        mix_im[path][1][1] = 0.0;
        isi_re[path][0] = pre_re;
        isi_im[path][0] = pre_im;
        isi_re[path][1] = 1.0;
        isi_im[path][1] = 0.0;
        isi_re[path][2] = post_re;
        isi_im[path][2] = post_im;
        isi_re[path][3] = late_re;
        isi_im[path][3] = late_im;
    endtask

    // TRAFFIC
    bit          traffic_enable   = 1'b0;
    int          gap_permille     = 0;
    bit          marks_in_gaps    = 1'b0;
    bit          dead_fiber       = 1'b0;
    bit          idle_ones        = 1'b0;   // all ones on the buses while sample_valid is 0
    int          channel_path     = 0;
    int unsigned traffic_state;
    longint      tx_count         = 0;      // pairs sent with sample_valid
    longint      chosen_upto      = -1;
    int          tx_level [2][2][64];       // polarization, part, symbol mod 64
    longint      perturb_index    = -1;
    longint      perturb_edge     = -1;
    longint      edge_tx [64];              // pair index sent for a capture edge, -1 for none

    // frames, as the bench programs them
    int          frame_period     = 0;
    int          pilot_offset     = 0;
    int          pilot_length     = 0;
    bit          pilots_on        = 1'b0;
    bit          marks_on         = 1'b0;
    longint      pilot_origin     = 0;      // pair index at which the data frames start
    longint      mark_origin      = 0;      // pair index at which frame_start marks
    longint      marks_sent       = 0;
    bit          gap_marked       = 1'b0;
    longint      forced_mark_edge = -1;     // capture edge of a frame mark placed by a directed case
    longint      forced_mark_sent = -1;
    bit [3:0]    template_index [2][2048];

    function automatic longint modulo(longint value, longint base);
        longint r;
        r = value % base;
        return r < 0 ? r + base : r;
    endfunction

    // Symbol j reaches the centre tap of the symbol captured with pair j+1.
    task automatic choose_symbol(longint j);
        longint position;
        bit     pilot;
        bit [3:0] index;
        pilot    = 1'b0;
        position = 0;
        if (pilots_on && frame_period > 0) begin
            position = modulo(j + 1 - pilot_origin, frame_period);
            pilot    = position >= pilot_offset && position < pilot_offset + pilot_length;
        end
        for (int p = 0; p < 2; p++) begin
            if (pilot)
                index = template_index[p][int'(position - pilot_offset)];
            else
                index = 4'(traffic_random());
            tx_level[p][0][j & 63] = level(index[1:0]);
            tx_level[p][1][j & 63] = level(index[3:2]);
        end
    endtask

    function automatic real base_sample(int p, int part, longint t);
        if (t < 0)
            return 0.0;
        if (t % 2 == 0)
            return real'(tx_level[p][part][(t / 2) & 63]);
        return 0.5 * real'(tx_level[p][part][((t - 1) / 2) & 63] + tx_level[p][part][((t + 1) / 2) & 63]);
    endfunction

    task automatic channel_sample(longint t, output logic [5:0] value [2][2]);
        real isi_out [2][2];
        real out_re;
        real out_im;
        real b_re;
        real b_im;
        int  path;
        path = channel_path;
        for (int q = 0; q < 2; q++) begin
            isi_out[q][0] = 0.0;
            isi_out[q][1] = 0.0;
            for (int d = -1; d <= 2; d++) begin
                b_re = base_sample(q, 0, t - d);
                b_im = base_sample(q, 1, t - d);
                isi_out[q][0] += isi_re[path][d + 1] * b_re - isi_im[path][d + 1] * b_im;
                isi_out[q][1] += isi_re[path][d + 1] * b_im + isi_im[path][d + 1] * b_re;
            end
        end
        for (int p = 0; p < 2; p++) begin
            out_re = 0.0;
            out_im = 0.0;
            for (int q = 0; q < 2; q++) begin
                out_re += mix_re[path][p][q] * isi_out[q][0] - mix_im[path][p][q] * isi_out[q][1];
                out_im += mix_re[path][p][q] * isi_out[q][1] + mix_im[path][p][q] * isi_out[q][0];
            end
            if (dead_fiber) begin
                value[p][0] = quantize(dead_sigma * traffic_normal());
                value[p][1] = quantize(dead_sigma * traffic_normal());
            end else begin
                value[p][0] = quantize(8.0 * out_re + noise_sigma * traffic_normal());
                value[p][1] = quantize(8.0 * out_im + noise_sigma * traffic_normal());
            end
        end
    endtask

    function automatic int unsigned traffic_random();
        traffic_state = xorshift(traffic_state);
        return traffic_state;
    endfunction

    // Approximately normal, unit variance
    function automatic real traffic_normal();
        real sum;
        sum = 0.0;
        for (int i = 0; i < 4; i++)
            sum += real'(traffic_random() >> 8) / 16777216.0;
        return (sum - 2.0) * 1.7320508;
    endfunction

    task automatic drive_traffic();
        bit          valid;
        bit          mark;
        bit          mark_due;
        logic [5:0]  early [2][2];
        logic [5:0]  late [2][2];
        logic [11:0] bus [4];
        logic [11:0] clean [4];
        int unsigned draw;
        bit          coin;

        // Random draws stay out of conditions, so that every simulator takes the same sequence.
        draw  = traffic_random();
        coin  = draw[31];
        valid = traffic_enable && (gap_permille == 0 || draw % 1000 >= 32'(gap_permille));
        mark_due = marks_on && frame_period > 0 && modulo(tx_count - mark_origin, frame_period) == 0;
        mark = 1'b0;

        if (valid) begin
            if (chosen_upto < tx_count + 1) begin
                for (longint j = chosen_upto + 1; j <= tx_count + 1; j++)
                    choose_symbol(j);
                chosen_upto = tx_count + 1;
            end
            channel_sample(2 * tx_count, early);
            channel_sample(2 * tx_count + 1, late);
            clean[0] = {late[0][0], early[0][0]};
            clean[1] = {late[0][1], early[0][1]};
            clean[2] = {late[1][0], early[1][0]};
            clean[3] = {late[1][1], early[1][1]};
            for (int b = 0; b < 4; b++)
                bus[b] = clean[b];
            if (tx_count == perturb_index) begin
                for (int b = 0; b < 4; b++)
                    bus[b] = clean[b] ^ 12'h820;
                perturb_edge = cycle + 1;
            end
            if (mark_due) begin
                mark = !gap_marked || coin;
                marks_sent++;
            end
            if (cycle + 1 == forced_mark_edge) begin
                mark = 1'b1;
                forced_mark_sent = cycle + 1;
            end
            gap_marked = 1'b0;
            edge_tx[(cycle + 1) & 63] = tx_count;
            tx_count++;
        end else begin
            // ignored by the block, so anything will do
            for (int b = 0; b < 4; b++) begin
                bus[b]   = 12'(traffic_random()) | {12{idle_ones}};
                clean[b] = bus[b];
            end
            if (mark_due && marks_in_gaps && traffic_enable && coin) begin
                mark = 1'b1;
                gap_marked = 1'b1;
            end
            edge_tx[(cycle + 1) & 63] = -1;
        end

        sample_valid = valid;
        frame_start  = mark;
        sample_x_i   = bus[0];
        sample_x_q   = bus[1];
        sample_y_i   = bus[2];
        sample_y_q   = bus[3];
        clean_x_i    = clean[0];
        clean_x_q    = clean[1];
        clean_y_i    = clean[2];
        clean_y_q    = clean[3];
    endtask

    always @(negedge clk)
        drive_traffic();

    // SYMBOL COMPARISON
    bit     symbol_armed      = 1'b0;
    bit     compare_enable    = 1'b0;
    longint capture_edge [RING];
    longint edge_capture [64];
    longint captures_seen     = 0;
    longint valid_symbols     = 0;
    longint last_valid_cycle  = -1;     // last symbol of the model with symbol_valid

    // error power of the block's symbols against the sent symbols
    real    error_sum         = 0.0;
    longint error_count       = 0;

    // the block against the latency model
    bit     latency_differs   = 1'b0;
    longint latency_first     = -1;

    function automatic bit symbols_differ();
        return symbol_valid !== latency_symbol_valid
            || symbol_x_i !== latency_symbol_x_i || symbol_x_q !== latency_symbol_x_q
            || symbol_y_i !== latency_symbol_y_i || symbol_y_q !== latency_symbol_y_q;
    endfunction

    task automatic measure_error();
        longint tx;
        real    e;
        tx = edge_tx[(cycle - 4) & 63];
        if (symbol_valid !== 1'b1 || tx < 1)
            return;
        e = 0.0;
        e += (real'(signed_symbol(symbol_x_i)) - 32.0 * real'(tx_level[0][0][(tx - 1) & 63])) ** 2;
        e += (real'(signed_symbol(symbol_x_q)) - 32.0 * real'(tx_level[0][1][(tx - 1) & 63])) ** 2;
        e += (real'(signed_symbol(symbol_y_i)) - 32.0 * real'(tx_level[1][0][(tx - 1) & 63])) ** 2;
        e += (real'(signed_symbol(symbol_y_q)) - 32.0 * real'(tx_level[1][1][(tx - 1) & 63])) ** 2;
        error_sum += e;
        error_count++;
    endtask

    always @(negedge clk) begin
        // capture log of the model
        edge_capture[cycle & 63] = -1;
        if (model.capture_count != captures_seen) begin
            captures_seen = model.capture_count;
            capture_edge[int'((captures_seen - 1) % RING)] = cycle;
            edge_capture[cycle & 63] = captures_seen - 1;
            note_fetch();
        end

        if (symbol_valid === 1'b1)
            valid_symbols++;

        if (compare_enable) begin
            if ($isunknown(symbol_valid))
                fail("symbol_valid is unknown");
            if (symbol_valid !== model_symbol_valid)
                note_mismatch($sformatf("symbol_valid: block %b, model %b", symbol_valid, model_symbol_valid));
            if (symbol_valid === 1'b1 && $isunknown({symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q}))
                fail("a valid symbol has unknown bits");
            if (model_symbol_valid === 1'b1) begin
                symbol_armed = 1'b1;
                last_valid_cycle = cycle;
            end
            if (symbol_armed) begin
                if ({symbol_x_i, symbol_x_q, symbol_y_i, symbol_y_q}
                    !== {model_symbol_x_i, model_symbol_x_q, model_symbol_y_i, model_symbol_y_q})
                    note_mismatch($sformatf("symbol x_i x_q y_i y_q: block %0d %0d %0d %0d, model %0d %0d %0d %0d%s",
                                            $signed(symbol_x_i), $signed(symbol_x_q),
                                            $signed(symbol_y_i), $signed(symbol_y_q),
                                            $signed(model_symbol_x_i), $signed(model_symbol_x_q),
                                            $signed(model_symbol_y_i), $signed(model_symbol_y_q),
                                            model_symbol_valid === 1'b1 ? "" :
                                            $sformatf(" (symbol_valid 0, model holds the symbol of cycle %0d)",
                                                      last_valid_cycle)));
                symbols_compared++;
            end
            measure_error();
        end

        if (symbol_armed && symbols_differ() && !latency_differs) begin
            latency_differs = 1'b1;
            latency_first   = cycle;
        end
    end

    // PILOT FETCHES
    // A pilot whose index is a multiple of 8 has its template word read from both SRAMs at edge 4 after its capture.
    longint fetch_edge [16];
    int     fetch_count = 0;

    task automatic note_fetch();
        longint offset;
        longint length;
        if (model.aligned) begin
            offset = longint'(model.reg_pilot_frame[10:0]);
            length = longint'(model.reg_pilot_frame[27:16]);
            if (model.frame_position >= offset && model.frame_position < offset + length
                && (model.frame_position - offset) % 8 == 0) begin
                fetch_edge[fetch_count % 16] = cycle + 4;
                fetch_count++;
            end
        end
    endtask

    // Offset of an edge from the nearest recorded fetch, or 100 when none is within 4 edges
    function automatic int fetch_offset(longint edge_number);
        for (int n = 0; n < 16 && n < fetch_count; n++)
            if (edge_number - fetch_edge[n] >= -4 && edge_number - fetch_edge[n] <= 4)
                return int'(edge_number - fetch_edge[n]);
        return 100;
    endfunction

    // HAZARD COVERAGE
    // Each directed case counts the cycles at which it met its hazard, and a targeted cycle never met fails the run.
    int hazard_hits [string];

    task automatic hazard_hit(string hazard, longint offset);
        string key;
        key = $sformatf("%s at %0d", hazard, offset);
        if (hazard_hits.exists(key))
            hazard_hits[key]++;
        else
            hazard_hits[key] = 1;
    endtask

    task automatic hazard_require(string hazard, int first, int last);
        string key;
        string met;
        met = "";
        for (int offset = first; offset <= last; offset++) begin
            key = $sformatf("%s at %0d", hazard, offset);
            if (!hazard_hits.exists(key))
                fail($sformatf("%s: the case never met offset %0d", hazard, offset));
            else
                met = {met, $sformatf(" %0d:%0d", offset, hazard_hits[key])};
        end
        $display("%s, offsets met (offset:count):%s", hazard, met);
    endtask

    task automatic clear_error_power();
        error_sum   = 0.0;
        error_count = 0;
    endtask

    function automatic real error_power();
        return error_count == 0 ? 0.0 : error_sum / real'(error_count);
    endfunction

    // APB MASTER
    bit apb_checks = 1'b0;

    always @(negedge pclk)
        if (apb_checks && $isunknown({pready, pslverr}))
            fail($sformatf("pready or pslverr unknown (%b %b)", pready, pslverr));

    int unsigned apb_state;

    function automatic int unsigned apb_random();
        apb_state = xorshift(apb_state);
        return apb_state;
    endfunction
    realtime     apb_free_time = -1.0;
    int          apb_wait_limit   = 400;   // pclk cycles

    function automatic int memory_target(logic [12:0] address);
        if (address[12])
            return address[11] ? 3 : 2;
        if (address[11])
            return address[10] ? 1 : 0;
        return -1;
    endfunction

    function automatic bit result_known(logic [12:0] address);
        int target;
        target = memory_target(address);
        if (target < 0)
            return 1'b1;
        if (target < 2)
            return model.word_known(target, int'(address[9:2]));
        return model.word_known(target, int'(address[10:3]));
    endfunction

    // One process runs every transfer, which keeps the generated code small.
    longint      transfer_edge   = -1;     // edge at which the core performs the latest transfer
    int          mark_lead       = -1;     // frame mark this many edges before the next transfer is performed
    int          request_delay   = 0;      // edges by which the next request waits for an acknowledge to fall
    bit          request_pending = 1'b0;
    bit          request_write   = 1'b0;
    logic [12:0] request_address = '0;
    logic [31:0] request_data    = '0;
    logic [31:0] response_data   = '0;
    logic        response_error  = 1'b0;

    task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        request_write   = write;
        request_address = address;
        request_data    = data;
        request_pending = 1'b1;
        wait (request_pending == 1'b0);
        read_data = response_data;
        error     = response_error;
    endtask

    task automatic run_transfer();
        int          waited;
        bit          known_before;
        bit          free;
        bit          write;
        logic [12:0] address;
        logic [31:0] filler;
        write   = request_write;
        address = request_address;

        if ($realtime != apb_free_time)
            @(negedge pclk);
        note($sformatf("APB %s %h %h, setup phase at pclk edge %0d", write ? "write" : "read", address,
                       request_data, pcycle + 1));
        known_before = result_known(address);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        filler  = apb_random();
        pwdata  = write ? request_data : filler;
        if (mark_lead >= 0)
            forced_mark_edge = cycle + transfer_latency + request_delay - mark_lead;
        mark_lead = -1;
        @(negedge pclk);
        penable = 1'b1;
        // the third clk edge after the request rose, at the setup phase half a pclk period ago or later
        transfer_edge = cycle - pclk_period + transfer_latency + request_delay;
        request_delay = 0;
        if (pready !== 1'b0)
            fail($sformatf("pready is %b in the first access cycle of a transfer to %h", pready, address));

        waited = 0;
        while (pready !== 1'b1) begin
            @(negedge pclk);
            waited++;
            if (waited == apb_wait_limit) begin
                fail($sformatf("pready did not rise within %0d pclk cycles, address %h", waited, address));
                finish_bench();
            end
        end

        // pready is 1, so the transfer ends at the next pclk edge with these values
        response_data  = prdata;
        response_error = pslverr;
        free = model.apb_result_free;
        if ($isunknown(pslverr))
            fail($sformatf("pslverr unknown at the end of a transfer to %h", address));
        if (!free) begin
            transfers_compared++;
            if (pslverr !== model_pslverr)
                note_mismatch($sformatf("pslverr of the %s of %h: block %b, model %b", write ? "write" : "read",
                                        address, pslverr, model_pslverr));
            else if (!write && known_before && result_known(address) && prdata !== model_prdata)
                note_mismatch($sformatf("prdata of the read of %h: block %h, model %h", address, prdata,
                                        model_prdata));
        end

        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        apb_free_time = $realtime;
    endtask

    initial
        forever begin
            wait (request_pending == 1'b1);
            run_transfer();
            request_pending = 1'b0;
        end

    task automatic apb_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
    endtask

    task automatic apb_read(logic [12:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, '0, data, error);
    endtask

    // Write and expect the transfer to succeed.
    task automatic apb_write_checked(logic [12:0] address, logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        apb_transfer(1'b1, address, data, ignored, error);
        if (error !== 1'b0)
            fail($sformatf("write to %h ended with pslverr", address));
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read(ADDR_STATUS, status);
    endtask

    // Setup and access phases without waiting for the end, for transfers that a reset cuts off.
    task automatic apb_begin(bit write, logic [12:0] address, logic [31:0] data);
        if ($realtime != apb_free_time)
            @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
    endtask

    task automatic apb_abandon();
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // RESETS
    task automatic pulse_core_reset(int length);
        @(negedge clk);
        note($sformatf("rst_n low for %0d cycles", length));
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // The APB front end sees the end of a core reset through its own synchroniser.
    task automatic wait_core_out_of_reset();
        repeat (8) @(negedge clk);
        repeat (4) @(negedge pclk);
    endtask

    // SWITCH EVENTS
    task automatic switch_to(int path);
        @(negedge clk);
        note($sformatf("switch_event to path %0d, captured at edge %0d", path, cycle + 1));
        switch_event = 1'b1;
        switch_path  = path[0];
        channel_path = path;
        @(negedge clk);
        switch_event = 1'b0;
    endtask

    // PROGRAMMING
    task automatic make_templates();
        for (int p = 0; p < 2; p++)
            for (int i = 0; i < 2048; i++)
                template_index[p][i] = 4'(apb_random());
    endtask

    function automatic logic [31:0] template_word(int p, int word);
        logic [31:0] value;
        for (int n = 0; n < 8; n++)
            value[4 * n +: 4] = template_index[p][8 * word + n];
        return value;
    endfunction

    task automatic write_templates(int first, int count);
        for (int w = first; w < first + count && w < 256; w++)
            for (int p = 0; p < 2; p++)
                apb_write_checked(template_address(p, w), template_word(p, w));
    endtask

    task automatic program_frames(int period, int offset, int length, int align_frames);
        frame_period = period;
        pilot_offset = offset;
        pilot_length = length;
        apb_write_checked(ADDR_PILOT_FRAME, pilot_frame_word(offset, length, align_frames));
    endtask

    task automatic program_schedule(int entry, bit training, int step, int length);
        apb_write_checked(ADDR_SCHED + 13'(4 * entry), schedule_word(training, step, length));
    endtask

    task automatic program_lock(int error_limit, int power_min, int power_max);
        apb_write_checked(ADDR_LOCK_ERR, 32'(error_limit));
        apb_write_checked(ADDR_PWR_MIN, 32'(power_min));
        apb_write_checked(ADDR_PWR_MAX, 32'(power_max));
    endtask

    // Frames start at pair start, with the marks in phase.
    task automatic start_frames(longint start);
        pilot_origin = start;
        mark_origin  = start;
        pilots_on    = 1'b1;
        marks_on     = 1'b1;
    endtask

    task automatic read_slot(int path, int slot, output logic [63:0] slot_words [MAX_WORDS]);
        logic [31:0] low;
        logic [31:0] high;
        for (int w = 0; w < words; w++) begin
            apb_read(snapshot_address(path, slot * words + w, 0), low);
            apb_read(snapshot_address(path, slot * words + w, 1), high);
            slot_words[w] = {high, low};
        end
    endtask

    function automatic int coefficient_of(logic [63:0] slot_words [MAX_WORDS], int fir, int k, int part);
        int          position;
        logic [17:0] field;
        position = 36 * (taps * fir + k) + 18 * part;
        for (int b = 0; b < 18; b++)
            field[b] = slot_words[(position + b) / 64][(position + b) % 64];
        return int'($signed(field[17:8]));
    endfunction

    task automatic snapshot_now();
        apb_write_checked(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
        repeat (words + 8) @(negedge clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic expect_status(string what, int bit_index, bit expected);
        logic [31:0] status;
        read_status(status);
        if (status[bit_index] !== expected)
            fail($sformatf("%s: STATUS bit %0d is %b, expected %b", what, bit_index, status[bit_index], expected));
    endtask

    // START
    task automatic start_bench();
        set_channel(0, 0.30, 0.6, 0.08, 0.05, 0.18, -0.10, -0.06, 0.04);
        set_channel(1, -0.45, -1.1, -0.10, 0.02, 0.12, 0.15, 0.05, -0.03);
        noise_sigma = 0.6;
        dead_sigma  = 1.5;
        make_templates();
        for (int i = 0; i < 64; i++) begin
            edge_tx[i]      = -1;
            edge_capture[i] = -1;
        end
        for (int i = 0; i < RING; i++)
            capture_edge[i] = -1;

        // presetn puts the front end in reset from the fifth pclk rising edge on. rst_n is released 3 pclk_half - 3
        // clk periods after presetn, 12 at 10 clk periods to a pclk period, so that the core leaves reset at the same
        // clk edge after that pclk edge at every ratio.
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        repeat (3 * pclk_half - 3) @(negedge clk);
        rst_n = 1'b1;
        compare_enable = 1'b1;
        apb_checks     = 1'b1;
        wait_core_out_of_reset();
        repeat (5) @(negedge pclk);
    endtask

    // Standard setup: frames of 256 symbols, training to blind. The templates survive a core reset.
    task automatic program_standard(int align_frames, bit templates = 1'b1);
        program_frames(256, 16, 224, align_frames);
        if (templates)
            write_templates(0, 224 / 8 + 2);
        program_schedule(0, 1'b1, 2, 200);
        program_schedule(1, 1'b1, 3, 400);
        program_schedule(2, 1'b0, 9, 0);
        program_lock(45000, 12000, 40000);
    endtask

    // TESTS
    // Poll STATUS until a field reaches a value, at most limit cycles.
    task automatic wait_for_status(string what, int bit_index, int width, int expected, int limit,
                                   output bit reached);
        logic [31:0] status;
        longint      start;
        start   = cycle;
        reached = 1'b0;
        while (cycle - start < limit) begin
            read_status(status);
            if (((status >> bit_index) & ((1 << width) - 1)) == expected) begin
                reached = 1'b1;
                return;
            end
            wait_cycles(150);
        end
        fail($sformatf("%s: STATUS[%0d+:%0d] did not reach %0d within %0d cycles", what, bit_index, width,
                       expected, limit));
    endtask

    task automatic compare_slots(string what, logic [63:0] expected [MAX_WORDS],
                                logic [63:0] actual [MAX_WORDS]);
        for (int w = 0; w < words; w++)
            if (actual[w] !== expected[w]) begin
                fail($sformatf("%s: word %0d is %h, expected %h", what, w, actual[w], expected[w]));
                return;
            end
    endtask

    // WORKLOAD
    task automatic test_workload();
        logic [63:0] slot [MAX_WORDS];
        longint      first_symbols;
        longint      window;
        realtime     window_start;
        real         rate;
        int          nonzero;
        int          tap_zero [8];
        longint      chosen;
        longint      index;
        int          power;
        longint      update_latency;
        longint      filter_latency;
        bit          reached;

        cycle_limit = 90000;
        start_bench();
        program_standard(1);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_for_status("blind entry", 8, 3, 2, 20000, reached);

        // sustained window
        window = 3000;
        wait_cycles(4);
        first_symbols = valid_symbols;
        window_start  = $realtime;
        wait_cycles(int'(window));
        rate = real'(valid_symbols - first_symbols) / real'(window);
        $display("FIGURE symbols_per_cycle %.3f", rate);
        $display("FIGURE sustained_start_ns %0d", longint'(window_start));
        $display("FIGURE sustained_end_ns %0d", longint'($realtime));
        if (rate < 1.0)
            fail($sformatf("%.3f symbols per cycle in the sustained window", rate));

        // the adapted taps must use tap 0, or the filter latency is not measured through it
        snapshot_now();
        read_slot(0, 0, slot);
        nonzero = 0;
        for (int f = 0; f < 4; f++)
            for (int part = 0; part < 2; part++) begin
                tap_zero[2 * f + part] = coefficient_of(slot, f, 0, part);
                if (tap_zero[2 * f + part] != 0)
                    nonzero++;
            end
        $display("tap 0 coefficients (xx, xy, yx, yy): (%0d, %0d) (%0d, %0d) (%0d, %0d) (%0d, %0d)",
                 tap_zero[0], tap_zero[1], tap_zero[2], tap_zero[3],
                 tap_zero[4], tap_zero[5], tap_zero[6], tap_zero[7]);
        if (nonzero == 0)
            fail("tap 0 is zero in every FIR after adaptation");

        // UPDATE LATENCY
        // A large step makes one update move several coefficients, so that the next symbol shows it.
        program_schedule(2, 1'b0, 1, 0);
        wait_cycles(40);
        if (latency_differs)
            fail("the latency model left step with the block before the update measurement");
        chosen = -1;
        while (chosen < 0) begin
            @(negedge clk);
            index = edge_capture[(cycle - 4) & 63];
            if (symbol_valid === 1'b1 && index >= 0 && model.was_selected(index)) begin
                power = signed_symbol(symbol_x_i) ** 2 + signed_symbol(symbol_x_q) ** 2;
                if (power > 15000)
                    chosen = index;
            end
        end
        latency_model.suppress_capture = chosen;
        latency_model.suppress_enable  = 1'b1;
        wait_cycles(40);
        latency_model.suppress_enable  = 1'b0;
        if (!model.was_applied(chosen))
            fail("the chosen update was not applied");
        if (!latency_differs) begin
            fail("no symbol differs without the chosen update");
        end else begin
            update_latency = latency_first - capture_edge[int'((chosen + oldest) % RING)] + 1 - 4;
            $display("FIGURE update_latency_cycles %0d", update_latency);
            if (update_latency != 11 - oldest)
                fail($sformatf("update latency %0d, expected %0d", update_latency, 11 - oldest));
        end
        program_schedule(2, 1'b0, 9, 0);

        // Restoring the stored set puts the latency model back in step with the block.
        switch_to(0);
        wait_cycles(100);
        latency_differs = 1'b0;
        wait_cycles(300);
        if (latency_differs)
            fail("the latency model is out of step after the restore");

        // FILTER LATENCY
        perturb_edge  = -1;
        perturb_index = tx_count + 20;
        wait_cycles(60);
        if (!latency_differs || perturb_edge < 0) begin
            fail("no symbol differs after the perturbed pair");
        end else begin
            filter_latency = latency_first - perturb_edge + 1;
            $display("FIGURE filter_latency_cycles %0d", filter_latency);
            if (filter_latency != 5)
                fail($sformatf("filter latency %0d, expected 5", filter_latency));
        end
    endtask

    // CONVERGENCE
    task automatic test_converge();
        real         default_error;
        real         training_error;
        real         blind_error;
        logic [31:0] status;
        logic [63:0] slot [MAX_WORDS];
        longint      start;
        bit          reached;

        cycle_limit = 60000;
        start_bench();
        if (seed % 2 == 0)
            set_channel(0, 0.55, 2.0, -0.12, 0.06, 0.22, 0.12, 0.08, -0.05);
        program_standard(2);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;

        wait_cycles(20);
        clear_error_power();
        wait_cycles(400);
        default_error = error_power();

        training_error = default_error;
        start = cycle;
        forever begin
            clear_error_power();
            wait_cycles(400);
            read_status(status);
            if (status[10:8] == 3'd2)
                break;
            training_error = error_power();
            if (cycle - start > 30000) begin
                fail("the schedule did not reach the blind entry");
                break;
            end
        end

        wait_cycles(1000);
        clear_error_power();
        wait_cycles(1000);
        blind_error = error_power();
        $display("error power per symbol: %.1f with the default taps, %.1f after training, %.1f after blind",
                 default_error, training_error, blind_error);
        if (!(training_error < default_error / 4.0))
            fail("error power did not fall in training");
        if (!(blind_error < default_error / 2.0))
            fail("error power did not stay low in blind mode");
        expect_status("lock after convergence", STATUS_LOCK, 1'b1);

        // ROUNDING TIES IN THE ERROR UNIT
        // On a clean path without noise the centre-spike default gives symbol parts of 32 and 96 in size, and with
        // a radius of 64 x 211 every constant-modulus product lies exactly halfway between two errors. Blind updates
        // then meet round-half-to-even ties all the time, and the stored taps show an error rounded the other way,
        // which the symbols seldom do.
        noise_sigma = 0.0;
        set_channel(1, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
        program_schedule(0, 1'b1, 15, 1);
        program_schedule(1, 1'b0, 4, 0);
        apb_write_checked(ADDR_CM_RADIUS, 32'd13504);
        switch_to(1);
        wait_for_status("blind entry from the centre-spike default", 8, 3, 1, 4000, reached);
        wait_cycles(400);
        snapshot_now();
        read_slot(1, 0, slot);
    endtask

    // SWITCH EVENTS
    task automatic test_switch();
        logic [63:0] stored [MAX_WORDS];
        logic [63:0] copy [MAX_WORDS];
        logic [31:0] status;
        logic [31:0] status_before;
        bit          reached;
        int          latest;
        int          slot;
        logic [31:0] data;

        cycle_limit = 160000;
        start_bench();
        program_standard(1);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_for_status("lock on path 0", STATUS_LOCK, 1, 1, 8000, reached);

        // snapshot by APB
        snapshot_now();
        read_status(status);
        if (status[16] !== 1'b1 || status[23:20] !== 4'd0)
            fail($sformatf("after the first snapshot STATUS is %h", status));

        // A second event, to a path without a set, comes while the last restore word is in flight.
        // That word must not reach the taps, and the old sequence must not restart the schedule.
        switch_to(0);
        wait_cycles(words - 1);
        switch_to(1);
        wait_cycles(60);
        read_status(status);
        if (status[STATUS_PATH] !== 1'b1 || status[STATUS_LOCK] !== 1'b0 || status[STATUS_SWITCH] !== 1'b0)
            fail($sformatf("after the switch to path 1 STATUS is %h", status));

        // automatic snapshot from lock
        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd1);
        wait_for_status("automatic snapshot on path 1", 17, 1, 1, 12000, reached);
        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd0);
        snapshot_now();

        // second events during restores, both paths stored
        for (int delay = 1; delay <= 22; delay += 3) begin
            switch_to(delay % 2);
            wait_cycles(delay);
            switch_to((delay + 1) % 2);
            wait_cycles(40);
        end
        switch_to(0);
        wait_cycles(3);
        switch_to(0);
        wait_cycles(40);

        // snapshot requests against switch events, swept across the request edge
        for (int offset = 0; offset < 30; offset += 2) begin
            fork
                apb_write_checked(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
                begin
                    wait (psel === 1'b1);
                    @(posedge pclk);
                    repeat (offset) @(negedge clk);
                    note($sformatf("switch_event to path %0d, captured at edge %0d", switch_path, cycle + 1));
                    switch_event = 1'b1;
                    @(negedge clk);
                    switch_event = 1'b0;
                end
            join
            wait_cycles(40);
        end

        // twelve slots wrap around
        read_status(status_before);
        for (int n = 0; n < 13; n++)
            snapshot_now();
        read_status(status);
        latest = (int'(status_before[23:20]) + 13) % SLOTS;
        if (int'(status[23:20]) != latest)
            fail($sformatf("latest slot of path 0 is %0d after 13 snapshots, expected %0d", status[23:20], latest));

        // SNAPSHOTS ABORTED BY AN EVENT TO THE OTHER PATH
        // Every slot of path 0 holds a known set by now. The restore reads path 1, so nothing but the abort
        // keeps the word due after it from being written.
        for (int k = 2; k <= 6; k += 4) begin
            slot = model.path_valid[0] ? (model.latest_slot[0] + 1) % SLOTS : 0;
            fork
                apb_write_checked(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
                begin
                    wait (model.snapshot_running == 1'b1);
                    repeat (k) @(negedge clk);
                    note($sformatf("switch_event to path 1, captured at edge %0d, snapshot started at %0d",
                                   cycle + 1, model.snapshot_start));
                    switch_event = 1'b1;
                    switch_path  = 1'b1;
                    @(negedge clk);
                    switch_event = 1'b0;
                end
            join
            wait_cycles(words + 10);
            for (int w = k - 1; w <= k + 1; w++)
                for (int half = 0; half < 2; half++)
                    apb_read(snapshot_address(0, slot * words + w, half), data);
            switch_to(0);
            wait_cycles(words + 10);
        end

        // Both latest slots and the next slot of path 0 stay away from 0, so that the reset must clear them.
        read_status(status);
        while (status[23:20] == 4'd0 || status[23:20] == 4'd11) begin
            snapshot_now();
            read_status(status);
        end

        // CORE RESET ON PATH 1
        // The line moves while the core is in reset, so the current path comes from the level alone. The
        // core is in reset at one edge alone, the last edge of a snapshot, whose slot must then not become
        // the latest. Frame marks stop until the frame settings are written again.
        marks_on     = 1'b0;
        switch_path  = 1'b1;
        channel_path = 1;
        fork
            apb_write(ADDR_CTRL, 32'(CTRL_SNAPSHOT));
            begin
                wait (model.snapshot_running == 1'b1);
                repeat (words - 4) @(negedge clk);
                pulse_core_reset(1);
            end
        join
        wait_core_out_of_reset();
        read_status(status);
        if (status !== 32'h2)
            fail($sformatf("STATUS after the core reset on path 1 is %h", status));
        program_standard(2, 1'b0);
        start_frames(tx_count + 8);
        wait_for_status("lock on path 1", STATUS_LOCK, 1, 1, 8000, reached);
        snapshot_now();
        read_status(status);
        if (status[16] !== 1'b0 || status[17] !== 1'b1)
            fail($sformatf("the snapshot after the reset on path 1 went astray, STATUS %h", status));
        read_slot(1, 0, stored);

        switch_to(0);
        wait_cycles(400);
        switch_to(1);
        wait_cycles(words + 10);
        snapshot_now();
        read_slot(1, 1, copy);
        compare_slots("restored set on path 1", stored, copy);
    endtask

    // LOCK WINDOW CUT BY A SWITCH
    // After a restart the 64th update would set lock. The event is captured so that this symbol's error is
    // formed at E0 - 1 or E0, so its update is dropped and it must not enter the sums. STATUS is read
    // during the restore, before the restart at its end clears the sums anyway.
    task automatic test_lock_switch();
        logic [31:0] status;
        bit          reached;
        longint      switch_edge;
        longint      restore_end;

        cycle_limit = 20000;
        start_bench();
        program_standard(1);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_for_status("lock on path 0", STATUS_LOCK, 1, 1, 6000, reached);
        snapshot_now();

        for (int late = 0; late < 2; late++) begin
            apb_write_checked(ADDR_CTRL, 32'(CTRL_RESTART));
            wait_cycles(2);
            // With a sample in every cycle the count reaches 62 sixteen edges after 58, and the event is captured at
            // E0, 5 + late edges after that. The restore ends at E0 + 4 + words. The read is set up at the last pclk
            // falling edge from which the core performs it by then, and a phase step keeps it after E0.
            while (model.lock_count != 58)
                @(negedge clk);
            switch_edge = cycle + 21 + late;
            restore_end = switch_edge + 4 + words;
            fork
                begin
                    while (model.lock_count != 62)
                        @(negedge clk);
                    if (cycle + 5 + late != switch_edge)
                        fail($sformatf("lock count 62 at cycle %0d, expected at %0d", cycle, switch_edge - 5 - late));
                    repeat (4 + late) @(negedge clk);
                    note($sformatf("switch_event to path 0, captured at edge %0d, lock count %0d", cycle + 1,
                                   model.lock_count));
                    switch_event = 1'b1;
                    switch_path  = 1'b0;
                    @(negedge clk);
                    switch_event = 1'b0;
                end
                begin
                    do
                        @(negedge pclk);
                    while (cycle + transfer_latency + pclk_period <= restore_end);
                    if (cycle + transfer_latency <= switch_edge)
                        pclk_step = int'(switch_edge + 1 - cycle - transfer_latency);
                    apb_free_time = $realtime;
                    read_status(status);
                end
            join
            if (transfer_edge <= switch_edge || transfer_edge > restore_end)
                fail($sformatf("the STATUS read was performed at edge %0d, outside the restore from %0d to %0d",
                               transfer_edge, switch_edge, restore_end));
            if (status[STATUS_LOCK] !== 1'b0)
                fail($sformatf("STATUS %h during the restore, lock taken from a symbol whose update was dropped",
                               status));
            wait_cycles(words + 10);
        end
    endtask

    // RESETS ALONE
    task automatic check_symbols_around_reset(longint fall_cycle, longint release_cycle);
        longint first;
        first = release_cycle + 5;
        while (cycle < first + 4) begin
            @(negedge clk);
            if (cycle >= fall_cycle + 5 && cycle < first + 4 && symbol_valid !== 1'b0)
                fail("symbol_valid is not 0 while the core is in reset or refilling");
        end
        if (symbol_valid !== 1'b1)
            fail("the pair in the first cycle after the core reset gave no symbol four edges later");
    endtask

    task automatic random_register_access(output logic error);
        logic [31:0] data;
        int          choice;
        choice = int'(apb_random() % 4);
        case (choice)
            0: apb_transfer(1'b0, ADDR_STATUS, '0, data, error);
            1: apb_transfer(1'b0, ADDR_CM_RADIUS, '0, data, error);
            2: apb_transfer(1'b1, ADDR_PILOT_AMP, 32'd30 + (apb_random() % 5), data, error);
            default: apb_transfer(1'b0, ADDR_PILOT_AMP, '0, data, error);
        endcase
    endtask

    // Every register once, against the model
    task automatic read_all_registers();
        logic [31:0] data;
        for (int a = 0; a < 9; a++)
            apb_read(13'(4 * a), data);
        for (int j = 0; j < 8; j++)
            apb_read(ADDR_SCHED + 13'(4 * j), data);
    endtask

    task automatic check_reset_values();
        logic [31:0] data;
        apb_read(ADDR_CM_RADIUS, data);
        if (data !== 32'd13517)
            fail($sformatf("CM_RADIUS after the core reset is %h", data));
        apb_read(ADDR_PILOT_FRAME, data);
        if (data !== 32'h1000_0000)
            fail($sformatf("PILOT_FRAME after the core reset is %h", data));
        apb_read(ADDR_SCHED, data);
        if (data !== 32'h81)
            fail($sformatf("SCHED0 after the core reset is %h", data));
        apb_read(ADDR_STATUS, data);
        // frame marks go on, so the pilots may have aligned already
        if ((data & ~32'h10) !== {30'd0, switch_path, 1'b0})
            fail($sformatf("STATUS after the core reset is %h", data));
    endtask

    task automatic test_resets();
        logic [31:0] data;
        logic        error;
        longint      fall_cycle;
        longint      release_cycle;
        longint      release_pcycle;
        int          accepted;
        int          rejected;

        cycle_limit = 80000;
        start_bench();
        program_standard(1);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;

        // Core reset alone, with transfers running across it, released 24 + phase + phase mod 3 clk periods after a
        // pclk falling edge, for at least ten phases and for as many as a pclk period holds. At 10 clk periods to a
        // pclk period the releases miss one phase and take another twice.
        for (int phase = 0; phase < (pclk_period > 10 ? pclk_period : 10); phase++) begin
            @(negedge pclk);
            fork
                begin
                    // shifts the setup phases against the end of the reset
                    repeat (phase % 3) @(negedge pclk);
                    accepted = 0;
                    for (int n = 0; n < 8; n++) begin
                        random_register_access(error);
                        if (error === 1'b0)
                            accepted++;
                    end
                end
                begin
                    repeat (20 + phase) @(negedge clk);
                    fall_cycle = cycle;
                    note($sformatf("rst_n low for %0d cycles", 4 + phase % 3));
                    rst_n = 1'b0;
                    repeat (4 + phase % 3) @(negedge clk);
                    rst_n = 1'b1;
                    release_cycle = cycle;
                    check_symbols_around_reset(fall_cycle, release_cycle);
                end
            join
            if (accepted == 0)
                fail("no transfer was accepted around the core reset");
            check_reset_values();
            if (phase == 0)
                read_all_registers();
        end

        // LONG CORE RESET
        // Transfers set up while the front end sees the core in reset end at once with pslverr and read 0.
        apb_read(ADDR_CM_RADIUS, data);
        fork
            pulse_core_reset(100);
            begin
                wait_cycles(40);
                rejected = 0;
                for (int n = 0; n < 3; n++) begin
                    apb_transfer(1'b0, n == 1 ? ADDR_STATUS : ADDR_CM_RADIUS, '0, data, error);
                    if (error === 1'b1)
                        rejected++;
                end
                if (rejected == 0)
                    fail("no read during the long core reset ended with pslverr");
            end
        join
        wait_core_out_of_reset();

        // FIRST PAIR AFTER A CORE RESET
        // The samples stop before the reset and the buses carry all ones meanwhile. The first pair after it
        // is a pilot of a training block at step 0 and a large amplitude, so its regressor, which holds the
        // cleared samples, moves every tap.
        traffic_enable = 1'b0;
        marks_on       = 1'b0;
        idle_ones      = 1'b1;
        pulse_core_reset(4);
        wait_core_out_of_reset();
        idle_ones = 1'b0;
        program_frames(256, 0, 224, 1);
        program_schedule(0, 1'b1, 0, 1);
        program_schedule(1, 1'b1, 2, 200);
        program_schedule(2, 1'b1, 3, 400);
        program_schedule(3, 1'b0, 9, 0);
        program_lock(45000, 12000, 40000);
        apb_write_checked(ADDR_PILOT_AMP, 32'd255);
        start_frames(tx_count);
        traffic_enable = 1'b1;
        wait_cycles(40);
        apb_write_checked(ADDR_PILOT_AMP, 32'd32);
        wait_cycles(300);

        // APB reset alone, with a transfer cut off and one in the first cycle after
        for (int phase = 0; phase < 6; phase++) begin
            apb_write_checked(ADDR_PILOT_AMP, 32'd30 + 32'(phase));
            apb_begin(phase % 2 == 0, phase % 2 == 0 ? ADDR_LOCK_ERR : ADDR_STATUS, 32'd45000);
            repeat (phase / 2) @(negedge pclk);
            note($sformatf("presetn low for %0d pclk cycles", 1 + phase % 3));
            presetn = 1'b0;
            apb_abandon();
            repeat (1 + phase % 3) @(negedge pclk);
            presetn = 1'b1;
            release_pcycle = pcycle;
            // first pclk edge out of reset: presetn was 1 four edges before it
            while (pcycle < release_pcycle + 4)
                @(negedge pclk);
            apb_free_time = $realtime;
            apb_transfer(1'b1, ADDR_SCHED + 13'h1C, 32'h0123_0040 + 32'(phase), data, error);
            if (error !== 1'b0)
                fail("the write in the first cycle after the APB reset failed");
            apb_read(ADDR_SCHED + 13'h1C, data);
            if (data !== ((32'h0123_0040 + 32'(phase)) & 32'h0FFF_00F1))
                fail($sformatf("SCHED7 reads %h after the APB reset", data));
            apb_read(ADDR_PILOT_AMP, data);
            if (data !== 32'd30 + 32'(phase))
                fail($sformatf("PILOT_AMP reads %h, the core lost it in the APB reset", data));
            wait_cycles(20);
        end
        apb_write_checked(ADDR_LOCK_ERR, 32'd45000);
        wait_cycles(50);

        // ALIGNMENT IN STATUS
        for (int lead = 0; lead < 4; lead++)
            read_status_around_mark(1'b0, lead);
        read_status_around_mark(1'b1, 1);
        read_status_around_mark(1'b1, 4);
        hazard_require("STATUS read, edges after the aligning mark", 0, 3);
        hazard_require("STATUS read after a cut-off transfer, edges after the aligning mark", 1, 1);
        hazard_require("STATUS read after a cut-off transfer, edges after the aligning mark", 4, 4);
    endtask

    // STATUS bit 4 against the aligning mark, after a plain core reset and after a transfer that a core reset ended.
    // In the second case the core answers the cut-off request with an error acknowledge, and the next request
    // waits one pclk period for it to be seen low.
    task automatic read_status_around_mark(bit after_cut_off, int lead);
        logic [31:0] data;
        logic [31:0] status;
        logic        error;
        string       hazard;

        marks_on = 1'b0;
        if (after_cut_off) begin
            wait_cycles(20);
            fork
                apb_transfer(1'b1, ADDR_PILOT_AMP, 32'd40, data, error);
                begin
                    @(posedge psel);
                    rst_n = 1'b0;
                    repeat (12) @(negedge clk);
                    rst_n = 1'b1;
                end
            join
            if (error !== 1'b1)
                fail("a write cut off by a 12-cycle core reset ended without pslverr");
            request_delay = pclk_period;
        end else begin
            pulse_core_reset(12);
            wait_core_out_of_reset();
            wait_cycles(20);
        end

        forced_mark_sent = -1;
        mark_lead        = lead;
        read_status(status);
        hazard = after_cut_off ? "STATUS read after a cut-off transfer, edges after the aligning mark"
                               : "STATUS read, edges after the aligning mark";
        hazard_hit(hazard, transfer_edge - forced_mark_sent);
        if (status[STATUS_ALIGNED] !== (lead >= 2))
            fail($sformatf("%s %0d: STATUS bit 4 is %b", hazard, lead, status[STATUS_ALIGNED]));
        forced_mark_edge = -1;
    endtask

    // DESIGN REVIEW L1
    bit keep_restoring;

    task automatic test_restore_apb_reset();
        logic [31:0] data;
        logic        error;
        longint      release_pcycle;
        int          delay;
        bit          early_stop;

        cycle_limit = 60000;
        start_bench();
        program_standard(1);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_cycles(500);
        snapshot_now();

        for (int variant = 0; variant < 10; variant++) begin
            delay      = variant % 5;
            early_stop = variant >= 5;
            keep_restoring = 1'b1;
            fork
                while (keep_restoring) begin
                    switch_to(0);
                    wait_cycles(10);
                end
                begin
                    wait_cycles(25);
                    // read A of the SRAM being restored
                    apb_begin(1'b0, snapshot_address(0, 3, variant % 2), '0);
                    if (early_stop)
                        keep_restoring = 1'b0;
                    repeat (delay) @(negedge pclk);
                    note("presetn low for one pclk cycle");
                    presetn = 1'b0;
                    apb_abandon();
                    @(negedge pclk);
                    presetn = 1'b1;
                    release_pcycle = pcycle;
                    while (pcycle < release_pcycle + 4)
                        @(negedge pclk);

                    // write B in the first cycle after the reset, and its read-back
                    apb_free_time = $realtime;
                    apb_transfer(1'b1, ADDR_PILOT_AMP, 32'd40 + 32'(variant), data, error);
                    if (error !== 1'b0)
                        fail("write B after the APB reset ended with pslverr");
                    apb_read(ADDR_PILOT_AMP, data);
                    if (data !== 32'd40 + 32'(variant))
                        fail($sformatf("write B was not performed, PILOT_AMP reads %h", data));
                    apb_transfer(1'b1, template_address(variant % 2, 200 + variant), 32'hA5A5_0000 + 32'(variant),
                                 data, error);
                    apb_read(template_address(variant % 2, 200 + variant), data);
                    if (data !== 32'hA5A5_0000 + 32'(variant))
                        fail($sformatf("template write after the APB reset reads back %h", data));
                    keep_restoring = 1'b0;
                end
            join
            wait_cycles(60);
        end
        apb_write_checked(ADDR_PILOT_AMP, 32'd32);
        wait_cycles(100);

        // Switch events around a snapshot read of the path being restored, and around the end of the restore.
        // The samples stop, since only the transfers are checked here.
        traffic_enable = 1'b0;
        for (int offset = -2; offset <= 6; offset++)
            snapshot_read_against(1'b0, offset);
        for (int offset = -words - 1; offset <= 2 - words; offset++)
            snapshot_read_against(1'b0, offset);
        hazard_require("switch event after a snapshot read is performed", 0, 4);
        hazard_require("snapshot read against the restore reads", -1, 0);
        hazard_require("snapshot read against the restore reads", words - 1, words);

        // Core resets around a snapshot read
        for (int offset = -2; offset <= 6; offset++)
            snapshot_read_against(1'b1, offset);
        hazard_require("core reset after a snapshot read is performed", 0, 4);
    endtask

    // SNAPSHOT READ AGAINST A SWITCH EVENT OR A CORE RESET
    // The read is set up lead pclk periods after a pclk falling edge at cycle c, so the core performs it at edge
    // P = c + pclk_period lead + transfer_latency. An event driven at the n-th clk falling edge is captured at edge
    // c + n + 1, and a core reset started there holds the core in reset from edge c + n + 5. The offset is that edge
    // minus P.
    task automatic snapshot_read_against(bit core_reset, int offset);
        logic [31:0] data;
        logic [31:0] stored;
        logic        error;
        int          word;
        int          half;
        int          lead;
        int          steps;
        longint      event_edge;

        lead   = 1 + (words + 2) / pclk_period;
        word   = model.latest_slot[0] * words + (offset + 2 * words) % words;
        half   = (offset + 2 * words) % 2;
        stored = model.snapshot_word[0][word][32 * half +: 32];
        steps  = offset + pclk_period * lead + transfer_latency - (core_reset ? 5 : 1);
        @(negedge pclk);
        fork
            begin
                repeat (lead) @(negedge pclk);
                apb_free_time = $realtime;
                apb_transfer(1'b0, snapshot_address(0, word, half), '0, data, error);
            end
            begin
                repeat (steps) @(negedge clk);
                if (core_reset) begin
                    note($sformatf("rst_n low for 2 cycles, core in reset from edge %0d", cycle + 5));
                    event_edge = cycle + 5;
                    rst_n = 1'b0;
                    repeat (2) @(negedge clk);
                    rst_n = 1'b1;
                end else begin
                    note($sformatf("switch_event to path 0, captured at edge %0d", cycle + 1));
                    event_edge   = cycle + 1;
                    switch_event = 1'b1;
                    switch_path  = 1'b0;
                    channel_path = 0;
                    @(negedge clk);
                    switch_event = 1'b0;
                end
            end
        join

        if (core_reset) begin
            hazard_hit("core reset after a snapshot read is performed", event_edge - transfer_edge);
            // The acknowledge of a read that waits for no SRAM is raised at P + 4.
            if (event_edge - transfer_edge <= 4) begin
                if (error !== 1'b1 || data !== 32'd0)
                    fail($sformatf("snapshot read met by a core reset at P + %0d ended with pslverr %b, prdata %h",
                                   event_edge - transfer_edge, error, data));
            end else if (!(error === 1'b1 && data === 32'd0) && !(error === 1'b0 && data === stored)) begin
                fail($sformatf("snapshot read met by a core reset at P + %0d ended with pslverr %b, prdata %h",
                               event_edge - transfer_edge, error, data));
            end
            wait_core_out_of_reset();
        end else begin
            hazard_hit("switch event after a snapshot read is performed", event_edge - transfer_edge);
            hazard_hit("snapshot read against the restore reads", transfer_edge - event_edge);
            if (error !== 1'b0 || data !== stored)
                fail($sformatf("snapshot read met by a switch event at P + %0d ended with pslverr %b, prdata %h",
                               event_edge - transfer_edge, error, data));
            wait_cycles(words + 10);
            return;
        end

        // the same word once more, after the reset
        apb_transfer(1'b0, snapshot_address(0, word, half), '0, data, error);
        if (error !== 1'b0 || data !== stored)
            fail($sformatf("snapshot read after the core reset ended with pslverr %b, prdata %h, stored %h", error,
                           data, stored));
    endtask

    // DESIGN REVIEW L2
    task automatic test_reset_during_write();
        logic [31:0] data;
        logic        error;
        int          word;
        int          errors;
        int          count;
        int          lengths [7] = '{2, 3, 4, 6, 8, 12, 20};
        int          span;

        cycle_limit = 200000;
        start_bench();
        traffic_enable = 1'b1;
        wait_cycles(50);
        apb_wait_limit = 60;
        errors = 0;
        count  = 0;

        // Starts go over one pclk period and at least ten clk periods, from two edges before the one at which the
        // core performs the write.
        span = pclk_period > 10 ? pclk_period : 10;
        foreach (lengths[n])
            for (int offset = 0; offset < span; offset++) begin
                word = (n * span + offset) % 32;
                fork
                    begin
                        apb_transfer(1'b1, template_address(offset % 2, word), apb_random(), data, error);
                        if (error === 1'b1)
                            errors++;
                        count++;
                    end
                    begin
                        wait (psel === 1'b1);
                        repeat (offset + transfer_latency - 7) @(negedge clk);
                        note($sformatf("rst_n low for %0d cycles", lengths[n]));
                        rst_n = 1'b0;
                        repeat (lengths[n]) @(negedge clk);
                        rst_n = 1'b1;
                    end
                join
                wait_core_out_of_reset();
            end
        $display("%0d template writes met a core reset, %0d ended with pslverr", count, errors);

        apb_wait_limit = 400;
        traffic_enable = 1'b0;
        // Word w is written only in polarization w mod 2.
        for (int w = 0; w < 32; w++)
            apb_read(template_address(w % 2, w), data);
    endtask

    // DESIGN REVIEW L3
    task automatic test_frame_shift();
        logic [63:0] stored [MAX_WORDS];
        logic [63:0] copy [MAX_WORDS];
        logic [31:0] status;
        longint      marks;
        bit          reached;

        cycle_limit = 80000;
        start_bench();
        program_frames(1024, 32, 384, 1);
        write_templates(0, 384 / 8 + 2);
        program_schedule(0, 1'b1, 2, 200);
        program_schedule(1, 1'b1, 3, 0);
        program_lock(1500, 12000, 40000);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_for_status("lock on path 0", STATUS_LOCK, 1, 1, 8000, reached);
        snapshot_now();
        read_slot(0, 0, stored);

        switch_to(1);
        wait_cycles(300);
        apb_write_checked(ADDR_PILOT_FRAME, pilot_frame_word(32, 384, 3));

        // back to path 0 over a fiber 980 symbols longer, the framer still on the old phase
        switch_to(0);
        pilot_origin = pilot_origin + 980;
        marks = marks_sent;
        while (marks_sent < marks + 2)
            @(negedge clk);
        mark_origin = pilot_origin;
        wait_cycles(50);
        read_status(status);
        if (status[STATUS_ALIGNED] !== 1'b0)
            fail("the pilots aligned on the old frame phase");
        snapshot_now();
        read_slot(0, 1, copy);
        compare_slots("taps before the new alignment", stored, copy);

        wait_cycles(3500);
        read_status(status);
        if (status[STATUS_ALIGNED] !== 1'b1)
            fail("the pilots did not align on the new frame phase");
        expect_status("lock after the new alignment", STATUS_LOCK, 1'b1);
    endtask

    // SRAM AND REGISTER CONTENTION
    task automatic random_snapshot_read(int path, logic [31:0] status);
        logic [31:0] data;
        int          slot;
        int          word;
        slot = (int'(path == 0 ? status[23:20] : status[27:24]) + int'(apb_random() % 2)) % SLOTS;
        word = slot * words + int'(apb_random() % words);
        apb_read(snapshot_address(path, word, int'(apb_random() % 2)), data);
    endtask

    task automatic register_round_trip(logic [12:0] address, logic [31:0] value, logic [31:0] mask);
        logic [31:0] data;
        apb_write_checked(address, value);
        apb_read(address, data);
        if (data !== (value & mask))
            fail($sformatf("register %h reads %h after writing %h", address, data, value));
    endtask

    task automatic expect_error(bit write, logic [12:0] address);
        logic [31:0] data;
        logic        error;
        apb_transfer(write, address, 32'hFFFF_FFFF, data, error);
        if (error !== 1'b1)
            fail($sformatf("%s of %h did not end with pslverr", write ? "write" : "read", address));
        if (!write && data !== 32'd0)
            fail($sformatf("failed read of %h returned %h", address, data));
    endtask

    // A restart performed between S and C clears lock, so the automatic snapshot must not be marked. The
    // setup phase of a transfer started at a pclk falling edge is sampled at the next rising edge, and the
    // core performs it transfer_latency clk edges after the falling edge, from S to S + 11 here.
    task automatic restart_during_auto_snapshot();
        longint interval;
        longint remaining;
        longint start;
        interval = 1024 * longint'(model.reg_snap_interval[7:0]);
        start    = cycle;
        forever begin
            @(negedge pclk);
            remaining = interval - model.snapshot_timer;
            if (model.snapshot_timer > 0 && remaining <= transfer_latency - 1)
                break;
            if (model.auto_request)
                break;
            if (model.snapshot_running && model.snapshot_auto
                && cycle - model.snapshot_start <= 11 - transfer_latency)
                break;
            if (cycle - start > 20000) begin
                fail("no automatic snapshot to restart against");
                return;
            end
        end
        note($sformatf("restart against the automatic snapshot: timer %0d, running %b, started at %0d",
                       model.snapshot_timer, model.snapshot_running, model.snapshot_start));
        apb_free_time = $realtime;
        apb_write_checked(ADDR_CTRL, 32'(CTRL_RESTART));
    endtask

    // TEMPLATE ACCESS AGAINST A PILOT FETCH
    // A transfer set up at a pclk falling edge at cycle c, with the low phase stretched by r clk periods, is
    // performed at P = c + transfer_latency + r and would take its SRAM at P + 2. The next fetches are due every 8
    // edges after the last one recorded, so r picks the fetch and the offset. A read takes the word being fetched. A
    // write takes a word that no pilot uses, so that its outcome is fixed, and the word is read back after the sweep.
    task automatic template_access_against_fetch(bit write, int offset, int polarization, int word);
        logic [31:0] data;
        logic        error;
        longint      last;
        longint      step;
        longint      fetch;
        longint      position;
        longint      first;
        longint      length;
        longint      start;

        first = longint'(model.reg_pilot_frame[10:0]);
        length = longint'(model.reg_pilot_frame[27:16]);
        start = cycle;
        forever begin
            @(negedge pclk);
            if (cycle - start > 4000) begin
                fail("no pilot fetch to place a template access against");
                return;
            end
            if (fetch_count == 0)
                continue;
            last     = fetch_edge[(fetch_count - 1) % 16];
            step     = modulo(last + offset - cycle - transfer_latency - 2, 8);
            fetch    = cycle + transfer_latency + 2 + step - offset;
            position = model.frame_position + (fetch - 4 - cycle);
            if (model.aligned && position >= first && position < first + length && last > cycle - 8)
                break;
        end

        if (!write)
            word = int'((position - first) / 8);
        pclk_step     = int'(step);
        apb_free_time = $realtime;
        apb_transfer(write, template_address(polarization, word), write ? apb_random() : '0, data, error);
        if (write) begin
            hazard_hit("template write against a pilot fetch", fetch_offset(transfer_edge + 2));
            if (error !== 1'b0)
                fail($sformatf("template write of word %0d against a fetch ended with pslverr", word));
        end else begin
            hazard_hit("template read against a pilot fetch", fetch_offset(transfer_edge + 2));
            if (error !== 1'b0 || data !== model.template_word[polarization][word])
                fail($sformatf("template read of word %0d against a fetch ended with pslverr %b, prdata %h", word,
                               error, data));
        end
    endtask

    // SNAPSHOT READ AGAINST AN AUTOMATIC SNAPSHOT
    // The snapshot timer gives the edge S at which the next automatic snapshot is taken, and a pclk phase step
    // places the read so that the core performs it at S + offset. The read takes the word that the SRAM writes
    // at S + 2 + offset, the edge at which it would take the SRAM. Every slot must hold a known set beforehand,
    // so that the word before the snapshot can be checked too.
    task automatic snapshot_read_against_auto(int offset);
        logic [31:0] data;
        logic        error;
        longint      interval;
        longint      step;
        longint      start;
        int          path;
        int          slot;
        int          word;
        int          half;
        logic [63:0] previous;
        logic [31:0] expected;
        logic [31:0] status;
        longint      met;

        // Random reads of the path fill the wait while the snapshot is far off.
        interval = 1024 * longint'(model.reg_snap_interval[7:0]);
        start    = cycle;
        read_status(status);
        forever begin
            @(negedge pclk);
            if (cycle - start > 4 * interval) begin
                fail("no automatic snapshot to place a read against");
                return;
            end
            step = interval - model.snapshot_timer + 1 + offset - transfer_latency;
            if (model.lock && model.snapshot_timer > 0 && !model.snapshot_running && step >= 0 && step < pclk_period)
                break;
            if (step > 200)
                random_snapshot_read(model.current_path, status);
        end

        path = model.current_path;
        slot = model.path_valid[path] ? (model.latest_slot[path] + 1) % SLOTS : 0;
        word = slot * words + (offset < 0 ? 0 : offset >= words ? words - 1 : offset);
        half = offset & 1;
        if (!model.snapshot_known[path][word])
            fail($sformatf("snapshot word %0d of path %0d is not known before the read", word, path));
        previous      = model.snapshot_word[path][word];
        pclk_step     = int'(step);
        apb_free_time = $realtime;
        apb_transfer(1'b0, snapshot_address(path, word, half), '0, data, error);
        met = transfer_edge - model.snapshot_start;
        if (met > -10 && met < 40)
            hazard_hit("snapshot read against an automatic snapshot", met);
        expected = met < 0 ? previous[32 * half +: 32] : model.snapshot_word[path][word][32 * half +: 32];
        if (error !== 1'b0 || data !== expected)
            fail($sformatf("snapshot read performed at S + %0d ended with pslverr %b, prdata %h, expected %h", met,
                           error, data, expected));
    endtask

    task automatic test_contention();
        logic [31:0] data;
        logic [31:0] status;
        int          word;
        int          choice;
        longint      stop_cycle;
        bit          reached;
        int          auto_offsets [5];

        cycle_limit = 120000;
        auto_offsets = '{-1, 0, 1, words - 1, words};
        start_bench();
        program_frames(256, 8, 240, 1);
        write_templates(0, 32);
        program_schedule(0, 1'b1, 3, 0);
        program_lock(1500, 12000, 40000);
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_cycles(300);

        // template SRAMs against the pilot reader
        for (int n = 0; n < 60; n++) begin
            choice = int'(apb_random() % 3);
            word   = int'(apb_random() % 32);
            case (choice)
                0: apb_read(template_address(n % 2, word), data);
                1: apb_write_checked(template_address(n % 2, 40 + int'(apb_random() % 200)),
                                     apb_random());
                default: apb_write_checked(template_address(n % 2, word), template_word(n % 2, word));
            endcase
            repeat (apb_random() % 3) @(negedge pclk);
        end

        // template SRAMs against single fetches, each offset in turn
        for (int offset = -2; offset <= 2; offset++)
            for (int write = 0; write < 2; write++)
                template_access_against_fetch(write, offset, (offset + 2) % 2, 240 + offset);
        hazard_require("template read against a pilot fetch", -1, 1);
        hazard_require("template write against a pilot fetch", -1, 1);
        for (int offset = -2; offset <= 2; offset++)
            apb_read(template_address((offset + 2) % 2, 240 + offset), data);

        // snapshot SRAMs against automatic snapshots and restores, on each path
        // The samples stop during the directed reads on path 0, so no update comes, lock holds and the automatic
        // snapshots go on at a lower cost of simulation. The slots then hold older taps than those that the
        // snapshots write into them. On path 1 the samples run, and the taps move between automatic snapshots.
        for (int path = 0; path < 2; path++) begin
            if (path == 1) begin
                switch_to(1);
                wait_for_status("lock on path 1", STATUS_LOCK, 1, 1, 6000, reached);
            end
            apb_write_checked(ADDR_SNAP_INTERVAL, 32'd1);
            stop_cycle = cycle + 3000;
            // On path 0 the directed reads, with random reads while they wait, outlast the window.
            if (path == 0) begin
                traffic_enable = 1'b0;
                restart_during_auto_snapshot();
                traffic_enable = 1'b1;
                for (int n = 0; n < SLOTS; n++)
                    snapshot_now();
                wait_for_status("lock after the restart", STATUS_LOCK, 1, 1, 6000, reached);
                traffic_enable = 1'b0;
                foreach (auto_offsets[n])
                    snapshot_read_against_auto(auto_offsets[n]);
                hazard_require("snapshot read against an automatic snapshot", -1, 1);
                hazard_require("snapshot read against an automatic snapshot", words - 1, words);
            end
            while (cycle < stop_cycle) begin
                read_status(status);
                for (int n = 0; n < 6; n++)
                    random_snapshot_read(path, status);
            end
            apb_write_checked(ADDR_SNAP_INTERVAL, 32'd0);
            traffic_enable = 1'b1;
            wait_cycles(50);
            for (int n = 0; n < 8; n++) begin
                read_status(status);
                fork
                    begin
                        wait_cycles(int'(apb_random() % 40));
                        switch_to(path);
                    end
                    for (int k = 0; k < 4; k++)
                        random_snapshot_read(path, status);
                join
            end
        end

        // register writes during traffic
        for (int n = 0; n < 2; n++) begin
            register_round_trip(ADDR_CM_RADIUS, 32'd13517 + (apb_random() % 512) - 256 + 32'hFFFC_0000,
                                32'h0003_FFFF);
            register_round_trip(ADDR_PILOT_AMP, 32'd30 + (apb_random() % 5) + 32'hFFFF_FF00, 32'hFF);
            register_round_trip(ADDR_LOCK_ERR, apb_random(), 32'h001F_FFFF);
            register_round_trip(ADDR_PWR_MIN, apb_random() % 20000, 32'h0007_FFFF);
            register_round_trip(ADDR_PWR_MAX, apb_random(), 32'h0007_FFFF);
            register_round_trip(ADDR_SNAP_INTERVAL, apb_random() % 3 + 32'hFFFF_FF00, 32'hFF);
            for (int j = 0; j < 8; j++)
                register_round_trip(ADDR_SCHED + 13'(4 * j),
                                    (apb_random() & 32'hF0F0_FFFF) | 32'h0000_0050 | 32'(j == 0),
                                    32'h0FFF_00F1);
            apb_write_checked(ADDR_CTRL, n % 2 == 0 ? 32'(CTRL_RESTART) : 32'(CTRL_RESTART | CTRL_SNAPSHOT));
            apb_read(ADDR_CTRL, data);
            if (data !== 32'd0)
                fail($sformatf("CTRL reads %h", data));
            read_status(status);
            wait_cycles(int'(apb_random() % 300));
        end
        program_schedule(0, 1'b1, 3, 0);
        for (int j = 1; j < 8; j++)
            program_schedule(j, 1'b0, 9, 0);
        apb_write_checked(ADDR_CM_RADIUS, 32'd13517);
        apb_write_checked(ADDR_PILOT_AMP, 32'd32);
        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd0);

        // SATURATION
        // A huge radius at step 0 drives the taps and then the symbols into saturation, while blocks of one
        // update each take the schedule to entry 7, which holds.
        for (int j = 0; j < 8; j++)
            program_schedule(j, j == 0, 0, 1);
        apb_write_checked(ADDR_CM_RADIUS, 32'h3FFFF);
        apb_write_checked(ADDR_CTRL, 32'(CTRL_RESTART));
        wait_cycles(300);
        read_status(status);
        if (status[10:8] !== 3'd7)
            fail($sformatf("schedule entry %0d after eight short entries", status[10:8]));

        // addresses that fail
        traffic_enable = 1'b0;
        expect_error(1'b0, 13'h024);
        expect_error(1'b1, 13'h03C);
        expect_error(1'b0, 13'h060);
        expect_error(1'b1, 13'h07C);
        expect_error(1'b0, 13'h400);
        expect_error(1'b1, 13'h7FC);
        expect_error(1'b1, ADDR_STATUS);
        expect_error(1'b1, snapshot_address(0, 5, 0));
        expect_error(1'b1, snapshot_address(1, 200, 1));
        wait_cycles(100);
    endtask

    // GAPS, LOCK AND DEAD FIBER
    task automatic test_gaps();
        logic [31:0] status;
        bit          reached;
        longint      aligned_cycle;
        longint      entry_cycle;

        cycle_limit = 120000;
        start_bench();
        program_standard(1);
        program_schedule(1, 1'b1, 3, 100);
        gap_permille  = 250;
        marks_in_gaps = 1'b1;
        start_frames(tx_count + 8);
        traffic_enable = 1'b1;
        wait_for_status("blind entry with gaps", 8, 3, 2, 30000, reached);
        wait_for_status("lock with gaps", STATUS_LOCK, 1, 1, 6000, reached);

        // Lock from the old path, with automatic snapshots on, must not save a set for the new path.
        // ALIGN_FRAMES at 0 counts as 1 for the next alignment. The marks stop before the event, so that
        // none can align the pilots before the check below.
        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd1);
        apb_write_checked(ADDR_PILOT_FRAME, pilot_frame_word(pilot_offset, pilot_length, 0));
        marks_on = 1'b0;
        wait_cycles(10);
        switch_to(1);
        wait_cycles(10);
        read_status(status);
        if (status[STATUS_LOCK] !== 1'b0)
            fail("lock from path 0 survived the switch");

        // no marks for a while: the training entry must not count
        wait_cycles(1200);
        read_status(status);
        if (status[10:8] !== 3'd0 || status[STATUS_ALIGNED] !== 1'b0 || status[17] !== 1'b0)
            fail($sformatf("without frame marks STATUS is %h", status));
        apb_write_checked(ADDR_SNAP_INTERVAL, 32'd0);
        marks_on = 1'b1;

        aligned_cycle = -1;
        entry_cycle   = -1;
        while (entry_cycle < 0 && cycle < cycle_limit - 20000) begin
            read_status(status);
            if (status[STATUS_ALIGNED] === 1'b1 && aligned_cycle < 0)
                aligned_cycle = cycle;
            if (status[10:8] !== 3'd0)
                entry_cycle = cycle;
            wait_cycles(50);
        end
        // 200 pilot blocks need at least 800 captured symbols after the alignment
        if (aligned_cycle < 0 || entry_cycle - aligned_cycle < 800)
            fail($sformatf("training entry 0 ended at cycle %0d, aligned at %0d", entry_cycle, aligned_cycle));

        wait_for_status("blind entry on path 1", 8, 3, 2, 30000, reached);
        wait_for_status("lock on path 1", STATUS_LOCK, 1, 1, 6000, reached);

        // power above the window
        apb_write_checked(ADDR_PWR_MAX, 32'd15000);
        wait_for_status("lock cleared by the power ceiling", STATUS_LOCK, 1, 0, 6000, reached);
        apb_write_checked(ADDR_PWR_MAX, 32'd40000);
        wait_for_status("lock back under the power ceiling", STATUS_LOCK, 1, 1, 6000, reached);

        // A floor just under the mean power keeps lock only if the sums are exact.
        apb_write_checked(ADDR_PWR_MIN, 32'd18500);
        for (int n = 0; n < 4; n++) begin
            wait_cycles(200);
            read_status(status);
        end
        apb_write_checked(ADDR_PWR_MIN, 32'd12000);

        // dead fiber: the blind error vanishes too, only the power window keeps lock off
        dead_fiber = 1'b1;
        wait_cycles(800);
        for (int n = 0; n < 8; n++) begin
            read_status(status);
            if (status[STATUS_LOCK] !== 1'b0)
                fail("a dead fiber reports lock");
            wait_cycles(120);
        end
        apb_write_checked(ADDR_PWR_MIN, 32'd0);
        wait_for_status("lock on noise without a power window", STATUS_LOCK, 1, 1, 6000, reached);
        apb_write_checked(ADDR_PWR_MIN, 32'd12000);
        wait_for_status("lock cleared by the power window", STATUS_LOCK, 1, 0, 6000, reached);
        dead_fiber = 1'b0;
        wait_cycles(50);
    endtask

    initial begin
        failures           = 0;
        mismatches         = 0;
        symbols_compared   = 0;
        transfers_compared = 0;
        cycle_limit        = 400000;
        seed               = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        traffic_state = seed_state(seed, 1);
        taps   = model.TAPS;
        words  = (4 * taps * 36 + 63) / 64;
        oldest = -((taps - ((taps - 1) / 2) % 2) / 2);
        apb_state     = seed_state(seed, 2);
        $display("%s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload":       test_workload();
            "converge":       test_converge();
            "switch":         test_switch();
            "resets":         test_resets();
            "restore_apb_reset": test_restore_apb_reset();
            "reset_during_write": test_reset_during_write();
            "frame_shift":    test_frame_shift();
            "contention":     test_contention();
            "gaps":           test_gaps();
            "lock_switch":    test_lock_switch();
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        finish_bench();
    end

endmodule
