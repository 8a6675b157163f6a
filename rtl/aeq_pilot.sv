// Pilot alignment and template reader with the two template SRAMs.
module aeq_pilot (
    input  logic        clk,
    input  logic        reset,
    input  logic        frame_start,
    input  logic        capture_valid,
    input  logic        align_clear,
    input  logic [10:0] pilot_offset,
    input  logic [11:0] pilot_length,
    input  logic [3:0]  align_frames,
    input  logic        mem_request,
    input  logic [1:0]  mem_target,
    input  logic [8:0]  mem_address,
    input  logic        mem_write,
    input  logic [31:0] mem_wdata,
    output logic        pilot_valid,
    output logic [3:0]  pilot_x,
    output logic [3:0]  pilot_y,
    output logic        aligned,
    output logic        template_done,
    output logic [31:0] template_rdata
);

    localparam int HOLD_GROUPS = 4;      // 8 bits of a pilot word per enable replica
    localparam int READ_GROUPS = 8;      // 4 bits of the APB read data per control replica

    logic                   reset_local;
    logic                   frame_start_input;
    logic                   mark_pending;
    logic                   mark;
    logic [3:0]             mark_count;
    logic [3:0]             mark_target;
    logic [3:0]             mark_next;
    logic [11:0]            position;            // u of the next captured symbol
    logic [11:0]            symbol_position;
    logic                   symbol_aligned;
    logic [12:0]            pilot_end;
    logic                   mark_here;
    logic                   window_position;
    logic                   window_zero;
    logic                   symbol_pilot;
    logic [10:0]            symbol_index;

    logic                   stage1_pilot;
    logic [10:0]            stage1_index;
    logic [3:1]             stage_pilot;         // edges 3 to 5
    logic [2:0]             stage_nibble [2:1];
    logic [2:0]             nibble_x;
    logic [2:0]             nibble_y;
    logic                   fetch;

    logic [1:0]             grant;
    logic                   busy;
    logic [1:0]             sram_enable;
    logic [1:0]             sram_write;
    logic [7:0]             sram_address [2];
    logic [31:0]            sram_write_data;
    logic [31:0]            sram_read_data [2];
    logic                   fetch_issue;
    logic                   fetch_return_x [HOLD_GROUPS];
    logic                   fetch_return_y [HOLD_GROUPS];
    logic [31:0]            word_x;
    logic [31:0]            word_y;
    logic                   read_issue;
    logic                   read_issue_target;
    logic                   read_return [READ_GROUPS];
    logic                   read_return_target [READ_GROUPS];

    // RESET
    always_ff @(posedge clk) begin
        reset_local <= reset;
    end

    // FRAME MARKS
    // A pulse in a cycle without a captured pair marks the next captured pair.
    always_ff @(posedge clk) begin
        if (reset_local) begin
            frame_start_input <= 1'b0;
            mark_pending <= 1'b0;
        end else begin
            frame_start_input <= frame_start;
            mark_pending <= (mark_pending || frame_start_input) && !capture_valid;
        end
    end

    assign mark = capture_valid && mark_here;

    // ALIGNMENT
    assign mark_target = align_frames == 4'd0 ? 4'd1 : align_frames;
    assign mark_next = mark_count == 4'd15 ? mark_count : mark_count + 4'd1;
    assign symbol_aligned = aligned || (mark && mark_next >= mark_target);

    always_ff @(posedge clk) begin
        if (reset_local || align_clear) begin
            mark_count <= 4'd0;
            aligned <= 1'b0;
        end else if (mark) begin
            mark_count <= mark_next;
            aligned <= symbol_aligned;
        end
    end

    // SYMBOL POSITION
    assign symbol_position = mark ? 12'd0 : position;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            position <= 12'hfff;
        end else if (capture_valid && symbol_position != 12'hfff) begin
            position <= symbol_position + 12'd1;
        end else if (capture_valid) begin
            position <= symbol_position;
        end
    end

    // PILOT INDEX
    // The window test is made on the held position and on a mark apart, so capture_valid only enters the last gate.
    assign pilot_end = {2'b00, pilot_offset} + {1'b0, pilot_length};
    assign mark_here = frame_start_input || mark_pending;
    assign window_position = position >= {1'b0, pilot_offset} && {1'b0, position} < pilot_end;
    assign window_zero = pilot_offset == 11'd0 && pilot_length != 12'd0;
    assign symbol_pilot = capture_valid && (mark_here ? window_zero && (aligned || mark_next >= mark_target)
        : window_position && aligned);
    assign symbol_index = mark_here ? 11'd0 : position[10:0] - pilot_offset;

    // PILOT PIPELINE TO E1
    always_ff @(posedge clk) begin
        if (reset_local) begin
            stage1_pilot <= 1'b0;
            stage_pilot <= 3'd0;
        end else begin
            stage1_pilot <= symbol_pilot;
            stage_pilot <= {stage_pilot[2:1], stage1_pilot};
        end
    end

    always_ff @(posedge clk) begin
        stage1_index <= symbol_index;
        stage_nibble[1] <= stage1_index[2:0];
        stage_nibble[2] <= stage_nibble[1];
        nibble_x <= stage_nibble[2];
        nibble_y <= stage_nibble[2];
    end

    // The first pilot of a word fetches it, so the word is held from the edge before its E1.
    assign fetch = stage1_pilot && stage1_index[2:0] == 3'd0;

    // TEMPLATE ARBITRATION
    // Pilot reads come first, and an APB access waits for a free cycle of its SRAM.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            grant[p] = mem_request && !busy && mem_target == 2'(p) && !fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            busy <= 1'b0;
        end else begin
            busy <= mem_request && (busy || grant != 2'd0);
        end
    end

    // TEMPLATE SRAMS
    always_ff @(posedge clk) begin
        if (reset_local) begin
            sram_enable <= 2'd0;
        end else begin
            sram_enable <= grant | {2{fetch}};
        end
    end

    always_ff @(posedge clk) begin
        sram_write <= grant & {2{mem_write}};
        sram_write_data <= mem_wdata;
        for (int p = 0; p < 2; p++) begin
            sram_address[p] <= fetch ? stage1_index[10:3] : mem_address[7:0];
        end
    end

    aeq_sram_256x32 u_template_x (
        .clk(clk),
        .enable(sram_enable[0]),
        .write(sram_write[0]),
        .address(sram_address[0]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[0])
    );

    aeq_sram_256x32 u_template_y (
        .clk(clk),
        .enable(sram_enable[1]),
        .write(sram_write[1]),
        .address(sram_address[1]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[1])
    );

    // PILOT WORDS
    always_ff @(posedge clk) begin
        if (reset_local) begin
            fetch_issue <= 1'b0;
        end else begin
            fetch_issue <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < HOLD_GROUPS; g++) begin
            if (reset_local) begin
                fetch_return_x[g] <= 1'b0;
                fetch_return_y[g] <= 1'b0;
            end else begin
                fetch_return_x[g] <= fetch_issue;
                fetch_return_y[g] <= fetch_issue;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < HOLD_GROUPS; g++) begin
            if (fetch_return_x[g]) begin
                word_x[8*g +: 8] <= sram_read_data[0][8*g +: 8];
            end
            if (fetch_return_y[g]) begin
                word_y[8*g +: 8] <= sram_read_data[1][8*g +: 8];
            end
        end
    end

    assign pilot_valid = stage_pilot[3];
    assign pilot_x = word_x[4*nibble_x +: 4];
    assign pilot_y = word_y[4*nibble_y +: 4];

    // APB READ DATA
    always_ff @(posedge clk) begin
        if (reset_local) begin
            read_issue <= 1'b0;
        end else begin
            read_issue <= grant != 2'd0;
        end
        read_issue_target <= grant[1];
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < READ_GROUPS; g++) begin
            if (reset_local) begin
                read_return[g] <= 1'b0;
            end else begin
                read_return[g] <= read_issue;
            end
            read_return_target[g] <= read_issue_target;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < READ_GROUPS; g++) begin
            if (read_return[g]) begin
                template_rdata[4*g +: 4] <= read_return_target[g] ? sram_read_data[1][4*g +: 4]
                    : sram_read_data[0][4*g +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_local) begin
            template_done <= 1'b0;
        end else begin
            template_done <= read_return[0] && mem_request;
        end
    end

endmodule
