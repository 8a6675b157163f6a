// Carry-save reduction of unsigned rows by levels of 3:2 counters.
module aeq_csa_tree #(
    parameter int ROWS = 8,
    parameter int IN_WIDTH = 17,
    parameter int WIDTH = 17,
    parameter int OUT_ROWS = 2,
    parameter logic [ROWS*IN_WIDTH-1:0] IN_MASK = '1,  // input bits that can be set
    parameter bit REGISTERED = 1'b0
) (
    input  logic                      clk,
    input  logic [ROWS*IN_WIDTH-1:0]  rows_in,
    output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

    // The caller keeps the exact sum of the rows below 2^WIDTH, so the carry out of the top column is always 0 and is dropped.

    // TREE SHAPE
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > OUT_ROWS) begin
            count = 2 * (count / 3) + count % 3;
            levels++;
        end
        return levels;
    endfunction

    // Bits that can be set in each final row, so that no constant bit is registered.
    function automatic logic [OUT_ROWS*WIDTH-1:0] final_masks();
        logic [WIDTH-1:0] mask [ROWS];
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [OUT_ROWS*WIDTH-1:0] result;
        int count;
        int groups;
        count = ROWS;
        for (int r = 0; r < ROWS; r++) begin
            mask[r] = WIDTH'(IN_MASK[r*IN_WIDTH +: IN_WIDTH]);
        end
        while (count > OUT_ROWS) begin
            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                a = mask[3*g];
                b = mask[3*g+1];
                c = mask[3*g+2];
                mask[2*g] = a | b | c;
                mask[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end
            for (int r = 3 * groups; r < count; r++) begin
                mask[r-groups] = mask[r];
            end
            count = 2 * groups + count % 3;
        end
        result = '0;
        for (int r = 0; r < count; r++) begin
            result[r*WIDTH +: WIDTH] = mask[r];
        end
        return result;
    endfunction

    localparam int LEVELS = level_count();
    localparam int FINAL_ROWS = rows_after(LEVELS);
    localparam logic [OUT_ROWS*WIDTH-1:0] OUT_MASK = final_masks();

    logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

    // INPUT
    for (genvar r = 0; r < ROWS; r++) begin : g_input
        assign level_rows[0][r] = WIDTH'(rows_in[r*IN_WIDTH +: IN_WIDTH]);
    end

    // LEVELS
    for (genvar level = 0; level < LEVELS; level++) begin : g_level

        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_counter

            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a = level_rows[level][3*g];
            assign b = level_rows[level][3*g+1];
            assign c = level_rows[level][3*g+2];
            assign majority = (a & b) | (a & c) | (b & c);

            assign level_rows[level+1][2*g] = a ^ b ^ c;
            assign level_rows[level+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
        end

        // Rows left over pass to the next level
        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
            assign level_rows[level+1][r-GROUPS] = level_rows[level][r];
        end

        for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_unused
            assign level_rows[level+1][r] = '0;
        end
    end

    // OUTPUT
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
        if (r >= FINAL_ROWS) begin : g_empty
            assign rows_out[r*WIDTH +: WIDTH] = '0;
        end else if (REGISTERED) begin : g_register
            for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
                if (OUT_MASK[r*WIDTH+bit_index]) begin : g_held

                    logic held;

                    always_ff @(posedge clk) begin
                        held <= level_rows[LEVELS][r][bit_index];
                    end

                    assign rows_out[r*WIDTH+bit_index] = held;
                end else begin : g_zero
                    assign rows_out[r*WIDTH+bit_index] = 1'b0;
                end
            end
        end else begin : g_wire
            assign rows_out[r*WIDTH +: WIDTH] = level_rows[LEVELS][r];
        end
    end

endmodule
