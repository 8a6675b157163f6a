// APB front end in the pclk domain, handing each transfer to the core by a four-phase request.
module aeq_apb (
    input  logic        pclk,
    input  logic        reset,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [12:2] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        request,
    output logic        held_write,
    output logic [10:0] held_address,     // word address, paddr[12:2]
    output logic [31:0] held_wdata,
    input  logic        acknowledge,
    input  logic        acknowledge_error,
    input  logic [31:0] acknowledge_rdata,
    input  logic        core_in_reset
);

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        WAITING,
        CLOSING
    } state_t;

    state_t state;
    logic   reset_leaf;
    logic   setup_phase;
    logic   acknowledge_seen;
    logic   core_reset_seen;
    logic   result_error;
    logic   reset_error_end;

    // RESET TREE, SECOND STAGE
    always_ff @(posedge pclk) begin
        reset_leaf <= reset;
    end

    // SYNCHRONISERS
    // The acknowledge synchroniser resets to 1. The first request after an APB reset then waits until the core has cleared an acknowledge left from before it.
    aeq_sync #(
        .RESET_VALUE(1'b1)
    ) acknowledge_sync (
        .clk(pclk),
        .reset(reset_leaf),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    aeq_sync core_reset_sync (
        .clk(pclk),
        .reset(1'b0),
        .d(core_in_reset),
        .q(core_reset_seen)
    );

    assign setup_phase = psel && !penable;

    // core in reset, transfer ends with an error
    assign reset_error_end = core_reset_seen && (state == PENDING || (state == WAITING && !acknowledge_seen));

    // HOLDING REGISTERS
    // No reset here. An APB reset must not change an access that the core may still be copying.
    always_ff @(posedge pclk) begin
        if (!reset_leaf && state == IDLE && setup_phase) begin
            held_write <= pwrite;
            held_address <= paddr;
            held_wdata <= pwdata;
        end
    end

    // TRANSFER CONTROL
    always_ff @(posedge pclk) begin
        if (reset_leaf) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            result_error <= 1'b0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            case (state)
                IDLE: begin
                    if (setup_phase) begin
                        if (!acknowledge_seen && !core_reset_seen) begin
                            request <= 1'b1;
                            state <= WAITING;
                        end else begin
                            state <= PENDING;
                        end
                    end
                end

                // wait for the previous acknowledge to fall
                PENDING: begin
                    if (core_reset_seen) begin
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= IDLE;
                    end else if (!acknowledge_seen) begin
                        request <= 1'b1;
                        state <= WAITING;
                    end
                end

                WAITING: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        result_error <= acknowledge_error;
                        state <= CLOSING;
                    end else if (core_reset_seen) begin
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        state <= IDLE;
                    end
                end

                // pready comes one cycle after the request falls. The acknowledge is then seen low again by the setup phase of a back-to-back transfer, whose request can rise at once.
                CLOSING: begin
                    pready <= 1'b1;
                    pslverr <= result_error;
                    state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READ DATA
    always_ff @(posedge pclk) begin
        if (state == WAITING && acknowledge_seen) begin
            prdata <= acknowledge_rdata;
        end else if (reset_error_end) begin
            prdata <= '0;
        end
    end

endmodule
