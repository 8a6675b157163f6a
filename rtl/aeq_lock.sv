// Lock detector: mean error power and mean symbol power over 64 updates against thresholds.
module aeq_lock (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        take,           // E3 of a symbol that gives an update
    input  logic        drop,           // a switch drops the updates in flight
    input  logic        lock_clear,
    input  logic [9:0]  error_x_i,
    input  logic [9:0]  error_x_q,
    input  logic [9:0]  error_y_i,
    input  logic [9:0]  error_y_q,
    input  logic [8:0]  symbol_x_i,
    input  logic [8:0]  symbol_x_q,
    input  logic [8:0]  symbol_y_i,
    input  logic [8:0]  symbol_y_q,
    input  logic [20:0] lock_err,
    input  logic [18:0] pwr_min,
    input  logic [18:0] pwr_max,
    output logic        lock
);

    // The sums take a symbol at its edge 8. The squares then need two more stages, so lock moves at edge
    // 11 of the 64th symbol, and a clear kills the symbols still on their way.

    // VALID PIPELINE
    logic       error_valid;
    logic       square_valid;
    logic       power_valid;
    logic [5:0] count;
    logic       window_end;

    assign window_end = power_valid & (count == 6'd63);

    always_ff @(posedge clk) begin
        if (reset | lock_clear) begin
            error_valid <= 1'b0;
            square_valid <= 1'b0;
            power_valid <= 1'b0;
            count <= 6'd0;
        end else begin
            error_valid <= take;
            square_valid <= error_valid & ~drop;
            power_valid <= square_valid & ~drop;
            if (power_valid) begin
                count <= count + 6'd1;
            end
        end
    end

    // OWN ERROR REGISTER
    logic              error_clock [4];
    logic signed [9:0] error_x_i_held;
    logic signed [9:0] error_x_q_held;
    logic signed [9:0] error_y_i_held;
    logic signed [9:0] error_y_q_held;
    logic signed [8:0] symbol_x_i_held;
    logic signed [8:0] symbol_x_q_held;
    logic signed [8:0] symbol_y_i_held;
    logic signed [8:0] symbol_y_q_held;
    logic signed [9:0] error [4];   // x_i, x_q, y_i, y_q
    logic signed [8:0] symbol [4];

    for (genvar group = 0; group < 4; group++) begin : g_error_gate
        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (take),
            .test_enable (scan_en),
            .gated_clk   (error_clock[group])
        );
    end

    always_ff @(posedge error_clock[0]) begin
        error_x_i_held <= error_x_i;
        error_x_q_held <= error_x_q;
    end

    always_ff @(posedge error_clock[1]) begin
        error_y_i_held <= error_y_i;
        error_y_q_held <= error_y_q;
    end

    always_ff @(posedge error_clock[2]) begin
        symbol_x_i_held <= symbol_x_i;
        symbol_x_q_held <= symbol_x_q;
    end

    always_ff @(posedge error_clock[3]) begin
        symbol_y_i_held <= symbol_y_i;
        symbol_y_q_held <= symbol_y_q;
    end

    assign error[0] = error_x_i_held;
    assign error[1] = error_x_q_held;
    assign error[2] = error_y_i_held;
    assign error[3] = error_y_q_held;
    assign symbol[0] = symbol_x_i_held;
    assign symbol[1] = symbol_x_q_held;
    assign symbol[2] = symbol_y_i_held;
    assign symbol[3] = symbol_y_q_held;

    // SQUARES
    logic [18:0] error_square [4];
    logic [16:0] symbol_square [4];

    for (genvar part = 0; part < 4; part++) begin : g_square

        logic signed [19:0] error_product;
        logic signed [17:0] symbol_product;
        logic               square_clock;
        logic [17:0]        error_square_held;    // bit 1 of a square is always 0 and is not held
        logic [15:0]        symbol_square_held;

        assign error_product = error[part] * error[part];
        assign symbol_product = symbol[part] * symbol[part];

        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (error_valid),
            .test_enable (scan_en),
            .gated_clk   (square_clock)
        );

        always_ff @(posedge square_clock) begin
            error_square_held <= {error_product[18:2], error_product[0]};
            symbol_square_held <= {symbol_product[16:2], symbol_product[0]};
        end

        assign error_square[part] = {error_square_held[17:1], 1'b0, error_square_held[0]};
        assign symbol_square[part] = {symbol_square_held[15:1], 1'b0, symbol_square_held[0]};
    end

    // POWERS
    logic        power_clock;
    logic [20:0] error_power;
    logic [18:0] symbol_power;

    aeq_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (scan_en),
        .gated_clk   (power_clock)
    );

    always_ff @(posedge power_clock) begin
        error_power <= 21'(error_square[0]) + 21'(error_square[1]) + 21'(error_square[2]) + 21'(error_square[3]);
        symbol_power <= 19'(symbol_square[0]) + 19'(symbol_square[1]) + 19'(symbol_square[2]) + 19'(symbol_square[3]);
    end

    // SUMS
    // A clear marks the sums empty instead of writing them, so that lock_clear and reset reach only a
    // few registers. Each empty flag masks its own quarter of the sums.
    logic [3:0]  empty;
    logic [26:0] error_sum;
    logic [24:0] symbol_sum;
    logic [26:0] error_total;
    logic [24:0] symbol_total;
    logic        sum_clock [4];

    always_ff @(posedge clk) begin
        if (reset | lock_clear | window_end) begin
            empty <= 4'b1111;
        end else if (power_valid) begin
            empty <= 4'b0000;
        end
    end

    assign error_total = {error_sum[26:14] & {13{~empty[1]}}, error_sum[13:0] & {14{~empty[0]}}} + 27'(error_power);
    assign symbol_total = {symbol_sum[24:13] & {12{~empty[3]}}, symbol_sum[12:0] & {13{~empty[2]}}} + 25'(symbol_power);

    for (genvar group = 0; group < 4; group++) begin : g_sum_gate
        aeq_clock_gate u_gate (
            .clk         (clk),
            .enable      (power_valid),
            .test_enable (scan_en),
            .gated_clk   (sum_clock[group])
        );
    end

    always_ff @(posedge sum_clock[0]) begin
        error_sum[13:0] <= error_total[13:0];
    end

    always_ff @(posedge sum_clock[1]) begin
        error_sum[26:14] <= error_total[26:14];
    end

    always_ff @(posedge sum_clock[2]) begin
        symbol_sum[12:0] <= symbol_total[12:0];
    end

    always_ff @(posedge sum_clock[3]) begin
        symbol_sum[24:13] <= symbol_total[24:13];
    end

    // DECISION
    logic [20:0] error_mean;
    logic [18:0] symbol_mean;

    assign error_mean = error_total[26:6];
    assign symbol_mean = symbol_total[24:6];

    always_ff @(posedge clk) begin
        if (reset | lock_clear) begin
            lock <= 1'b0;
        end else if (window_end) begin
            lock <= (error_mean <= lock_err) & (symbol_mean >= pwr_min) & (symbol_mean <= pwr_max);
        end
    end

endmodule
