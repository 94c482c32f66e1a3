// ============================================================================
// capture_core.v : capture fabric of one side, lane words to samples
// ============================================================================
module capture_core #(
    parameter       DWELL          = 64,
    parameter       RETRY_CYCLES   = 120000,
    parameter       TIMEOUT_CYCLES = 1200000,
    parameter [2:0] ARC_FIRST      = 3'd3,
    parameter [2:0] ARC_LAST       = 3'd5
) (
    // lane words from the IDDRX2F cells, frame lane on top
    input  wire [67:0] lane_word,
    output wire        delay_loadn,
    output wire [16:0] delay_move,
    output wire        delay_down,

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

    // ---- bit clock toggle --------------------------------------------------
    // Counts from its configuration value and lies outside the capture reset,
    // so the shell's clock check (capture_clock_check) sees the side's clock
    // in and out of reset.  Bit 3 holds each value for eight cap cycles
    // (66.7 ns), longer than one sup period.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] clock_divider = 4'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge cap_clk)
        clock_divider <= clock_divider + 4'd1;
    assign clock_toggle = clock_divider[3];

    // ---- gearbox -----------------------------------------------------------
    wire [3:0]   frame_start;
    wire         frame_periodic;
    wire [15:0]  data_native;
    wire [15:0]  data_inverse;
    wire         entry_valid;
    wire [191:0] entry;
    wire         frame_ok;
    wire [63:0]  custom_match;
    wire         group_load;
    wire         group_run;
    wire [31:0]  lane_offset;
    wire         frame_late;

    capture_gearbox u_gearbox (
        .clk            (cap_clk),
        .rst_n          (cap_rst_n),
        .lane_word      (lane_word),
        .group_load     (group_load),
        .group_run      (group_run),
        .lane_offset    (lane_offset),
        .frame_late     (frame_late),
        .frame_start    (frame_start),
        .frame_periodic (frame_periodic),
        .data_native    (data_native),
        .data_inverse   (data_inverse),
        .entry_valid    (entry_valid),
        .entry          (entry),
        .frame_ok       (frame_ok),
        .custom_match   (custom_match)
    );

    // ---- training ----------------------------------------------------------
    wire [1:0] phase_class;
    wire [2:0] phase_bin;
    wire       phase_fault;

    capture_train #(
        .DWELL          (DWELL),
        .RETRY_CYCLES   (RETRY_CYCLES),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) u_train (
        .clk             (cap_clk),
        .rst_n           (cap_rst_n),
        .frame_start     (frame_start),
        .frame_periodic  (frame_periodic),
        .data_native     (data_native),
        .data_inverse    (data_inverse),
        .entry_valid     (entry_valid),
        .frame_ok        (frame_ok),
        .custom_match    (custom_match),
        .phase_class     (phase_class),
        .phase_bin       (phase_bin),
        .phase_fault     (phase_fault),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_down      (delay_down),
        .align_word      (align_word),
        .group_load      (group_load),
        .group_run       (group_run),
        .lane_offset     (lane_offset),
        .frame_late      (frame_late),
        .pattern_request (pattern_request),
        .pattern_valid   (pattern_valid),
        .pattern_done    (pattern_done),
        .frame_lock      (frame_lock),
        .status          (status)
    );

    // ---- alignment FIFO and cut --------------------------------------------
    cdc_sync2 u_lock_sync (
        .clk(sys_clk), .rst_n(sys_rst_n), .d(frame_lock), .q(frame_lock_sys));

    capture_fifo #(
        .ARC_FIRST (ARC_FIRST),
        .ARC_LAST  (ARC_LAST)
    ) u_fifo (
        .cap_clk        (cap_clk),
        .cap_rst_n      (cap_rst_n),
        .entry_valid    (entry_valid),
        .entry          (entry),
        .sys_clk        (sys_clk),
        .sys90_clk      (sys90_clk),
        .sys_rst_n      (sys_rst_n),
        .frame_lock_sys (frame_lock_sys),
        .sample         (sample),
        .sample_valid   (sample_valid),
        .phase_class    (phase_class),
        .phase_bin      (phase_bin),
        .phase_fault    (phase_fault)
    );

    assign phase_alarm = (phase_class != 2'd0);

endmodule
