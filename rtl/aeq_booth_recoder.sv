// Radix-4 Booth recoding of a 6-bit sample into three digits.
module aeq_booth_recoder (
    input  logic [5:0] sample,
    output logic [2:0] one,
    output logic [2:0] two,
    output logic [2:0] negative,    // digit below zero
    output logic [2:0] positive     // digit above zero
);

    logic [6:0] padded;

    assign padded = {sample, 1'b0};

    // Digit d is -2 high + middle + low, from bits 2d+1 to 2d-1
    for (genvar digit = 0; digit < 3; digit++) begin : g_digit

        logic high;
        logic middle;
        logic low;

        assign high = padded[2*digit+2];
        assign middle = padded[2*digit+1];
        assign low = padded[2*digit];

        assign one[digit] = middle ^ low;
        assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
        assign negative[digit] = high & ~(middle & low);
        assign positive[digit] = ~high & (middle | low);
    end

endmodule
