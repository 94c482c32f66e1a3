// ============================================================================
// adc_capture.v : one side of the ADC capture and alignment
// ============================================================================
module adc_capture #(
    parameter       DWELL          = 64,
    parameter       RETRY_CYCLES   = 120000,
    parameter       TIMEOUT_CYCLES = 1200000,
    parameter [2:0] ARC_FIRST      = 3'd3,
    parameter [2:0] ARC_LAST       = 3'd5
) (
    // lanes after the input buffers
    input  wire [15:0] lane_pad,
    input  wire        fclk_pad,

    // side clocks from the I/O ring
    input  wire        eclk,
    input  wire        cap_clk,
    output wire        align_word,
    input  wire        cap_rst_n,

    // sys side
    input  wire        sys_clk,
    input  wire        sys90_clk,
    input  wire        sys_rst_n,
    output wire [95:0] sample,
    output wire        sample_valid,
    output wire        frame_lock,
    output wire        frame_lock_sys,
    output wire        phase_alarm,

    // pattern selection through adc_spi
    output wire [1:0]  pattern_request,
    output wire        pattern_valid,
    input  wire        pattern_done,

    output wire [15:0] status,
    output wire        clock_toggle
);

    // ---- lanes -------------------------------------------------------------
    wire [16:0] pads = {fclk_pad, lane_pad};
    wire [67:0] lane_word;
    wire        delay_loadn;
    wire [16:0] delay_move;
    wire        delay_down;

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : g_lane
            capture_lane u_lane (
                .pad             (pads[lane]),
                .eclk            (eclk),
                .sclk            (cap_clk),
                .delay_loadn     (delay_loadn),
                .delay_move      (delay_move[lane]),
                .delay_down      (delay_down),
                .word            (lane_word[4*lane +: 4]),
                .delay_limit     ()
            );
        end
    endgenerate

    // ---- fabric ------------------------------------------------------------
    capture_core #(
        .DWELL          (DWELL),
        .RETRY_CYCLES   (RETRY_CYCLES),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES),
        .ARC_FIRST      (ARC_FIRST),
        .ARC_LAST       (ARC_LAST)
    ) u_core (
        .lane_word       (lane_word),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_down      (delay_down),
        .cap_clk         (cap_clk),
        .align_word      (align_word),
        .cap_rst_n       (cap_rst_n),
        .sys_clk         (sys_clk),
        .sys90_clk       (sys90_clk),
        .sys_rst_n       (sys_rst_n),
        .sample          (sample),
        .sample_valid    (sample_valid),
        .frame_lock      (frame_lock),
        .frame_lock_sys  (frame_lock_sys),
        .phase_alarm     (phase_alarm),
        .pattern_request (pattern_request),
        .pattern_valid   (pattern_valid),
        .pattern_done    (pattern_done),
        .status          (status),
        .clock_toggle    (clock_toggle)
    );

endmodule
