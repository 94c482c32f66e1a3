// ============================================================================
// sup_regs.v : supervisor registers, flags and counters in core
// ============================================================================
module sup_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         keep_rst_n,

    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,
    output reg          rbus_ack,
    output reg  [31:0]  rbus_rdata,
    output reg  [2:0]   rbus_status,

    input  wire         recording,
    input  wire         commit_pending,
    input  wire         trace_armed,
    input  wire         trace_done,
    input  wire         segment_dropped_event,
    input  wire         busy_reject_event,
    input  wire         records_aborted_event,

    input  wire         status_valid,
    input  wire [99:0]  status_data,
    input  wire         time_update,
    input  wire [47:0]  time_data,
    input  wire         armed,

    output reg          arm_request,
    output wire [47:0]  arm_time,
    input  wire         arm_ready,
    output wire [16:0]  settings,
    output reg          reset_request,
    output reg  [4:0]   reset_bits,
    input  wire         reset_ready,

    output wire         any_flag
);

    localparam [31:0] ID_VALUE      = 32'h5045_5431;
    localparam [31:0] VERSION_VALUE = 32'h0001_0003;

    localparam [2:0] OK      = 3'd0,
                     REFUSED = 3'd1;

    // ---- access decode -----------------------------------------------------
    wire write = rbus_valid && rbus_write;
    wire read  = rbus_valid && !rbus_write;

    function in_range;
        input [31:0] value;
        input [5:0]  low;
        input [5:0]  high;
        in_range = (value >= {26'd0, low}) && (value <= {26'd0, high});
    endfunction

    // ---- time settings, kept through a core reset --------------------------
    reg  [31:0] next_time_lo;
    reg  [15:0] next_time_hi;
    reg  [5:0]  sync_log2p, cal_log2;
    reg  [4:0]  bound_log2;
    wire        setting_refused =
        (rbus_addr == 16'h0013 && !in_range(rbus_wdata, 6'd8, 6'd32)) ||
        (rbus_addr == 16'h0014 && !in_range(rbus_wdata, 6'd8, 6'd32)) ||
        (rbus_addr == 16'h0015 && !in_range(rbus_wdata, 6'd4, 6'd31));
    wire        setting_write = write && !setting_refused &&
                                (rbus_addr == 16'h0010 || rbus_addr == 16'h0011 ||
                                 rbus_addr == 16'h0013 || rbus_addr == 16'h0014 ||
                                 rbus_addr == 16'h0015);

    // The register bus is cleared by the core reset and the settings are not,
    // so a write is staged first and committed a cycle later by a flop that
    // takes rst_n as data.  A reset that reaches the staging edge holds the
    // commit off, and one at the commit edge leaves a single flop to settle.
    // The staged value is copied at the commit edge, before a reset there
    // can disturb it, so a setting keeps either its old or its whole new
    // value.
    reg         setting_staged;
    reg  [2:0]  staged_select;
    reg  [31:0] staged_data;
    reg         setting_commit;
    reg  [2:0]  commit_select;
    reg  [31:0] commit_data;

    always @(posedge clk) begin
        staged_select <= rbus_addr[2:0];
        staged_data   <= rbus_wdata;
        commit_select <= staged_select;
        commit_data   <= staged_data;
    end

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            setting_staged <= 1'b0;
            setting_commit <= 1'b0;
        end else begin
            setting_staged <= setting_write;
            // verilator lint_off SYNCASYNCNET
            setting_commit <= setting_staged && rst_n;
            // verilator lint_on SYNCASYNCNET
        end
    end

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            next_time_lo <= 32'd0;
            next_time_hi <= 16'd0;
            sync_log2p   <= 6'd24;
            cal_log2     <= 6'd22;
            bound_log2   <= 5'd17;
        end else if (setting_commit) begin
            case (commit_select)
                3'd0:    next_time_lo <= commit_data;
                3'd1:    next_time_hi <= commit_data[15:0];
                3'd3:    sync_log2p   <= commit_data[5:0];
                3'd4:    cal_log2     <= commit_data[5:0];
                3'd5:    bound_log2   <= commit_data[4:0];
                default: ;
            endcase
        end
    end

    assign arm_time = {next_time_hi, next_time_lo};
    assign settings = {bound_log2, cal_log2, sync_log2p};

    // ---- supervision status and event counts -------------------------------
    reg  [99:0] status_last;
    reg         status_seen;
    reg  [47:0] time_latest;
    reg  [15:0] time_high;

    wire [3:0] delta_sys_loss = status_seen ? status_data[11:8]  - status_last[11:8]  : 4'd0;
    wire [3:0] delta_frame_a  = status_seen ? status_data[15:12] - status_last[15:12] : 4'd0;
    wire [3:0] delta_frame_b  = status_seen ? status_data[19:16] - status_last[19:16] : 4'd0;
    wire [3:0] delta_mismatch = status_seen ? status_data[23:20] - status_last[23:20] : 4'd0;
    wire [3:0] delta_resync   = status_seen ? status_data[27:24] - status_last[27:24] : 4'd0;
    wire [3:0] delta_ignored  = status_seen ? status_data[31:28] - status_last[31:28] : 4'd0;
    wire [3:0] delta_missing  = status_seen ? status_data[35:32] - status_last[35:32] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_last <= 100'd0;
            status_seen <= 1'b0;
            time_latest <= 48'd0;
        end else begin
            if (status_valid) begin
                status_last <= status_data;
                status_seen <= 1'b1;
            end
            if (time_update)
                time_latest <= time_data;
        end
    end

    // ---- arm and reset requests --------------------------------------------
    wire arm_write   = write && rbus_addr == 16'h0012 && rbus_wdata[0];
    wire reset_write = write && rbus_addr == 16'h0005;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_request   <= 1'b0;
            reset_request <= 1'b0;
            reset_bits    <= 5'd0;
        end else begin
            if (arm_write)
                arm_request <= 1'b1;
            else if (arm_ready)
                arm_request <= 1'b0;

            if (reset_write && rbus_wdata[4:0] != 5'd0) begin
                reset_request <= 1'b1;
                reset_bits    <= (reset_request && reset_ready) ? rbus_wdata[4:0]
                                                                : reset_bits | rbus_wdata[4:0];
            end else if (reset_ready) begin
                reset_request <= 1'b0;
                reset_bits    <= 5'd0;
            end
        end
    end

    wire arm_pending = arm_request || !arm_ready || armed;

    // ---- flags -------------------------------------------------------------
    reg  [9:0] flags;
    wire [9:0] flag_set = {records_aborted_event, busy_reject_event,
                           delta_missing != 4'd0, delta_ignored != 4'd0,
                           segment_dropped_event, delta_resync != 4'd0,
                           delta_mismatch != 4'd0, delta_frame_b != 4'd0,
                           delta_frame_a != 4'd0, delta_sys_loss != 4'd0};
    wire [9:0] flag_clear = (write && rbus_addr == 16'h0003) ? rbus_wdata[9:0] : 10'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flags <= 10'd0;
        else
            flags <= (flags & ~flag_clear) | flag_set;
    end

    assign any_flag = |flags;

    // ---- counters ----------------------------------------------------------
    reg  [31:0] loss_count, mismatch_count, ignored_count, missing_count;
    reg  [15:0] frame_count_a, frame_count_b;

    function [31:0] add32;
        input [31:0] count;
        input [3:0]  delta;
        reg   [32:0] sum;
        begin
            sum   = {1'b0, count} + {29'd0, delta};
            add32 = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    function [15:0] add16;
        input [15:0] count;
        input [3:0]  delta;
        reg   [16:0] sum;
        begin
            sum   = {1'b0, count} + {13'd0, delta};
            add16 = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_count     <= 32'd0;
            mismatch_count <= 32'd0;
            ignored_count  <= 32'd0;
            missing_count  <= 32'd0;
            frame_count_a  <= 16'd0;
            frame_count_b  <= 16'd0;
        end else begin
            loss_count     <= (write && rbus_addr == 16'h0020) ? 32'd0
                              : add32(loss_count, delta_sys_loss);
            mismatch_count <= (write && rbus_addr == 16'h0021) ? 32'd0
                              : add32(mismatch_count, delta_mismatch);
            ignored_count  <= (write && rbus_addr == 16'h0022) ? 32'd0
                              : add32(ignored_count, delta_ignored);
            missing_count  <= (write && rbus_addr == 16'h0023) ? 32'd0
                              : add32(missing_count, delta_missing);
            frame_count_a  <= (write && rbus_addr == 16'h0027) ? 16'd0
                              : add16(frame_count_a, delta_frame_a);
            frame_count_b  <= (write && rbus_addr == 16'h0027) ? 16'd0
                              : add16(frame_count_b, delta_frame_b);
        end
    end

    // ---- core resets, kept through a core reset -----------------------------
    // The core reset is seen through a flop that it clears and a synchronizer
    // on the kept reset, and is counted once at the fall of that view,
    // however long it lasts.  The count survives the reset it counts, and its
    // clearing write is committed in two steps as the time settings are.  A
    // clear that meets an increment leaves one, the reset that came with it.
    reg         core_out_of_reset;
    wire        core_run;
    reg         core_run_last;
    reg  [31:0] core_reset_count;
    reg         count_clear_staged;
    reg         count_clear_commit;
    wire        count_step = core_run_last && !core_run;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) core_out_of_reset <= 1'b0;
        else        core_out_of_reset <= 1'b1;
    end

    cdc_sync2 #(.WIDTH(1), .RESET_VALUE(0)) u_core_reset_sync (
        .clk(clk), .rst_n(keep_rst_n), .d(core_out_of_reset), .q(core_run));

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            count_clear_staged <= 1'b0;
            count_clear_commit <= 1'b0;
            core_run_last      <= 1'b0;
            core_reset_count   <= 32'd0;
        end else begin
            count_clear_staged <= write && rbus_addr == 16'h0030;
            // verilator lint_off SYNCASYNCNET
            count_clear_commit <= count_clear_staged && rst_n;
            // verilator lint_on SYNCASYNCNET
            core_run_last      <= core_run;
            if (count_clear_commit)
                core_reset_count <= {31'd0, count_step};
            else if (count_step && core_reset_count != 32'hFFFF_FFFF)
                core_reset_count <= core_reset_count + 1'b1;
        end
    end

    // ---- status word -------------------------------------------------------
    wire [31:0] status_word = {18'd0, arm_pending, trace_done, trace_armed, commit_pending,
                               status_last[7], recording, status_last[6],
                               status_last[5:4], status_last[5:4] == 2'd1,
                               status_last[3:0]};

    // ---- answer ------------------------------------------------------------
    reg        mapped;
    reg [31:0] read_value;

    always @(*) begin
        mapped     = 1'b1;
        read_value = 32'd0;
        case (rbus_addr)
            16'h0000: read_value = ID_VALUE;
            16'h0001: read_value = VERSION_VALUE;
            16'h0002: read_value = status_word;
            16'h0003: read_value = {22'd0, flags};
            16'h0005: read_value = 32'd0;
            16'h0010: read_value = next_time_lo;
            16'h0011: read_value = {16'd0, next_time_hi};
            16'h0012: read_value = 32'd0;
            16'h0013: read_value = {26'd0, sync_log2p};
            16'h0014: read_value = {26'd0, cal_log2};
            16'h0015: read_value = {27'd0, bound_log2};
            16'h0016: read_value = time_latest[31:0];
            16'h0017: read_value = {16'd0, time_high};
            16'h0018: read_value = status_last[67:36];
            16'h0019: read_value = status_last[99:68];
            16'h0020: read_value = loss_count;
            16'h0021: read_value = mismatch_count;
            16'h0022: read_value = ignored_count;
            16'h0023: read_value = missing_count;
            16'h0027: read_value = {frame_count_b, frame_count_a};
            16'h0030: read_value = core_reset_count;
            default:  mapped = 1'b0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= OK;
            time_high   <= 16'd0;
        end else begin
            rbus_ack    <= rbus_valid && mapped;
            rbus_rdata  <= (read && mapped) ? read_value : 32'd0;
            rbus_status <= (rbus_valid && mapped && write && setting_refused) ? REFUSED : OK;
            if (read && rbus_addr == 16'h0016)
                time_high <= time_latest[47:32];
        end
    end

endmodule
