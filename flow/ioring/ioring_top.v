// ============================================================================
// ioring_top.v : I/O ring with stand-in fabric logic for placement
// ============================================================================
module ioring_top (
    input  wire [15:0] adc_a_data,
    input  wire        adc_a_dclk,
    input  wire        adc_a_fclk,
    input  wire [15:0] adc_b_data,
    input  wire        adc_b_dclk,
    input  wire        adc_b_fclk,
    input  wire        sys_clk,
    input  wire        sync_in,
    input  wire        osc_clk,
    input  wire        usb_clk,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    input  wire        adc_spi_miso,
    output wire [1:0]  adc_spi_cs_n,
    output wire [1:0]  adc_reset_n,
    output wire        link_data,
    output wire        link_clk,
    output wire [3:0]  status_led
);

    wire         clk_sys, clk_sys90, clk_core, clk_link, clk_host, clk_sup;
    wire         clk_cap_l, clk_cap_r;
    wire         pll_sys_locked, pll_core_locked;
    wire         sync_reg;
    wire [191:0] cap_sample;
    wire         cap_valid;
    wire         frame_lock_a, frame_lock_b, frame_lock_a_sys, frame_lock_b_sys;
    wire         phase_alarm_a, phase_alarm_b;
    wire [15:0]  capture_status_a, capture_status_b;
    wire         adc_ready;
    wire [15:0]  adc_readback;
    wire [7:0]   usb_data_in;
    wire         usb_rxf_n_in, usb_txe_n_in;

    // ---- resets ------------------------------------------------------------
    // Stand-ins for supervision: sup from a power-up count, the others after
    // their PLL locks.
    reg  [7:0] sup_count = 8'd0;
    wire       rst_sup_n = sup_count[7];
    always @(posedge clk_sup)
        if (!sup_count[7])
            sup_count <= sup_count + 8'd1;

    reg [2:0] sys_hold, core_hold, link_hold, cap_l_hold, cap_r_hold, host_hold;
    wire rst_sys_n   = sys_hold[2];
    wire rst_core_n  = core_hold[2];
    wire rst_link_n  = link_hold[2];
    wire rst_cap_l_n = cap_l_hold[2];
    wire rst_cap_r_n = cap_r_hold[2];
    wire rst_host_n  = host_hold[2];

    always @(posedge clk_sys or negedge pll_sys_locked)
        if (!pll_sys_locked) sys_hold <= 3'd0; else sys_hold <= {sys_hold[1:0], 1'b1};
    always @(posedge clk_core or negedge pll_core_locked)
        if (!pll_core_locked) core_hold <= 3'd0; else core_hold <= {core_hold[1:0], 1'b1};
    always @(posedge clk_link or negedge pll_core_locked)
        if (!pll_core_locked) link_hold <= 3'd0; else link_hold <= {link_hold[1:0], 1'b1};
    always @(posedge clk_cap_l or negedge rst_sys_n)
        if (!rst_sys_n) cap_l_hold <= 3'd0; else cap_l_hold <= {cap_l_hold[1:0], 1'b1};
    always @(posedge clk_cap_r or negedge rst_sys_n)
        if (!rst_sys_n) cap_r_hold <= 3'd0; else cap_r_hold <= {cap_r_hold[1:0], 1'b1};
    always @(posedge clk_host or negedge rst_sup_n)
        if (!rst_sup_n) host_hold <= 3'd0; else host_hold <= {host_hold[1:0], 1'b1};

    // ---- sys: sample checksum and sync count -------------------------------
    reg [11:0] checksum;
    reg [11:0] sample_fold;
    reg [7:0]  sync_count;
    reg        sys_led;
    integer    index;

    always @(*) begin
        sample_fold = 12'd0;
        for (index = 0; index < 16; index = index + 1)
            sample_fold = sample_fold ^ cap_sample[12*index +: 12];
    end

    always @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            checksum   <= 12'd0;
            sync_count <= 8'd0;
            sys_led    <= 1'b0;
        end else begin
            if (cap_valid)
                checksum <= {checksum[10:0], checksum[11]} ^ sample_fold;
            if (sync_reg)
                sync_count <= sync_count + 8'd1;
            sys_led <= ^checksum ^ sync_count[7] ^ frame_lock_a_sys ^ frame_lock_b_sys
                       ^ phase_alarm_a ^ phase_alarm_b;
        end
    end

    // ---- core: heartbeat ---------------------------------------------------
    reg [23:0] core_count;
    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) core_count <= 24'd0; else core_count <= core_count + 24'd1;

    // ---- link: pattern source ----------------------------------------------
    reg [15:0] lfsr;
    always @(posedge clk_link or negedge rst_link_n)
        if (!rst_link_n) lfsr <= 16'hACE1;
        else             lfsr <= {lfsr[11:0], lfsr[15:12] ^ lfsr[14:11] ^ lfsr[12:9] ^ lfsr[3:0]};

    // ---- host: echo on the USB FIFO ----------------------------------------
    reg [7:0] echo;
    reg       echo_oe, rd_n, wr_n, oe_n;
    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            echo    <= 8'd0;
            echo_oe <= 1'b0;
            rd_n    <= 1'b1;
            wr_n    <= 1'b1;
            oe_n    <= 1'b1;
        end else begin
            oe_n    <= usb_rxf_n_in;
            rd_n    <= usb_rxf_n_in || oe_n;
            if (!rd_n)
                echo <= usb_data_in + 8'd1;
            echo_oe <= !usb_txe_n_in && usb_rxf_n_in;
            wr_n    <= !(!usb_txe_n_in && usb_rxf_n_in);
        end
    end

    // ---- capture status ----------------------------------------------------
    reg status_led_cap;
    always @(posedge clk_cap_l)
        status_led_cap <= ^capture_status_a ^ frame_lock_a;
    reg status_led_cap_r;
    always @(posedge clk_cap_r)
        status_led_cap_r <= ^capture_status_b ^ frame_lock_b;

    io_ring u_io_ring (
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
        .rst_sup_n        (rst_sup_n),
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
        .adc_ready        (adc_ready),
        .spi_host_valid   (1'b0),
        .spi_host_command (26'd0),
        .spi_host_done    (),
        .spi_host_taken   (1'b0),
        .spi_host_readback(adc_readback),
        .spi_host_idle    (),
        .usb_data_in      (usb_data_in),
        .usb_data_out     (echo),
        .usb_data_oe      (echo_oe),
        .usb_rxf_n_in     (usb_rxf_n_in),
        .usb_txe_n_in     (usb_txe_n_in),
        .usb_rd_n_out     (rd_n),
        .usb_wr_n_out     (wr_n),
        .usb_oe_n_out     (oe_n),
        .usb_siwu_n_out   (1'b1),
        .link_bits        (lfsr[3:0]),
        .link_rst_n       (rst_link_n),
        .led              ({status_led_cap ^ status_led_cap_r ^ ^adc_readback ^ adc_ready,
                            core_count[23], sys_led, pll_sys_locked & pll_core_locked})
    );

endmodule
