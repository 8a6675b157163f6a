// Adaptation unit: error units, lock detector, gradient engine and tap bank.
module aeq_adapt #(
    parameter int TAPS = 5
) (
    input  logic clk,
    input  logic reset,
    input  logic scan_en,

    // CAPTURED SYMBOL
    input  logic capture_valid,
    input  logic capture_select,
    input  logic [6*TAPS-1:0] window_north_x_i,
    input  logic [6*TAPS-1:0] window_north_x_q,
    input  logic [6*TAPS-1:0] window_north_y_i,
    input  logic [6*TAPS-1:0] window_north_y_q,
    input  logic [6*TAPS-1:0] window_south_x_i,
    input  logic [6*TAPS-1:0] window_south_x_q,
    input  logic [6*TAPS-1:0] window_south_y_i,
    input  logic [6*TAPS-1:0] window_south_y_q,

    // FILTERED SYMBOL
    input  logic symbol_valid,
    input  logic [8:0] symbol_x_i,
    input  logic [8:0] symbol_x_q,
    input  logic [8:0] symbol_y_i,
    input  logic [8:0] symbol_y_q,
    input  logic error_select,
    input  logic error_update,
    input  logic error_training,
    input  logic [3:0] error_step,
    input  logic [3:0] pilot_x,
    input  logic [3:0] pilot_y,

    // TAP CONTROL
    input  logic drop,
    input  logic freeze,
    input  logic load_default,
    input  logic restore_valid,
    input  logic [4:0] restore_index,
    input  logic [63:0] restore_word,

    // REGISTER VALUES
    input  logic [17:0] cm_radius,
    input  logic [7:0] pilot_amp,
    input  logic [7:0] pilot_amp_y,     // replica of pilot_amp for the Y error unit
    input  logic [20:0] lock_err,
    input  logic [18:0] pwr_min,
    input  logic [18:0] pwr_max,
    input  logic lock_clear,

    output logic [36*4*TAPS-1:0] taps,
    output logic lock
);

    // RESET REPLICAS
    // The taps take their default through default_request, which reaches the select replicas of the
    // tap bank, so the taps stay at the same reset depth as the rest of the core.
    logic [1:0] reset_replica;  // pipeline, lock detector
    logic       default_request;

    always_ff @(posedge clk) begin
        reset_replica <= {2{reset}};
    end

    assign default_request = reset | load_default;

    // SYMBOL TAGS
    // Every selected symbol carries its queue entry from edge 2 to E3. A drop kills the tags in flight,
    // which empties the queues.
    logic       push;
    logic [2:0] write_entry;
    logic [3:0] tag_valid;      // edges 2 to 5
    logic [2:0] tag_entry [4];
    logic       take;

    assign push = capture_valid & capture_select;

    always_ff @(posedge clk) begin
        if (reset_replica[0]) begin
            write_entry <= 3'b001;
            tag_valid <= 4'b0;
        end else begin
            if (push) begin
                write_entry <= {write_entry[1:0], write_entry[2]};
            end
            tag_valid <= {tag_valid[2:0], push} & {4{~drop}};
        end
    end

    always_ff @(posedge clk) begin
        tag_entry[0] <= write_entry;
        tag_entry[1] <= tag_entry[0];
        tag_entry[2] <= tag_entry[1];
        tag_entry[3] <= tag_entry[2];
    end

    assign take = tag_valid[3] & symbol_valid & error_select & error_update;

    // UPDATE PIPELINE
    logic       e1_valid;
    logic [1:0] e2_valid;       // error replicas and queues, gradient and lock
    logic [2:0] e1_entry;
    logic [2:0] e2_entry;
    logic [3:0] e1_step;
    logic [3:0] e2_step;
    logic       e3_next;
    logic [7:0] product_load;   // G1 enable, two replicas per FIR
    logic [3:0] round_load;     // G2 enable, one replica per FIR
    logic [3:0] update_enable;  // tap write, one replica per FIR
    logic [15:0] step_replica;  // E3 step of FIR f at 4f+3:4f
    logic       step_clock;

    assign e3_next = ~reset_replica[0] & e2_valid[1] & ~drop;

    always_ff @(posedge clk) begin
        if (reset_replica[0]) begin
            e1_valid <= 1'b0;
            e2_valid <= 2'b0;
            round_load <= 4'b0;
            update_enable <= 4'b0;
        end else begin
            e1_valid <= take & ~drop;
            e2_valid <= {2{e1_valid & ~drop}};
            round_load <= {product_load[6], product_load[4], product_load[2], product_load[0]} & {4{~drop}};
            update_enable <= round_load & {4{~drop & ~freeze}};
        end
    end

    always_ff @(posedge clk) begin
        product_load <= {8{e3_next}};
    end

    always_ff @(posedge clk) begin
        if (take) begin
            e1_entry <= tag_entry[3];
            e1_step <= error_step;
        end
        if (e1_valid) begin
            e2_entry <= e1_entry;
            e2_step <= e1_step;
        end
    end

    // Step exponent per FIR at E3, each copy loading the step replicas of 2 x TAPS tap parts
    aeq_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (e2_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock) begin
        step_replica <= {4{e2_step}};
    end

    // REGRESSOR QUEUES
    logic [6*TAPS-1:0] regressor_north_x_i;
    logic [6*TAPS-1:0] regressor_north_x_q;
    logic [6*TAPS-1:0] regressor_north_y_i;
    logic [6*TAPS-1:0] regressor_north_y_q;
    logic [6*TAPS-1:0] regressor_south_x_i;
    logic [6*TAPS-1:0] regressor_south_x_q;
    logic [6*TAPS-1:0] regressor_south_y_i;
    logic [6*TAPS-1:0] regressor_south_y_q;

    aeq_regressor_queue #(
        .TAPS (TAPS)
    ) u_queue_north (
        .clk           (clk),
        .scan_en       (scan_en),
        .push          (push),
        .write_entry   (write_entry),
        .read_load     (e2_valid[0]),
        .read_entry    (e2_entry),
        .window_x_i    (window_north_x_i),
        .window_x_q    (window_north_x_q),
        .window_y_i    (window_north_y_i),
        .window_y_q    (window_north_y_q),
        .regressor_x_i (regressor_north_x_i),
        .regressor_x_q (regressor_north_x_q),
        .regressor_y_i (regressor_north_y_i),
        .regressor_y_q (regressor_north_y_q)
    );

    aeq_regressor_queue #(
        .TAPS (TAPS)
    ) u_queue_south (
        .clk           (clk),
        .scan_en       (scan_en),
        .push          (push),
        .write_entry   (write_entry),
        .read_load     (e2_valid[0]),
        .read_entry    (e2_entry),
        .window_x_i    (window_south_x_i),
        .window_x_q    (window_south_x_q),
        .window_y_i    (window_south_y_i),
        .window_y_q    (window_south_y_q),
        .regressor_x_i (regressor_south_x_i),
        .regressor_x_q (regressor_south_x_q),
        .regressor_y_i (regressor_south_y_i),
        .regressor_y_q (regressor_south_y_q)
    );

    // ERROR UNITS
    logic [9:0]         error_x_i;
    logic [9:0]         error_x_q;
    logic [9:0]         error_y_i;
    logic [9:0]         error_y_q;
    logic [8:0]         held_symbol_x_i;
    logic [8:0]         held_symbol_x_q;
    logic [8:0]         held_symbol_y_i;
    logic [8:0]         held_symbol_y_q;
    logic [10*TAPS-1:0] error_replica_x_i;
    logic [10*TAPS-1:0] error_replica_x_q;
    logic [10*TAPS-1:0] error_replica_y_i;
    logic [10*TAPS-1:0] error_replica_y_q;

    aeq_error #(
        .TAPS (TAPS)
    ) u_error_x (
        .clk             (clk),
        .scan_en         (scan_en),
        .e1_load         (take),
        .e2_load         (e1_valid),
        .e3_load         (e2_valid[0]),
        .training        (error_training),
        .symbol_i        (symbol_x_i),
        .symbol_q        (symbol_x_q),
        .pilot           (pilot_x),
        .pilot_amp       (pilot_amp),
        .cm_radius       (cm_radius),
        .error_i         (error_x_i),
        .error_q         (error_x_q),
        .held_symbol_i   (held_symbol_x_i),
        .held_symbol_q   (held_symbol_x_q),
        .error_replica_i (error_replica_x_i),
        .error_replica_q (error_replica_x_q)
    );

    aeq_error #(
        .TAPS (TAPS)
    ) u_error_y (
        .clk             (clk),
        .scan_en         (scan_en),
        .e1_load         (take),
        .e2_load         (e1_valid),
        .e3_load         (e2_valid[0]),
        .training        (error_training),
        .symbol_i        (symbol_y_i),
        .symbol_q        (symbol_y_q),
        .pilot           (pilot_y),
        .pilot_amp       (pilot_amp_y),
        .cm_radius       (cm_radius),
        .error_i         (error_y_i),
        .error_q         (error_y_q),
        .held_symbol_i   (held_symbol_y_i),
        .held_symbol_q   (held_symbol_y_q),
        .error_replica_i (error_replica_y_i),
        .error_replica_q (error_replica_y_q)
    );

    // LOCK DETECTOR
    aeq_lock u_lock (
        .clk        (clk),
        .reset      (reset_replica[1]),
        .scan_en    (scan_en),
        .take       (e3_next),
        .drop       (drop),
        .lock_clear (lock_clear),
        .error_x_i  (error_x_i),
        .error_x_q  (error_x_q),
        .error_y_i  (error_y_i),
        .error_y_q  (error_y_q),
        .symbol_x_i (held_symbol_x_i),
        .symbol_x_q (held_symbol_x_q),
        .symbol_y_i (held_symbol_y_i),
        .symbol_y_q (held_symbol_y_q),
        .lock_err   (lock_err),
        .pwr_min    (pwr_min),
        .pwr_max    (pwr_max),
        .lock       (lock)
    );

    // GRADIENT ENGINE
    logic [144*TAPS-1:0] gradient;

    aeq_gradient #(
        .TAPS (TAPS)
    ) u_gradient (
        .clk                 (clk),
        .scan_en             (scan_en),
        .product_load        (product_load),
        .round_load          (round_load),
        .step                (step_replica),
        .error_x_i           (error_replica_x_i),
        .error_x_q           (error_replica_x_q),
        .error_y_i           (error_replica_y_i),
        .error_y_q           (error_replica_y_q),
        .regressor_north_x_i (regressor_north_x_i),
        .regressor_north_x_q (regressor_north_x_q),
        .regressor_north_y_i (regressor_north_y_i),
        .regressor_north_y_q (regressor_north_y_q),
        .regressor_south_x_i (regressor_south_x_i),
        .regressor_south_x_q (regressor_south_x_q),
        .regressor_south_y_i (regressor_south_y_i),
        .regressor_south_y_q (regressor_south_y_q),
        .gradient            (gradient)
    );

    // TAP BANK
    aeq_tap_bank #(
        .TAPS (TAPS)
    ) u_tap_bank (
        .clk             (clk),
        .scan_en         (scan_en),
        .update_enable   (update_enable),
        .default_request (default_request),
        .restore_valid   (restore_valid),
        .restore_index   (restore_index),
        .restore_word    (restore_word),
        .gradient        (gradient),
        .taps            (taps)
    );

endmodule
