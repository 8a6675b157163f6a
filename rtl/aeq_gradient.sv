// Block gradient engine: tap gradients at G1, carry-propagate, step and rounding at G2.
module aeq_gradient #(
    parameter int TAPS = 5
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic [7:0]           product_load,      // G1 enable, two replicas per FIR
    input  logic [3:0]           round_load,        // G2 enable, one replica per FIR
    input  logic [15:0]          step,              // exponent of FIR f at 4f+3:4f
    input  logic [10*TAPS-1:0]   error_x_i,         // error replica of column k at 10k+9:10k
    input  logic [10*TAPS-1:0]   error_x_q,
    input  logic [10*TAPS-1:0]   error_y_i,
    input  logic [10*TAPS-1:0]   error_y_q,
    input  logic [6*TAPS-1:0]    regressor_north_x_i,
    input  logic [6*TAPS-1:0]    regressor_north_x_q,
    input  logic [6*TAPS-1:0]    regressor_north_y_i,
    input  logic [6*TAPS-1:0]    regressor_north_y_q,
    input  logic [6*TAPS-1:0]    regressor_south_x_i,
    input  logic [6*TAPS-1:0]    regressor_south_x_q,
    input  logic [6*TAPS-1:0]    regressor_south_y_i,
    input  logic [6*TAPS-1:0]    regressor_south_y_q,
    output logic [144*TAPS-1:0]  gradient            // part p at 18p+17:18p, round-up bit on top
);

    localparam int OFFSET = 43008;
    localparam int SPLIT = (TAPS + 1) / 2;

    logic [10*TAPS-1:0] error [2][2];       // polarization, part
    logic [6*TAPS-1:0]  regressor [2][4];   // half; x_i, x_q, y_i, y_q

    assign error[0][0] = error_x_i;
    assign error[0][1] = error_x_q;
    assign error[1][0] = error_y_i;
    assign error[1][1] = error_y_q;
    assign regressor[0][0] = regressor_north_x_i;
    assign regressor[0][1] = regressor_north_x_q;
    assign regressor[0][2] = regressor_north_y_i;
    assign regressor[0][3] = regressor_north_y_q;
    assign regressor[1][0] = regressor_south_x_i;
    assign regressor[1][1] = regressor_south_x_q;
    assign regressor[1][2] = regressor_south_y_i;
    assign regressor[1][3] = regressor_south_y_q;

    // FIR f takes the error of output f / 2 and the samples of input f % 2, from the half of its output.
    for (genvar fir = 0; fir < 4; fir++) begin : g_fir

        localparam int POLARIZATION = fir / 2;
        localparam int BUS_I = 2 * (fir % 2);
        localparam int BUS_Q = BUS_I + 1;

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap

            localparam int PART = 2 * (TAPS * fir + tap);
            localparam int LOAD = 2 * fir + (tap < SPLIT ? 0 : 1);

            logic [16:0] product_sum [2];
            logic [16:0] product_carry [2];

            // G1, PRODUCTS
            aeq_gradient_product u_product (
                .error_i    (error[POLARIZATION][0][10*tap +: 10]),
                .error_q    (error[POLARIZATION][1][10*tap +: 10]),
                .sample_i   (regressor[POLARIZATION][BUS_I][6*tap +: 6]),
                .sample_q   (regressor[POLARIZATION][BUS_Q][6*tap +: 6]),
                .real_sum   (product_sum[0]),
                .real_carry (product_carry[0]),
                .imag_sum   (product_sum[1]),
                .imag_carry (product_carry[1])
            );

            for (genvar part = 0; part < 2; part++) begin : g_part

                logic        sum_clock;
                logic        carry_clock;
                logic        round_clock;
                logic [15:0] g1_sum;
                logic [15:3] g1_carry;
                logic [3:0]  step_replica;  // one per part, each bit selects a shifter stage
                logic [16:0] g2_value;
                logic        g2_round_up;

                aeq_clock_gate u_sum_gate (
                    .clk         (clk),
                    .enable      (product_load[LOAD]),
                    .test_enable (scan_en),
                    .gated_clk   (sum_clock)
                );

                aeq_clock_gate u_carry_gate (
                    .clk         (clk),
                    .enable      (product_load[LOAD]),
                    .test_enable (scan_en),
                    .gated_clk   (carry_clock)
                );

                aeq_clock_gate u_round_gate (
                    .clk         (clk),
                    .enable      (round_load[fir]),
                    .test_enable (scan_en),
                    .gated_clk   (round_clock)
                );

                // The rows of the product tree always leave sum bit 16 and carry bits 16, 2, 1 and 0 at
                // zero, so those bits are not registered. A change to the row layout must revisit this.
                always_ff @(posedge sum_clock) begin
                    g1_sum <= product_sum[part][15:0];
                end

                always_ff @(posedge carry_clock) begin
                    g1_carry <= product_carry[part][15:3];
                    step_replica <= step[4*fir +: 4];
                end

                // G2, CARRY-PROPAGATE
                logic [16:0] value;

                assign value = {1'b0, g1_sum} + {1'b0, g1_carry, 3'b0} - 17'(OFFSET);

                // G2, STEP SHIFT
                // Each stage shifts by 2^j and keeps the last bit shifted out (round) and the OR of the
                // bits below it (sticky), for rounding half to even.
                logic [16:0] shifted [5];
                logic        round [5];
                logic        sticky [5];

                assign shifted[0] = value;
                assign round[0] = 1'b0;
                assign sticky[0] = 1'b0;

                for (genvar stage = 0; stage < 4; stage++) begin : g_stage

                    localparam int DISTANCE = 1 << stage;

                    logic below;

                    if (stage == 0) begin : g_first
                        assign below = 1'b0;
                    end else begin : g_rest
                        assign below = |shifted[stage][DISTANCE-2:0];
                    end

                    assign shifted[stage+1] = step_replica[stage] ? 17'($signed(shifted[stage]) >>> DISTANCE) : shifted[stage];
                    assign round[stage+1] = step_replica[stage] ? shifted[stage][DISTANCE-1] : round[stage];
                    assign sticky[stage+1] = step_replica[stage] ? (sticky[stage] | round[stage] | below) : sticky[stage];
                end

                always_ff @(posedge round_clock) begin
                    g2_value <= shifted[4];
                    g2_round_up <= round[4] & (sticky[4] | shifted[4][0]);
                end

                assign gradient[18*(PART+part) +: 18] = {g2_round_up, g2_value};
            end
        end
    end

endmodule
