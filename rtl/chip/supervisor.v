// ============================================================================
// supervisor.v : clock monitors, time state, resets and crossings
// ============================================================================
module supervisor #(
    parameter POWER_UP_CYCLES = 256,
    parameter TRAIN_TIMEOUT   = 250000
) (
    input  wire         sup_clk,
    input  wire         power_on_rst_n,
    input  wire         sys_clk,
    input  wire         core_clk,
    input  wire         link_clk,
    input  wire         host_clk,
    input  wire         cap_l_clk,
    input  wire         cap_r_clk,

    input  wire         pll_sys_locked,
    input  wire         pll_core_locked,
    input  wire         frame_lock_a,
    input  wire         frame_lock_b,
    input  wire         host_clk_alive,

    output wire         rst_sys_n,
    output wire         rst_cap_l_n,
    output wire         rst_cap_r_n,
    output wire         rst_core_n,
    output wire         rst_link_n,
    output wire         rst_host_n,
    output wire         rst_monitor_n,
    output wire         rst_core_keep_n,

    output wire [5:0]   sync_log2p,
    output wire         arm_valid,
    output wire [47:0]  arm_time,
    input  wire         armed,
    output wire         load_valid,
    output wire [47:0]  load_offset,
    input  wire         report_valid,
    input  wire [51:0]  report_data,
    output wire         report_ready,
    output wire         cal_window,
    input  wire         cal_valid,
    input  wire [34:0]  cal_data,
    output wire         cal_ready,
    input  wire         clock_toggle,
    input  wire         sys_ready,
    input  wire         missing_toggle,
    input  wire [47:0]  time_now,

    input  wire         seal_req,
    input  wire         seal_buffer,
    output wire         seal_ok,
    output wire         seal_drop,
    output wire [1:0]   drop_epoch,
    output wire [7:0]   flag_epoch,
    output wire         mask_req,
    input  wire         mask_ack,

    input  wire         recording,
    input  wire         commit_pending,
    input  wire         trace_armed,
    input  wire         trace_done,
    input  wire         segment_dropped_event,
    input  wire         busy_reject_event,
    input  wire         records_aborted_event,

    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,
    output wire         sup_rbus_ack,
    output wire [31:0]  sup_rbus_rdata,
    output wire [2:0]   sup_rbus_status,
    output wire         any_flag
);

    // ========================================================================
    // Power-up reset of sup
    // ========================================================================
    wire        power_rst_n;
    reg  [15:0] power_count;
    reg         power_done;
    reg         sup_rst_n;

    reset_cell u_power_sync (.clk(sup_clk), .async_rst_n(power_on_rst_n), .sync_rst_req(1'b0),
                             .rst_n(power_rst_n));

    always @(posedge sup_clk or negedge power_rst_n) begin
        if (!power_rst_n) begin
            power_count <= 16'd0;
            power_done  <= 1'b0;
            sup_rst_n   <= 1'b0;
        end else begin
            if (!power_done)
                power_count <= power_count + 16'd1;
            power_done <= power_done || (power_count == POWER_UP_CYCLES - 1);
            sup_rst_n  <= power_done;
        end
    end

    // ========================================================================
    // Level synchronizers into sup
    // ========================================================================
    wire pll_sys_locked_s, pll_core_locked_s, frame_lock_a_s, frame_lock_b_s;
    wire clock_toggle_s, host_toggle_s, seal_req_s, mask_ack_s, sys_ready_s, missing_s;

    cdc_sync2 #(.WIDTH(10)) u_levels_to_sup (
        .clk(sup_clk), .rst_n(sup_rst_n),
        .d({pll_sys_locked, pll_core_locked, frame_lock_a, frame_lock_b, clock_toggle,
            host_clk_alive, seal_req, mask_ack, sys_ready, missing_toggle}),
        .q({pll_sys_locked_s, pll_core_locked_s, frame_lock_a_s, frame_lock_b_s, clock_toggle_s,
            host_toggle_s, seal_req_s, mask_ack_s, sys_ready_s, missing_s}));

    // ========================================================================
    // Reset requests and domain reset cells
    // ========================================================================
    wire sys_rst_req_n, cap_l_rst_req_n, cap_r_rst_req_n;
    wire core_rst_req_n, link_rst_req_n, host_rst_req_n;
    wire sys_rst_async_n, cap_l_rst_async_n, cap_r_rst_async_n;
    wire core_rst_async_n, link_rst_async_n;
    wire keep_rst_n;

    assign rst_core_keep_n = keep_rst_n;

    // The requests are decoded from state registers, so each passes a flop
    // before it reaches an asynchronous clear or a synchronizer, to avoid a
    // decoding glitch resetting a domain.  The synchronous request carries
    // every cause and the asynchronous one only those that can come with a
    // stopped or failing clock, so a hand-over between the two classes never
    // lets the domain out of reset.  The host has asynchronous causes only.
    reg [5:0] reset_request_n;
    reg [5:1] reset_async_n;

    always @(posedge sup_clk or negedge sup_rst_n) begin
        if (!sup_rst_n) begin
            reset_request_n <= 6'b000000;
            reset_async_n   <= 5'b00000;
        end else begin
            reset_request_n <= {sys_rst_req_n, cap_l_rst_req_n, cap_r_rst_req_n,
                                core_rst_req_n, link_rst_req_n, host_rst_req_n};
            reset_async_n   <= {sys_rst_async_n, cap_l_rst_async_n, cap_r_rst_async_n,
                                core_rst_async_n, link_rst_async_n};
        end
    end

    reset_cell u_sys_reset     (.clk(sys_clk),    .async_rst_n(sup_rst_n && reset_async_n[5]),   .sync_rst_req(!reset_request_n[5]), .rst_n(rst_sys_n));
    reset_cell u_cap_l_reset   (.clk(cap_l_clk),  .async_rst_n(sup_rst_n && reset_async_n[4]),   .sync_rst_req(!reset_request_n[4]), .rst_n(rst_cap_l_n));
    reset_cell u_cap_r_reset   (.clk(cap_r_clk),  .async_rst_n(sup_rst_n && reset_async_n[3]),   .sync_rst_req(!reset_request_n[3]), .rst_n(rst_cap_r_n));
    reset_cell u_core_reset    (.clk(core_clk),   .async_rst_n(sup_rst_n && reset_async_n[2]),   .sync_rst_req(!reset_request_n[2]), .rst_n(rst_core_n));
    reset_cell u_link_reset    (.clk(link_clk),   .async_rst_n(sup_rst_n && reset_async_n[1]),   .sync_rst_req(!reset_request_n[1]), .rst_n(rst_link_n));
    reset_cell u_host_reset    (.clk(host_clk),   .async_rst_n(sup_rst_n && reset_request_n[0]), .sync_rst_req(1'b0),                .rst_n(rst_host_n));
    reset_cell u_monitor_reset (.clk(sys_clk),    .async_rst_n(sup_rst_n),                       .sync_rst_req(1'b0),                .rst_n(rst_monitor_n));
    reset_cell u_keep_reset    (.clk(core_clk),   .async_rst_n(sup_rst_n),                       .sync_rst_req(1'b0),                .rst_n(keep_rst_n));

    // ========================================================================
    // Handshake crossings
    // ========================================================================
    // ---- settings, core to sup and core to sys -----------------------------
    wire [16:0] settings_core;
    wire        settings_sup_valid, settings_sys_valid;
    wire        settings_sup_ready_unused, settings_sys_ready_unused;
    wire [1:0]  settings_sup_done_unused, settings_sys_done_unused;
    wire [16:0] settings_sup_data;
    wire [5:0]  settings_sys_data;
    reg  [5:0]  sync_log2p_sup, cal_log2_sup, sync_log2p_sys;
    reg  [4:0]  bound_log2_sup;

    cdc_handshake_bus #(.WIDTH(17)) u_settings_to_sup (
        .src_clk(core_clk), .src_rst_n(keep_rst_n), .src_valid(1'b1), .src_data(settings_core),
        .src_ready(settings_sup_ready_unused),
        .src_done(settings_sup_done_unused[0]), .src_reset(settings_sup_done_unused[1]),
        .dst_clk(sup_clk), .dst_rst_n(sup_rst_n), .dst_valid(settings_sup_valid),
        .dst_data(settings_sup_data));

    cdc_handshake_bus #(.WIDTH(6)) u_settings_to_sys (
        .src_clk(core_clk), .src_rst_n(keep_rst_n), .src_valid(1'b1), .src_data(settings_core[5:0]),
        .src_ready(settings_sys_ready_unused),
        .src_done(settings_sys_done_unused[0]), .src_reset(settings_sys_done_unused[1]),
        .dst_clk(sys_clk), .dst_rst_n(rst_monitor_n), .dst_valid(settings_sys_valid),
        .dst_data(settings_sys_data));

    always @(posedge sup_clk or negedge sup_rst_n) begin
        if (!sup_rst_n) begin
            sync_log2p_sup <= 6'd24;
            cal_log2_sup   <= 6'd22;
            bound_log2_sup <= 5'd17;
        end else if (settings_sup_valid) begin
            {bound_log2_sup, cal_log2_sup, sync_log2p_sup} <= settings_sup_data;
        end
    end

    // The sys copy of SYNC_LOG2P lives on the monitor reset, so a sys reset
    // never checks a pulse against the default period.
    always @(posedge sys_clk or negedge rst_monitor_n) begin
        if (!rst_monitor_n)
            sync_log2p_sys <= 6'd24;
        else if (settings_sys_valid)
            sync_log2p_sys <= settings_sys_data;
    end

    assign sync_log2p = sync_log2p_sys;

    // ---- arm, core to sys --------------------------------------------------
    wire        arm_request, arm_ready;
    wire [47:0] arm_time_core;
    wire [1:0]  arm_done_unused;

    // An arm caught by a sys reset is cancelled, as a sys reset cancels an
    // arm waiting in sys.  STATUS bit 13 then clears and the host arms again.
    cdc_handshake_bus #(.WIDTH(48), .RESET_DROPS(1)) u_arm_to_sys (
        .src_clk(core_clk), .src_rst_n(rst_core_n), .src_valid(arm_request), .src_data(arm_time_core),
        .src_ready(arm_ready), .src_done(arm_done_unused[0]), .src_reset(arm_done_unused[1]),
        .dst_clk(sys_clk), .dst_rst_n(rst_sys_n), .dst_valid(arm_valid), .dst_data(arm_time));

    // ---- pulse reports and calibration, sys to sup -------------------------
    wire        report_sup_valid, cal_sup_valid;
    wire [51:0] report_sup_data;
    wire [34:0] cal_sup_data;
    wire [1:0]  report_done_unused, cal_done_unused;

    cdc_handshake_bus #(.WIDTH(52)) u_report_to_sup (
        .src_clk(sys_clk), .src_rst_n(rst_sys_n), .src_valid(report_valid), .src_data(report_data),
        .src_ready(report_ready), .src_done(report_done_unused[0]), .src_reset(report_done_unused[1]),
        .dst_clk(sup_clk), .dst_rst_n(sup_rst_n), .dst_valid(report_sup_valid),
        .dst_data(report_sup_data));

    cdc_handshake_bus #(.WIDTH(35)) u_cal_to_sup (
        .src_clk(sys_clk), .src_rst_n(rst_sys_n), .src_valid(cal_valid), .src_data(cal_data),
        .src_ready(cal_ready), .src_done(cal_done_unused[0]), .src_reset(cal_done_unused[1]),
        .dst_clk(sup_clk), .dst_rst_n(sup_rst_n), .dst_valid(cal_sup_valid),
        .dst_data(cal_sup_data));

    // ---- late loads, sup to sys --------------------------------------------
    wire        load_sup_valid, load_sup_ready;
    wire [47:0] load_sup_offset;
    wire [1:0]  load_done_unused;

    // A load caught by a sys reset is dropped, because it is an offset to
    // the counter that the reset cleared.  Sup is in HOLDOVER by then.
    cdc_handshake_bus #(.WIDTH(48), .RESET_DROPS(1)) u_load_to_sys (
        .src_clk(sup_clk), .src_rst_n(sup_rst_n), .src_valid(load_sup_valid),
        .src_data(load_sup_offset), .src_ready(load_sup_ready),
        .src_done(load_done_unused[0]), .src_reset(load_done_unused[1]),
        .dst_clk(sys_clk), .dst_rst_n(rst_sys_n), .dst_valid(load_valid), .dst_data(load_offset));

    // ---- calibration window, sup to sys ------------------------------------
    wire cal_window_sup;

    cdc_sync2 u_window_to_sys (.clk(sys_clk), .rst_n(rst_sys_n), .d(cal_window_sup), .q(cal_window));

    // ---- time snapshot, sys to core ----------------------------------------
    wire        time_core_valid, time_ready_unused;
    wire [47:0] time_core_data;
    wire [1:0]  time_done_unused;

    cdc_handshake_bus #(.WIDTH(48)) u_time_to_core (
        .src_clk(sys_clk), .src_rst_n(rst_sys_n), .src_valid(1'b1), .src_data(time_now),
        .src_ready(time_ready_unused), .src_done(time_done_unused[0]), .src_reset(time_done_unused[1]),
        .dst_clk(core_clk), .dst_rst_n(rst_core_n), .dst_valid(time_core_valid),
        .dst_data(time_core_data));

    // ---- status, sup to core -----------------------------------------------
    wire        status_core_valid, status_ready_unused;
    wire [99:0] status_core_data;
    wire [99:0] status_sup;
    wire [1:0]  status_done_unused;

    cdc_handshake_bus #(.WIDTH(100)) u_status_to_core (
        .src_clk(sup_clk), .src_rst_n(sup_rst_n), .src_valid(1'b1), .src_data(status_sup),
        .src_ready(status_ready_unused),
        .src_done(status_done_unused[0]), .src_reset(status_done_unused[1]),
        .dst_clk(core_clk), .dst_rst_n(rst_core_n), .dst_valid(status_core_valid),
        .dst_data(status_core_data));

    // ---- RESET_CONTROL, core to sup ----------------------------------------
    wire       reset_request, reset_ready, reset_sup_valid;
    wire [4:0] reset_bits, reset_sup_bits;
    wire [1:0] reset_done_unused;

    cdc_handshake_bus #(.WIDTH(5)) u_reset_to_sup (
        .src_clk(core_clk), .src_rst_n(rst_core_n), .src_valid(reset_request), .src_data(reset_bits),
        .src_ready(reset_ready), .src_done(reset_done_unused[0]), .src_reset(reset_done_unused[1]),
        .dst_clk(sup_clk), .dst_rst_n(sup_rst_n), .dst_valid(reset_sup_valid),
        .dst_data(reset_sup_bits));

    // ---- armed level, sys to core ------------------------------------------
    wire armed_core;

    cdc_sync2 u_armed_to_core (.clk(core_clk), .rst_n(rst_core_n), .d(armed), .q(armed_core));

    // ========================================================================
    // sup logic
    // ========================================================================
    wire window_end_unused, range_update, sys_in_range, sys_range_twice, host_alive;

    sup_monitor u_monitor (
        .clk(sup_clk), .rst_n(sup_rst_n),
        .sys_toggle(clock_toggle_s), .host_toggle(host_toggle_s),
        .window_end(window_end_unused), .range_update(range_update), .sys_in_range(sys_in_range),
        .sys_range_twice(sys_range_twice), .host_alive(host_alive));

    wire sys_running, sys_loss_event, sys_return_event, holdover_event;
    wire frame_loss_a_event, frame_loss_b_event, capture_drop_event;

    sup_reset #(.TRAIN_TIMEOUT(TRAIN_TIMEOUT)) u_reset (
        .clk(sup_clk), .rst_n(sup_rst_n),
        .pll_sys_locked(pll_sys_locked_s), .pll_core_locked(pll_core_locked_s),
        .range_update(range_update), .sys_in_range(sys_in_range),
        .sys_range_twice(sys_range_twice), .host_alive(host_alive),
        .frame_lock_a(frame_lock_a_s), .frame_lock_b(frame_lock_b_s),
        .mask_ack(mask_ack_s), .sys_ready(sys_ready_s),
        .force_reset(reset_sup_valid ? reset_sup_bits : 5'd0),
        .sys_rst_req_n(sys_rst_req_n), .cap_l_rst_req_n(cap_l_rst_req_n),
        .cap_r_rst_req_n(cap_r_rst_req_n), .core_rst_req_n(core_rst_req_n),
        .link_rst_req_n(link_rst_req_n), .host_rst_req_n(host_rst_req_n),
        .sys_rst_async_n(sys_rst_async_n), .cap_l_rst_async_n(cap_l_rst_async_n),
        .cap_r_rst_async_n(cap_r_rst_async_n), .core_rst_async_n(core_rst_async_n),
        .link_rst_async_n(link_rst_async_n),
        .mask_req(mask_req), .sys_running(sys_running),
        .sys_loss_event(sys_loss_event), .sys_return_event(sys_return_event),
        .holdover_event(holdover_event),
        .frame_loss_a_event(frame_loss_a_event), .frame_loss_b_event(frame_loss_b_event),
        .capture_drop_event(capture_drop_event));

    wire [1:0]  time_state;
    wire        time_uncertain, mismatch_event, resync_event, ignored_event;
    wire [31:0] cal_count, time_bound;

    sup_time u_time (
        .clk(sup_clk), .rst_n(sup_rst_n),
        .sync_log2p(sync_log2p_sup), .cal_log2(cal_log2_sup), .bound_log2(bound_log2_sup),
        .report_valid(report_sup_valid), .report_data(report_sup_data),
        .cal_valid(cal_sup_valid), .cal_data(cal_sup_data), .cal_window(cal_window_sup),
        .holdover_event(holdover_event), .sys_running(sys_running),
        .pll_sys_locked(pll_sys_locked_s),
        .load_valid(load_sup_valid), .load_offset(load_sup_offset), .load_ready(load_sup_ready),
        .time_state(time_state), .time_uncertain(time_uncertain),
        .cal_count(cal_count), .time_bound(time_bound),
        .mismatch_event(mismatch_event), .resync_event(resync_event),
        .ignored_event(ignored_event));

    sup_seal u_seal (
        .clk(sup_clk), .rst_n(sup_rst_n),
        .seal_req(seal_req_s), .seal_ok(seal_ok), .seal_drop(seal_drop),
        .range_update(range_update), .sys_in_range(sys_in_range), .sys_running(sys_running),
        .pll_sys_locked(pll_sys_locked_s),
        .frame_lock_a(frame_lock_a_s), .frame_lock_b(frame_lock_b_s),
        .mismatch_event(mismatch_event), .resync_event(resync_event),
        .sys_return_event(sys_return_event),
        .frame_loss_event(frame_loss_a_event || frame_loss_b_event),
        .capture_drop_event(capture_drop_event),
        .drop_epoch(drop_epoch), .flag_epoch(flag_epoch));

    // ---- event counts for the core -----------------------------------------
    reg  [3:0] count_sys_loss, count_frame_a, count_frame_b, count_mismatch;
    reg  [3:0] count_resync, count_ignored, count_missing;
    reg        missing_last;

    always @(posedge sup_clk or negedge sup_rst_n) begin
        if (!sup_rst_n) begin
            count_sys_loss <= 4'd0;
            count_frame_a  <= 4'd0;
            count_frame_b  <= 4'd0;
            count_mismatch <= 4'd0;
            count_resync   <= 4'd0;
            count_ignored  <= 4'd0;
            count_missing  <= 4'd0;
            missing_last   <= 1'b0;
        end else begin
            missing_last   <= missing_s;
            count_sys_loss <= count_sys_loss + {3'd0, sys_loss_event};
            count_frame_a  <= count_frame_a  + {3'd0, frame_loss_a_event};
            count_frame_b  <= count_frame_b  + {3'd0, frame_loss_b_event};
            count_mismatch <= count_mismatch + {3'd0, mismatch_event};
            count_resync   <= count_resync   + {3'd0, resync_event};
            count_ignored  <= count_ignored  + {3'd0, ignored_event};
            count_missing  <= count_missing  + {3'd0, missing_s != missing_last};
        end
    end

    assign status_sup = {time_bound, cal_count,
                         count_missing, count_ignored, count_resync, count_mismatch,
                         count_frame_b, count_frame_a, count_sys_loss,
                         pll_core_locked_s, time_uncertain, time_state,
                         frame_lock_b_s, frame_lock_a_s, sys_in_range, pll_sys_locked_s};

    // ========================================================================
    // Registers in core
    // ========================================================================
    sup_regs u_regs (
        .clk(core_clk), .rst_n(rst_core_n), .keep_rst_n(keep_rst_n),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(sup_rbus_ack), .rbus_rdata(sup_rbus_rdata),
        .rbus_status(sup_rbus_status),
        .recording(recording), .commit_pending(commit_pending), .trace_armed(trace_armed),
        .trace_done(trace_done), .segment_dropped_event(segment_dropped_event),
        .busy_reject_event(busy_reject_event), .records_aborted_event(records_aborted_event),
        .status_valid(status_core_valid), .status_data(status_core_data),
        .time_update(time_core_valid), .time_data(time_core_data), .armed(armed_core),
        .arm_request(arm_request), .arm_time(arm_time_core), .arm_ready(arm_ready),
        .settings(settings_core),
        .reset_request(reset_request), .reset_bits(reset_bits), .reset_ready(reset_ready),
        .any_flag(any_flag));

    // seal_buffer is carried with seal_req for the recorder's own use
    wire seal_buffer_unused = seal_buffer;

endmodule
