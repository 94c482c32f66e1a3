// ============================================================================
// bridge_replayer.v : speed bridge segment replayer, core domain
// ============================================================================
module bridge_replayer (
    input  wire         clk,
    input  wire         rst_n,

    // ownership levels, synchronized
    input  wire [1:0]   full,
    input  wire [1:0]   busy,
    input  wire         mask_req,
    output reg  [1:0]   hold,
    output reg          mask_ack,

    // descriptors from sys, stable while a buffer is offered or held
    input  wire [47:0]  desc_time_0,
    input  wire [47:0]  desc_time_1,
    input  wire [7:0]   desc_flags_0,
    input  wire [7:0]   desc_flags_1,
    input  wire [11:0]  desc_length_0,
    input  wire [11:0]  desc_length_1,

    // buffer memory read port
    output wire         rd_en,
    output wire [11:0]  rd_addr,
    input  wire [191:0] rd_data,

    // segment port
    output wire         seg_valid,
    output wire [191:0] seg_sample,
    output wire         seg_first,
    output reg  [47:0]  seg_time,
    output wire         seg_restart,
    output wire         seg_update,
    output reg  [7:0]   seg_flags,
    output wire         seg_last,
    input  wire         seg_ready,

    // counter events
    output wire         recorded_event,
    output wire [2:0]   dropped_count,
    output wire         replayed_event,

    // no buffer taken, held or replayed, discard window over
    output wire         idle
);

    localparam [1:0] IDLE  = 2'd0,
                     TAKEN = 2'd1,
                     PLAY  = 2'd2,
                     DONE  = 2'd3;

    localparam WINDOW_CYCLES = 6'd63;

    // ---- discard window after reset ----------------------------------------
    // Every buffer seen offered in the window may have been replayed in part
    // before the reset, so it is taken and returned unread.
    reg [5:0] window;
    reg [1:0] discard;
    wire      in_window = (window != 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= WINDOW_CYCLES;
        else if (in_window)
            window <= window - 6'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_ack <= 1'b0;
        else
            mask_ack <= mask_req;
    end

    // ---- take, replay, release ---------------------------------------------
    reg  [1:0]  state;
    reg         buffer;
    reg         discarding;
    reg  [47:0] start_time;
    reg  [11:0] length;
    reg  [10:0] index;

    wire take       = (state == IDLE) && !in_window && !mask_req && (full != 2'b00);
    wire take_buffer = !full[0];
    wire read_now   = (state == PLAY) && seg_ready;
    wire read_last  = read_now && ({1'b0, index} == length - 12'd1);
    wire cut        = (state == PLAY) && !seg_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            hold       <= 2'b00;
            discard    <= 2'b00;
            buffer     <= 1'b0;
            discarding <= 1'b0;
            start_time <= 48'd0;
            length     <= 12'd0;
            index      <= 11'd0;
            seg_flags  <= 8'd0;
        end else begin
            discard <= full & (discard | {2{in_window}});

            case (state)
                IDLE:
                    if (take) begin
                        state               <= TAKEN;
                        buffer              <= take_buffer;
                        hold[take_buffer]   <= 1'b1;
                        discarding          <= discard[take_buffer];
                        discard[take_buffer] <= 1'b0;
                        start_time          <= take_buffer ? desc_time_1   : desc_time_0;
                        length              <= take_buffer ? desc_length_1 : desc_length_0;
                        seg_flags           <= take_buffer ? desc_flags_1  : desc_flags_0;
                        index               <= 11'd0;
                    end
                TAKEN:
                    if (discarding)
                        state <= DONE;
                    else if (seg_ready)
                        state <= PLAY;
                PLAY:
                    if (cut || read_last)
                        state <= DONE;
                    else
                        index <= index + 11'd1;
                default:
                    if (!full[buffer]) begin
                        hold[buffer] <= 1'b0;
                        state        <= IDLE;
                    end
            endcase
        end
    end

    assign rd_en   = read_now;
    assign rd_addr = {buffer, index};

    // ---- output stage ------------------------------------------------------
    // Read data is valid in the cycle after the read; side signals follow.
    reg out_valid, out_first, out_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last  <= 1'b0;
            seg_time  <= 48'd0;
        end else begin
            out_valid <= read_now;
            out_first <= read_now && (index == 11'd0);
            out_last  <= read_last;
            if (read_now)
                seg_time <= start_time + {37'd0, index};
        end
    end

    assign idle        = (state == IDLE) && !in_window && !out_valid;

    assign seg_valid   = out_valid && seg_ready;
    assign seg_sample  = rd_data;
    assign seg_first   = seg_valid && out_first;
    assign seg_restart = seg_first;
    assign seg_update  = seg_first;
    assign seg_last    = seg_valid && out_last;

    // ---- events ------------------------------------------------------------
    reg  [1:0] full_prev, busy_prev;
    reg  [1:0] ended_1, ended_2;
    reg  [2:0] rise_age_0, rise_age_1;

    // A segment whose busy level falls without FULL rising around it was
    // dropped in sys.  FULL and busy change on one sys edge but may reach
    // core a cycle apart, so the check waits two cycles.
    wire [1:0] full_rise   = full & ~full_prev;
    wire [1:0] full_fall   = ~full & full_prev;
    wire [1:0] busy_fall   = ~busy & busy_prev;
    wire [1:0] offered     = full | {rise_age_1 != 3'd0, rise_age_0 != 3'd0};
    wire [1:0] sys_dropped = ended_2 & ~offered;
    wire [1:0] lost        = full_fall & ~hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_prev   <= 2'b00;
            busy_prev   <= 2'b00;
            ended_1     <= 2'b00;
            ended_2     <= 2'b00;
            rise_age_0  <= 3'd0;
            rise_age_1  <= 3'd0;
        end else begin
            full_prev <= full;
            busy_prev <= busy;
            ended_1   <= busy_fall;
            ended_2   <= ended_1;
            rise_age_0 <= full_rise[0] ? 3'd4 : rise_age_0 - {2'd0, rise_age_0 != 3'd0};
            rise_age_1 <= full_rise[1] ? 3'd4 : rise_age_1 - {2'd0, rise_age_1 != 3'd0};
        end
    end

    wire replay_cut = cut || (out_valid && out_last && !seg_ready);
    wire discarded  = (state == TAKEN) && discarding;

    // Offers seen in the window were counted before the reset.
    assign recorded_event = |(full_rise & {2{!in_window}});
    assign replayed_event = seg_last;
    assign dropped_count  = {2'b00, sys_dropped[0]} + {2'b00, sys_dropped[1]}
                          + {2'b00, lost[0]} + {2'b00, lost[1]}
                          + {2'b00, replay_cut || discarded};

endmodule
