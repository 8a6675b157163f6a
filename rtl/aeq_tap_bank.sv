// Tap bank: the 18-bit tap accumulators with their update, restore and default loads.
module aeq_tap_bank #(
    parameter int TAPS = 5
) (
    input  logic                clk,
    input  logic                scan_en,
    input  logic [3:0]          update_enable,      // one replica per FIR
    input  logic                default_request,
    input  logic                restore_valid,
    input  logic [4:0]          restore_index,
    input  logic [63:0]         restore_word,
    input  logic [144*TAPS-1:0] gradient,
    output logic [144*TAPS-1:0] taps
);

    localparam int PARTS = 8 * TAPS;
    localparam int WORDS = (144 * TAPS + 63) / 64;
    localparam int CENTRE = (TAPS - 1) / 2;
    localparam int CENTRE_PART_NORTH = 2 * CENTRE;              // xx, real
    localparam int CENTRE_PART_SOUTH = 2 * (3 * TAPS + CENTRE); // yy, real

    // WORD DECODE
    logic [WORDS-1:0] word_hit;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
        assign word_hit[word] = restore_valid & (restore_index == 5'(word));
    end

    // DISTRIBUTION REGISTERS
    // One copy of the staging word per half, loaded at the edge before the taps. A default load clears
    // it and sets the centre flag, so the default travels the same path as a restored word.
    logic [63:0] distribution [2];
    logic        centre_load [2];
    logic        distribution_enable;

    assign distribution_enable = restore_valid | default_request;

    for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar group = 0; group < 4; group++) begin : g_group

            logic        group_clock;
            logic [15:0] held;

            aeq_clock_gate u_gate (
                .clk         (clk),
                .enable      (distribution_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clock)
            );

            always_ff @(posedge group_clock) begin
                held <= default_request ? 16'b0 : restore_word[16*group +: 16];
            end

            assign distribution[half][16*group +: 16] = held;
        end

        always_ff @(posedge clk) begin
            centre_load[half] <= default_request;
        end
    end

    // TAP PARTS
    // Part p holds bits 18p+17:18p of the tap vector. It spans one or two words of a snapshot slot, and
    // each span has its own select replica so that no select drives more than 19 loads.
    for (genvar part = 0; part < PARTS; part++) begin : g_part

        localparam int FIR = part / (2 * TAPS);
        localparam int HALF = FIR / 2;
        localparam int FIRST = 18 * part;
        localparam int WORD_LOW = FIRST / 64;
        localparam int WORD_HIGH = (FIRST + 17) / 64;
        localparam int CENTRE_PART = HALF == 0 ? CENTRE_PART_NORTH : CENTRE_PART_SOUTH;

        logic [17:0] tap;
        logic [17:0] next_tap;
        logic [17:0] saturated;
        logic [18:0] total;
        logic [16:0] step_value;
        logic        round_up;
        logic        select_low;
        logic        select_high;
        logic        tap_clock;

        always_ff @(posedge clk) begin
            select_low <= default_request | word_hit[WORD_LOW];
        end

        if (WORD_HIGH != WORD_LOW) begin : g_split
            always_ff @(posedge clk) begin
                select_high <= default_request | word_hit[WORD_HIGH];
            end
        end else begin : g_whole
            assign select_high = 1'b0;
        end

        // Accumulate and saturate
        assign step_value = gradient[18*part +: 17];
        assign round_up = gradient[18*part+17];
        assign total = {tap[17], tap} + {{2{step_value[16]}}, step_value} + 19'(round_up);

        always_comb begin
            if (total[18] != total[17]) begin
                saturated = {total[18], {17{~total[18]}}};
            end else begin
                saturated = total[17:0];
            end
        end

        // Load select per bit
        for (genvar b = 0; b < 18; b++) begin : g_bit

            localparam int WORD = (FIRST + b) / 64;
            localparam int POSITION = (FIRST + b) % 64;

            logic selected;
            logic other;
            logic loaded;

            // A restore writes a split part in two cycles, so the bits of the other word hold meanwhile.
            assign selected = WORD == WORD_LOW ? select_low : select_high;
            assign other = WORD == WORD_LOW ? select_high : select_low;

            if (part == CENTRE_PART && b == 16) begin : g_centre
                assign loaded = distribution[HALF][POSITION] | centre_load[HALF];
            end else begin : g_plain
                assign loaded = distribution[HALF][POSITION];
            end

            always_comb begin
                if (selected) begin
                    next_tap[b] = loaded;
                end else if (other) begin
                    next_tap[b] = tap[b];
                end else begin
                    next_tap[b] = saturated[b];
                end
            end
        end

        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (update_enable[FIR] | select_low | select_high),
            .test_enable (scan_en),
            .gated_clk   (tap_clock)
        );

        always_ff @(posedge tap_clock) begin
            tap <= next_tap;
        end

        assign taps[18*part +: 18] = tap;
    end

endmodule
