// Adaptation schedule, symbol selection and the tags of selected symbols.
module aeq_schedule (
    input  logic        clk,
    input  logic        reset,
    input  logic        capture_valid,
    input  logic        restart,
    input  logic        drop,
    input  logic        select_hold,
    input  logic        pilot_valid,
    input  logic [7:0]  sched_mode,
    input  logic [31:0] sched_step,
    input  logic [95:0] sched_length,
    output logic        capture_select,
    output logic        error_select,
    output logic        error_update,
    output logic        error_training,
    output logic [3:0]  error_step,
    output logic [2:0]  schedule_entry
);

    logic        reset_local;            // second stage of the reset tree
    logic        restart_mask;           // the symbol captured at the restart edge is not counted
    logic [1:0]  select_count;
    logic        count_enable;
    logic [3:0]  select_tag;             // selected symbol at edges 2 to 5
    logic [2:0]  entry;
    logic [11:0] block_count;
    logic [11:0] block_next;
    logic [11:0] entry_length;
    logic        block_counted;

    // RESET
    always_ff @(posedge clk) begin
        reset_local <= reset;
    end

    // SELECTION
    assign count_enable = capture_valid && !restart_mask;
    assign capture_select = count_enable && select_count == 2'd0 && !select_hold;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            restart_mask <= 1'b0;
            select_count <= 2'd0;
        end else begin
            restart_mask <= restart;
            if (restart) begin
                select_count <= 2'd0;
            end else if (count_enable) begin
                select_count <= select_count + 2'd1;
            end
        end
    end

    // TAGS TO E1
    // A switch event empties the tags, because the updates of those symbols are dropped.
    always_ff @(posedge clk) begin
        if (reset_local || drop) begin
            select_tag <= 4'd0;
        end else begin
            select_tag <= {select_tag[2:0], capture_select};
        end
    end

    // DECISION AT E1
    assign error_select = select_tag[3] && !drop;
    assign error_training = entry == 3'd0 || sched_mode[entry];
    assign error_update = error_select && (!error_training || pilot_valid);
    assign error_step = sched_step[4*entry +: 4];
    assign schedule_entry = entry;

    // ENTRY AND BLOCK COUNT
    assign entry_length = sched_length[12*entry +: 12];
    assign block_next = block_count + 12'd1;
    assign block_counted = error_update && entry_length != 12'd0;

    always_ff @(posedge clk) begin
        if (reset_local || restart) begin
            entry <= 3'd0;
            block_count <= 12'd0;
        end else if (block_counted) begin
            if (block_next >= entry_length && entry != 3'd7) begin
                entry <= entry + 3'd1;
                block_count <= 12'd0;
            end else if (block_next < entry_length) begin
                block_count <= block_next;
            end
        end
    end

endmodule
