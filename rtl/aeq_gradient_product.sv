// Gradient of one tap, error times the conjugate sample, in carry-save form.
module aeq_gradient_product (
    input  logic [9:0]  error_i,
    input  logic [9:0]  error_q,
    input  logic [5:0]  sample_i,
    input  logic [5:0]  sample_q,
    output logic [16:0] real_sum,
    output logic [16:0] real_carry,
    output logic [16:0] imag_sum,
    output logic [16:0] imag_carry
);

    // The error is the multiplicand and the sample is recoded, so an error bit reaches only the
    // selectors of its own column. Each part is the sum of two products and leaves offset by 43008,
    // as a tap product of the filter does.

    logic [2:0] one_i;
    logic [2:0] two_i;
    logic [2:0] negative_i;
    logic [2:0] positive_i;
    logic [2:0] one_q;
    logic [2:0] two_q;
    logic [2:0] negative_q;
    logic [2:0] positive_q;

    // BOOTH RECODING
    aeq_booth_recoder u_recoder_i (
        .sample   (sample_i),
        .one      (one_i),
        .two      (two_i),
        .negative (negative_i),
        .positive (positive_i)
    );

    aeq_booth_recoder u_recoder_q (
        .sample   (sample_q),
        .one      (one_q),
        .two      (two_q),
        .negative (negative_q),
        .positive (positive_q)
    );

    logic [9:0]  multiplicand [2][2];   // part, product
    logic [2:0]  one [2][2];
    logic [2:0]  two [2][2];
    logic [2:0]  negate [2][2];
    logic [33:0] carry_save [2];

    // Real part: error_i * sample_i + error_q * sample_q
    assign multiplicand[0][0] = error_i;
    assign one[0][0] = one_i;
    assign two[0][0] = two_i;
    assign negate[0][0] = negative_i;
    assign multiplicand[0][1] = error_q;
    assign one[0][1] = one_q;
    assign two[0][1] = two_q;
    assign negate[0][1] = negative_q;

    // Imaginary part: error_q * sample_i - error_i * sample_q
    assign multiplicand[1][0] = error_q;
    assign one[1][0] = one_i;
    assign two[1][0] = two_i;
    assign negate[1][0] = negative_i;
    assign multiplicand[1][1] = error_i;
    assign one[1][1] = one_q;
    assign two[1][1] = two_q;
    assign negate[1][1] = positive_q;

    for (genvar part = 0; part < 2; part++) begin : g_part

        logic [10:0]  booth [2][3];
        logic [16:0]  rows [8];
        logic [135:0] packed_rows;

        // PARTIAL PRODUCTS
        for (genvar product = 0; product < 2; product++) begin : g_product
            for (genvar digit = 0; digit < 3; digit++) begin : g_digit
                aeq_booth_row u_row (
                    .coefficient (multiplicand[part][product]),
                    .one         (one[part][product][digit]),
                    .two         (two[part][product][digit]),
                    .negate      (negate[part][product][digit]),
                    .row         (booth[product][digit])
                );
            end

            assign rows[4*product] = 17'(booth[product][0]);
            assign rows[4*product+1] = {4'b0, booth[product][1], 1'b0, negate[part][product][0]};
            assign rows[4*product+2] = {2'b0, booth[product][2], 1'b0, negate[part][product][1], 2'b0};
            assign rows[4*product+3] = 17'({negate[part][product][2], 4'b0});
        end

        for (genvar r = 0; r < 8; r++) begin : g_pack
            assign packed_rows[17*r +: 17] = rows[r];
        end

        // REDUCTION TO CARRY-SAVE
        aeq_csa_tree #(
            .ROWS       (8),
            .IN_WIDTH   (17),
            .WIDTH      (17),
            .OUT_ROWS   (2),
            .REGISTERED (1'b0)
        ) u_tree (
            .clk      (1'b0),
            .rows_in  (packed_rows),
            .rows_out (carry_save[part])
        );
    end

    assign real_sum = carry_save[0][16:0];
    assign real_carry = carry_save[0][33:17];
    assign imag_sum = carry_save[1][16:0];
    assign imag_carry = carry_save[1][33:17];

endmodule
