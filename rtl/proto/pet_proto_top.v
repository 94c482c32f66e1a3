// ============================================================================
// pet_proto_top.v : FPGA top with I/O ring, shell and chip
// ============================================================================
module pet_proto_top #(
    parameter [47:0] L_CAP           = 48'd18,
    parameter        POWER_UP_CYCLES = 256,
    parameter        TRAIN_TIMEOUT   = 250000,
    parameter        CAPTURE_DWELL   = 64,
    parameter        CAPTURE_RETRY   = 120000,
    parameter        CAPTURE_TIMEOUT = 1200000,
    parameter        SPI_HALF_PERIOD = 8,
    parameter        SPI_RESET       = 250,
    parameter        SPI_WAIT        = 2500,
    parameter        COMMAND_TIMEOUT = 16777216
) (
    // ADCs
    input  wire [15:0] adc_a_data,
    input  wire        adc_a_dclk,
    input  wire        adc_a_fclk,
    input  wire [15:0] adc_b_data,
    input  wire        adc_b_dclk,
    input  wire        adc_b_fclk,
    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    input  wire        adc_spi_miso,
    output wire [1:0]  adc_spi_cs_n,
    output wire [1:0]  adc_reset_n,

    // clocks and sync
    input  wire        sys_clk,
    input  wire        sync_in,
    input  wire        osc_clk,

    // USB FIFO
    input  wire        usb_clk,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    // event link and status
    output wire        link_data,
    output wire        link_clk,
    output wire [3:0]  status_led
);

    // ========================================================================
    // Power-on reset
    // ========================================================================
    // The flops start from their configuration values, so a short counter
    // on the oscillator gives the supervisor its power-on reset.
    wire       clk_sup;
    reg  [3:0] power_on_count = 4'd0;
    wire       power_on_rst_n = power_on_count[3];

    always @(posedge clk_sup)
        if (!power_on_count[3])
            power_on_count <= power_on_count + 4'd1;

    // ========================================================================
    // I/O ring
    // ========================================================================
    wire         clk_sys, clk_sys90, clk_core, clk_link, clk_host, clk_cap_l, clk_cap_r;
    wire         pll_sys_locked, pll_core_locked;
    wire         rst_sys_n, rst_cap_l_n, rst_cap_r_n, rst_core_n, rst_link_n, rst_host_n;
    wire         sync_reg;
    wire [191:0] cap_sample;
    wire         cap_valid;
    wire         frame_lock_a, frame_lock_b, frame_lock_a_sys, frame_lock_b_sys;
    wire         phase_alarm_a, phase_alarm_b;
    wire [15:0]  capture_status_a, capture_status_b;
    wire         cap_toggle_a, cap_toggle_b;
    wire         adc_ready;
    wire         spi_host_valid, spi_host_done, spi_host_taken, spi_host_idle;
    wire [25:0]  spi_host_command;
    wire [15:0]  spi_host_readback;
    wire [7:0]   usb_data_in, usb_data_out;
    wire         usb_data_oe, usb_rxf_n_in, usb_txe_n_in, usb_txe_n_now;
    wire         usb_rd_n_out, usb_wr_n_out, usb_oe_n_out, usb_siwu_n_out;
    wire [3:0]   link_bits;
    wire [3:0]   led;

    io_ring #(
        .CAPTURE_DWELL   (CAPTURE_DWELL),
        .CAPTURE_RETRY   (CAPTURE_RETRY),
        .CAPTURE_TIMEOUT (CAPTURE_TIMEOUT),
        .SPI_HALF_PERIOD (SPI_HALF_PERIOD),
        .SPI_RESET       (SPI_RESET),
        .SPI_WAIT        (SPI_WAIT)
    ) u_io_ring (
        .adc_a_data       (adc_a_data),
        .adc_a_dclk       (adc_a_dclk),
        .adc_a_fclk       (adc_a_fclk),
        .adc_b_data       (adc_b_data),
        .adc_b_dclk       (adc_b_dclk),
        .adc_b_fclk       (adc_b_fclk),
        .sys_clk          (sys_clk),
        .sync_in          (sync_in),
        .osc_clk          (osc_clk),
        .usb_clk          (usb_clk),
        .usb_data         (usb_data),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .usb_siwu_n       (usb_siwu_n),
        .adc_spi_sclk     (adc_spi_sclk),
        .adc_spi_mosi     (adc_spi_mosi),
        .adc_spi_miso     (adc_spi_miso),
        .adc_spi_cs_n     (adc_spi_cs_n),
        .adc_reset_n      (adc_reset_n),
        .link_data        (link_data),
        .link_clk         (link_clk),
        .status_led       (status_led),
        .clk_sys          (clk_sys),
        .clk_sys90        (clk_sys90),
        .clk_core         (clk_core),
        .clk_link         (clk_link),
        .clk_host         (clk_host),
        .clk_sup          (clk_sup),
        .clk_cap_l        (clk_cap_l),
        .clk_cap_r        (clk_cap_r),
        .pll_sys_locked   (pll_sys_locked),
        .pll_core_locked  (pll_core_locked),
        .rst_sys_n        (rst_sys_n),
        .rst_cap_l_n      (rst_cap_l_n),
        .rst_cap_r_n      (rst_cap_r_n),
        .rst_sup_n        (power_on_rst_n),
        .sync_reg         (sync_reg),
        .cap_sample       (cap_sample),
        .cap_valid        (cap_valid),
        .frame_lock_a     (frame_lock_a),
        .frame_lock_b     (frame_lock_b),
        .frame_lock_a_sys (frame_lock_a_sys),
        .frame_lock_b_sys (frame_lock_b_sys),
        .phase_alarm_a    (phase_alarm_a),
        .phase_alarm_b    (phase_alarm_b),
        .capture_status_a (capture_status_a),
        .capture_status_b (capture_status_b),
        .cap_toggle_a     (cap_toggle_a),
        .cap_toggle_b     (cap_toggle_b),
        .adc_ready        (adc_ready),
        .spi_host_valid   (spi_host_valid),
        .spi_host_command (spi_host_command),
        .spi_host_done    (spi_host_done),
        .spi_host_taken   (spi_host_taken),
        .spi_host_readback(spi_host_readback),
        .spi_host_idle    (spi_host_idle),
        .usb_data_in      (usb_data_in),
        .usb_data_out     (usb_data_out),
        .usb_data_oe      (usb_data_oe),
        .usb_rxf_n_in     (usb_rxf_n_in),
        .usb_txe_n_in     (usb_txe_n_in),
        .usb_txe_n_now    (usb_txe_n_now),
        .usb_rd_n_out     (usb_rd_n_out),
        .usb_wr_n_out     (usb_wr_n_out),
        .usb_oe_n_out     (usb_oe_n_out),
        .usb_siwu_n_out   (usb_siwu_n_out),
        .link_bits        (link_bits),
        .link_rst_n       (rst_link_n),
        .led              (led)
    );

    // ========================================================================
    // Speed bridge
    // ========================================================================
    wire [47:0]  time_now;
    wire         time_valid;
    wire [47:0]  cap_time = time_now - L_CAP;
    wire         seal_req, seal_buffer, seal_ok, seal_drop;
    wire [1:0]   drop_epoch;
    wire [7:0]   flag_epoch;
    wire         mask_req, mask_ack;
    wire         bridge_seg_valid, bridge_seg_first, bridge_seg_restart, bridge_seg_update;
    wire         bridge_seg_last, bridge_seg_ready;
    wire [191:0] bridge_seg_sample;
    wire [47:0]  bridge_seg_time;
    wire [7:0]   bridge_seg_flags;
    wire         bridge_empty, window_playing;
    wire         recording, segment_dropped_event;
    wire         rbus_valid, rbus_write;
    wire [15:0]  rbus_addr;
    wire [31:0]  rbus_wdata;
    wire         bridge_rbus_ack;
    wire [31:0]  bridge_rbus_rdata;
    wire [2:0]   bridge_rbus_status;

    // CAPTURE_A and CAPTURE_B reach core whole through capture_status_cdc.
    wire [15:0]  capture_status_a_core, capture_status_b_core;

    capture_status_cdc u_capture_status_a (
        .cap_clk     (clk_cap_l),
        .cap_rst_n   (rst_cap_l_n),
        .status      (capture_status_a),
        .core_clk    (clk_core),
        .core_rst_n  (rst_core_n),
        .status_core (capture_status_a_core)
    );

    capture_status_cdc u_capture_status_b (
        .cap_clk     (clk_cap_r),
        .cap_rst_n   (rst_cap_r_n),
        .status      (capture_status_b),
        .core_clk    (clk_core),
        .core_rst_n  (rst_core_n),
        .status_core (capture_status_b_core)
    );

    speed_bridge u_speed_bridge (
        .sys_clk               (clk_sys),
        .sys_rst_n             (rst_sys_n),
        .core_clk              (clk_core),
        .core_rst_n            (rst_core_n),
        .cap_sample            (cap_sample),
        .cap_valid             (cap_valid),
        .cap_time              (cap_time),
        .time_valid            (time_valid),
        .frame_lock_a          (frame_lock_a_sys),
        .frame_lock_b          (frame_lock_b_sys),
        .seal_req              (seal_req),
        .seal_buffer           (seal_buffer),
        .seal_ok               (seal_ok),
        .seal_drop             (seal_drop),
        .drop_epoch            (drop_epoch),
        .flag_epoch            (flag_epoch),
        .mask_req              (mask_req),
        .mask_ack              (mask_ack),
        .seg_valid             (bridge_seg_valid),
        .seg_sample            (bridge_seg_sample),
        .seg_first             (bridge_seg_first),
        .seg_time              (bridge_seg_time),
        .seg_restart           (bridge_seg_restart),
        .seg_update            (bridge_seg_update),
        .seg_flags             (bridge_seg_flags),
        .seg_last              (bridge_seg_last),
        .seg_ready             (bridge_seg_ready),
        .recording             (recording),
        .segment_dropped_event (segment_dropped_event),
        .capture_status_a      (capture_status_a_core),
        .capture_status_b      (capture_status_b_core),
        .bridge_empty          (bridge_empty),
        .window_playing        (window_playing),
        .rbus_valid            (rbus_valid),
        .rbus_write            (rbus_write),
        .rbus_addr             (rbus_addr),
        .rbus_wdata            (rbus_wdata),
        .bridge_rbus_ack       (bridge_rbus_ack),
        .bridge_rbus_rdata     (bridge_rbus_rdata),
        .bridge_rbus_status    (bridge_rbus_status)
    );

    // ========================================================================
    // Sample window
    // ========================================================================
    // The window memories keep their words through a core reset, so their
    // commit runs on a kept reset of its own that only the power-on reset
    // asserts.  The release chain is written out here because synthesis
    // leaves a reset_cell output flop used this way without a name that the
    // reset-domain check can match.
    (* async_reg = "true" *) reg [1:0] window_keep_chain;
    wire         window_keep_rst_n = window_keep_chain[1];
    wire         seg_valid, seg_first, seg_restart, seg_update, seg_last, seg_ready;
    wire [191:0] seg_sample;
    wire [47:0]  seg_time;
    wire [7:0]   seg_flags;
    wire         window_rbus_ack;
    wire [31:0]  window_rbus_rdata;
    wire [2:0]   window_rbus_status;

    always @(posedge clk_core or negedge power_on_rst_n) begin
        if (!power_on_rst_n)
            window_keep_chain <= 2'b00;
        else
            window_keep_chain <= {window_keep_chain[0], 1'b1};
    end

    sample_window u_sample_window (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .keep_rst_n         (window_keep_rst_n),
        .bridge_seg_valid   (bridge_seg_valid),
        .bridge_seg_sample  (bridge_seg_sample),
        .bridge_seg_first   (bridge_seg_first),
        .bridge_seg_time    (bridge_seg_time),
        .bridge_seg_restart (bridge_seg_restart),
        .bridge_seg_update  (bridge_seg_update),
        .bridge_seg_flags   (bridge_seg_flags),
        .bridge_seg_last    (bridge_seg_last),
        .bridge_seg_ready   (bridge_seg_ready),
        .seg_valid          (seg_valid),
        .seg_sample         (seg_sample),
        .seg_first          (seg_first),
        .seg_time           (seg_time),
        .seg_restart        (seg_restart),
        .seg_update         (seg_update),
        .seg_flags          (seg_flags),
        .seg_last           (seg_last),
        .seg_ready          (seg_ready),
        .bridge_empty       (bridge_empty),
        .window_playing     (window_playing),
        .rbus_valid         (rbus_valid),
        .rbus_write         (rbus_write),
        .rbus_addr          (rbus_addr),
        .rbus_wdata         (rbus_wdata),
        .window_rbus_ack    (window_rbus_ack),
        .window_rbus_rdata  (window_rbus_rdata),
        .window_rbus_status (window_rbus_status)
    );

    // ========================================================================
    // ADC SPI registers
    // ========================================================================
    wire        spi_rbus_ack;
    wire [31:0] spi_rbus_rdata;
    wire [2:0]  spi_rbus_status;

    adc_spi_registers u_adc_spi_registers (
        .core_clk        (clk_core),
        .core_rst_n      (rst_core_n),
        .sup_clk         (clk_sup),
        .sup_rst_n       (power_on_rst_n),
        .rbus_valid      (rbus_valid),
        .rbus_write      (rbus_write),
        .rbus_addr       (rbus_addr),
        .rbus_wdata      (rbus_wdata),
        .spi_rbus_ack    (spi_rbus_ack),
        .spi_rbus_rdata  (spi_rbus_rdata),
        .spi_rbus_status (spi_rbus_status),
        .host_valid      (spi_host_valid),
        .host_command    (spi_host_command),
        .host_done       (spi_host_done),
        .host_taken      (spi_host_taken),
        .host_readback   (spi_host_readback),
        .host_idle       (spi_host_idle),
        .spi_ready       (adc_ready)
    );

    // ========================================================================
    // Host bridge
    // ========================================================================
    wire        req_valid, req_ready, req_tag, req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        ans_valid, ans_take;
    wire [2:0]  ans_status;
    wire [31:0] ans_rdata;
    wire        host_clk_alive;

    assign usb_siwu_n_out = 1'b1;

    host_bridge #(
        .COMMAND_TIMEOUT (COMMAND_TIMEOUT)
    ) u_host_bridge (
        .clk            (clk_host),
        .rst_n          (rst_host_n),
        .usb_data_in    (usb_data_in),
        .usb_data_out   (usb_data_out),
        .usb_data_oe    (usb_data_oe),
        .usb_rxf_n      (usb_rxf_n_in),
        .usb_txe_n      (usb_txe_n_in),
        .usb_txe_n_now  (usb_txe_n_now),
        .usb_rd_n       (usb_rd_n_out),
        .usb_wr_n       (usb_wr_n_out),
        .usb_oe_n       (usb_oe_n_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_tag        (req_tag),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ans_valid      (ans_valid),
        .ans_take       (ans_take),
        .ans_status     (ans_status),
        .ans_rdata      (ans_rdata),
        .core_rst_n     (rst_core_n),
        .host_clk_alive (host_clk_alive)
    );

    // ========================================================================
    // Capture clock check
    // ========================================================================
    // Supervision sees a side's frame lock through this check, which clears
    // it while the side's bit clock is out of range, so a stopped clock is
    // a frame-lock loss.
    wire clock_ok_a, clock_ok_b, frame_lock_a_sup, frame_lock_b_sup;

    capture_clock_check u_capture_clock_check (
        .clk          (clk_sup),
        .rst_n        (power_on_rst_n),
        .toggle_a     (cap_toggle_a),
        .toggle_b     (cap_toggle_b),
        .frame_lock_a (frame_lock_a),
        .frame_lock_b (frame_lock_b),
        .clock_ok_a   (clock_ok_a),
        .clock_ok_b   (clock_ok_b),
        .lock_a       (frame_lock_a_sup),
        .lock_b       (frame_lock_b_sup)
    );

    // ========================================================================
    // Chip
    // ========================================================================
    wire any_flag, link_sending;

    pet_chip #(
        .POWER_UP_CYCLES (POWER_UP_CYCLES),
        .TRAIN_TIMEOUT   (TRAIN_TIMEOUT)
    ) u_pet_chip (
        .sup_clk               (clk_sup),
        .sys_clk               (clk_sys),
        .core_clk              (clk_core),
        .link_clk              (clk_link),
        .host_clk              (clk_host),
        .cap_l_clk             (clk_cap_l),
        .cap_r_clk             (clk_cap_r),
        .power_on_rst_n        (power_on_rst_n),
        .pll_sys_locked        (pll_sys_locked),
        .pll_core_locked       (pll_core_locked),
        .frame_lock_a          (frame_lock_a_sup),
        .frame_lock_b          (frame_lock_b_sup),
        .host_clk_alive        (host_clk_alive),
        .rst_sys_n             (rst_sys_n),
        .rst_cap_l_n           (rst_cap_l_n),
        .rst_cap_r_n           (rst_cap_r_n),
        .rst_core_n            (rst_core_n),
        .rst_link_n            (rst_link_n),
        .rst_host_n            (rst_host_n),
        .sync_reg              (sync_reg),
        .time_now              (time_now),
        .time_valid            (time_valid),
        .seal_req              (seal_req),
        .seal_buffer           (seal_buffer),
        .seal_ok               (seal_ok),
        .seal_drop             (seal_drop),
        .drop_epoch            (drop_epoch),
        .flag_epoch            (flag_epoch),
        .mask_req              (mask_req),
        .mask_ack              (mask_ack),
        .recording             (recording),
        .segment_dropped_event (segment_dropped_event),
        .seg_valid             (seg_valid),
        .seg_sample            (seg_sample),
        .seg_first             (seg_first),
        .seg_time              (seg_time),
        .seg_restart           (seg_restart),
        .seg_update            (seg_update),
        .seg_flags             (seg_flags),
        .seg_last              (seg_last),
        .seg_ready             (seg_ready),
        .link_bits             (link_bits),
        .link_sending          (link_sending),
        .req_valid             (req_valid),
        .req_ready             (req_ready),
        .req_tag               (req_tag),
        .req_write             (req_write),
        .req_addr              (req_addr),
        .req_wdata             (req_wdata),
        .ans_valid             (ans_valid),
        .ans_take              (ans_take),
        .ans_status            (ans_status),
        .ans_rdata             (ans_rdata),
        .rbus_valid            (rbus_valid),
        .rbus_write            (rbus_write),
        .rbus_addr             (rbus_addr),
        .rbus_wdata            (rbus_wdata),
        .shell_rbus_ack        (bridge_rbus_ack | spi_rbus_ack | window_rbus_ack),
        .shell_rbus_rdata      (bridge_rbus_rdata | spi_rbus_rdata | window_rbus_rdata),
        .shell_rbus_status     (bridge_rbus_status | spi_rbus_status | window_rbus_status),
        .any_flag              (any_flag)
    );

    // ========================================================================
    // Status LEDs
    // ========================================================================
    assign led = {link_sending, any_flag, recording, time_valid};

endmodule
