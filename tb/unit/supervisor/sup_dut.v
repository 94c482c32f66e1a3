// ============================================================================
// sup_dut.v : timebase and supervisor with bridge and capture stand-ins
// ============================================================================
`timescale 1ns/1ps
module sup_dut #(
    parameter SEGMENT_CYCLES = 256,
    parameter TRAIN_CYCLES   = 240,
    parameter TRAIN_TIMEOUT  = 500
) (
    input  wire        osc_clk,
    input  wire        power_on_rst_n,
    input  wire        sys_clk,
    input  wire        core_clk,
    input  wire        link_clk,
    input  wire        host_clk,
    input  wire        cap_clk,
    input  wire        sync_pin,
    input  wire        pll_sys_locked,
    input  wire        pll_core_locked,
    input  wire        lose_lock_a,
    input  wire        lose_lock_b,
    input  wire        block_lock_b,
    input  wire        record_enable,

    input  wire        rbus_valid,
    input  wire        rbus_write,
    input  wire [15:0] rbus_addr,
    input  wire [31:0] rbus_wdata,
    output wire        rbus_ack,
    output wire [31:0] rbus_rdata,
    output wire [2:0]  rbus_status,

    output wire [47:0] time_now,
    output wire        time_valid
);

    // ---- resets ------------------------------------------------------------
    wire rst_sys_n, rst_cap_l_n, rst_cap_r_n, rst_core_n, rst_link_n, rst_host_n, rst_monitor_n;
    wire core_keep_unused;
    wire any_flag_unused;

    // ---- host clock toggle -------------------------------------------------
    reg [2:0] host_count = 3'd0;
    reg       host_clk_alive = 1'b0;

    always @(posedge host_clk) begin
        host_count <= host_count + 3'd1;
        if (host_count == 3'd7)
            host_clk_alive <= !host_clk_alive;
    end

    // ---- capture sides -----------------------------------------------------
    reg        frame_lock_a, frame_lock_b;
    reg [15:0] train_a, train_b;

    always @(posedge cap_clk or negedge rst_cap_l_n) begin
        if (!rst_cap_l_n) begin
            frame_lock_a <= 1'b0;
            train_a      <= 16'd0;
        end else if (lose_lock_a) begin
            frame_lock_a <= 1'b0;
            train_a      <= 16'd0;
        end else if (train_a == TRAIN_CYCLES) begin
            frame_lock_a <= 1'b1;
        end else begin
            train_a <= train_a + 16'd1;
        end
    end

    always @(posedge cap_clk or negedge rst_cap_r_n) begin
        if (!rst_cap_r_n) begin
            frame_lock_b <= 1'b0;
            train_b      <= 16'd0;
        end else if (lose_lock_b || block_lock_b) begin
            frame_lock_b <= 1'b0;
            train_b      <= 16'd0;
        end else if (train_b == TRAIN_CYCLES) begin
            frame_lock_b <= 1'b1;
        end else begin
            train_b <= train_b + 16'd1;
        end
    end

    // ---- sync input register -----------------------------------------------
    reg sync_reg;

    always @(posedge sys_clk)
        sync_reg <= sync_pin;

    // ---- recorder stand-in (sys) -------------------------------------------
    wire        seal_ok, seal_drop, mask_req;
    wire [1:0]  drop_epoch;
    wire [7:0]  flag_epoch;
    reg         seal_req;
    wire        seal_ok_s, seal_drop_s, lock_a_s, lock_b_s;
    wire [1:0]  drop_epoch_s;
    wire [7:0]  flag_epoch_s;

    cdc_sync2 #(.WIDTH(14)) u_recorder_sync (
        .clk(sys_clk), .rst_n(rst_sys_n),
        .d({seal_ok, seal_drop, frame_lock_a, frame_lock_b, drop_epoch, flag_epoch}),
        .q({seal_ok_s, seal_drop_s, lock_a_s, lock_b_s, drop_epoch_s, flag_epoch_s}));

    localparam [1:0] REC_IDLE = 2'd0, REC_WRITE = 2'd1, REC_SEAL = 2'd2, REC_RELEASE = 2'd3;

    reg  [1:0]  rec_state;
    reg  [15:0] rec_count;
    reg  [1:0]  drop_seen;
    reg  [7:0]  flag_seen;
    reg  [4:0]  flags_pending;
    reg  [4:0]  last_flags;
    reg  [4:0]  flags_next;
    reg         verbose = 1'b0;
    integer     segments_opened = 0, seals_ok = 0, seals_dropped = 0, opens_dropped = 0;

    function [4:0] epoch_flags;
        input [7:0] now;
        input [7:0] earlier;
        epoch_flags = {1'b0, now[7:6] != earlier[7:6], now[5:4] != earlier[5:4],
                       now[3:2] != earlier[3:2], now[1:0] != earlier[1:0]};
    endfunction

    always @(posedge sys_clk or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            rec_state     <= REC_IDLE;
            rec_count     <= 16'd0;
            seal_req      <= 1'b0;
            drop_seen     <= 2'bxx;
            flag_seen     <= 8'hxx;
            flags_pending <= 5'd0;
            last_flags    <= 5'd0;
        end else begin
            drop_seen <= drop_epoch_s;
            flag_seen <= flag_epoch_s;
            flags_next = flags_pending;
            if (flag_seen !== 8'hxx)
                flags_next = flags_next | epoch_flags(flag_epoch_s, flag_seen);
            flags_pending <= flags_next;
            if (drop_seen !== 2'bxx && drop_seen != drop_epoch_s
                    && (rec_state == REC_WRITE || rec_state == REC_SEAL)) begin
                opens_dropped = opens_dropped + 1;
                flags_pending <= flags_next | 5'b10000;
                seal_req      <= 1'b0;
                rec_state     <= REC_RELEASE;
            end else begin
                case (rec_state)
                    REC_IDLE: if (record_enable && time_valid && lock_a_s && lock_b_s
                                  && !seal_ok_s && !seal_drop_s && drop_seen !== 2'bxx) begin
                        rec_state     <= REC_WRITE;
                        rec_count     <= 16'd0;
                        last_flags    <= flags_next;
                        flags_pending <= 5'd0;
                        segments_opened = segments_opened + 1;
                    end
                    REC_WRITE: begin
                        rec_count <= rec_count + 16'd1;
                        if (rec_count == SEGMENT_CYCLES - 1) begin
                            seal_req  <= 1'b1;
                            rec_state <= REC_SEAL;
                        end
                    end
                    REC_SEAL: begin
                        if (seal_ok_s || seal_drop_s) begin
                            if (seal_ok_s)
                                seals_ok = seals_ok + 1;
                            else
                                seals_dropped = seals_dropped + 1;
                            if (verbose)
                                $display("%t: %m seal %0s", $realtime, seal_ok_s ? "OK" : "DROP");
                            if (seal_drop_s)
                                flags_pending <= flags_next | 5'b10000;
                            seal_req  <= 1'b0;
                            rec_state <= REC_RELEASE;
                        end
                    end
                    default: begin
                        if (!seal_ok_s && !seal_drop_s)
                            rec_state <= REC_IDLE;
                    end
                endcase
            end
        end
    end

    // ---- replayer stand-in (core) ------------------------------------------
    // The acknowledge can be delayed to stand for a replayer that answers
    // late, which lets a seal request meet a loss before the sys reset.
    wire    mask_req_s;
    reg     mask_ack;
    integer mask_delay = 0, mask_wait;

    cdc_sync2 u_replayer_sync (.clk(core_clk), .rst_n(rst_core_n), .d(mask_req), .q(mask_req_s));

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            mask_ack  <= 1'b0;
            mask_wait = 0;
        end else if (!mask_req_s) begin
            mask_ack  <= 1'b0;
            mask_wait = 0;
        end else if (mask_wait >= mask_delay) begin
            mask_ack <= 1'b1;
        end else begin
            mask_wait = mask_wait + 1;
        end
    end

    // ---- mask before every sys reset ---------------------------------------
    integer mask_violations = 0, sys_resets = 0;
    reg     sys_released_once = 1'b0;

    always @(posedge rst_sys_n)
        sys_released_once <= 1'b1;

    always @(negedge rst_sys_n) begin
        if (verbose)
            $display("%t: %m sys reset", $realtime);
        if (sys_released_once && power_on_rst_n) begin
            sys_resets = sys_resets + 1;
            if (!(mask_req && (mask_ack || !rst_core_n))) begin
                mask_violations = mask_violations + 1;
                $display("%t: sys reset without the mask handshake", $realtime);
            end
        end
    end

    // ---- units under test --------------------------------------------------
    wire [5:0]  sync_log2p;
    wire        arm_valid, armed, load_valid, report_valid, report_ready;
    wire [47:0] arm_time, load_offset;
    wire [51:0] report_data;
    wire        cal_window, cal_valid, cal_ready, clock_toggle, sys_ready, missing_toggle;
    wire [34:0] cal_data;

    timebase u_timebase (
        .clk(sys_clk), .rst_n(rst_sys_n), .monitor_rst_n(rst_monitor_n),
        .sync_reg(sync_reg), .sync_log2p(sync_log2p),
        .arm_valid(arm_valid), .arm_time(arm_time), .armed(armed),
        .load_valid(load_valid), .load_offset(load_offset),
        .report_valid(report_valid), .report_data(report_data), .report_ready(report_ready),
        .cal_window(cal_window), .cal_valid(cal_valid), .cal_data(cal_data), .cal_ready(cal_ready),
        .clock_toggle(clock_toggle), .ready(sys_ready), .missing_toggle(missing_toggle),
        .time_now(time_now), .time_valid(time_valid));

    supervisor #(.POWER_UP_CYCLES(64), .TRAIN_TIMEOUT(TRAIN_TIMEOUT)) u_supervisor (
        .sup_clk(osc_clk), .power_on_rst_n(power_on_rst_n), .sys_clk(sys_clk),
        .core_clk(core_clk), .link_clk(link_clk), .host_clk(host_clk),
        .cap_l_clk(cap_clk), .cap_r_clk(cap_clk),
        .pll_sys_locked(pll_sys_locked), .pll_core_locked(pll_core_locked),
        .frame_lock_a(frame_lock_a), .frame_lock_b(frame_lock_b), .host_clk_alive(host_clk_alive),
        .rst_sys_n(rst_sys_n), .rst_cap_l_n(rst_cap_l_n), .rst_cap_r_n(rst_cap_r_n),
        .rst_core_n(rst_core_n), .rst_link_n(rst_link_n), .rst_host_n(rst_host_n),
        .rst_monitor_n(rst_monitor_n), .rst_core_keep_n(core_keep_unused), .any_flag(any_flag_unused),
        .sync_log2p(sync_log2p), .arm_valid(arm_valid), .arm_time(arm_time), .armed(armed),
        .load_valid(load_valid), .load_offset(load_offset),
        .report_valid(report_valid), .report_data(report_data), .report_ready(report_ready),
        .cal_window(cal_window), .cal_valid(cal_valid), .cal_data(cal_data), .cal_ready(cal_ready),
        .clock_toggle(clock_toggle), .sys_ready(sys_ready), .missing_toggle(missing_toggle),
        .time_now(time_now),
        .seal_req(seal_req), .seal_buffer(1'b0), .seal_ok(seal_ok), .seal_drop(seal_drop),
        .drop_epoch(drop_epoch), .flag_epoch(flag_epoch), .mask_req(mask_req), .mask_ack(mask_ack),
        .recording(rec_state == REC_WRITE), .commit_pending(1'b0), .trace_armed(1'b0),
        .trace_done(1'b0), .segment_dropped_event(1'b0), .busy_reject_event(1'b0),
        .records_aborted_event(1'b0),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .sup_rbus_ack(rbus_ack), .sup_rbus_rdata(rbus_rdata),
        .sup_rbus_status(rbus_status));

endmodule
