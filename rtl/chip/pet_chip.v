// ============================================================================
// pet_chip.v : chip top with core, link, trace, registers and supervision
// ============================================================================
module pet_chip #(
    parameter POWER_UP_CYCLES = 256,
    parameter TRAIN_TIMEOUT   = 250000
) (
    // clocks and power-on reset
    input  wire         sup_clk,
    input  wire         sys_clk,
    input  wire         core_clk,
    input  wire         link_clk,
    input  wire         host_clk,
    input  wire         cap_l_clk,
    input  wire         cap_r_clk,
    input  wire         power_on_rst_n,

    // supervision levels, asynchronous
    input  wire         pll_sys_locked,
    input  wire         pll_core_locked,
    input  wire         frame_lock_a,
    input  wire         frame_lock_b,
    input  wire         host_clk_alive,

    // domain resets
    output wire         rst_sys_n,
    output wire         rst_cap_l_n,
    output wire         rst_cap_r_n,
    output wire         rst_core_n,
    output wire         rst_link_n,
    output wire         rst_host_n,

    // time base, sys
    input  wire         sync_reg,
    output wire [47:0]  time_now,
    output wire         time_valid,

    // seal, drop and mask with the speed bridge
    input  wire         seal_req,
    input  wire         seal_buffer,
    output wire         seal_ok,
    output wire         seal_drop,
    output wire [1:0]   drop_epoch,
    output wire [7:0]   flag_epoch,
    output wire         mask_req,
    input  wire         mask_ack,

    // shell status, core
    input  wire         recording,
    input  wire         segment_dropped_event,

    // segment port, core
    input  wire         seg_valid,
    input  wire [191:0] seg_sample,
    input  wire         seg_first,
    input  wire [47:0]  seg_time,
    input  wire         seg_restart,
    input  wire         seg_update,
    input  wire [7:0]   seg_flags,
    input  wire         seg_last,
    output wire         seg_ready,

    // link symbol port, link
    output wire [3:0]   link_bits,
    output wire         link_sending,

    // register queues, host
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_tag,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         ans_valid,
    input  wire         ans_take,
    output wire [2:0]   ans_status,
    output wire [31:0]  ans_rdata,

    // register bus to the shell's slave, core
    output wire         rbus_valid,
    output wire         rbus_write,
    output wire [15:0]  rbus_addr,
    output wire [31:0]  rbus_wdata,
    input  wire         shell_rbus_ack,
    input  wire [31:0]  shell_rbus_rdata,
    input  wire [2:0]   shell_rbus_status,

    // status for the board
    output wire         any_flag
);

    // ========================================================================
    // Register bus
    // ========================================================================
    // Every slave drives zero when it does not answer, so the bus is an OR.
    wire        core_rbus_ack,    link_rbus_ack,    trace_rbus_ack,    sup_rbus_ack;
    wire [31:0] core_rbus_rdata,  link_rbus_rdata,  trace_rbus_rdata,  sup_rbus_rdata;
    wire [2:0]  core_rbus_status, link_rbus_status, trace_rbus_status, sup_rbus_status;

    wire        rbus_ack    = core_rbus_ack | link_rbus_ack | trace_rbus_ack |
                              sup_rbus_ack  | shell_rbus_ack;
    wire [31:0] rbus_rdata  = core_rbus_rdata | link_rbus_rdata | trace_rbus_rdata |
                              sup_rbus_rdata  | shell_rbus_rdata;
    wire [2:0]  rbus_status = core_rbus_status | link_rbus_status | trace_rbus_status |
                              sup_rbus_status  | shell_rbus_status;

    wire rst_core_keep_n;

    reg_port u_reg_port (
        .clk         (core_clk),
        .rst_n       (rst_core_n),
        .keep_rst_n  (rst_core_keep_n),
        .host_clk    (host_clk),
        .host_rst_n  (rst_host_n),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_tag     (req_tag),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ans_valid   (ans_valid),
        .ans_take    (ans_take),
        .ans_status  (ans_status),
        .ans_rdata   (ans_rdata),
        .rbus_valid  (rbus_valid),
        .rbus_write  (rbus_write),
        .rbus_addr   (rbus_addr),
        .rbus_wdata  (rbus_wdata),
        .rbus_ack    (rbus_ack),
        .rbus_rdata  (rbus_rdata),
        .rbus_status (rbus_status)
    );

    // ========================================================================
    // Chip core and link
    // ========================================================================
    wire        lfifo_wr_en;
    wire [71:0] lfifo_wr_data;
    wire        lfifo_wr_ready;
    wire        commit_pending;
    wire        busy_reject_event;
    wire [15:0] trace_request_mask;
    wire [15:0] trace_reject_mask;
    wire [3:0]  trace_engine_busy;
    wire [5:0]  trace_backlog;
    wire        records_aborted_event;

    chip_core u_chip_core (
        .clk                (core_clk),
        .rst_n              (rst_core_n),
        .keep_rst_n         (rst_core_keep_n),
        .seg_valid          (seg_valid),
        .seg_sample         (seg_sample),
        .seg_first          (seg_first),
        .seg_time           (seg_time),
        .seg_restart        (seg_restart),
        .seg_update         (seg_update),
        .seg_flags          (seg_flags),
        .seg_last           (seg_last),
        .seg_ready          (seg_ready),
        .lfifo_wr_en        (lfifo_wr_en),
        .lfifo_wr_data      (lfifo_wr_data),
        .lfifo_wr_ready     (lfifo_wr_ready),
        .commit_pending     (commit_pending),
        .busy_reject_event  (busy_reject_event),
        .trace_request_mask (trace_request_mask),
        .trace_reject_mask  (trace_reject_mask),
        .trace_engine_busy  (trace_engine_busy),
        .trace_backlog      (trace_backlog),
        .rbus_valid         (rbus_valid),
        .rbus_write         (rbus_write),
        .rbus_addr          (rbus_addr),
        .rbus_wdata         (rbus_wdata),
        .core_rbus_ack      (core_rbus_ack),
        .core_rbus_rdata    (core_rbus_rdata),
        .core_rbus_status   (core_rbus_status)
    );

    link_tx u_link_tx (
        .core_clk              (core_clk),
        .core_rst_n            (rst_core_n),
        .link_clk              (link_clk),
        .link_rst_n            (rst_link_n),
        .lfifo_wr_en           (lfifo_wr_en),
        .lfifo_wr_data         (lfifo_wr_data),
        .lfifo_wr_ready        (lfifo_wr_ready),
        .link_bits             (link_bits),
        .records_aborted_event (records_aborted_event),
        .link_sending          (link_sending),
        .rbus_valid            (rbus_valid),
        .rbus_write            (rbus_write),
        .rbus_addr             (rbus_addr),
        .rbus_wdata            (rbus_wdata),
        .rbus_ack              (link_rbus_ack),
        .rbus_rdata            (link_rbus_rdata),
        .rbus_status           (link_rbus_status)
    );

    // ========================================================================
    // Trace capture
    // ========================================================================
    wire trace_armed, trace_done;

    trace_capture u_trace_capture (
        .clk                (core_clk),
        .rst_n              (rst_core_n),
        .lfifo_wr_en        (lfifo_wr_en && lfifo_wr_ready),
        .lfifo_wr_data      (lfifo_wr_data),
        .trace_request_mask (trace_request_mask),
        .trace_reject_mask  (trace_reject_mask),
        .trace_engine_busy  (trace_engine_busy),
        .trace_backlog      (trace_backlog),
        .trace_armed        (trace_armed),
        .trace_done         (trace_done),
        .rbus_valid         (rbus_valid),
        .rbus_write         (rbus_write),
        .rbus_addr          (rbus_addr),
        .rbus_wdata         (rbus_wdata),
        .rbus_ack           (trace_rbus_ack),
        .rbus_rdata         (trace_rbus_rdata),
        .rbus_status        (trace_rbus_status)
    );

    // ========================================================================
    // Time base and supervision
    // ========================================================================
    wire        rst_monitor_n;
    wire [5:0]  sync_log2p;
    wire        arm_valid, armed;
    wire [47:0] arm_time;
    wire        load_valid;
    wire [47:0] load_offset;
    wire        report_valid, report_ready;
    wire [51:0] report_data;
    wire        cal_window, cal_valid, cal_ready;
    wire [34:0] cal_data;
    wire        clock_toggle, sys_ready, missing_toggle;

    timebase u_timebase (
        .clk            (sys_clk),
        .rst_n          (rst_sys_n),
        .monitor_rst_n  (rst_monitor_n),
        .sync_reg       (sync_reg),
        .sync_log2p     (sync_log2p),
        .arm_valid      (arm_valid),
        .arm_time       (arm_time),
        .armed          (armed),
        .load_valid     (load_valid),
        .load_offset    (load_offset),
        .report_valid   (report_valid),
        .report_data    (report_data),
        .report_ready   (report_ready),
        .cal_window     (cal_window),
        .cal_valid      (cal_valid),
        .cal_data       (cal_data),
        .cal_ready      (cal_ready),
        .clock_toggle   (clock_toggle),
        .ready          (sys_ready),
        .missing_toggle (missing_toggle),
        .time_now       (time_now),
        .time_valid     (time_valid)
    );

    supervisor #(
        .POWER_UP_CYCLES (POWER_UP_CYCLES),
        .TRAIN_TIMEOUT   (TRAIN_TIMEOUT)
    ) u_supervisor (
        .sup_clk               (sup_clk),
        .power_on_rst_n        (power_on_rst_n),
        .sys_clk               (sys_clk),
        .core_clk              (core_clk),
        .link_clk              (link_clk),
        .host_clk              (host_clk),
        .cap_l_clk             (cap_l_clk),
        .cap_r_clk             (cap_r_clk),
        .pll_sys_locked        (pll_sys_locked),
        .pll_core_locked       (pll_core_locked),
        .frame_lock_a          (frame_lock_a),
        .frame_lock_b          (frame_lock_b),
        .host_clk_alive        (host_clk_alive),
        .rst_sys_n             (rst_sys_n),
        .rst_cap_l_n           (rst_cap_l_n),
        .rst_cap_r_n           (rst_cap_r_n),
        .rst_core_n            (rst_core_n),
        .rst_link_n            (rst_link_n),
        .rst_host_n            (rst_host_n),
        .rst_monitor_n         (rst_monitor_n),
        .rst_core_keep_n       (rst_core_keep_n),
        .sync_log2p            (sync_log2p),
        .arm_valid             (arm_valid),
        .arm_time              (arm_time),
        .armed                 (armed),
        .load_valid            (load_valid),
        .load_offset           (load_offset),
        .report_valid          (report_valid),
        .report_data           (report_data),
        .report_ready          (report_ready),
        .cal_window            (cal_window),
        .cal_valid             (cal_valid),
        .cal_data              (cal_data),
        .cal_ready             (cal_ready),
        .clock_toggle          (clock_toggle),
        .sys_ready             (sys_ready),
        .missing_toggle        (missing_toggle),
        .time_now              (time_now),
        .seal_req              (seal_req),
        .seal_buffer           (seal_buffer),
        .seal_ok               (seal_ok),
        .seal_drop             (seal_drop),
        .drop_epoch            (drop_epoch),
        .flag_epoch            (flag_epoch),
        .mask_req              (mask_req),
        .mask_ack              (mask_ack),
        .recording             (recording),
        .commit_pending        (commit_pending),
        .trace_armed           (trace_armed),
        .trace_done            (trace_done),
        .segment_dropped_event (segment_dropped_event),
        .busy_reject_event     (busy_reject_event),
        .records_aborted_event (records_aborted_event),
        .rbus_valid            (rbus_valid),
        .rbus_write            (rbus_write),
        .rbus_addr             (rbus_addr),
        .rbus_wdata            (rbus_wdata),
        .sup_rbus_ack          (sup_rbus_ack),
        .sup_rbus_rdata        (sup_rbus_rdata),
        .sup_rbus_status       (sup_rbus_status),
        .any_flag              (any_flag)
    );

endmodule
