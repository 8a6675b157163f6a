// Butterfly filter of four complex FIRs, with Booth products kept in carry-save form.
module aeq_filter #(
    parameter int TAPS = 5
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                capture_valid,
    input  logic [6*TAPS-1:0]   window_north_x_i,
    input  logic [6*TAPS-1:0]   window_north_x_q,
    input  logic [6*TAPS-1:0]   window_north_y_i,
    input  logic [6*TAPS-1:0]   window_north_y_q,
    input  logic [6*TAPS-1:0]   window_south_x_i,
    input  logic [6*TAPS-1:0]   window_south_x_q,
    input  logic [6*TAPS-1:0]   window_south_y_i,
    input  logic [6*TAPS-1:0]   window_south_y_q,
    input  logic [144*TAPS-1:0] taps,
    output logic                symbol_valid,
    output logic [8:0]          symbol_x_i,
    output logic [8:0]          symbol_x_q,
    output logic [8:0]          symbol_y_i,
    output logic [8:0]          symbol_y_q,
    output logic [8:0]          error_symbol_x_i,   // copies for the error units
    output logic [8:0]          error_symbol_x_q,
    output logic [8:0]          error_symbol_y_i,
    output logic [8:0]          error_symbol_y_q
);

    // Every tap part leaves F1 offset by 43008 (see aeq_tap_product), so an output part leaves F3 offset by
    // 2 x TAPS x 43008. That offset is a multiple of 2^11 and is taken out after the shift, at F4.
    // F2 reduces all the way to two rows, because trial synthesis left no room in F3 beside the 21-bit
    // carry-propagate add, while F2 had about 270 ps to spare.
    localparam int SUM_WIDTH = 21;
    localparam int COUNT_WIDTH = $clog2(4 * TAPS + 1);
    localparam int OFFSET_SHIFTED = 2 * TAPS * 43008 / 64;

    logic [6*TAPS-1:0] window [2][4];   // north, south; x_i, x_q, y_i, y_q
    logic              reset_leaf;

    assign window[0][0] = window_north_x_i;
    assign window[0][1] = window_north_x_q;
    assign window[0][2] = window_north_y_i;
    assign window[0][3] = window_north_y_q;
    assign window[1][0] = window_south_x_i;
    assign window[1][1] = window_south_x_q;
    assign window[1][2] = window_south_y_i;
    assign window[1][3] = window_south_y_q;

    // VALID PIPELINE
    logic       f1_valid;
    logic       f2_valid;
    logic       f3_valid;
    logic [7:0] output_load;    // two replicas per symbol bus

    always_ff @(posedge clk) begin
        reset_leaf <= reset;
    end

    always_ff @(posedge clk) begin
        if (reset_leaf) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
            output_load <= '0;
            symbol_valid <= 1'b0;
        end else begin
            f1_valid <= capture_valid;
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
            output_load <= {8{f2_valid}};
            symbol_valid <= f3_valid;
        end
    end

    // BOOTH RECODING
    // Each window sample is recoded once per copy. Digit 0 is bits 1:0 of the sample unchanged, so those two
    // register bits reach the 22 selectors of digit 0 with no gate between, unlike bits 5:2.
    logic [2:0] one [2][4][TAPS];
    logic [2:0] two [2][4][TAPS];
    logic [2:0] negative [2][4][TAPS];
    logic [2:0] positive [2][4][TAPS];

    for (genvar copy = 0; copy < 2; copy++) begin : g_recode_copy
        for (genvar bus = 0; bus < 4; bus++) begin : g_recode_bus
            for (genvar tap = 0; tap < TAPS; tap++) begin : g_recode_tap
                aeq_booth_recoder u_recoder (
                    .sample   (window[copy][bus][6*tap +: 6]),
                    .one      (one[copy][bus][tap]),
                    .two      (two[copy][bus][tap]),
                    .negative (negative[copy][bus][tap]),
                    .positive (positive[copy][bus][tap])
                );
            end
        end
    end

    // F1, TAP PRODUCTS
    // FIR f is xx, xy, yx or yy. It takes the north copy for output X and the south copy for output Y, and
    // the x samples for xx and yx.
    logic [4*TAPS*16-1:0] product_rows [2][2];  // output, part
    logic [4*TAPS-1:0]    top_negate [2][2];

    for (genvar fir = 0; fir < 4; fir++) begin : g_fir

        localparam int COPY = fir / 2;
        localparam int BUS_RE = 2 * (fir % 2);
        localparam int BUS_IM = BUS_RE + 1;

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap

            localparam int BASE = 36 * (TAPS * fir + tap);
            localparam int ROW = 2 * (TAPS * (fir % 2) + tap);

            logic [15:0] real_sum;
            logic [15:0] real_carry;
            logic [15:0] imag_sum;
            logic [15:0] imag_carry;
            logic [1:0]  real_top_negate;
            logic [1:0]  imag_top_negate;

            aeq_tap_product u_product (
                .clk            (clk),
                .coefficient_re (taps[BASE+8 +: 10]),
                .coefficient_im (taps[BASE+26 +: 10]),
                .one_re         (one[COPY][BUS_RE][tap]),
                .two_re         (two[COPY][BUS_RE][tap]),
                .negative_re    (negative[COPY][BUS_RE][tap]),
                .one_im         (one[COPY][BUS_IM][tap]),
                .two_im         (two[COPY][BUS_IM][tap]),
                .negative_im    (negative[COPY][BUS_IM][tap]),
                .positive_im    (positive[COPY][BUS_IM][tap]),
                .real_sum       (real_sum),
                .real_carry     (real_carry),
                .imag_sum       (imag_sum),
                .imag_carry      (imag_carry),
                .real_top_negate (real_top_negate),
                .imag_top_negate (imag_top_negate)
            );

            assign product_rows[COPY][0][16*ROW +: 16] = real_sum;
            assign product_rows[COPY][0][16*ROW+16 +: 16] = real_carry;
            assign product_rows[COPY][1][16*ROW +: 16] = imag_sum;
            assign product_rows[COPY][1][16*ROW+16 +: 16] = imag_carry;
            assign top_negate[COPY][0][ROW +: 2] = real_top_negate;
            assign top_negate[COPY][1][ROW +: 2] = imag_top_negate;
        end
    end

    // OUTPUT PARTS
    logic [8:0] symbol [2][2];  // output, part
    logic [8:0] symbol_copy [2][2];

    for (genvar out = 0; out < 2; out++) begin : g_output
        for (genvar part = 0; part < 2; part++) begin : g_part

            logic [COUNT_WIDTH-1:0]       top_count;
            logic [COUNT_WIDTH-1:0]       f1_top_count;
            logic [4*TAPS*16+15:0]        f2_input;
            logic [2*SUM_WIDTH-1:0]       f2_rows;
            logic [SUM_WIDTH-1:0]         total;
            logic [14:0]                  f3_upper;
            logic                         f3_round_up;
            logic [15:0]                  rounded;
            logic                         overflow;
            logic [8:0]                   saturated;
            logic [2*COUNT_WIDTH-1:0]     count_rows;

            // F1, COUNT OF THE TOP NEGATE BITS
            aeq_csa_tree #(
                .ROWS       (4 * TAPS),
                .IN_WIDTH   (1),
                .WIDTH      (COUNT_WIDTH),
                .OUT_ROWS   (2),
                .REGISTERED (1'b0)
            ) u_count_tree (
                .clk      (clk),
                .rows_in  (top_negate[out][part]),
                .rows_out (count_rows)
            );

            assign top_count = count_rows[COUNT_WIDTH-1:0] + count_rows[2*COUNT_WIDTH-1:COUNT_WIDTH];

            always_ff @(posedge clk) begin
                f1_top_count <= top_count;
            end

            // F2, SUM OF THE TAP PRODUCTS
            assign f2_input = {16'(f1_top_count) << 4, product_rows[out][part]};

            aeq_csa_tree #(
                .ROWS       (4 * TAPS + 1),
                .IN_WIDTH   (16),
                .WIDTH      (SUM_WIDTH),
                .OUT_ROWS   (2),
                .REGISTERED (1'b1)
            ) u_sum_tree (
                .clk      (clk),
                .rows_in  (f2_input),
                .rows_out (f2_rows)
            );

            // F3, CARRY-PROPAGATE ADD
            assign total = f2_rows[SUM_WIDTH-1:0] + f2_rows[2*SUM_WIDTH-1:SUM_WIDTH];

            // Round half to even at bit 6, decided here from the low bits, which settle early.
            always_ff @(posedge clk) begin
                f3_upper <= total[20:6];
                f3_round_up <= total[5] & (total[6] | (|total[4:0]));
            end

            // F4, OFFSET, ROUND AND SATURATE
            assign rounded = {1'b0, f3_upper} - 16'(OFFSET_SHIFTED) + 16'(f3_round_up);
            assign overflow = rounded[15:8] != {8{rounded[15]}};

            assign saturated = overflow ? {rounded[15], {8{~rounded[15]}}} : rounded[8:0];

            always_ff @(posedge clk) begin
                if (output_load[4*out+2*part] && !reset_leaf) begin
                    symbol[out][part][4:0] <= saturated[4:0];
                    symbol_copy[out][part][4:0] <= saturated[4:0];
                end
                if (output_load[4*out+2*part+1] && !reset_leaf) begin
                    symbol[out][part][8:5] <= saturated[8:5];
                    symbol_copy[out][part][8:5] <= saturated[8:5];
                end
            end
        end
    end

    assign symbol_x_i = symbol[0][0];
    assign symbol_x_q = symbol[0][1];
    assign symbol_y_i = symbol[1][0];
    assign symbol_y_q = symbol[1][1];

    // The error units read the symbol through its own copy, so that the output registers drive the pins alone.
    assign error_symbol_x_i = symbol_copy[0][0];
    assign error_symbol_x_q = symbol_copy[0][1];
    assign error_symbol_y_i = symbol_copy[1][0];
    assign error_symbol_y_q = symbol_copy[1][1];

endmodule
