// ============================================================================
// io_ring.v : board ports, PLLs, edge clocks and I/O cells
// ============================================================================
module io_ring #(
    parameter       CAPTURE_DWELL   = 64,
    parameter       CAPTURE_RETRY   = 120000,
    parameter       CAPTURE_TIMEOUT = 1200000,
    parameter       SPI_HALF_PERIOD = 8,
    parameter       SPI_RESET       = 250,
    parameter       SPI_WAIT        = 2500
) (
    // ---- board ports -------------------------------------------------------
    input  wire [15:0]  adc_a_data,
    input  wire         adc_a_dclk,
    input  wire         adc_a_fclk,
    input  wire [15:0]  adc_b_data,
    input  wire         adc_b_dclk,
    input  wire         adc_b_fclk,
    input  wire         sys_clk,
    input  wire         sync_in,
    input  wire         osc_clk,
    input  wire         usb_clk,
    inout  wire [7:0]   usb_data,
    input  wire         usb_rxf_n,
    input  wire         usb_txe_n,
    output wire         usb_rd_n,
    output wire         usb_wr_n,
    output wire         usb_oe_n,
    output wire         usb_siwu_n,
    output wire         adc_spi_sclk,
    output wire         adc_spi_mosi,
    input  wire         adc_spi_miso,
    output wire [1:0]   adc_spi_cs_n,
    output wire [1:0]   adc_reset_n,
    output wire         link_data,
    output wire         link_clk,
    output wire [3:0]   status_led,

    // ---- fabric clocks -----------------------------------------------------
    output wire         clk_sys,
    output wire         clk_sys90,
    output wire         clk_core,
    output wire         clk_link,
    output wire         clk_host,
    output wire         clk_sup,
    output wire         clk_cap_l,
    output wire         clk_cap_r,
    output wire         pll_sys_locked,
    output wire         pll_core_locked,

    // ---- resets ------------------------------------------------------------
    input  wire         rst_sys_n,
    input  wire         rst_cap_l_n,
    input  wire         rst_cap_r_n,
    input  wire         rst_sup_n,

    // ---- sync --------------------------------------------------------------
    output wire         sync_reg,

    // ---- capture, sys side -------------------------------------------------
    output wire [191:0] cap_sample,
    output wire         cap_valid,
    output wire         frame_lock_a,
    output wire         frame_lock_b,
    output wire         frame_lock_a_sys,
    output wire         frame_lock_b_sys,
    output wire         phase_alarm_a,
    output wire         phase_alarm_b,
    output wire [15:0]  capture_status_a,
    output wire [15:0]  capture_status_b,
    output wire         cap_toggle_a,
    output wire         cap_toggle_b,
    output wire         adc_ready,

    // ---- ADC SPI host port, sup --------------------------------------------
    input  wire         spi_host_valid,
    input  wire [25:0]  spi_host_command,
    output wire         spi_host_done,
    input  wire         spi_host_taken,
    output wire [15:0]  spi_host_readback,
    output wire         spi_host_idle,

    // ---- USB FIFO, host side -----------------------------------------------
    output wire [7:0]   usb_data_in,
    input  wire [7:0]   usb_data_out,
    input  wire         usb_data_oe,
    output wire         usb_rxf_n_in,
    output wire         usb_txe_n_in,
    output wire         usb_txe_n_now,
    input  wire         usb_rd_n_out,
    input  wire         usb_wr_n_out,
    input  wire         usb_oe_n_out,
    input  wire         usb_siwu_n_out,

    // ---- link and status ---------------------------------------------------
    input  wire [3:0]   link_bits,
    input  wire         link_rst_n,
    input  wire [3:0]   led
);

    // ========================================================================
    // Clock inputs and PLLs
    // ========================================================================
    wire sys_clk_pad, osc_clk_pad;

    IB u_sys_clk_ib (.I(sys_clk), .O(sys_clk_pad));
    IB u_osc_clk_ib (.I(osc_clk), .O(osc_clk_pad));
    IB u_usb_clk_ib (.I(usb_clk), .O(clk_host));

    assign clk_sup = osc_clk_pad;

    // sys90 drives only the phase detector's few flops, so nextpnr would leave
    // it on general routing; a global buffer keeps its skew to sys small.
    wire clk_sys90_pll;

    DCCA u_sys90_global (.CLKI(clk_sys90_pll), .CE(1'b1), .CLKO(clk_sys90));

    // PLL_SYS: 80 MHz in, VCO 640 MHz, CLKOP 80 MHz fed back through the
    // clock tree, CLKOS 80 MHz two VCO cycles (90 degrees) later.
    (* FREQUENCY_PIN_CLKI  = "80" *)
    (* FREQUENCY_PIN_CLKOP = "80" *)
    (* FREQUENCY_PIN_CLKOS = "80" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (1),
        .CLKOP_DIV     (8),
        .CLKOS_DIV     (8),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOP_CPHASE  (7),
        .CLKOS_CPHASE  (9),
        .CLKOP_FPHASE  (0),
        .CLKOS_FPHASE  (0),
        .FEEDBK_PATH   ("CLKOP")
    ) u_pll_sys (
        .CLKI         (sys_clk_pad),
        .CLKFB        (clk_sys),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sys),
        .CLKOS        (clk_sys90_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_sys_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL_CORE: 25 MHz in, PFD 5 MHz, VCO 480 MHz, CLKOP 240 MHz for the
    // link edge clock, CLKOS 53.33 MHz for core.
    wire link_fast;

    (* FREQUENCY_PIN_CLKI  = "25" *)
    (* FREQUENCY_PIN_CLKOP = "240" *)
    (* FREQUENCY_PIN_CLKOS = "53.333333" *)
    EHXPLLL #(
        .CLKI_DIV      (5),
        .CLKFB_DIV     (48),
        .CLKOP_DIV     (2),
        .CLKOS_DIV     (9),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOP_CPHASE  (1),
        .CLKOS_CPHASE  (8),
        .CLKOP_FPHASE  (0),
        .CLKOS_FPHASE  (0),
        .FEEDBK_PATH   ("CLKOP")
    ) u_pll_core (
        .CLKI         (osc_clk_pad),
        .CLKFB        (link_fast),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (link_fast),
        .CLKOS        (clk_core),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_core_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ========================================================================
    // Edge clocks
    // ========================================================================
    // Each ADC spans two banks of its side, so its bit clock passes the
    // side's ECLKBRIDGECS before the bank edge clock.
    wire dclk_a_pad, dclk_b_pad;
    wire bridge_a, bridge_b;
    wire eclk_a, eclk_b, eclk_link;
    wire align_a, align_b;

    IB u_dclk_a_ib (.I(adc_a_dclk), .O(dclk_a_pad));
    IB u_dclk_b_ib (.I(adc_b_dclk), .O(dclk_b_pad));

    ECLKBRIDGECS u_bridge_a (.CLK0(dclk_a_pad), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_a));
    ECLKBRIDGECS u_bridge_b (.CLK0(dclk_b_pad), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_b));

    ECLKSYNCB u_eclk_a    (.ECLKI(bridge_a),  .STOP(1'b0), .ECLKO(eclk_a));
    ECLKSYNCB u_eclk_b    (.ECLKI(bridge_b),  .STOP(1'b0), .ECLKO(eclk_b));
    ECLKSYNCB u_eclk_link (.ECLKI(link_fast), .STOP(1'b0), .ECLKO(eclk_link));

    CLKDIVF #(.DIV("2.0")) u_div_a    (.CLKI(eclk_a),    .RST(1'b0), .ALIGNWD(align_a), .CDIVX(clk_cap_l));
    CLKDIVF #(.DIV("2.0")) u_div_b    (.CLKI(eclk_b),    .RST(1'b0), .ALIGNWD(align_b), .CDIVX(clk_cap_r));
    CLKDIVF #(.DIV("2.0")) u_div_link (.CLKI(eclk_link), .RST(1'b0), .ALIGNWD(1'b0),    .CDIVX(clk_link));

    // ========================================================================
    // ADC capture
    // ========================================================================
    wire [15:0] lane_a_pad, lane_b_pad;
    wire        fclk_a_pad, fclk_b_pad;
    wire [1:0]  pattern_request_a, pattern_request_b;
    wire        pattern_valid_a, pattern_valid_b;
    wire        pattern_done_a, pattern_done_b;
    wire        valid_a, valid_b;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_adc_ib
            IB u_a (.I(adc_a_data[lane]), .O(lane_a_pad[lane]));
            IB u_b (.I(adc_b_data[lane]), .O(lane_b_pad[lane]));
        end
    endgenerate

    IB u_fclk_a_ib (.I(adc_a_fclk), .O(fclk_a_pad));
    IB u_fclk_b_ib (.I(adc_b_fclk), .O(fclk_b_pad));

    adc_capture #(
        .DWELL          (CAPTURE_DWELL),
        .RETRY_CYCLES   (CAPTURE_RETRY),
        .TIMEOUT_CYCLES (CAPTURE_TIMEOUT)
    ) u_capture_a (
        .lane_pad        (lane_a_pad),
        .fclk_pad        (fclk_a_pad),
        .eclk            (eclk_a),
        .cap_clk         (clk_cap_l),
        .align_word      (align_a),
        .cap_rst_n       (rst_cap_l_n),
        .sys_clk         (clk_sys),
        .sys90_clk       (clk_sys90),
        .sys_rst_n       (rst_sys_n),
        .sample          (cap_sample[95:0]),
        .sample_valid    (valid_a),
        .frame_lock      (frame_lock_a),
        .frame_lock_sys  (frame_lock_a_sys),
        .phase_alarm     (phase_alarm_a),
        .pattern_request (pattern_request_a),
        .pattern_valid   (pattern_valid_a),
        .pattern_done    (pattern_done_a),
        .status          (capture_status_a),
        .clock_toggle    (cap_toggle_a)
    );

    adc_capture #(
        .DWELL          (CAPTURE_DWELL),
        .RETRY_CYCLES   (CAPTURE_RETRY),
        .TIMEOUT_CYCLES (CAPTURE_TIMEOUT)
    ) u_capture_b (
        .lane_pad        (lane_b_pad),
        .fclk_pad        (fclk_b_pad),
        .eclk            (eclk_b),
        .cap_clk         (clk_cap_r),
        .align_word      (align_b),
        .cap_rst_n       (rst_cap_r_n),
        .sys_clk         (clk_sys),
        .sys90_clk       (clk_sys90),
        .sys_rst_n       (rst_sys_n),
        .sample          (cap_sample[191:96]),
        .sample_valid    (valid_b),
        .frame_lock      (frame_lock_b),
        .frame_lock_sys  (frame_lock_b_sys),
        .phase_alarm     (phase_alarm_b),
        .pattern_request (pattern_request_b),
        .pattern_valid   (pattern_valid_b),
        .pattern_done    (pattern_done_b),
        .status          (capture_status_b),
        .clock_toggle    (cap_toggle_b)
    );

    // Both sides share the slot bit phase, so their samples pair up.
    assign cap_valid = valid_a && valid_b;

    // ========================================================================
    // ADC configuration
    // ========================================================================
    wire spi_sclk, spi_mosi, spi_miso;
    wire [1:0] spi_cs_n, adc_rst_n;

    adc_spi #(
        .HALF_PERIOD  (SPI_HALF_PERIOD),
        .RESET_CYCLES (SPI_RESET),
        .WAIT_CYCLES  (SPI_WAIT)
    ) u_adc_spi (
        .clk           (clk_sup),
        .rst_n         (rst_sup_n),
        .request_a     (pattern_request_a),
        .valid_a       (pattern_valid_a),
        .done_a        (pattern_done_a),
        .request_b     (pattern_request_b),
        .valid_b       (pattern_valid_b),
        .done_b        (pattern_done_b),
        .host_valid    (spi_host_valid),
        .host_command  (spi_host_command),
        .host_done     (spi_host_done),
        .host_taken    (spi_host_taken),
        .host_readback (spi_host_readback),
        .host_idle     (spi_host_idle),
        .spi_sclk      (spi_sclk),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .spi_cs_n      (spi_cs_n),
        .adc_reset_n   (adc_rst_n),
        .ready         (adc_ready)
    );

    // SPI pins in their I/O registers.  The chip selects use the preset
    // form, so they leave configuration high.
    wire spi_sclk_q, spi_mosi_q, spi_miso_pad;
    wire [1:0] spi_cs_n_q;

    OFS1P3DX u_spi_sclk_reg (.D(spi_sclk),    .SP(1'b1), .SCLK(clk_sup), .CD(1'b0), .Q(spi_sclk_q));
    OFS1P3DX u_spi_mosi_reg (.D(spi_mosi),    .SP(1'b1), .SCLK(clk_sup), .CD(1'b0), .Q(spi_mosi_q));
    OFS1P3BX u_spi_cs0_reg  (.D(spi_cs_n[0]), .SP(1'b1), .SCLK(clk_sup), .PD(1'b0), .Q(spi_cs_n_q[0]));
    OFS1P3BX u_spi_cs1_reg  (.D(spi_cs_n[1]), .SP(1'b1), .SCLK(clk_sup), .PD(1'b0), .Q(spi_cs_n_q[1]));
    IFS1P3DX u_spi_miso_reg (.D(spi_miso_pad), .SP(1'b1), .SCLK(clk_sup), .CD(1'b0), .Q(spi_miso));

    OB u_spi_sclk_ob (.I(spi_sclk_q),    .O(adc_spi_sclk));
    OB u_spi_mosi_ob (.I(spi_mosi_q),    .O(adc_spi_mosi));
    IB u_spi_miso_ib (.I(adc_spi_miso),  .O(spi_miso_pad));
    OB u_spi_cs0_ob  (.I(spi_cs_n_q[0]), .O(adc_spi_cs_n[0]));
    OB u_spi_cs1_ob  (.I(spi_cs_n_q[1]), .O(adc_spi_cs_n[1]));
    OB u_adc_rst0_ob (.I(adc_rst_n[0]),  .O(adc_reset_n[0]));
    OB u_adc_rst1_ob (.I(adc_rst_n[1]),  .O(adc_reset_n[1]));

    // ========================================================================
    // Sync input
    // ========================================================================
    // The sync pulse is taken by the input register of its own pin.
    wire sync_pad;

    IB u_sync_ib (.I(sync_in), .O(sync_pad));

    IFS1P3DX u_sync_reg (.D(sync_pad), .SP(1'b1), .SCLK(clk_sys), .CD(1'b0), .Q(sync_reg));

    // ========================================================================
    // USB FIFO
    // ========================================================================
    usb_io u_usb_io (
        .clk       (clk_host),
        .usb_data  (usb_data),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n),
        .data_in   (usb_data_in),
        .data_out  (usb_data_out),
        .data_oe   (usb_data_oe),
        .rxf_n_in  (usb_rxf_n_in),
        .txe_n_in  (usb_txe_n_in),
        .txe_n_now (usb_txe_n_now),
        .rd_n_out  (usb_rd_n_out),
        .wr_n_out  (usb_wr_n_out),
        .oe_n_out  (usb_oe_n_out)
    );

    OB u_siwu_ob (.I(usb_siwu_n_out), .O(usb_siwu_n));

    // ========================================================================
    // Event link
    // ========================================================================
    // The forwarded clock is sent as 1 0 1 0, so its edges fall with the
    // data transitions.
    wire link_data_q, link_clk_q;
    wire link_data_out, link_clk_out;

    ODDRX2F u_link_data (
        .D0   (link_bits[0]),
        .D1   (link_bits[1]),
        .D2   (link_bits[2]),
        .D3   (link_bits[3]),
        .SCLK (clk_link),
        .ECLK (eclk_link),
        .RST  (!link_rst_n),
        .Q    (link_data_q)
    );

    ODDRX2F u_link_clk (
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .SCLK (clk_link),
        .ECLK (eclk_link),
        .RST  (!link_rst_n),
        .Q    (link_clk_q)
    );

    // Zero-code output delays put the link cells in the IOLOGIC of their
    // pins before the capture lanes are packed.  nextpnr then gives ADC B the
    // ECLK0 that its bridge needs and the link ECLK1 of bank 2; without them
    // the link takes ECLK0 and ADC B cannot be promoted.
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_link_data_delay (.A(link_data_q), .Z(link_data_out));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_link_clk_delay  (.A(link_clk_q),  .Z(link_clk_out));

    OB u_link_data_ob (.I(link_data_out), .O(link_data));
    OB u_link_clk_ob  (.I(link_clk_out),  .O(link_clk));

    // ========================================================================
    // Status LEDs
    // ========================================================================
    genvar led_index;
    generate
        for (led_index = 0; led_index < 4; led_index = led_index + 1) begin : g_led
            OB u_ob (.I(led[led_index]), .O(status_led[led_index]));
        end
    endgenerate

endmodule
