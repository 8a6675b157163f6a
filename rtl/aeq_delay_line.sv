// Sample delay line, built once for each output half.
module aeq_delay_line #(
    parameter int TAPS = 5
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              sample_valid,
    input  logic [11:0]       sample_x_i,
    input  logic [11:0]       sample_x_q,
    input  logic [11:0]       sample_y_i,
    input  logic [11:0]       sample_y_q,
    output logic              capture_valid,
    output logic [6*TAPS-1:0] window_north_x_i,
    output logic [6*TAPS-1:0] window_north_x_q,
    output logic [6*TAPS-1:0] window_north_y_i,
    output logic [6*TAPS-1:0] window_north_y_q,
    output logic [6*TAPS-1:0] window_south_x_i,
    output logic [6*TAPS-1:0] window_south_x_q,
    output logic [6*TAPS-1:0] window_south_y_i,
    output logic [6*TAPS-1:0] window_south_y_q
);

    // Slot m of a copy holds s[2n+1-m] of the last captured pair n, so slots 0 and 1 are the input register.
    localparam int CENTRE = (TAPS - 1) / 2;
    localparam int PHASE = CENTRE % 2;
    localparam int SLOTS = TAPS + 1 - PHASE;

    // A reset replica clears 22 sample bits, so it stays within 24 loads with the enable logic that synthesis
    // merges into the same flip-flops.
    localparam int BITS_PER_REPLICA = 22;
    localparam int REPLICAS = (24 * SLOTS + BITS_PER_REPLICA - 1) / BITS_PER_REPLICA;

    logic [11:0]       pins [4];        // x_i, x_q, y_i, y_q
    logic [6*TAPS-1:0] window [2][4];   // north, south
    logic              reset_valid;

    assign pins[0] = sample_x_i;
    assign pins[1] = sample_x_q;
    assign pins[2] = sample_y_i;
    assign pins[3] = sample_y_q;

    // CAPTURE
    always_ff @(posedge clk) begin
        reset_valid <= reset;
        capture_valid <= sample_valid & ~reset_valid;
    end

    // COPIES
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy

        // Reset second stage
        logic [REPLICAS-1:0] reset_replica;
        logic [5:0]          sample [4][SLOTS];

        always_ff @(posedge clk) begin
            reset_replica <= {REPLICAS{reset}};
        end

        for (genvar bus = 0; bus < 4; bus++) begin : g_bus
            for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

                logic [5:0] shifted;

                if (slot == 0) begin : g_later
                    assign shifted = pins[bus][11:6];
                end else if (slot == 1) begin : g_earlier
                    assign shifted = pins[bus][5:0];
                end else begin : g_older
                    assign shifted = sample[bus][slot-2];
                end

                for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit

                    localparam int REPLICA = (24 * slot + 6 * bus + bit_index) / BITS_PER_REPLICA;

                    always_ff @(posedge clk) begin
                        if (reset_replica[REPLICA]) begin
                            sample[bus][slot][bit_index] <= 1'b0;
                        end else if (sample_valid) begin
                            sample[bus][slot][bit_index] <= shifted[bit_index];
                        end
                    end
                end
            end

            // Window taps
            for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
                assign window[copy][bus][6*tap +: 6] = sample[bus][tap+1-PHASE];
            end
        end
    end

    // OUTPUTS
    assign window_north_x_i = window[0][0];
    assign window_north_x_q = window[0][1];
    assign window_north_y_i = window[0][2];
    assign window_north_y_q = window[0][3];
    assign window_south_x_i = window[1][0];
    assign window_south_x_q = window[1][1];
    assign window_south_y_i = window[1][2];
    assign window_south_y_q = window[1][3];

endmodule
