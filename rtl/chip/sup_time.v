// ============================================================================
// sup_time.v : time state, flywheel, error bound and calibration
// ============================================================================
// REPORT_DELAY is the delay in sys cycles from the sync edge E to the sup
// edge whose shadow time a report is compared with (10.4 to 13.6 cycles).
module sup_time #(
    parameter [47:0] REPORT_DELAY = 48'd12
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [5:0]  sync_log2p,
    input  wire [5:0]  cal_log2,
    input  wire [4:0]  bound_log2,

    input  wire        report_valid,
    input  wire [51:0] report_data,

    input  wire        cal_valid,
    input  wire [34:0] cal_data,
    output reg         cal_window,

    input  wire        holdover_event,
    input  wire        sys_running,
    input  wire        pll_sys_locked,

    output reg         load_valid,
    output reg  [47:0] load_offset,
    input  wire        load_ready,

    output reg  [1:0]  time_state,
    output reg         time_uncertain,
    output wire [31:0] cal_count,
    output reg  [31:0] time_bound,

    output reg         mismatch_event,
    output reg         resync_event,
    output reg         ignored_event
);

    localparam [1:0] INVALID  = 2'd0,
                     VALID    = 2'd1,
                     HOLDOVER = 2'd2,
                     RESYNC   = 2'd3;

    // 80 MHz / 25 MHz in units of 2^-32 sys cycles
    localparam [35:0] NOMINAL_STEP = 36'h3_3333_3333;

    // ---- period ------------------------------------------------------------
    wire [47:0] period      = 48'd1 << sync_log2p;
    wire [47:0] period_mask = period - 48'd1;
    wire [47:0] half_period = period >> 1;
    wire [31:0] quarter     = period[33:2];

    // ---- shadow time -------------------------------------------------------
    reg  [47:0] shadow_int;
    reg  [31:0] shadow_frac;
    reg  [35:0] step;
    reg  [33:0] cal_last;
    reg         cal_done;

    // ---- report pipeline ---------------------------------------------------
    reg         stage1, stage2;
    reg  [47:0] pulse_time;
    reg  [47:0] shadow_pulse;
    reg         rep_interval, rep_mismatch, rep_checked, rep_armed;
    reg  [47:0] nearest;
    reg  [47:0] error_abs;
    reg         from_holdover;

    wire        use_shadow = (time_state == HOLDOVER) || (time_state == RESYNC && from_holdover);
    wire [47:0] base       = use_shadow ? shadow_pulse : pulse_time;
    wire [47:0] rounded    = (base + half_period) & ~period_mask;
    wire [47:0] difference = base - rounded;
    wire [47:0] offset     = nearest - pulse_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1       <= 1'b0;
            stage2       <= 1'b0;
            pulse_time   <= 48'd0;
            shadow_pulse <= 48'd0;
            rep_interval <= 1'b0;
            rep_mismatch <= 1'b0;
            rep_checked  <= 1'b0;
            rep_armed    <= 1'b0;
            nearest      <= 48'd0;
            error_abs    <= 48'd0;
        end else begin
            // A report still in the pipe when a sys reset is decided is
            // dropped too.  Taken in HOLDOVER it would set the time VALID and
            // send a late load that the coming reset undoes.
            stage1 <= report_valid && sys_running;
            stage2 <= stage1 && sys_running;
            if (report_valid) begin
                {rep_interval, rep_mismatch, rep_checked, rep_armed, pulse_time} <= report_data;
                shadow_pulse <= shadow_int + {47'd0, shadow_frac[31]} - REPORT_DELAY;
            end
            if (stage1) begin
                nearest   <= rounded;
                error_abs <= difference[47] ? -difference : difference;
            end
        end
    end

    // ---- decision ----------------------------------------------------------
    reg         anchor;
    reg  [47:0] anchor_time;
    wire        within_bound = (error_abs <= {16'd0, time_bound});
    wire        bound_exceeded = (time_bound > quarter);

    always @(*) begin
        anchor      = 1'b0;
        anchor_time = pulse_time;
        if (stage2) begin
            if (rep_armed) begin
                anchor = 1'b1;
            end else begin
                case (time_state)
                    VALID:    anchor = rep_checked && !rep_mismatch;
                    HOLDOVER: begin
                        anchor      = within_bound && !bound_exceeded && cal_done;
                        anchor_time = nearest;
                    end
                    RESYNC: begin
                        anchor      = rep_interval;
                        anchor_time = nearest;
                    end
                    default:  anchor = 1'b0;
                endcase
            end
        end
    end

    // ---- time state --------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_state     <= INVALID;
            from_holdover  <= 1'b0;
            time_uncertain <= 1'b0;
            load_valid     <= 1'b0;
            load_offset    <= 48'd0;
            mismatch_event <= 1'b0;
            resync_event   <= 1'b0;
            ignored_event  <= 1'b0;
        end else begin
            mismatch_event <= 1'b0;
            resync_event   <= 1'b0;
            ignored_event  <= 1'b0;
            if (load_ready)
                load_valid <= 1'b0;

            if (holdover_event) begin
                load_valid <= 1'b0;
                if (time_state != INVALID)
                    time_state <= HOLDOVER;
            end else if (stage2 && rep_armed) begin
                time_state     <= VALID;
                time_uncertain <= 1'b0;
                resync_event   <= 1'b1;
            end else if (stage2) begin
                case (time_state)
                    VALID: begin
                        if (rep_mismatch) begin
                            time_state     <= RESYNC;
                            from_holdover  <= 1'b0;
                            mismatch_event <= 1'b1;
                        end
                    end
                    HOLDOVER: begin
                        if (anchor) begin
                            time_state   <= VALID;
                            load_valid   <= 1'b1;
                            load_offset  <= offset;
                            resync_event <= 1'b1;
                        end else begin
                            ignored_event <= 1'b1;
                        end
                    end
                    RESYNC: begin
                        if (rep_interval) begin
                            time_state  <= VALID;
                            load_valid  <= 1'b1;
                            load_offset <= offset;
                            if (from_holdover || offset != 48'd0) begin
                                resync_event   <= 1'b1;
                                time_uncertain <= 1'b1;
                            end
                        end
                    end
                    default: ;
                endcase
            end else if (time_state == HOLDOVER && (bound_exceeded || !cal_done)) begin
                time_state    <= RESYNC;
                from_holdover <= 1'b1;
            end
        end
    end

    // ---- flywheel and bound ------------------------------------------------
    reg  [31:0] bound_prescale;
    wire [31:0] bound_mask = (32'd1 << bound_log2) - 32'd1;
    wire [47:0] correction = anchor_time - shadow_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_int     <= 48'd0;
            shadow_frac    <= 32'd0;
            time_bound     <= 32'd8;
            bound_prescale <= 32'd0;
        end else begin
            {shadow_int, shadow_frac} <= {shadow_int + (anchor ? correction : 48'd0), shadow_frac}
                                         + {44'd0, step};
            if (anchor) begin
                time_bound     <= 32'd8;
                bound_prescale <= 32'd0;
            end else if (bound_prescale >= bound_mask) begin
                bound_prescale <= 32'd0;
                if (time_bound != 32'hFFFF_FFFF)
                    time_bound <= time_bound + 32'd1;
            end else begin
                bound_prescale <= bound_prescale + 32'd1;
            end
        end
    end

    // ---- calibration window ------------------------------------------------
    reg  [31:0] window_count;
    reg  [5:0]  window_log2;
    reg         window_clean, last_clean;
    wire [31:0] window_mask = (32'd1 << cal_log2) - 32'd1;
    wire        window_good = (time_state == VALID) && pll_sys_locked && sys_running
                              && !holdover_event;
    wire        window_done = (window_count >= window_mask);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 32'd0;
            window_log2  <= 6'd0;
            window_clean <= 1'b0;
            last_clean   <= 1'b0;
            cal_window   <= 1'b0;
            cal_last     <= 34'd0;
            cal_done     <= 1'b0;
            step         <= NOMINAL_STEP;
        end else begin
            window_log2 <= cal_log2;
            if (window_log2 != cal_log2) begin
                window_count <= 32'd0;
                window_clean <= 1'b0;
                last_clean   <= 1'b0;
            end else if (window_done) begin
                window_count <= 32'd0;
                cal_window   <= !cal_window;
                last_clean   <= window_clean && window_good;
                window_clean <= window_good;
            end else begin
                window_count <= window_count + 32'd1;
                window_clean <= window_clean && window_good;
            end

            if (cal_valid && last_clean && cal_data[34] == cal_window && !window_done) begin
                cal_last <= cal_data[33:0];
                cal_done <= 1'b1;
                step     <= {2'd0, cal_data[33:0]} << (6'd32 - cal_log2);
            end
        end
    end

    assign cal_count = (cal_last[33:32] != 2'd0) ? 32'hFFFF_FFFF : cal_last[31:0];

endmodule
