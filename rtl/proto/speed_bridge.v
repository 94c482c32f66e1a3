// ============================================================================
// speed_bridge.v : segment recorder and replayer
// ============================================================================
module speed_bridge (
    input  wire         sys_clk,
    input  wire         sys_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,

    // capture, sys
    input  wire [191:0] cap_sample,
    input  wire         cap_valid,
    input  wire [47:0]  cap_time,
    input  wire         time_valid,
    input  wire         frame_lock_a,
    input  wire         frame_lock_b,

    // supervisor
    output wire         seal_req,
    output wire         seal_buffer,
    input  wire         seal_ok,
    input  wire         seal_drop,
    input  wire [1:0]   drop_epoch,
    input  wire [7:0]   flag_epoch,
    input  wire         mask_req,
    output wire         mask_ack,

    // segment port, core
    output wire         seg_valid,
    output wire [191:0] seg_sample,
    output wire         seg_first,
    output wire [47:0]  seg_time,
    output wire         seg_restart,
    output wire         seg_update,
    output wire [7:0]   seg_flags,
    output wire         seg_last,
    input  wire         seg_ready,

    // status, core
    output wire         recording,
    output wire         segment_dropped_event,
    input  wire [15:0]  capture_status_a,
    input  wire [15:0]  capture_status_b,

    // hand-over with the sample window, core
    output reg          bridge_empty,
    input  wire         window_playing,

    // register bus, core
    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,
    output wire         bridge_rbus_ack,
    output wire [31:0]  bridge_rbus_rdata,
    output wire [2:0]   bridge_rbus_status
);

    // ---- crossings into sys ------------------------------------------------
    wire [1:0]  hold_core, hold_sys;
    wire        seal_ok_sys, seal_drop_sys;
    wire [1:0]  drop_epoch_sys;
    wire [7:0]  flag_epoch_sys;
    wire        record_enable_core;
    wire [11:0] seg_length_core;
    wire        control_valid_sys;
    wire [12:0] control_sys;
    wire        unused_control_ready;
    wire [1:0]  unused_control_done;

    // HOLD leaves reset at one, so after a sys reset every buffer counts as
    // held until the replayer's real level has arrived.
    cdc_sync2 #(.WIDTH(2), .RESET_VALUE(3)) u_hold_sync (
        .clk(sys_clk), .rst_n(sys_rst_n), .d(hold_core), .q(hold_sys));

    cdc_sync2 #(.WIDTH(12)) u_sup_sync (
        .clk(sys_clk), .rst_n(sys_rst_n),
        .d({seal_ok, seal_drop, drop_epoch, flag_epoch}),
        .q({seal_ok_sys, seal_drop_sys, drop_epoch_sys, flag_epoch_sys}));

    // CONTROL and SEG_LENGTH are sent again and again, so sys rebuilds them
    // after its own reset without help from core, and a transfer answered
    // RESET needs no action.
    cdc_handshake_bus #(.WIDTH(13)) u_control (
        .src_clk(core_clk), .src_rst_n(core_rst_n),
        .src_valid(1'b1), .src_data({record_enable_core, seg_length_core}),
        .src_ready(unused_control_ready),
        .src_done(unused_control_done[0]), .src_reset(unused_control_done[1]),
        .dst_clk(sys_clk), .dst_rst_n(sys_rst_n),
        .dst_valid(control_valid_sys), .dst_data(control_sys));

    // ---- recorder ----------------------------------------------------------
    wire [1:0]   full_sys, busy_sys;
    wire         recording_sys, idle_sys;
    wire [47:0]  desc_time_0, desc_time_1;
    wire [7:0]   desc_flags_0, desc_flags_1;
    wire [11:0]  desc_length_0, desc_length_1;
    wire         wr_en;
    wire [11:0]  wr_addr;
    wire [191:0] wr_data;

    bridge_recorder u_recorder (
        .clk(sys_clk), .rst_n(sys_rst_n),
        .cap_sample(cap_sample), .cap_valid(cap_valid), .cap_time(cap_time),
        .time_valid(time_valid), .frame_lock_a(frame_lock_a), .frame_lock_b(frame_lock_b),
        .control_valid(control_valid_sys),
        .record_enable_in(control_sys[12]), .seg_length_in(control_sys[11:0]),
        .seal_ok(seal_ok_sys), .seal_drop(seal_drop_sys),
        .drop_epoch(drop_epoch_sys), .flag_epoch(flag_epoch_sys),
        .seal_req(seal_req), .seal_buffer(seal_buffer),
        .hold(hold_sys), .full(full_sys), .busy(busy_sys), .recording(recording_sys),
        .idle(idle_sys),
        .desc_time_0(desc_time_0), .desc_time_1(desc_time_1),
        .desc_flags_0(desc_flags_0), .desc_flags_1(desc_flags_1),
        .desc_length_0(desc_length_0), .desc_length_1(desc_length_1),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data));

    // ---- buffers, one memory per channel -----------------------------------
    wire         rd_en;
    wire [11:0]  rd_addr;
    wire [191:0] rd_data;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_channel
            cell_sram_2p #(.WIDTH(12), .ADDR_WIDTH(12)) u_buffer (
                .wr_clk(sys_clk), .wr_en(wr_en), .wr_addr(wr_addr),
                .wr_data(wr_data[12*c+11:12*c]),
                .rd_clk(core_clk), .rd_en(rd_en), .rd_addr(rd_addr),
                .rd_data(rd_data[12*c+11:12*c]));
        end
    endgenerate

    // ---- crossings into core -----------------------------------------------
    wire [1:0] full_core, busy_core;
    wire       mask_req_core, idle_core;

    cdc_sync2 #(.WIDTH(7)) u_core_sync (
        .clk(core_clk), .rst_n(core_rst_n),
        .d({full_sys, busy_sys, recording_sys, mask_req, idle_sys}),
        .q({full_core, busy_core, recording, mask_req_core, idle_core}));

    // ---- replayer ----------------------------------------------------------
    wire       recorded_event, replayed_event;
    wire [2:0] dropped_count;
    wire       replayer_idle;

    bridge_replayer u_replayer (
        .clk(core_clk), .rst_n(core_rst_n),
        .full(full_core), .busy(busy_core), .mask_req(mask_req_core),
        .hold(hold_core), .mask_ack(mask_ack),
        .desc_time_0(desc_time_0), .desc_time_1(desc_time_1),
        .desc_flags_0(desc_flags_0), .desc_flags_1(desc_flags_1),
        .desc_length_0(desc_length_0), .desc_length_1(desc_length_1),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
        .seg_valid(seg_valid), .seg_sample(seg_sample), .seg_first(seg_first),
        .seg_time(seg_time), .seg_restart(seg_restart), .seg_update(seg_update),
        .seg_flags(seg_flags), .seg_last(seg_last), .seg_ready(seg_ready),
        .recorded_event(recorded_event), .dropped_count(dropped_count),
        .replayed_event(replayed_event), .idle(replayer_idle));

    assign segment_dropped_event = (dropped_count != 3'd0);

    // ---- registers ---------------------------------------------------------
    bridge_registers u_registers (
        .clk(core_clk), .rst_n(core_rst_n),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write),
        .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .rbus_ack(bridge_rbus_ack), .rbus_rdata(bridge_rbus_rdata),
        .rbus_status(bridge_rbus_status),
        .record_enable(record_enable_core), .seg_length(seg_length_core),
        .window_playing(window_playing), .capture_status_a(capture_status_a), .capture_status_b(capture_status_b),
        .recorded_event(recorded_event), .dropped_count(dropped_count),
        .replayed_event(replayed_event));

    // ---- hand-over -----------------------------------------------------------
    // RECORD_ENABLE must have been clear for 128 core cycles, from its last
    // set value and from the core reset release, so that the CONTROL bus has
    // brought the clear value to sys and the sys idle level back to core.
    localparam [7:0] QUIET_CYCLES = 8'd128;

    reg [7:0] quiet;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quiet        <= 8'd0;
            bridge_empty <= 1'b0;
        end else begin
            if (record_enable_core)
                quiet <= 8'd0;
            else if (quiet != QUIET_CYCLES)
                quiet <= quiet + 8'd1;
            bridge_empty <= (quiet == QUIET_CYCLES) && idle_core && replayer_idle
                            && (full_core == 2'b00) && (busy_core == 2'b00) && !mask_req_core;
        end
    end

endmodule
