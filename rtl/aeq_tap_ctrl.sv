// Tap-reset controller: switch sequence, restores, snapshots and the snapshot SRAMs.
module aeq_tap_ctrl #(
    parameter int TAPS = 5
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  switch_event,
    input  logic                  switch_path,
    input  logic [4*TAPS*36-1:0]  taps,
    input  logic                  lock,
    input  logic [7:0]            snap_interval,
    input  logic                  restart_request,
    input  logic                  snapshot_request,
    input  logic                  mem_request,
    input  logic [1:0]            mem_target,
    input  logic [8:0]            mem_address,
    output logic                  drop,
    output logic                  freeze,
    output logic                  load_default,
    output logic                  restore_valid,
    output logic [4:0]            restore_index,
    output logic [63:0]           restore_word,
    output logic                  restart,
    output logic                  select_hold,
    output logic                  align_clear,
    output logic                  current_path,
    output logic                  switch_running,
    output logic                  snapshot_running,
    output logic [1:0]            path_valid,
    output logic [3:0]            latest_slot_0,
    output logic [3:0]            latest_slot_1,
    output logic                  snapshot_done,
    output logic [31:0]           snapshot_rdata
);

    localparam int VECTOR = 4 * TAPS * 36;
    localparam int WORDS = (VECTOR + 63) / 64;
    localparam int WORD_GROUPS = 4;      // 16 bits of the snapshot word per select replica
    localparam int WORD_GROUP_BITS = 16;
    localparam int RESTORE_GROUPS = 8;   // 8 bits of the staging register per control replica
    localparam int READ_GROUPS = 8;      // 4 bits of the APB read data per control replica
    localparam int RESET_GROUPS = 3;

    // The reset replicas load these groups, none with more than 24 registers.
    localparam int CONTROL_GROUP = 0;
    localparam int SNAPSHOT_GROUP = 1;
    localparam int SRAM_GROUP = 2;

    logic                     reset_replica [RESET_GROUPS];
    logic                     reset_last;
    logic                     reset_end;

    // SWITCH INPUTS
    logic                     switch_event_input;        // sequence and snapshot control
    logic                     switch_event_restore;      // restore read address
    logic                     switch_event_reading;      // restore counters and snapshot writes
    logic                     switch_event_staging;      // restore staging
    logic                     switch_event_output;       // drop, pilot alignment and selection
    logic                     switch_path_input;
    logic                     select_clear [WORD_GROUPS];

    logic [3:0]               latest_slot [2];
    logic                     event_valid;
    logic [3:0]               event_slot;
    logic                     restart_switch;

    // RESTORE
    logic                     restore_reading;
    logic                     restore_reading_path;
    logic [4:0]               restore_next;
    logic [7:0]               restore_address;
    logic [1:0]               restore_read;
    logic [7:0]               restore_read_address;
    logic [4:0]               restore_read_index;
    logic                     restore_issue;
    logic [4:0]               restore_issue_index;
    logic                     restore_issue_path;
    logic                     restore_return [RESTORE_GROUPS];
    logic                     restore_return_path [RESTORE_GROUPS];
    logic [4:0]               restore_return_index;
    logic                     restore_return_valid;

    // SNAPSHOT
    logic                     snapshot_take;
    logic                     snapshot_path;
    logic                     snapshot_auto;
    logic [3:0]               snapshot_slot;
    logic [3:0]               snapshot_next_slot;
    logic [7:0]               snapshot_address;
    logic [5:0]               snapshot_count;
    logic                     snapshot_writing;
    logic                     snapshot_complete;
    logic [1:0]               snapshot_write;
    logic [WORDS-1:0]         word_select [WORD_GROUPS];
    logic [63:0]              snapshot_word;
    logic [63:0]              snapshot_data;
    logic [17:0]              timer;
    logic [17:0]              timer_next;
    logic                     timer_hit;
    logic                     timer_hold;
    logic                     timer_request;

    // SRAM ARBITRATION
    logic [1:0]               grant;
    logic                     busy;
    logic [1:0]               sram_enable;
    logic [1:0]               sram_write;
    logic [7:0]               sram_address [2];
    logic [63:0]              sram_read_data [2];
    logic                     read_issue;
    logic                     read_issue_path;
    logic                     read_issue_half;
    logic                     read_return [READ_GROUPS];
    logic                     read_return_path [READ_GROUPS];
    logic                     read_return_half [READ_GROUPS];

    // Slot j starts at word j x WORDS.
    function automatic logic [7:0] slot_base(input logic [3:0] slot);
        slot_base = 8'(slot * WORDS);
    endfunction

    // RESET
    always_ff @(posedge clk) begin
        for (int r = 0; r < RESET_GROUPS; r++) begin
            reset_replica[r] <= reset;
        end
    end

    always_ff @(posedge clk) begin
        reset_last <= reset_replica[CONTROL_GROUP];
    end

    assign reset_end = reset_last && !reset_replica[CONTROL_GROUP];

    // SWITCH INPUTS
    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            switch_event_input <= 1'b0;
            switch_event_restore <= 1'b0;
            switch_event_staging <= 1'b0;
            switch_event_reading <= 1'b0;
            switch_event_output <= 1'b0;
        end else begin
            switch_event_input <= switch_event;
            switch_event_restore <= switch_event;
            switch_event_staging <= switch_event;
            switch_event_reading <= switch_event;
            switch_event_output <= switch_event;
        end
        switch_path_input <= switch_path;
    end

    // A switch clears the word selects at the abort edge, together with the reset.
    always_ff @(posedge clk) begin
        for (int g = 0; g < WORD_GROUPS; g++) begin
            select_clear[g] <= reset || switch_event;
        end
    end

    assign drop = switch_event_output;
    assign align_clear = switch_event_output;
    assign select_hold = switch_event_output || switch_running;

    // CURRENT PATH
    // The path follows the pin through the reset and is loaded once more at the first edge out of it.
    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP] || reset_last) begin
            current_path <= switch_path;
        end else if (switch_event_input) begin
            current_path <= switch_path_input;
        end
    end

    // SWITCH SEQUENCE
    assign event_valid = path_valid[switch_path_input];
    assign event_slot = latest_slot[switch_path_input];
    assign load_default = switch_event_input && !event_valid;

    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            restart_switch <= 1'b0;
            switch_running <= 1'b0;
        end else begin
            if (switch_event_input) begin
                restart_switch <= !event_valid;
            end else begin
                restart_switch <= restore_valid && restore_index == 5'(WORDS - 1);
            end
            switch_running <= switch_event_input || (switch_running && !restart_switch);
        end
    end

    assign restart = reset_end || restart_switch || restart_request;

    // RESTORE READS
    // Word 0 is read in the cycle after the event so that word w reaches the taps at E0 + 5 + w.
    always_comb begin
        restore_read = 2'd0;
        if (switch_event_restore) begin
            restore_read[switch_path_input] = event_valid;
            restore_read_address = slot_base(event_slot);
            restore_read_index = 5'd0;
        end else begin
            restore_read[restore_reading_path] = restore_reading;
            restore_read_address = restore_address;
            restore_read_index = restore_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            restore_reading <= 1'b0;
        end else if (switch_event_reading) begin
            restore_reading <= event_valid && WORDS > 1;
        end else if (restore_reading && restore_next == 5'(WORDS - 1)) begin
            restore_reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (switch_event_reading) begin
            restore_reading_path <= switch_path_input;
        end
        if (switch_event_reading || restore_reading) begin
            restore_next <= restore_read_index + 5'd1;
            restore_address <= restore_read_address + 8'd1;
        end
    end

    // RESTORE STAGING
    // A new event discards the words already read for the old one, so none reaches the taps after E0 + 2.
    always_ff @(posedge clk) begin
        if (reset_replica[CONTROL_GROUP]) begin
            restore_issue <= 1'b0;
        end else begin
            restore_issue <= restore_read != 2'd0;
        end
        restore_issue_index <= restore_read_index;
        restore_issue_path <= restore_read[1];
        restore_return_index <= restore_issue_index;
        restore_index <= restore_return_index;
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < RESTORE_GROUPS; g++) begin
            if (reset_replica[SRAM_GROUP]) begin
                restore_return[g] <= 1'b0;
            end else begin
                restore_return[g] <= restore_issue && !switch_event_staging;
            end
            restore_return_path[g] <= restore_issue_path;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[SRAM_GROUP]) begin
            restore_return_valid <= 1'b0;
            restore_valid <= 1'b0;
        end else begin
            restore_return_valid <= restore_issue && !switch_event_staging;
            restore_valid <= restore_return_valid && !switch_event_staging;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < RESTORE_GROUPS; g++) begin
            if (restore_return[g]) begin
                restore_word[8*g +: 8] <= restore_return_path[g] ? sram_read_data[1][8*g +: 8] : sram_read_data[0][8*g +: 8];
            end
        end
    end

    // SNAPSHOT START
    // A request is dropped while a switch sequence or a snapshot runs.
    assign snapshot_take = (snapshot_request || timer_request) && !switch_event_input && !switch_running
        && !snapshot_running;
    assign snapshot_next_slot = !path_valid[current_path] ? 4'd0
        : latest_slot[current_path] == 4'd11 ? 4'd0 : latest_slot[current_path] + 4'd1;

    always_ff @(posedge clk) begin
        if (snapshot_take) begin
            snapshot_path <= current_path;
            snapshot_auto <= !snapshot_request;
            snapshot_slot <= snapshot_next_slot;
        end
        if (snapshot_take) begin
            snapshot_address <= slot_base(snapshot_next_slot);
            snapshot_count <= 6'd0;
        end else if (snapshot_writing) begin
            snapshot_address <= snapshot_address + 8'd1;
            snapshot_count <= snapshot_count + 6'd1;
        end
    end

    // SNAPSHOT WORDS
    // Word w of V is selected in the cycle after S + w and written at S + 2 + w.
    assign snapshot_writing = snapshot_running && snapshot_count < 6'(WORDS);
    assign snapshot_complete = snapshot_running && snapshot_count == 6'(WORDS);
    assign freeze = snapshot_take || snapshot_writing;

    always_ff @(posedge clk) begin
        for (int g = 0; g < WORD_GROUPS; g++) begin
            if (select_clear[g]) begin
                word_select[g] <= '0;
            end else begin
                word_select[g] <= WORDS'({word_select[g], snapshot_take});
            end
        end
    end

    always_comb begin
        snapshot_word = '0;
        for (int j = 0; j < 64; j++) begin
            for (int w = 0; w < WORDS; w++) begin
                if (64 * w + j < VECTOR) begin
                    snapshot_word[j] = snapshot_word[j] | (word_select[j / WORD_GROUP_BITS][w] & taps[64 * w + j]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        snapshot_data <= snapshot_word;
    end

    // SNAPSHOT END
    // An automatic snapshot is marked only if lock still holds at the last write.
    always_ff @(posedge clk) begin
        if (reset_replica[SNAPSHOT_GROUP]) begin
            snapshot_running <= 1'b0;
            path_valid <= 2'd0;
            latest_slot[0] <= 4'd0;
            latest_slot[1] <= 4'd0;
        end else begin
            if (switch_event_input || snapshot_complete) begin
                snapshot_running <= 1'b0;
            end else if (snapshot_take) begin
                snapshot_running <= 1'b1;
            end
            if (snapshot_complete && !switch_event_input && (lock || !snapshot_auto)) begin
                path_valid[snapshot_path] <= 1'b1;
                latest_slot[snapshot_path] <= snapshot_slot;
            end
        end
    end

    assign latest_slot_0 = latest_slot[0];
    assign latest_slot_1 = latest_slot[1];

    // SNAPSHOT TIMER
    // The timer counts cycles in lock and starts again after every request and every snapshot.
    assign timer_next = timer + 18'd1;
    assign timer_hit = timer == {snap_interval - 8'd1, 10'h3ff};

    assign timer_hold = reset_replica[SNAPSHOT_GROUP] || restart || !lock || snap_interval == 8'd0
        || snapshot_running || timer_request || timer_hit;

    always_ff @(posedge clk) begin
        timer <= timer_hold ? 18'd0 : timer_next;
    end

    always_ff @(posedge clk) begin
        if (reset_replica[SNAPSHOT_GROUP] || restart) begin
            timer_request <= 1'b0;
        end else begin
            timer_request <= lock && snap_interval != 8'd0 && !snapshot_running && !timer_request && timer_hit;
        end
    end

    // SNAPSHOT SRAM ARBITRATION
    // Restore reads come first, then snapshot writes, then APB, which waits for a free cycle of its SRAM.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            snapshot_write[p] = snapshot_writing && !switch_event_reading && snapshot_path == 1'(p);
            grant[p] = mem_request && !busy && mem_target == 2'(p + 2) && !restore_read[p] && !snapshot_write[p];
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[SRAM_GROUP]) begin
            busy <= 1'b0;
            sram_enable <= 2'd0;
        end else begin
            busy <= mem_request && (busy || grant != 2'd0);
            sram_enable <= restore_read | snapshot_write | grant;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            sram_write[p] <= snapshot_write[p] && !restore_read[p];
            if (restore_read[p]) begin
                sram_address[p] <= restore_read_address;
            end else if (snapshot_write[p]) begin
                sram_address[p] <= snapshot_address;
            end else begin
                sram_address[p] <= mem_address[8:1];
            end
        end
    end

    aeq_sram_256x64 u_snapshot_0 (
        .clk(clk),
        .enable(sram_enable[0]),
        .write(sram_write[0]),
        .address(sram_address[0]),
        .write_data(snapshot_data),
        .read_data(sram_read_data[0])
    );

    aeq_sram_256x64 u_snapshot_1 (
        .clk(clk),
        .enable(sram_enable[1]),
        .write(sram_write[1]),
        .address(sram_address[1]),
        .write_data(snapshot_data),
        .read_data(sram_read_data[1])
    );

    // APB READ DATA
    always_ff @(posedge clk) begin
        if (reset_replica[SRAM_GROUP]) begin
            read_issue <= 1'b0;
        end else begin
            read_issue <= grant != 2'd0;
        end
        read_issue_path <= grant[1];
        read_issue_half <= mem_address[0];
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < READ_GROUPS; g++) begin
            if (reset_replica[SRAM_GROUP]) begin
                read_return[g] <= 1'b0;
            end else begin
                read_return[g] <= read_issue;
            end
            read_return_path[g] <= read_issue_path;
            read_return_half[g] <= read_issue_half;
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < READ_GROUPS; g++) begin
            if (read_return[g]) begin
                snapshot_rdata[4*g +: 4] <= sram_read_data[read_return_path[g]][32*read_return_half[g] + 4*g +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_replica[SRAM_GROUP]) begin
            snapshot_done <= 1'b0;
        end else begin
            snapshot_done <= read_return[0] && mem_request;
        end
    end

endmodule
