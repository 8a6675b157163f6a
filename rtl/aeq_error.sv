// Error unit of one output polarization: constant modulus or pilot difference.
module aeq_error #(
    parameter int TAPS = 5
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               e1_load,
    input  logic               e2_load,
    input  logic               e3_load,
    input  logic               training,
    input  logic [8:0]         symbol_i,
    input  logic [8:0]         symbol_q,
    input  logic [3:0]         pilot,
    input  logic [7:0]         pilot_amp,
    input  logic [17:0]        cm_radius,
    output logic [9:0]         error_i,         // formed in E3, before the replicas
    output logic [9:0]         error_q,
    output logic [8:0]         held_symbol_i,   // symbol of E2
    output logic [8:0]         held_symbol_q,
    output logic [10*TAPS-1:0] error_replica_i, // column k at 10k+9:10k
    output logic [10*TAPS-1:0] error_replica_q
);

    // PILOT POINT
    function automatic logic signed [2:0] pilot_level(input logic [1:0] index);
        case (index)
            2'd0: return -3'sd3;
            2'd1: return -3'sd1;
            2'd2: return 3'sd1;
            default: return 3'sd3;
        endcase
    endfunction

    function automatic logic [9:0] saturate10(input logic signed [16:0] value);
        if (value > 17'sd511) begin
            return 10'h1FF;
        end else if (value < -17'sd512) begin
            return 10'h200;
        end else begin
            return value[9:0];
        end
    endfunction

    // E1, MODULUS AND PILOT DIFFERENCE
    logic signed [8:0]  symbol_signed_i;
    logic signed [8:0]  symbol_signed_q;
    logic signed [8:0]  amplitude;
    logic signed [10:0] pilot_point_i;
    logic signed [10:0] pilot_point_q;
    logic signed [11:0] pilot_difference_i;
    logic signed [11:0] pilot_difference_q;
    logic signed [17:0] square_i;
    logic signed [17:0] square_q;
    logic signed [18:0] radius;
    logic signed [18:0] modulus;

    assign symbol_signed_i = symbol_i;
    assign symbol_signed_q = symbol_q;
    assign amplitude = {1'b0, pilot_amp};
    assign pilot_point_i = pilot_level(pilot[1:0]) * amplitude;
    assign pilot_point_q = pilot_level(pilot[3:2]) * amplitude;
    assign pilot_difference_i = {pilot_point_i[10], pilot_point_i} - {{3{symbol_i[8]}}, symbol_i};
    assign pilot_difference_q = {pilot_point_q[10], pilot_point_q} - {{3{symbol_q[8]}}, symbol_q};

    assign square_i = symbol_signed_i * symbol_signed_i;
    assign square_q = symbol_signed_q * symbol_signed_q;
    assign radius = {1'b0, cm_radius};
    assign modulus = radius - square_i - square_q;

    logic              e1_clock [3];
    logic signed [8:0] e1_symbol_i;
    logic signed [8:0] e1_symbol_q;
    logic signed [18:0] e1_modulus;
    logic [9:0]        e1_pilot_error_i;
    logic [9:0]        e1_pilot_error_q;
    logic              e1_training;

    for (genvar group = 0; group < 3; group++) begin : g_e1_gate
        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (e1_load),
            .test_enable (scan_en),
            .gated_clk   (e1_clock[group])
        );
    end

    always_ff @(posedge e1_clock[0]) begin
        e1_symbol_i <= symbol_i;
        e1_symbol_q <= symbol_q;
    end

    always_ff @(posedge e1_clock[1]) begin
        e1_modulus <= modulus;
    end

    always_ff @(posedge e1_clock[2]) begin
        e1_pilot_error_i <= saturate10({{5{pilot_difference_i[11]}}, pilot_difference_i});
        e1_pilot_error_q <= saturate10({{5{pilot_difference_q[11]}}, pilot_difference_q});
        e1_training <= training;
    end

    // E2, CONSTANT-MODULUS PRODUCT
    logic               e2_clock [6];
    logic [13:0]        e2_product_low_i;
    logic [13:0]        e2_product_high_i;
    logic [13:0]        e2_product_low_q;
    logic [13:0]        e2_product_high_q;
    logic signed [27:0] e2_product_i;
    logic signed [27:0] e2_product_q;
    logic [8:0]         e2_symbol_i;
    logic [8:0]         e2_symbol_q;
    logic [9:0]         e2_pilot_error_i;
    logic [9:0]         e2_pilot_error_q;
    logic               e2_training;

    for (genvar group = 0; group < 6; group++) begin : g_e2_gate
        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (e2_load),
            .test_enable (scan_en),
            .gated_clk   (e2_clock[group])
        );
    end

    logic signed [27:0] product_i;
    logic signed [27:0] product_q;

    assign product_i = e1_symbol_i * e1_modulus;
    assign product_q = e1_symbol_q * e1_modulus;

    always_ff @(posedge e2_clock[0]) begin
        e2_product_low_i <= product_i[13:0];
    end

    always_ff @(posedge e2_clock[1]) begin
        e2_product_high_i <= product_i[27:14];
    end

    always_ff @(posedge e2_clock[2]) begin
        e2_product_low_q <= product_q[13:0];
    end

    always_ff @(posedge e2_clock[3]) begin
        e2_product_high_q <= product_q[27:14];
    end

    always_ff @(posedge e2_clock[4]) begin
        e2_symbol_i <= e1_symbol_i;
        e2_symbol_q <= e1_symbol_q;
    end

    always_ff @(posedge e2_clock[5]) begin
        e2_pilot_error_i <= e1_pilot_error_i;
        e2_pilot_error_q <= e1_pilot_error_q;
        e2_training <= e1_training;
    end

    assign e2_product_i = {e2_product_high_i, e2_product_low_i};
    assign e2_product_q = {e2_product_high_q, e2_product_low_q};
    assign held_symbol_i = e2_symbol_i;
    assign held_symbol_q = e2_symbol_q;

    // E3, ROUND AND SATURATE
    function automatic logic [9:0] round_product(input logic signed [27:0] product);
        logic signed [15:0] floor;
        logic               half;
        logic               sticky;
        logic               round_up;
        floor = product[27:12];
        half = product[11];
        sticky = |product[10:0];
        round_up = half & (sticky | floor[0]);
        return saturate10({floor[15], floor} + {16'b0, round_up});
    endfunction

    assign error_i = e2_training ? e2_pilot_error_i : round_product(e2_product_i);
    assign error_q = e2_training ? e2_pilot_error_q : round_product(e2_product_q);

    // ERROR REPLICAS
    // One replica per tap column, so each error bit drives the 24 selector pins of its column.
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_replica

        logic       replica_clock;
        logic [9:0] replica_i;
        logic [9:0] replica_q;

        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (e3_load),
            .test_enable (scan_en),
            .gated_clk   (replica_clock)
        );

        always_ff @(posedge replica_clock) begin
            replica_i <= error_i;
            replica_q <= error_q;
        end

        assign error_replica_i[10*tap +: 10] = replica_i;
        assign error_replica_q[10*tap +: 10] = replica_q;
    end

endmodule
