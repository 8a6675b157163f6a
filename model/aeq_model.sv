module aeq_model #(
    parameter TAPS = 5
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_valid,
    input  logic [11:0] sample_x_i,
    input  logic [11:0] sample_x_q,
    input  logic [11:0] sample_y_i,
    input  logic [11:0] sample_y_q,

    output logic        symbol_valid,
    output logic [8:0]  symbol_x_i,
    output logic [8:0]  symbol_x_q,
    output logic [8:0]  symbol_y_i,
    output logic [8:0]  symbol_y_q,

    input  logic        frame_start,
    input  logic        switch_event,
    input  logic        switch_path,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [12:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CENTRE      = (TAPS - 1) / 2;
    localparam int ANCHOR      = CENTRE % 2;
    localparam int VECTOR_BITS = 4 * TAPS * 36;
    localparam int WORDS       = (VECTOR_BITS + 63) / 64;
    localparam int DEPTH       = TAPS + 1;
    localparam int LOG_SIZE    = 4096;
    localparam int FLIGHT      = 6;

    // TESTBENCH CONTROLS
    bit      suppress_enable  = 1'b0;
    longint  suppress_capture = -1;
    longint  capture_count    = 0;

    // ARITHMETIC
    function automatic longint round_even(longint value, int shift);
        longint quotient;
        longint remainder;
        longint half;
        if (shift <= 0)
            return value;
        quotient  = value >>> shift;
        remainder = value - (quotient <<< shift);
        half      = longint'(1) <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0]))
            quotient = quotient + 1;
        return quotient;
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint low;
        longint high;
        low  = -(longint'(1) <<< (bits - 1));
        high = (longint'(1) <<< (bits - 1)) - 1;
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic longint sample_value(logic [5:0] raw);
        bit [5:0] known;
        known = raw;
        return longint'($signed(known));
    endfunction

    function automatic longint product_real(longint a, longint b, longint u, longint v);
        return a * u - b * v;
    endfunction

    function automatic longint product_imag(longint a, longint b, longint u, longint v);
        return a * v + b * u;
    endfunction

    function automatic longint pilot_level(bit [1:0] code);
        case (code)
            2'd0: return -3;
            2'd1: return -1;
            2'd2: return 1;
            default: return 3;
        endcase
    endfunction

    // MEMORIES
    // Contents survive resets. A flag per word tells whether its value is certain.
    bit [31:0] template_word [2][256];
    bit        template_known [2][256];
    bit [63:0] snapshot_word [2][256];
    bit        snapshot_known [2][256];

    function automatic bit word_known(int target, int address);
        if (address < 0 || address > 255)
            return 1'b0;
        case (target)
            0, 1:    return template_known[target][address];
            2, 3:    return snapshot_known[target - 2][address];
            default: return 1'b0;
        endcase
    endfunction

    // CAPTURE LOG
    longint log_index    [LOG_SIZE];
    bit     log_selected [LOG_SIZE];
    bit     log_update   [LOG_SIZE];
    bit     log_applied  [LOG_SIZE];

    initial begin
        for (int i = 0; i < LOG_SIZE; i++) begin
            log_index[i]    = -1;
            log_selected[i] = 1'b0;
            log_update[i]   = 1'b0;
            log_applied[i]  = 1'b0;
        end
    end

    function automatic int log_slot(longint capture_index);
        return int'(capture_index % longint'(LOG_SIZE));
    endfunction

    function automatic bit logged(longint capture_index);
        if (capture_index < 0)
            return 1'b0;
        return log_index[log_slot(capture_index)] == capture_index;
    endfunction

    function automatic bit was_selected(longint capture_index);
        return logged(capture_index) && log_selected[log_slot(capture_index)];
    endfunction

    // Selected and passed the edge 6 decision (blind, or a pilot in training).
    function automatic bit gave_update(longint capture_index);
        return logged(capture_index) && log_update[log_slot(capture_index)];
    endfunction

    // Written into the taps at edge 11 (not frozen, dropped or suppressed).
    function automatic bit was_applied(longint capture_index);
        return logged(capture_index) && log_applied[log_slot(capture_index)];
    endfunction

    // CORE STATE
    bit [3:0] reset_history = 4'b0000;     // rst_n at the last four edges, bit 3 the oldest
    bit       core_in_reset = 1'b1;
    longint   edge_number   = 0;

    longint   sample_history [2][2][DEPTH];  // polarization, part, age (0 newest)
    longint   window         [2][2][TAPS];
    longint   tap            [4][2][TAPS];   // FIR, part, tap

    bit       pipe_valid  [4];
    longint   pipe_symbol [4][4];            // x_i, x_q, y_i, y_q
    longint   new_symbol  [4];

    bit       flight_active      [FLIGHT];
    longint   flight_index       [FLIGHT];
    longint   flight_edge        [FLIGHT];   // capture edge of the selected symbol
    bit       flight_pilot       [FLIGHT];
    longint   flight_pilot_index [FLIGHT];
    int       flight_step        [FLIGHT];
    longint   flight_window      [FLIGHT][2][2][TAPS];
    longint   flight_symbol      [FLIGHT][4];
    longint   flight_error       [FLIGHT][4];
    bit       flight_lock        [FLIGHT];   // error taken by the lock detector at edge 8
    longint   flight_error_power [FLIGHT];
    longint   flight_symbol_power[FLIGHT];

    // registers
    bit [31:0] reg_cm_radius;
    bit [31:0] reg_pilot_amp;
    bit [31:0] reg_pilot_frame;
    bit [31:0] reg_lock_err;
    bit [31:0] reg_pwr_min;
    bit [31:0] reg_pwr_max;
    bit [31:0] reg_snap_interval;
    bit [31:0] reg_sched [8];

    // schedule and selection
    int       schedule_entry;
    longint   schedule_blocks;
    int       select_counter;
    bit       restart_pending;

    // pilots
    bit       mark_pending;
    int       mark_count;
    bit       aligned;
    bit       status_aligned;                // STATUS bit 4, one edge behind the marking capture
    longint   frame_position;

    // lock detector
    longint   lock_sum_error;
    longint   lock_sum_power;
    int       lock_count;
    bit       lock;

    // paths and snapshots
    bit       current_path;
    bit       path_valid  [2];
    int       latest_slot [2];
    bit       snapshot_running;
    longint   snapshot_start;
    bit       snapshot_path;
    int       snapshot_slot;
    bit       snapshot_auto;
    bit [WORDS*64-1:0] snapshot_vector;
    longint   snapshot_timer;
    bit       manual_request;
    bit       auto_request;

    // switch sequence
    bit       switch_captured;
    bit       switch_captured_path;
    bit       sequence_running;
    longint   sequence_end;
    longint   default_edge;                  // centre-spike load due, -1 for none
    bit       restore_active [2];            // the older restore first
    bit       restore_path   [2];
    int       restore_base   [2];            // first SRAM word of the slot
    longint   restore_first  [2];            // edge at which word 0 reaches the taps
    longint   restore_until  [2];            // last edge at which a word may reach the taps

    bit       memory_busy [2];

    // TAP VECTOR
    function automatic bit [WORDS*64-1:0] pack_taps();
        bit [WORDS*64-1:0] vector;
        vector = '0;
        for (int f = 0; f < 4; f++)
            for (int k = 0; k < TAPS; k++)
                for (int part = 0; part < 2; part++)
                    vector[36 * (TAPS * f + k) + 18 * part +: 18] = 18'(tap[f][part][k]);
        return vector;
    endfunction

    task automatic unpack_taps(bit [WORDS*64-1:0] vector);
        bit [17:0] field;
        for (int f = 0; f < 4; f++)
            for (int k = 0; k < TAPS; k++)
                for (int part = 0; part < 2; part++) begin
                    field = vector[36 * (TAPS * f + k) + 18 * part +: 18];
                    tap[f][part][k] = longint'($signed(field));
                end
    endtask

    task automatic load_centre_spike();
        for (int f = 0; f < 4; f++)
            for (int k = 0; k < TAPS; k++) begin
                tap[f][0][k] = 0;
                tap[f][1][k] = 0;
            end
        tap[0][0][CENTRE] = 65536;
        tap[3][0][CENTRE] = 65536;
    endtask

    // Coefficient seen by the filter, bits 17:8 of the tap
    function automatic longint coefficient(int f, int part, int k);
        return tap[f][part][k] >>> 8;
    endfunction

    // FILTER
    task automatic compute_symbol();
        longint sum [2][2];
        int     p;
        int     q;
        for (int out = 0; out < 2; out++) begin
            sum[out][0] = 0;
            sum[out][1] = 0;
        end
        for (int f = 0; f < 4; f++) begin
            p = f / 2;
            q = f % 2;
            for (int k = 0; k < TAPS; k++) begin
                sum[p][0] += product_real(coefficient(f, 0, k), coefficient(f, 1, k),
                                          window[q][0][k], window[q][1][k]);
                sum[p][1] += product_imag(coefficient(f, 0, k), coefficient(f, 1, k),
                                          window[q][0][k], window[q][1][k]);
            end
        end
        for (int out = 0; out < 2; out++)
            for (int part = 0; part < 2; part++)
                new_symbol[2 * out + part] = saturate(round_even(sum[out][part], 6), 9);
    endtask

    // ERROR
    task automatic compute_error(int slot, bit training);
        longint symbol_re;
        longint symbol_im;
        longint radius;
        longint modulus;
        bit [3:0] index;
        longint amplitude;
        for (int p = 0; p < 2; p++) begin
            symbol_re = flight_symbol[slot][2 * p];
            symbol_im = flight_symbol[slot][2 * p + 1];
            if (training) begin
                index = 4'(template_word[p][int'(flight_pilot_index[slot] / 8) % 256]
                           >> (4 * (flight_pilot_index[slot] % 8)));
                amplitude = longint'(reg_pilot_amp[7:0]);
                flight_error[slot][2 * p]     = saturate(pilot_level(index[1:0]) * amplitude - symbol_re, 10);
                flight_error[slot][2 * p + 1] = saturate(pilot_level(index[3:2]) * amplitude - symbol_im, 10);
            end else begin
                radius  = longint'(reg_cm_radius[17:0]);
                modulus = radius - (symbol_re * symbol_re + symbol_im * symbol_im);
                flight_error[slot][2 * p]     = saturate(round_even(symbol_re * modulus, 12), 10);
                flight_error[slot][2 * p + 1] = saturate(round_even(symbol_im * modulus, 12), 10);
            end
        end
    endtask

    // GRADIENT AND UPDATE
    task automatic apply_update(int slot);
        int     p;
        int     q;
        longint error_re;
        longint error_im;
        longint gradient_re;
        longint gradient_im;
        int     step;
        step = flight_step[slot];
        for (int f = 0; f < 4; f++) begin
            p = f / 2;
            q = f % 2;
            error_re = flight_error[slot][2 * p];
            error_im = flight_error[slot][2 * p + 1];
            for (int k = 0; k < TAPS; k++) begin
                gradient_re = product_real(error_re, error_im,
                                           flight_window[slot][q][0][k], -flight_window[slot][q][1][k]);
                gradient_im = product_imag(error_re, error_im,
                                           flight_window[slot][q][0][k], -flight_window[slot][q][1][k]);
                tap[f][0][k] = saturate(tap[f][0][k] + round_even(gradient_re, step), 18);
                tap[f][1][k] = saturate(tap[f][1][k] + round_even(gradient_im, step), 18);
            end
        end
    endtask

    // RESTART
    task automatic restart();
        schedule_entry  = 0;
        schedule_blocks = 0;
        select_counter  = 0;
        lock            = 1'b0;
        lock_sum_error  = 0;
        lock_sum_power  = 0;
        lock_count      = 0;
        snapshot_timer  = 0;
        for (int slot = 0; slot < FLIGHT; slot++)
            flight_lock[slot] = 1'b0;
    endtask

    // STATUS
    function automatic bit [31:0] status_word();
        bit [31:0] status;
        status     = '0;
        status[0]  = lock;
        status[1]  = current_path;
        status[2]  = sequence_running;
        status[3]  = snapshot_running;
        status[4]  = status_aligned;
        status[10:8]  = 3'(schedule_entry);
        status[16] = path_valid[0];
        status[17] = path_valid[1];
        status[23:20] = 4'(latest_slot[0]);
        status[27:24] = 4'(latest_slot[1]);
        return status;
    endfunction

    // CORE RESET
    task automatic reset_core();
        longint word;
        if (snapshot_running) begin
            word = edge_number - snapshot_start - 2;
            if (word >= 0 && word < longint'(WORDS))
                snapshot_known[snapshot_path][snapshot_slot * WORDS + int'(word)] = 1'b0;
        end

        load_centre_spike();
        for (int p = 0; p < 2; p++)
            for (int part = 0; part < 2; part++)
                for (int age = 0; age < DEPTH; age++)
                    sample_history[p][part][age] = 0;
        for (int stage = 0; stage < 4; stage++)
            pipe_valid[stage] = 1'b0;
        for (int slot = 0; slot < FLIGHT; slot++)
            flight_active[slot] = 1'b0;
        default_edge      = -1;
        restore_active[0] = 1'b0;
        restore_active[1] = 1'b0;

        reg_cm_radius     = 32'd13517;
        reg_pilot_amp     = 32'd32;
        reg_pilot_frame   = 32'h1000_0000;
        reg_lock_err      = '0;
        reg_pwr_min       = '0;
        reg_pwr_max       = '0;
        reg_snap_interval = '0;
        reg_sched[0]      = 32'h81;
        for (int j = 1; j < 8; j++)
            reg_sched[j] = '0;

        restart();
        restart_pending  = 1'b0;
        mark_pending     = 1'b0;
        mark_count       = 0;
        aligned          = 1'b0;
        status_aligned   = 1'b0;
        frame_position   = 0;
        current_path     = switch_path;
        path_valid[0]    = 1'b0;
        path_valid[1]    = 1'b0;
        latest_slot[0]   = 0;
        latest_slot[1]   = 0;
        snapshot_running = 1'b0;
        manual_request   = 1'b0;
        auto_request     = 1'b0;
        switch_captured  = 1'b0;
        sequence_running = 1'b0;
        symbol_valid    <= 1'b0;
    endtask

    // SWITCH SEQUENCE
    task automatic abort_snapshot();
        longint word;
        if (!snapshot_running)
            return;
        // The write due at this edge may or may not reach the SRAM.
        word = edge_number - snapshot_start - 2;
        if (word >= 0 && word < longint'(WORDS)) begin
            snapshot_known[snapshot_path][snapshot_slot * WORDS + int'(word)] = 1'b0;
            memory_busy[snapshot_path] = 1'b1;
        end
        snapshot_running = 1'b0;
    endtask

    task automatic start_sequence();
        current_path = switch_captured_path;
        abort_snapshot();
        mark_count     = 0;
        aligned        = 1'b0;
        status_aligned = 1'b0;

        for (int flight = 0; flight < FLIGHT; flight++)
            flight_active[flight] = 1'b0;

        // Words of the earlier restore stay due up to the second edge after the event.
        restore_active[0] = restore_active[1];
        restore_path[0]   = restore_path[1];
        restore_base[0]   = restore_base[1];
        restore_first[0]  = restore_first[1];
        restore_until[0]  = restore_until[1] < edge_number + 1 ? restore_until[1] : edge_number + 1;

        if (path_valid[current_path]) begin
            restore_active[1] = 1'b1;
            restore_path[1]   = current_path;
            restore_base[1]   = latest_slot[current_path] * WORDS;
            restore_first[1]  = edge_number + 4;
            restore_until[1]  = edge_number + 3 + longint'(WORDS);
            default_edge      = -1;
            sequence_end      = edge_number + 3 + longint'(WORDS);
        end else begin
            restore_active[1] = 1'b0;
            default_edge      = edge_number + 1;
            sequence_end      = edge_number + 1;
        end
        sequence_running = 1'b1;
    endtask

    // A centre-spike load takes precedence over a restore word at the same edge.
    task automatic load_taps();
        bit [WORDS*64-1:0] vector;
        longint            word;
        int                address;
        for (int older = 0; older < 2; older++) begin
            if (!restore_active[older])
                continue;
            word = edge_number - restore_first[older];
            if (word >= 0 && word < longint'(WORDS) && edge_number <= restore_until[older]) begin
                address = restore_base[older] + int'(word);
                vector  = pack_taps();
                vector[64 * int'(word) +: 64] = snapshot_word[restore_path[older]][address];
                unpack_taps(vector);
            end
            if (edge_number >= restore_until[older])
                restore_active[older] = 1'b0;
        end
        if (default_edge == edge_number) begin
            load_centre_spike();
            default_edge = -1;
        end
    endtask

    // Restore reads take the SRAM three edges before their word reaches the taps.
    task automatic restore_reads();
        longint word;
        for (int older = 0; older < 2; older++) begin
            word = edge_number + 3 - restore_first[older];
            if (restore_active[older] && word >= 0 && word < longint'(WORDS)
                && edge_number + 3 <= restore_until[older])
                memory_busy[restore_path[older]] = 1'b1;
        end
    endtask

    // SNAPSHOT
    task automatic snapshot_step(bit lock_before);
        longint word;
        int     address;
        if (!snapshot_running)
            return;
        word = edge_number - snapshot_start - 2;
        if (word >= 0 && word < longint'(WORDS)) begin
            address = snapshot_slot * WORDS + int'(word);
            snapshot_word[snapshot_path][address]  = snapshot_vector[64 * int'(word) +: 64];
            snapshot_known[snapshot_path][address] = 1'b1;
            memory_busy[snapshot_path] = 1'b1;
        end
        if (edge_number == snapshot_start + 1 + longint'(WORDS)) begin
            snapshot_running = 1'b0;
            if (!snapshot_auto || lock_before) begin
                path_valid[snapshot_path]  = 1'b1;
                latest_slot[snapshot_path] = snapshot_slot;
            end
        end
    endtask

    task automatic take_snapshot();
        snapshot_running = 1'b1;
        snapshot_start   = edge_number;
        snapshot_path    = current_path;
        snapshot_slot    = path_valid[current_path] ? (latest_slot[current_path] + 1) % 12 : 0;
        snapshot_auto    = auto_request && !manual_request;
        snapshot_vector  = pack_taps();
    endtask

    // SELECTED SYMBOLS
    // Each edge meets at most one selected symbol at its edge 6, one at its edge 8 and one at its edge 11.
    function automatic int flight_at(longint age);
        for (int slot = 0; slot < FLIGHT; slot++)
            if (flight_active[slot] && edge_number == flight_edge[slot] + age)
                return slot;
        return -1;
    endfunction

    // edge 6: update decision, error and block count
    task automatic decide_update(int slot);
        int     entry;
        bit     training;
        bit     update;
        longint length;
        entry    = schedule_entry;
        training = entry == 0 || reg_sched[entry][0];
        update   = !training || flight_pilot[slot];
        log_update[log_slot(flight_index[slot])] = update;
        if (!update) begin
            flight_active[slot] = 1'b0;
            return;
        end
        flight_step[slot] = int'(reg_sched[entry][7:4]);
        compute_error(slot, training);
        length = longint'(reg_sched[entry][27:16]);
        if (length != 0)
            schedule_blocks++;
        if (entry < 7 && length != 0 && schedule_blocks >= length) begin
            schedule_entry  = entry + 1;
            schedule_blocks = 0;
        end
    endtask

    // edge 8: the lock detector takes the error
    task automatic take_error(int slot);
        longint error_power;
        longint symbol_power;
        error_power  = 0;
        symbol_power = 0;
        for (int component = 0; component < 4; component++) begin
            error_power  += flight_error[slot][component] * flight_error[slot][component];
            symbol_power += flight_symbol[slot][component] * flight_symbol[slot][component];
        end
        flight_lock[slot]         = 1'b1;
        flight_error_power[slot]  = error_power;
        flight_symbol_power[slot] = symbol_power;
    endtask

    task automatic flight_steps();
        int slot;
        slot = flight_at(5);
        if (slot >= 0)
            decide_update(slot);
        slot = flight_at(7);
        if (slot >= 0)
            take_error(slot);
    endtask

    // LOCK DETECTOR
    // The sums take a symbol at its edge 11, and lock moves at edge 11 of the 64th.
    task automatic lock_step(int slot);
        if (!flight_lock[slot])
            return;
        flight_lock[slot] = 1'b0;
        lock_sum_error += flight_error_power[slot];
        lock_sum_power += flight_symbol_power[slot];
        lock_count++;
        if (lock_count == 64) begin
            lock = (lock_sum_error >>> 6) <= longint'(reg_lock_err[20:0])
                && (lock_sum_power >>> 6) >= longint'(reg_pwr_min[18:0])
                && (lock_sum_power >>> 6) <= longint'(reg_pwr_max[18:0]);
            lock_sum_error = 0;
            lock_sum_power = 0;
            lock_count     = 0;
        end
    endtask

    // edge 11: lock sums and the tap update
    task automatic apply_due_updates(bit frozen);
        int slot;
        slot = flight_at(10);
        if (slot < 0)
            return;
        lock_step(slot);
        if (!frozen && !(suppress_enable && flight_index[slot] == suppress_capture)) begin
            apply_update(slot);
            log_applied[log_slot(flight_index[slot])] = 1'b1;
        end
        flight_active[slot] = 1'b0;
    endtask

    // CAPTURE
    task automatic capture(bit restarted);
        longint index;
        bit     mark;
        bit     selected;
        bit     pilot;
        longint offset;
        longint length;
        int     needed;
        int     slot;

        index = capture_count;
        capture_count = capture_count + 1;

        // frame marks and pilot position
        mark = frame_start || mark_pending;
        mark_pending = 1'b0;
        if (mark) begin
            if (mark_count < 15)
                mark_count++;
            needed = reg_pilot_frame[31:28] == 0 ? 1 : int'(reg_pilot_frame[31:28]);
            if (mark_count >= needed)
                aligned = 1'b1;
            frame_position = 0;
        end else begin
            frame_position++;
        end
        offset = longint'(reg_pilot_frame[10:0]);
        length = longint'(reg_pilot_frame[27:16]);
        pilot  = aligned && frame_position >= offset && frame_position < offset + length;

        // selection
        selected = 1'b0;
        if (!restarted) begin
            selected = select_counter == 0 && !sequence_running;
            select_counter = (select_counter + 1) % 4;
        end

        // delay line
        for (int p = 0; p < 2; p++)
            for (int part = 0; part < 2; part++)
                for (int age = DEPTH - 1; age >= 2; age--)
                    sample_history[p][part][age] = sample_history[p][part][age - 2];
        sample_history[0][0][1] = sample_value(sample_x_i[5:0]);
        sample_history[0][0][0] = sample_value(sample_x_i[11:6]);
        sample_history[0][1][1] = sample_value(sample_x_q[5:0]);
        sample_history[0][1][0] = sample_value(sample_x_q[11:6]);
        sample_history[1][0][1] = sample_value(sample_y_i[5:0]);
        sample_history[1][0][0] = sample_value(sample_y_i[11:6]);
        sample_history[1][1][1] = sample_value(sample_y_q[5:0]);
        sample_history[1][1][0] = sample_value(sample_y_q[11:6]);
        for (int p = 0; p < 2; p++)
            for (int part = 0; part < 2; part++)
                for (int k = 0; k < TAPS; k++)
                    window[p][part][k] = sample_history[p][part][1 - ANCHOR + k];

        // filter, with the taps as they stand after this edge
        compute_symbol();
        pipe_valid[0] = 1'b1;
        for (int component = 0; component < 4; component++)
            pipe_symbol[0][component] = new_symbol[component];

        // log and regressor
        log_index[log_slot(index)]    = index;
        log_selected[log_slot(index)] = selected;
        log_update[log_slot(index)]   = 1'b0;
        log_applied[log_slot(index)]  = 1'b0;
        if (selected) begin
            slot = -1;
            for (int flight = FLIGHT - 1; flight >= 0; flight--)
                if (!flight_active[flight])
                    slot = flight;
            if (slot < 0) begin
                $error("aeq_model: too many selected symbols in flight");
            end else begin
                flight_active[slot]      = 1'b1;
                flight_lock[slot]        = 1'b0;
                flight_index[slot]       = index;
                flight_edge[slot]        = edge_number;
                flight_pilot[slot]       = pilot;
                flight_pilot_index[slot] = frame_position - offset;
                for (int p = 0; p < 2; p++)
                    for (int part = 0; part < 2; part++)
                        for (int k = 0; k < TAPS; k++)
                            flight_window[slot][p][part][k] = window[p][part][k];
                for (int component = 0; component < 4; component++)
                    flight_symbol[slot][component] = new_symbol[component];
            end
        end
    endtask

    // CORE EDGE
    task automatic run_core(bit leaving_reset);
        bit lock_before;
        bit snapshot_was_running;
        bit sequence_was_running;
        bit starting;
        bit restarted;
        bit requested;
        longint interval;

        lock_before          = lock;
        status_aligned       = aligned;
        snapshot_was_running = snapshot_running;
        sequence_was_running = sequence_running;
        starting             = switch_captured;
        restarted            = 1'b0;

        // output register
        symbol_valid <= pipe_valid[3];
        if (pipe_valid[3]) begin
            symbol_x_i <= 9'(pipe_symbol[3][0]);
            symbol_x_q <= 9'(pipe_symbol[3][1]);
            symbol_y_i <= 9'(pipe_symbol[3][2]);
            symbol_y_q <= 9'(pipe_symbol[3][3]);
        end
        for (int stage = 3; stage > 0; stage--) begin
            pipe_valid[stage] = pipe_valid[stage - 1];
            for (int component = 0; component < 4; component++)
                pipe_symbol[stage][component] = pipe_symbol[stage - 1][component];
        end
        pipe_valid[0] = 1'b0;

        if (leaving_reset)
            current_path = switch_path;

        // tap updates and loads, then the switch sequence drops what is left in flight
        apply_due_updates(snapshot_was_running || sequence_was_running);
        load_taps();
        if (starting)
            start_sequence();
        restore_reads();
        flight_steps();
        snapshot_step(lock_before);

        // restarts
        if (sequence_running && edge_number == sequence_end) begin
            sequence_running = 1'b0;
            restarted = 1'b1;
        end
        if (restart_pending)
            restarted = 1'b1;
        restart_pending = 1'b0;
        if (restarted)
            restart();

        // snapshot requests raised at the previous edge
        requested = manual_request || auto_request;
        if (requested && !snapshot_was_running && !sequence_was_running && !starting)
            take_snapshot();
        manual_request = 1'b0;
        auto_request   = 1'b0;

        // snapshot timer
        interval = longint'(reg_snap_interval[7:0]) * 1024;
        if (restarted || !lock_before || interval == 0 || snapshot_was_running || snapshot_running) begin
            snapshot_timer = 0;
        end else begin
            snapshot_timer++;
            if (snapshot_timer >= interval) begin
                auto_request   = 1'b1;
                snapshot_timer = 0;
            end
        end

        // The pair captured at the first edge out of reset is not selected, as at a restart.
        if (sample_valid)
            capture(restarted || leaving_reset);
        else if (frame_start)
            mark_pending = 1'b1;

        switch_captured      = switch_event;
        switch_captured_path = switch_path;
    endtask

    // APB IN THE CORE
    bit        request_sync_first  = 1'b0;
    bit        request_sync_second = 1'b0;
    bit        core_ack            = 1'b0;
    bit        core_after_reset    = 1'b1;
    longint    core_result_transfer = -1;
    bit [31:0] core_result_data     = '0;
    bit        core_result_error    = 1'b0;
    longint    performed_transfer   = -1;
    longint    reset_met_transfer   = -1;
    bit        memory_waiting       = 1'b0;
    longint    memory_edge          = 0;     // earliest SRAM edge of a waiting snapshot read

    // APB FRONT END
    bit [3:0]  preset_history    = 4'b0000;
    bit        front_request     = 1'b0;
    bit        ack_sync_first    = 1'b1;
    bit        ack_sync_second   = 1'b1;
    bit        reset_sync_first  = 1'b1;
    bit        reset_sync_second = 1'b1;
    int        front_state       = 0;    // 0 idle, 1 wait for ack low, 2 request raised, 3 error end
    bit [12:0] held_address      = '0;
    bit        held_write        = 1'b0;
    bit [31:0] held_data         = '0;
    longint    transfer_number   = -1;
    longint    completed_transfer = -1;
    longint    error_transfer    = -1;
    longint    free_transfer     = -1;

    // Set when the outcome of the latest transfer is left open by the specification.
    bit        apb_result_free;

    // Target of an SRAM access: 0 template X, 1 template Y, 2 and 3 snapshot paths, -1 none
    function automatic int memory_target(bit [12:0] address);
        if (address[12])
            return address[11] ? 3 : 2;
        if (address[11])
            return address[10] ? 1 : 0;
        return -1;
    endfunction

    task automatic perform_access(bit [31:0] status_before);
        bit [12:0] address;
        int        target;
        int        word;
        bit [31:0] data;
        bit        error;
        address = held_address;
        target  = memory_target(address);
        data    = '0;
        error   = 1'b0;

        if (target >= 2) begin
            word = int'(address[10:3]);
            if (held_write)
                error = 1'b1;
            else
                data = address[2] ? snapshot_word[target - 2][word][63:32]
                                  : snapshot_word[target - 2][word][31:0];
        end else if (target >= 0) begin
            word = int'(address[9:2]);
            if (held_write) begin
                template_word[target][word]  = held_data;
                template_known[target][word] = 1'b1;
            end else begin
                data = template_word[target][word];
            end
        end else if (held_write) begin
            case ({address[12:2], 2'b00})
                13'h000: begin
                    restart_pending = held_data[0];
                    manual_request  = manual_request || held_data[1];
                end
                13'h008: reg_cm_radius     = held_data & 32'h0003_FFFF;
                13'h00C: reg_pilot_amp     = held_data & 32'h0000_00FF;
                13'h010: reg_pilot_frame   = held_data & 32'hFFFF_07FF;
                13'h014: reg_lock_err      = held_data & 32'h001F_FFFF;
                13'h018: reg_pwr_min       = held_data & 32'h0007_FFFF;
                13'h01C: reg_pwr_max       = held_data & 32'h0007_FFFF;
                13'h020: reg_snap_interval = held_data & 32'h0000_00FF;
                13'h040, 13'h044, 13'h048, 13'h04C,
                13'h050, 13'h054, 13'h058, 13'h05C:
                    reg_sched[address[4:2]] = held_data & 32'h0FFF_00F1;
                default: error = 1'b1;
            endcase
        end else begin
            case ({address[12:2], 2'b00})
                13'h000: data = '0;
                13'h004: data = status_before;
                13'h008: data = reg_cm_radius;
                13'h00C: data = reg_pilot_amp;
                13'h010: data = reg_pilot_frame;
                13'h014: data = reg_lock_err;
                13'h018: data = reg_pwr_min;
                13'h01C: data = reg_pwr_max;
                13'h020: data = reg_snap_interval;
                13'h040, 13'h044, 13'h048, 13'h04C,
                13'h050, 13'h054, 13'h058, 13'h05C:
                    data = reg_sched[address[4:2]];
                default: error = 1'b1;
            endcase
        end

        core_result_transfer = transfer_number;
        core_result_data     = error ? 32'd0 : data;
        core_result_error    = error;
        performed_transfer   = transfer_number;
    endtask

    task automatic apb_core_edge(bit in_reset, bit [31:0] status_before);
        bit request_seen;
        int target;
        request_seen        = request_sync_second;
        request_sync_second = request_sync_first;
        request_sync_first  = front_request;

        if (in_reset) begin
            if (performed_transfer == transfer_number && completed_transfer != transfer_number)
                reset_met_transfer = transfer_number;

            // A template write that meets the reset may or may not reach its SRAM.
            target = memory_target(held_address);
            if (held_write && target >= 0 && target < 2 && completed_transfer != transfer_number)
                template_known[target][int'(held_address[9:2])] = 1'b0;
            core_ack         = 1'b0;
            core_after_reset = 1'b1;
            memory_waiting   = 1'b0;
            return;
        end

        // a request left over from before the reset is answered with an error
        if (core_after_reset) begin
            if (!request_seen) begin
                core_after_reset = 1'b0;
                core_ack = 1'b0;
            end else if (!core_ack) begin
                core_ack             = 1'b1;
                core_result_transfer = transfer_number;
                core_result_data     = '0;
                core_result_error    = 1'b1;
            end
            return;
        end

        // a falling request also drops an access still waiting for its SRAM
        if (!request_seen) begin
            core_ack       = 1'b0;
            memory_waiting = 1'b0;
            return;
        end

        if (core_ack)
            return;

        // snapshot reads take the SRAM from the second edge after the access is performed
        target = memory_target(held_address);
        if (target >= 2 && !held_write && !memory_waiting) begin
            memory_waiting     = 1'b1;
            memory_edge        = edge_number + 2;
            performed_transfer = transfer_number;
        end
        if (memory_waiting && (edge_number < memory_edge || memory_busy[target - 2]))
            return;
        memory_waiting = 1'b0;
        perform_access(status_before);
        core_ack = 1'b1;
    endtask

    always @(posedge clk) begin
        bit        in_reset;
        bit [31:0] status_before;
        edge_number++;
        in_reset      = !reset_history[3];
        reset_history = {reset_history[2:0], rst_n === 1'b1};
        status_before = status_word();
        memory_busy[0] = 1'b0;
        memory_busy[1] = 1'b0;
        if (in_reset)
            reset_core();
        else
            run_core(core_in_reset);
        core_in_reset = in_reset;
        apb_core_edge(in_reset, status_before);
    end

    // APB FRONT END EDGE
    always @(posedge pclk) begin
        bit in_reset;
        bit ack_seen;
        bit core_reset_seen;
        bit next_ready;
        in_reset       = !preset_history[3];
        preset_history = {preset_history[2:0], presetn === 1'b1};

        ack_seen          = ack_sync_second;
        core_reset_seen   = reset_sync_second;
        ack_sync_second   = ack_sync_first;
        ack_sync_first    = core_ack;
        reset_sync_second = reset_sync_first;
        reset_sync_first  = core_in_reset;
        next_ready        = 1'b0;

        if (in_reset) begin
            front_request   = 1'b0;
            ack_sync_first  = 1'b1;
            ack_sync_second = 1'b1;
            front_state     = 0;
        end else begin
            // A request rises only once the acknowledge of the previous one is seen low.
            case (front_state)
                0: if (psel === 1'b1 && penable !== 1'b1) begin
                    transfer_number++;
                    held_address = paddr;
                    held_write   = pwrite === 1'b1;
                    held_data    = pwdata;
                    // The crossing of the core reset state is in motion.
                    if (core_in_reset != reset_sync_second || core_in_reset != core_reset_seen)
                        free_transfer = transfer_number;
                    if (core_reset_seen) begin
                        error_transfer = transfer_number;
                        front_state = 3;
                    end else if (ack_seen) begin
                        front_state = 1;
                    end else begin
                        front_request = 1'b1;
                        front_state = 2;
                    end
                end
                1: if (core_reset_seen) begin
                    error_transfer = transfer_number;
                    front_state = 3;
                end else if (!ack_seen) begin
                    front_request = 1'b1;
                    front_state = 2;
                end
                2: if (ack_seen) begin
                    next_ready         = 1'b1;
                    front_request      = 1'b0;
                    completed_transfer = transfer_number;
                    front_state        = 0;
                end else if (core_reset_seen) begin
                    next_ready         = 1'b1;
                    front_request      = 1'b0;
                    error_transfer     = transfer_number;
                    completed_transfer = transfer_number;
                    front_state        = 0;
                end
                default: begin
                    next_ready         = 1'b1;
                    completed_transfer = transfer_number;
                    front_state        = 0;
                end
            endcase
        end
        pready <= next_ready;
    end

    // APB RESULT
    always_comb begin
        prdata          = '0;
        pslverr         = 1'b0;
        apb_result_free = free_transfer == transfer_number || reset_met_transfer == transfer_number;
        if (error_transfer == transfer_number) begin
            pslverr = 1'b1;
        end else if (core_result_transfer == transfer_number) begin
            prdata  = core_result_data;
            pslverr = core_result_error;
        end
    end

    initial begin
        symbol_valid = 1'b0;
        symbol_x_i   = '0;
        symbol_x_q   = '0;
        symbol_y_i   = '0;
        symbol_y_q   = '0;
        pready       = 1'b0;
        for (int target = 0; target < 2; target++)
            for (int address = 0; address < 256; address++) begin
                template_word[target][address]  = '0;
                template_known[target][address] = 1'b0;
                snapshot_word[target][address]  = '0;
                snapshot_known[target][address] = 1'b0;
            end
    end

    assign scan_out = '0;

endmodule
