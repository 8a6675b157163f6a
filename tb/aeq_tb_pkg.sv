package aeq_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // REGISTER MAP
    localparam logic [12:0] ADDR_CTRL          = 13'h000;
    localparam logic [12:0] ADDR_STATUS        = 13'h004;
    localparam logic [12:0] ADDR_CM_RADIUS     = 13'h008;
    localparam logic [12:0] ADDR_PILOT_AMP     = 13'h00C;
    localparam logic [12:0] ADDR_PILOT_FRAME   = 13'h010;
    localparam logic [12:0] ADDR_LOCK_ERR      = 13'h014;
    localparam logic [12:0] ADDR_PWR_MIN       = 13'h018;
    localparam logic [12:0] ADDR_PWR_MAX       = 13'h01C;
    localparam logic [12:0] ADDR_SNAP_INTERVAL = 13'h020;
    localparam logic [12:0] ADDR_SCHED         = 13'h040;
    localparam logic [12:0] ADDR_TEMPLATE_X    = 13'h800;
    localparam logic [12:0] ADDR_TEMPLATE_Y    = 13'hC00;
    localparam logic [12:0] ADDR_SNAPSHOT_0    = 13'h1000;
    localparam logic [12:0] ADDR_SNAPSHOT_1    = 13'h1800;

    localparam int CTRL_RESTART  = 1;
    localparam int CTRL_SNAPSHOT = 2;

    // STATUS FIELDS
    localparam int STATUS_LOCK     = 0;
    localparam int STATUS_PATH     = 1;
    localparam int STATUS_SWITCH   = 2;
    localparam int STATUS_SNAPSHOT = 3;
    localparam int STATUS_ALIGNED  = 4;

    localparam int SLOTS = 12;

    // Schedule entry word: mode 1 is training.
    function automatic logic [31:0] schedule_word(bit training, int step, int length);
        return {4'd0, 12'(length), 8'd0, 4'(step), 3'd0, training};
    endfunction

    function automatic logic [31:0] pilot_frame_word(int offset, int length, int align_frames);
        return {4'(align_frames), 12'(length), 5'd0, 11'(offset)};
    endfunction

    // Template word a of a polarization holds pilot indices 8a to 8a+7, the first in bits 3:0.
    function automatic logic [12:0] template_address(int polarization, int word);
        return (polarization == 0 ? ADDR_TEMPLATE_X : ADDR_TEMPLATE_Y) + 13'(4 * word);
    endfunction

    function automatic logic [12:0] snapshot_address(int path, int word, int half);
        return (path == 0 ? ADDR_SNAPSHOT_0 : ADDR_SNAPSHOT_1) + 13'(8 * word + 4 * half);
    endfunction

    // RANDOM NUMBERS
    // Own generator, so that both simulators see the same stimulus for a seed.
    function automatic int unsigned xorshift(int unsigned state);
        int unsigned next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic int unsigned seed_state(int seed, int stream);
        int unsigned state;
        state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(stream) * 32'hC2B2_AE35);
        if (state == 0)
            state = 1;
        for (int i = 0; i < 8; i++)
            state = xorshift(state);
        return state;
    endfunction

    // ARITHMETIC
    function automatic int level(bit [1:0] code);
        case (code)
            2'd0: return -3;
            2'd1: return -1;
            2'd2: return 1;
            default: return 3;
        endcase
    endfunction

    function automatic logic [5:0] quantize(real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        if (rounded > 31)
            rounded = 31;
        if (rounded < -32)
            rounded = -32;
        return 6'(rounded);
    endfunction

    function automatic int signed_symbol(logic [8:0] value);
        return int'($signed(value));
    endfunction

endpackage
