// Adaptive 2x2 MIMO equalizer for one subcarrier.
module aeq #(
    parameter int TAPS = 5
) (
    input  logic        clk,
    input  logic        rst_n,

    // samples from dispersion compensation
    input  logic        sample_valid,
    input  logic [11:0] sample_x_i,
    input  logic [11:0] sample_x_q,
    input  logic [11:0] sample_y_i,
    input  logic [11:0] sample_y_q,

    // symbols to carrier recovery
    output logic        symbol_valid,
    output logic [8:0]  symbol_x_i,
    output logic [8:0]  symbol_x_q,
    output logic [8:0]  symbol_y_i,
    output logic [8:0]  symbol_y_q,

    // framer
    input  logic        frame_start,
    input  logic        switch_event,
    input  logic        switch_path,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [12:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // scan
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // CORE RESET TREE
    logic core_reset_n_sync;
    logic reset_delay_line;
    logic reset_filter;
    logic reset_adapt;
    logic reset_schedule;
    logic reset_pilot;
    logic reset_tap_ctrl;
    logic reset_regs;

    aeq_sync core_reset_sync (
        .clk(clk),
        .reset(1'b0),
        .d(rst_n),
        .q(core_reset_n_sync)
    );

    // First stage, one register per unit. Each unit builds its own second stage.
    always_ff @(posedge clk) begin
        reset_delay_line <= !core_reset_n_sync;
        reset_filter <= !core_reset_n_sync;
        reset_adapt <= !core_reset_n_sync;
        reset_schedule <= !core_reset_n_sync;
        reset_pilot <= !core_reset_n_sync;
        reset_tap_ctrl <= !core_reset_n_sync;
        reset_regs <= !core_reset_n_sync;
    end

    // APB RESET TREE
    logic apb_reset_n_sync;
    logic reset_apb;

    aeq_sync apb_reset_sync (
        .clk(pclk),
        .reset(1'b0),
        .d(presetn),
        .q(apb_reset_n_sync)
    );

    always_ff @(posedge pclk) begin
        reset_apb <= !apb_reset_n_sync;
    end

    // SAMPLE DELAY LINE
    logic              capture_valid;
    logic [6*TAPS-1:0] window_north_x_i;
    logic [6*TAPS-1:0] window_north_x_q;
    logic [6*TAPS-1:0] window_north_y_i;
    logic [6*TAPS-1:0] window_north_y_q;
    logic [6*TAPS-1:0] window_south_x_i;
    logic [6*TAPS-1:0] window_south_x_q;
    logic [6*TAPS-1:0] window_south_y_i;
    logic [6*TAPS-1:0] window_south_y_q;

    aeq_delay_line #(
        .TAPS(TAPS)
    ) u_delay_line (
        .clk(clk),
        .reset(reset_delay_line),
        .sample_valid(sample_valid),
        .sample_x_i(sample_x_i),
        .sample_x_q(sample_x_q),
        .sample_y_i(sample_y_i),
        .sample_y_q(sample_y_q),
        .capture_valid(capture_valid),
        .window_north_x_i(window_north_x_i),
        .window_north_x_q(window_north_x_q),
        .window_north_y_i(window_north_y_i),
        .window_north_y_q(window_north_y_q),
        .window_south_x_i(window_south_x_i),
        .window_south_x_q(window_south_x_q),
        .window_south_y_i(window_south_y_i),
        .window_south_y_q(window_south_y_q)
    );

    // BUTTERFLY FILTER
    logic [8:0] error_symbol_x_i;
    logic [8:0] error_symbol_x_q;
    logic [8:0] error_symbol_y_i;
    logic [8:0] error_symbol_y_q;

    logic [144*TAPS-1:0] taps;

    aeq_filter #(
        .TAPS(TAPS)
    ) u_filter (
        .clk(clk),
        .reset(reset_filter),
        .capture_valid(capture_valid),
        .window_north_x_i(window_north_x_i),
        .window_north_x_q(window_north_x_q),
        .window_north_y_i(window_north_y_i),
        .window_north_y_q(window_north_y_q),
        .window_south_x_i(window_south_x_i),
        .window_south_x_q(window_south_x_q),
        .window_south_y_i(window_south_y_i),
        .window_south_y_q(window_south_y_q),
        .taps(taps),
        .symbol_valid(symbol_valid),
        .symbol_x_i(symbol_x_i),
        .symbol_x_q(symbol_x_q),
        .symbol_y_i(symbol_y_i),
        .symbol_y_q(symbol_y_q),
        .error_symbol_x_i(error_symbol_x_i),
        .error_symbol_x_q(error_symbol_x_q),
        .error_symbol_y_i(error_symbol_y_i),
        .error_symbol_y_q(error_symbol_y_q)
    );

    // ADAPTATION
    logic        capture_select;
    logic        error_select;
    logic        error_update;
    logic        error_training;
    logic [3:0]  error_step;
    logic [3:0]  pilot_x;
    logic [3:0]  pilot_y;
    logic        drop;
    logic        freeze;
    logic        load_default;
    logic        restore_valid;
    logic [4:0]  restore_index;
    logic [63:0] restore_word;
    logic        restart;
    logic        lock;

    // register values
    logic [7:0]  sched_mode;
    logic [31:0] sched_step;
    logic [95:0] sched_length;
    logic [17:0] cm_radius;
    logic [7:0]  pilot_amp;
    logic [7:0]  pilot_amp_y;
    logic [10:0] pilot_offset;
    logic [11:0] pilot_length;
    logic [3:0]  align_frames;
    logic [20:0] lock_err;
    logic [18:0] pwr_min;
    logic [18:0] pwr_max;
    logic [7:0]  snap_interval;
    logic        restart_request;
    logic        snapshot_request;

    aeq_adapt #(
        .TAPS(TAPS)
    ) u_adapt (
        .clk(clk),
        .reset(reset_adapt),
        .scan_en(scan_en),
        .capture_valid(capture_valid),
        .capture_select(capture_select),
        .window_north_x_i(window_north_x_i),
        .window_north_x_q(window_north_x_q),
        .window_north_y_i(window_north_y_i),
        .window_north_y_q(window_north_y_q),
        .window_south_x_i(window_south_x_i),
        .window_south_x_q(window_south_x_q),
        .window_south_y_i(window_south_y_i),
        .window_south_y_q(window_south_y_q),
        .symbol_valid(symbol_valid),
        .symbol_x_i(error_symbol_x_i),
        .symbol_x_q(error_symbol_x_q),
        .symbol_y_i(error_symbol_y_i),
        .symbol_y_q(error_symbol_y_q),
        .error_select(error_select),
        .error_update(error_update),
        .error_training(error_training),
        .error_step(error_step),
        .pilot_x(pilot_x),
        .pilot_y(pilot_y),
        .drop(drop),
        .freeze(freeze),
        .load_default(load_default),
        .restore_valid(restore_valid),
        .restore_index(restore_index),
        .restore_word(restore_word),
        .cm_radius(cm_radius),
        .pilot_amp(pilot_amp),
        .pilot_amp_y(pilot_amp_y),
        .lock_err(lock_err),
        .pwr_min(pwr_min),
        .pwr_max(pwr_max),
        .lock_clear(restart),
        .taps(taps),
        .lock(lock)
    );

    // SCHEDULE
    logic       select_hold;
    logic       pilot_valid;
    logic [2:0] schedule_entry;

    aeq_schedule u_schedule (
        .clk(clk),
        .reset(reset_schedule),
        .capture_valid(capture_valid),
        .restart(restart),
        .drop(drop),
        .select_hold(select_hold),
        .pilot_valid(pilot_valid),
        .sched_mode(sched_mode),
        .sched_step(sched_step),
        .sched_length(sched_length),
        .capture_select(capture_select),
        .error_select(error_select),
        .error_update(error_update),
        .error_training(error_training),
        .error_step(error_step),
        .schedule_entry(schedule_entry)
    );

    // PILOT READER AND TEMPLATE SRAMS
    logic        align_clear;
    logic        aligned;
    logic        mem_request;
    logic [1:0]  mem_target;
    logic [8:0]  mem_address;
    logic        mem_write;
    logic [31:0] mem_wdata;
    logic        template_done;
    logic [31:0] template_rdata;

    aeq_pilot u_pilot (
        .clk(clk),
        .reset(reset_pilot),
        .frame_start(frame_start),
        .capture_valid(capture_valid),
        .align_clear(align_clear),
        .pilot_offset(pilot_offset),
        .pilot_length(pilot_length),
        .align_frames(align_frames),
        .mem_request(mem_request),
        .mem_target(mem_target),
        .mem_address(mem_address),
        .mem_write(mem_write),
        .mem_wdata(mem_wdata),
        .pilot_valid(pilot_valid),
        .pilot_x(pilot_x),
        .pilot_y(pilot_y),
        .aligned(aligned),
        .template_done(template_done),
        .template_rdata(template_rdata)
    );

    // TAP-RESET CONTROLLER AND SNAPSHOT SRAMS
    logic        current_path;
    logic        switch_running;
    logic        snapshot_running;
    logic [1:0]  path_valid;
    logic [3:0]  latest_slot_0;
    logic [3:0]  latest_slot_1;
    logic        snapshot_done;
    logic [31:0] snapshot_rdata;

    aeq_tap_ctrl #(
        .TAPS(TAPS)
    ) u_tap_ctrl (
        .clk(clk),
        .reset(reset_tap_ctrl),
        .switch_event(switch_event),
        .switch_path(switch_path),
        .taps(taps),
        .lock(lock),
        .snap_interval(snap_interval),
        .restart_request(restart_request),
        .snapshot_request(snapshot_request),
        .mem_request(mem_request),
        .mem_target(mem_target),
        .mem_address(mem_address),
        .drop(drop),
        .freeze(freeze),
        .load_default(load_default),
        .restore_valid(restore_valid),
        .restore_index(restore_index),
        .restore_word(restore_word),
        .restart(restart),
        .select_hold(select_hold),
        .align_clear(align_clear),
        .current_path(current_path),
        .switch_running(switch_running),
        .snapshot_running(snapshot_running),
        .path_valid(path_valid),
        .latest_slot_0(latest_slot_0),
        .latest_slot_1(latest_slot_1),
        .snapshot_done(snapshot_done),
        .snapshot_rdata(snapshot_rdata)
    );

    // REGISTER FILE
    logic        request;
    logic        held_write;
    logic [10:0] held_address;
    logic [31:0] held_wdata;
    logic        acknowledge;
    logic        acknowledge_error;
    logic [31:0] acknowledge_rdata;
    logic        core_in_reset;
    logic        mem_done;
    logic [31:0] mem_rdata;

    // Only the owner of the addressed SRAM answers, and the target picks its read data.
    assign mem_done = template_done || snapshot_done;
    assign mem_rdata = mem_target[1] ? snapshot_rdata : template_rdata;

    aeq_regs u_regs (
        .clk(clk),
        .reset(reset_regs),
        .request(request),
        .held_write(held_write),
        .held_address(held_address),
        .held_wdata(held_wdata),
        .acknowledge(acknowledge),
        .acknowledge_error(acknowledge_error),
        .acknowledge_rdata(acknowledge_rdata),
        .core_in_reset(core_in_reset),
        .mem_request(mem_request),
        .mem_target(mem_target),
        .mem_address(mem_address),
        .mem_write(mem_write),
        .mem_wdata(mem_wdata),
        .mem_done(mem_done),
        .mem_rdata(mem_rdata),
        .sched_mode(sched_mode),
        .sched_step(sched_step),
        .sched_length(sched_length),
        .cm_radius(cm_radius),
        .pilot_amp(pilot_amp),
        .pilot_amp_y(pilot_amp_y),
        .pilot_offset(pilot_offset),
        .pilot_length(pilot_length),
        .align_frames(align_frames),
        .lock_err(lock_err),
        .pwr_min(pwr_min),
        .pwr_max(pwr_max),
        .snap_interval(snap_interval),
        .restart_request(restart_request),
        .snapshot_request(snapshot_request),
        .lock(lock),
        .current_path(current_path),
        .switch_running(switch_running),
        .snapshot_running(snapshot_running),
        .aligned(aligned),
        .schedule_entry(schedule_entry),
        .path_valid(path_valid),
        .latest_slot_0(latest_slot_0),
        .latest_slot_1(latest_slot_1)
    );

    // APB FRONT END
    aeq_apb u_apb (
        .pclk(pclk),
        .reset(reset_apb),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr[12:2]),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .request(request),
        .held_write(held_write),
        .held_address(held_address),
        .held_wdata(held_wdata),
        .acknowledge(acknowledge),
        .acknowledge_error(acknowledge_error),
        .acknowledge_rdata(acknowledge_rdata),
        .core_in_reset(core_in_reset)
    );

    // SCAN
    // The chains are stitched after placement. The RTL ties their outputs low.
    assign scan_out = '0;

endmodule
