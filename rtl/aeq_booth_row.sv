// Booth partial product of a 10-bit coefficient, offset by 1024 to be unsigned.
module aeq_booth_row (
    input  logic [9:0]  coefficient,
    input  logic        one,
    input  logic        two,
    input  logic        negate,
    output logic [10:0] row
);

    logic [10:0] selected;
    logic [10:0] product;

    // Magnitude select
    assign selected = ({11{one}} & {coefficient[9], coefficient}) | ({11{two}} & {coefficient, 1'b0});

    // The +1 of the negation is added by the caller in an empty column.
    assign product = selected ^ {11{negate}};

    // Inverting the sign bit adds 1024, so the row needs no sign extension.
    assign row = {~product[10], product[9:0]};

endmodule
