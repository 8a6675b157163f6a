// Complex product of one tap and its sample, registered in carry-save form.
module aeq_tap_product (
    input  logic        clk,
    input  logic [9:0]  coefficient_re,
    input  logic [9:0]  coefficient_im,
    input  logic [2:0]  one_re,             // Booth digits of the sample's real part
    input  logic [2:0]  two_re,
    input  logic [2:0]  negative_re,
    input  logic [2:0]  one_im,             // Booth digits of the sample's imaginary part
    input  logic [2:0]  two_im,
    input  logic [2:0]  negative_im,
    input  logic [2:0]  positive_im,
    output logic [15:0] real_sum,
    output logic [15:0] real_carry,
    output logic [15:0] imag_sum,
    output logic [15:0] imag_carry,
    output logic [1:0]  real_top_negate,    // +1 at bit 4 of each product, summed by the caller
    output logic [1:0]  imag_top_negate
);

    // Each part is the sum of two products, first coefficient_re times a sample part and then coefficient_im
    // times the other. The rows and the two top negate bits sum to the part plus 43008, which is never negative
    // and stays below 2^17. No carry reaches bit 16 of either row, so 16 bits hold them. The top negate bits have no empty column here, so the caller counts them over all
    // taps and adds the count as one row, which keeps this tree at three levels.
    localparam logic [14:0] MASK_LOW = 15'h07ff;
    localparam logic [14:0] MASK_MIDDLE = 15'h1ffd;
    localparam logic [14:0] MASK_HIGH = 15'h7ff4;
    localparam logic [89:0] ROW_MASK = {MASK_HIGH, MASK_MIDDLE, MASK_LOW, MASK_HIGH, MASK_MIDDLE, MASK_LOW};

    logic [2:0]  one [2][2];        // part, product
    logic [2:0]  two [2][2];
    logic [2:0]  negate [2][2];
    logic [9:0]  coefficient [2];
    logic [31:0] carry_save [2];
    logic [1:0]  top_negate [2];

    assign coefficient[0] = coefficient_re;
    assign coefficient[1] = coefficient_im;

    // Real part: re * re - im * im
    assign one[0][0] = one_re;
    assign two[0][0] = two_re;
    assign negate[0][0] = negative_re;
    assign one[0][1] = one_im;
    assign two[0][1] = two_im;
    assign negate[0][1] = positive_im;

    // Imaginary part: re * im + im * re
    assign one[1][0] = one_im;
    assign two[1][0] = two_im;
    assign negate[1][0] = negative_im;
    assign one[1][1] = one_re;
    assign two[1][1] = two_re;
    assign negate[1][1] = negative_re;

    for (genvar part = 0; part < 2; part++) begin : g_part

        logic [10:0]  booth [2][3];
        logic [14:0] rows [6];
        logic [89:0] packed_rows;

        // PARTIAL PRODUCTS
        for (genvar product = 0; product < 2; product++) begin : g_product
            for (genvar digit = 0; digit < 3; digit++) begin : g_digit
                aeq_booth_row u_row (
                    .coefficient (coefficient[product]),
                    .one         (one[part][product][digit]),
                    .two         (two[part][product][digit]),
                    .negate      (negate[part][product][digit]),
                    .row         (booth[product][digit])
                );
            end

            // The +1 of a negated digit sits in the empty low column of the next row.
            assign rows[3*product] = 15'(booth[product][0]);
            assign rows[3*product+1] = {2'b0, booth[product][1], 1'b0, negate[part][product][0]};
            assign rows[3*product+2] = {booth[product][2], 1'b0, negate[part][product][1], 2'b0};
        end

        for (genvar r = 0; r < 6; r++) begin : g_pack
            assign packed_rows[15*r +: 15] = rows[r];
        end

        assign top_negate[part] = {negate[part][1][2], negate[part][0][2]};

        // REDUCTION TO CARRY-SAVE
        aeq_csa_tree #(
            .ROWS       (6),
            .IN_WIDTH   (15),
            .WIDTH      (16),
            .OUT_ROWS   (2),
            .IN_MASK    (ROW_MASK),
            .REGISTERED (1'b1)
        ) u_tree (
            .clk      (clk),
            .rows_in  (packed_rows),
            .rows_out (carry_save[part])
        );
    end

    assign real_sum = carry_save[0][15:0];
    assign real_carry = carry_save[0][31:16];
    assign imag_sum = carry_save[1][15:0];
    assign imag_carry = carry_save[1][31:16];
    assign real_top_negate = top_negate[0];
    assign imag_top_negate = top_negate[1];

endmodule
