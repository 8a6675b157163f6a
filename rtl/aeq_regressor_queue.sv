// Regressor queue of one half: the windows of selected symbols, held until their errors arrive.
module aeq_regressor_queue #(
    parameter int TAPS = 5
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              push,
    input  logic [2:0]        write_entry,      // one-hot
    input  logic              read_load,
    input  logic [2:0]        read_entry,       // one-hot
    input  logic [6*TAPS-1:0] window_x_i,
    input  logic [6*TAPS-1:0] window_x_q,
    input  logic [6*TAPS-1:0] window_y_i,
    input  logic [6*TAPS-1:0] window_y_q,
    output logic [6*TAPS-1:0] regressor_x_i,
    output logic [6*TAPS-1:0] regressor_x_q,
    output logic [6*TAPS-1:0] regressor_y_i,
    output logic [6*TAPS-1:0] regressor_y_q
);

    // Three entries cover a selection every four symbols against an error seven edges later, and
    // also the early selection that follows a restart of the schedule.

    logic [23:0] window [TAPS];
    logic [23:0] entry [3][TAPS];
    logic [2:0]  read_select [TAPS][2]; // two replicas per column, one per polarization
    logic        read_clock;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_window
        assign window[tap] = {window_y_q[6*tap +: 6], window_y_i[6*tap +: 6], window_x_q[6*tap +: 6], window_x_i[6*tap +: 6]};
    end

    // ENTRIES
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot

        logic load;

        assign load = push & write_entry[slot];

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap

            logic        entry_clock;
            logic [23:0] held;

            aeq_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                held <= window[tap];
            end

            assign entry[slot][tap] = held;
        end
    end

    // READ SELECT REPLICAS
    aeq_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            read_select[tap][0] <= read_entry;
            read_select[tap][1] <= read_entry;
        end
    end

    // HEAD
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_head

        logic [23:0] head;

        for (genvar side = 0; side < 2; side++) begin : g_side

            logic [2:0] select;

            assign select = read_select[tap][side];
            assign head[12*side +: 12] = ({12{select[0]}} & entry[0][tap][12*side +: 12]) | ({12{select[1]}} & entry[1][tap][12*side +: 12]) | ({12{select[2]}} & entry[2][tap][12*side +: 12]);
        end

        assign regressor_x_i[6*tap +: 6] = head[5:0];
        assign regressor_x_q[6*tap +: 6] = head[11:6];
        assign regressor_y_i[6*tap +: 6] = head[17:12];
        assign regressor_y_q[6*tap +: 6] = head[23:18];
    end

endmodule
