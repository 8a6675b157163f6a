// Register file in the core domain, performing the accesses handed over by the APB front end.
module aeq_regs (
    input  logic        clk,
    input  logic        reset,

    // APB crossing
    input  logic        request,
    input  logic        held_write,
    input  logic [10:0] held_address,
    input  logic [31:0] held_wdata,
    output logic        acknowledge,
    output logic        acknowledge_error,
    output logic [31:0] acknowledge_rdata,
    output logic        core_in_reset,

    // SRAM accesses
    output logic        mem_request,
    output logic [1:0]  mem_target,
    output logic [8:0]  mem_address,
    output logic        mem_write,
    output logic [31:0] mem_wdata,
    input  logic        mem_done,
    input  logic [31:0] mem_rdata,

    // register values
    output logic [7:0]  sched_mode,
    output logic [31:0] sched_step,
    output logic [95:0] sched_length,
    output logic [17:0] cm_radius,
    output logic [7:0]  pilot_amp,
    output logic [7:0]  pilot_amp_y,        // replica of pilot_amp for the Y error unit
    output logic [10:0] pilot_offset,
    output logic [11:0] pilot_length,
    output logic [3:0]  align_frames,
    output logic [20:0] lock_err,
    output logic [18:0] pwr_min,
    output logic [18:0] pwr_max,
    output logic [7:0]  snap_interval,
    output logic        restart_request,
    output logic        snapshot_request,

    // status
    input  logic        lock,
    input  logic        current_path,
    input  logic        switch_running,
    input  logic        snapshot_running,
    input  logic        aligned,
    input  logic [2:0]  schedule_entry,
    input  logic [1:0]  path_valid,
    input  logic [3:0]  latest_slot_0,
    input  logic [3:0]  latest_slot_1
);

    // register indices (word addresses)
    localparam logic [8:0] CTRL = 9'd0;
    localparam logic [8:0] STATUS = 9'd1;
    localparam logic [8:0] CM_RADIUS = 9'd2;
    localparam logic [8:0] PILOT_AMP = 9'd3;
    localparam logic [8:0] PILOT_FRAME = 9'd4;
    localparam logic [8:0] LOCK_ERR = 9'd5;
    localparam logic [8:0] PWR_MIN = 9'd6;
    localparam logic [8:0] PWR_MAX = 9'd7;
    localparam logic [8:0] SNAP_INTERVAL = 9'd8;
    localparam logic [8:0] SCHED = 9'd16;

    // reset replicas, each driving one group of at most 24 flip-flops
    localparam int CONTROL_GROUP = 0;
    localparam int RADIUS_GROUP = 1;
    localparam int AMP_GROUP = 2;
    localparam int FRAME_GROUP = 3;
    localparam int LENGTH_GROUP = 4;
    localparam int LOCK_GROUP = 5;
    localparam int PWR_MIN_GROUP = 6;
    localparam int PWR_MAX_GROUP = 7;
    localparam int SCHED_GROUP = 8;
    localparam int REPLICAS = 16;

    typedef enum logic [1:0] {
        STARTUP,
        IDLE,
        MEMORY,
        ANSWER
    } state_t;

    state_t      state;
    logic        reset_replica [REPLICAS];
    logic        request_seen;
    logic        perform;
    logic [8:0]  index;
    logic        register_space;
    logic        template_space;
    logic        register_legal;
    logic        access_error;
    logic        register_write;
    logic [31:0] register_rdata;
    logic        sched_mode_reg [8];
    logic [3:0]  sched_step_reg [8];
    logic [11:0] sched_length_reg [8];

    // RESET TREE, SECOND STAGE
    always_ff @(posedge clk) begin
        for (int r = 0; r < REPLICAS; r++) begin
            reset_replica[r] <= reset;
        end
        core_in_reset <= reset;
    end

    // REQUEST SYNCHRONISER
    // Kept out of reset to see a request that is still high in the first cycle after the core reset.
    aeq_sync request_sync (
        .clk(clk),
        .reset(1'b0),
        .d(request),
        .q(request_seen)
    );

    // ADDRESS DECODE
    assign perform = (state == IDLE) && request_seen;
    assign index = held_address[8:0];
    assign register_space = (held_address[10:9] == 2'b00);
    assign template_space = (held_address[10:9] == 2'b01);
    assign register_legal = (index <= SNAP_INTERVAL) || (index >= SCHED && index <= SCHED + 9'd7);

    always_comb begin
        if (register_space) begin
            access_error = !register_legal || (held_write && index == STATUS);
        end else if (template_space) begin
            access_error = 1'b0;
        end else begin
            access_error = held_write;
        end
    end

    assign register_write = perform && register_space && held_write && register_legal;

    // READ MULTIPLEXER
    always_comb begin
        register_rdata = '0;
        case (index)
            STATUS: begin
                register_rdata[0] = lock;
                register_rdata[1] = current_path;
                register_rdata[2] = switch_running;
                register_rdata[3] = snapshot_running;
                register_rdata[4] = aligned;
                register_rdata[10:8] = schedule_entry;
                register_rdata[17:16] = path_valid;
                register_rdata[23:20] = latest_slot_0;
                register_rdata[27:24] = latest_slot_1;
            end
            CM_RADIUS: register_rdata[17:0] = cm_radius;
            PILOT_AMP: register_rdata[7:0] = pilot_amp;
            PILOT_FRAME: begin
                register_rdata[10:0] = pilot_offset;
                register_rdata[27:16] = pilot_length;
                register_rdata[31:28] = align_frames;
            end
            LOCK_ERR: register_rdata[20:0] = lock_err;
            PWR_MIN: register_rdata[18:0] = pwr_min;
            PWR_MAX: register_rdata[18:0] = pwr_max;
            SNAP_INTERVAL: register_rdata[7:0] = snap_interval;
            default: begin
                for (int j = 0; j < 8; j++) begin
                    if (index == SCHED + 9'(j)) begin
                        register_rdata[0] = sched_mode_reg[j];
                        register_rdata[7:4] = sched_step_reg[j];
                        register_rdata[27:16] = sched_length_reg[j];
                    end
                end
            end
        endcase
    end

    // ACCESS CONTROL
    // A request that falls before its acknowledge drops an SRAM access still waiting for its slot.
    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            state <= STARTUP;
            acknowledge <= 1'b0;
            acknowledge_error <= 1'b0;
            mem_request <= 1'b0;
        end else begin
            case (state)
                // A request still high here was raised before the reset ended, so it is answered with an error and not performed.
                STARTUP: begin
                    if (request_seen) begin
                        acknowledge <= 1'b1;
                        acknowledge_error <= 1'b1;
                        state <= ANSWER;
                    end else begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (request_seen) begin
                        if (register_space || access_error) begin
                            acknowledge <= 1'b1;
                            acknowledge_error <= access_error;
                            state <= ANSWER;
                        end else begin
                            mem_request <= 1'b1;
                            state <= MEMORY;
                        end
                    end
                end

                MEMORY: begin
                    if (!request_seen) begin
                        mem_request <= 1'b0;
                        state <= IDLE;
                    end else if (mem_done) begin
                        mem_request <= 1'b0;
                        acknowledge <= 1'b1;
                        acknowledge_error <= 1'b0;
                        state <= ANSWER;
                    end
                end

                ANSWER: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        acknowledge_error <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ACKNOWLEDGE READ DATA
    always_ff @(posedge clk) begin
        if (state == STARTUP || (perform && access_error)) begin
            acknowledge_rdata <= '0;
        end else if (perform && register_space) begin
            acknowledge_rdata <= held_write ? 32'd0 : register_rdata;
        end else if (state == MEMORY && mem_done) begin
            acknowledge_rdata <= mem_write ? 32'd0 : mem_rdata;
        end
    end

    // SRAM ACCESS COPY
    always_ff @(posedge clk) begin
        if (perform && !register_space) begin
            mem_target <= {held_address[10], held_address[10] ? held_address[9] : held_address[8]};
            mem_address <= held_address[10] ? held_address[8:0] : {1'b0, held_address[7:0]};
            mem_write <= held_write;
            mem_wdata <= held_wdata;
        end
    end

    // CONTROL PULSES
    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            restart_request <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            restart_request <= register_write && index == CTRL && held_wdata[0];
            snapshot_request <= register_write && index == CTRL && held_wdata[1];
        end
    end

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk) begin
        if (reset_replica[RADIUS_GROUP]) begin
            cm_radius <= 18'd13517;
        end else if (register_write && index == CM_RADIUS) begin
            cm_radius <= held_wdata[17:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[AMP_GROUP]) begin
            pilot_amp <= 8'd32;
            pilot_amp_y <= 8'd32;
            snap_interval <= 8'd0;
        end else begin
            if (register_write && index == PILOT_AMP) begin
                pilot_amp <= held_wdata[7:0];
                pilot_amp_y <= held_wdata[7:0];
            end
            if (register_write && index == SNAP_INTERVAL) begin
                snap_interval <= held_wdata[7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[FRAME_GROUP]) begin
            pilot_offset <= 11'd0;
            align_frames <= 4'd1;
        end else if (register_write && index == PILOT_FRAME) begin
            pilot_offset <= held_wdata[10:0];
            align_frames <= held_wdata[31:28];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[LENGTH_GROUP]) begin
            pilot_length <= 12'd0;
        end else if (register_write && index == PILOT_FRAME) begin
            pilot_length <= held_wdata[27:16];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[LOCK_GROUP]) begin
            lock_err <= 21'd0;
        end else if (register_write && index == LOCK_ERR) begin
            lock_err <= held_wdata[20:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[PWR_MIN_GROUP]) begin
            pwr_min <= 19'd0;
        end else if (register_write && index == PWR_MIN) begin
            pwr_min <= held_wdata[18:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[PWR_MAX_GROUP]) begin
            pwr_max <= 19'd0;
        end else if (register_write && index == PWR_MAX) begin
            pwr_max <= held_wdata[18:0];
        end
    end

    // SCHEDULE ENTRIES
    for (genvar j = 0; j < 8; j++) begin : entry
        always_ff @(posedge clk) begin
            if (reset_replica[SCHED_GROUP + j]) begin
                sched_mode_reg[j] <= (j == 0);
                sched_step_reg[j] <= (j == 0) ? 4'd8 : 4'd0;
                sched_length_reg[j] <= 12'd0;
            end else if (register_write && index == SCHED + 9'(j)) begin
                sched_mode_reg[j] <= held_wdata[0];
                sched_step_reg[j] <= held_wdata[7:4];
                sched_length_reg[j] <= held_wdata[27:16];
            end
        end

        assign sched_mode[j] = sched_mode_reg[j];
        assign sched_step[4*j+3:4*j] = sched_step_reg[j];
        assign sched_length[12*j+11:12*j] = sched_length_reg[j];
    end

endmodule
