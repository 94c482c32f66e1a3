// ============================================================================
// sample_window.v : snapshot and playback memory at the segment port
// ============================================================================
module sample_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         keep_rst_n,

    // segment port from the speed bridge
    input  wire         bridge_seg_valid,
    input  wire [191:0] bridge_seg_sample,
    input  wire         bridge_seg_first,
    input  wire [47:0]  bridge_seg_time,
    input  wire         bridge_seg_restart,
    input  wire         bridge_seg_update,
    input  wire [7:0]   bridge_seg_flags,
    input  wire         bridge_seg_last,
    output wire         bridge_seg_ready,

    // segment port to the chip
    output wire         seg_valid,
    output wire [191:0] seg_sample,
    output wire         seg_first,
    output wire [47:0]  seg_time,
    output wire         seg_restart,
    output wire         seg_update,
    output wire [7:0]   seg_flags,
    output wire         seg_last,
    input  wire         seg_ready,

    // hand-over with the speed bridge
    input  wire         bridge_empty,
    output wire         window_playing,

    // register bus
    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,
    output reg          window_rbus_ack,
    output wire [31:0]  window_rbus_rdata,
    output reg  [2:0]   window_rbus_status
);

    localparam [15:0] ADDR_PLAYED        = 16'h0031,
                      ADDR_MODE          = 16'h0300,
                      ADDR_STATUS        = 16'h0301,
                      ADDR_PLAY_LENGTH   = 16'h0302,
                      ADDR_PLAY_COUNT    = 16'h0303,
                      ADDR_PLAY_TIME_LO  = 16'h0304,
                      ADDR_PLAY_TIME_HI  = 16'h0305,
                      ADDR_PLAY_STRIDE   = 16'h0306,
                      ADDR_SNAP_TIME_LO  = 16'h0308,
                      ADDR_SNAP_TIME_HI  = 16'h0309,
                      ADDR_SNAP_INFO     = 16'h030A;

    localparam [2:0] STATUS_OK      = 3'd0,
                     STATUS_REFUSED = 3'd1;

    localparam [1:0] SNAP_OFF     = 2'd0,
                     SNAP_ARMED   = 2'd1,
                     SNAP_STORING = 2'd2,
                     SNAP_CLOSING = 2'd3;

    localparam [11:0] SNAP_SAMPLES_MAX = 12'd2048;

    genvar c;

    // ========================================================================
    // Register bus decode
    // ========================================================================
    wire in_window = (rbus_addr[15:14] == 2'b11);
    wire in_block  = (rbus_addr[15:4] == 12'h030) && (rbus_addr[3:0] <= 4'hA)
                     && (rbus_addr[3:0] != 4'h7);
    wire access    = rbus_valid && (in_window || in_block || rbus_addr == ADDR_PLAYED);
    wire write     = access && rbus_write;
    wire read      = access && !rbus_write;

    // ---- state shared with the decode --------------------------------------
    reg  [1:0]  snap_state;
    reg         complete, cut_short;
    reg         playing, issuing, stop_pending;
    reg  [11:0] play_length;
    reg  [15:0] play_count;
    reg  [47:0] play_time;
    reg  [31:0] play_stride;

    wire armed   = (snap_state != SNAP_OFF);
    wire storing = (snap_state == SNAP_STORING) || (snap_state == SNAP_CLOSING);

    wire mode_write = write && (rbus_addr == ADDR_MODE);
    wire mode_idle  = mode_write && (rbus_wdata == 32'd0);
    wire mode_snap  = mode_write && (rbus_wdata == 32'd1);
    wire mode_play  = mode_write && (rbus_wdata == 32'd2);

    wire play_ok    = !armed && !playing && bridge_empty
                      && (play_stride >= {20'd0, play_length});
    wire play_start = mode_play && play_ok;
    wire arm        = mode_snap && !armed && !playing;

    wire length_ok  = (rbus_wdata[3:0] == 4'd0) && (rbus_wdata >= 32'd64)
                      && (rbus_wdata <= 32'd2048);
    wire setting    = write && in_block && (rbus_addr[3:0] >= 4'h2) && (rbus_addr[3:0] <= 4'h6);

    wire window_write = write && in_window && !armed && !playing;
    wire window_read  = read && in_window && !armed;

    reg refuse;
    always @(*) begin
        refuse = 1'b0;
        if (write && in_window && (armed || playing))
            refuse = 1'b1;
        if (read && in_window && armed)
            refuse = 1'b1;
        if (mode_write && (rbus_wdata > 32'd2 || (mode_snap && (storing || playing))
                           || (mode_play && !play_ok)))
            refuse = 1'b1;
        if (setting && playing)
            refuse = 1'b1;
        if (write && rbus_addr == ADDR_PLAY_LENGTH && !length_ok)
            refuse = 1'b1;
        if (write && rbus_addr == ADDR_PLAY_STRIDE && rbus_wdata == 32'd0)
            refuse = 1'b1;
        if (write && in_block && (rbus_addr == ADDR_STATUS || rbus_addr[3:0] >= 4'h8))
            refuse = 1'b1;
    end

    wire setting_write = setting && !refuse;

    // ========================================================================
    // Settings
    // ========================================================================
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            play_length <= 12'd2048;
            play_count  <= 16'd1;
            play_time   <= 48'd0;
            play_stride <= 32'd4096;
        end else if (setting_write) begin
            case (rbus_addr)
                ADDR_PLAY_LENGTH:  play_length       <= rbus_wdata[11:0];
                ADDR_PLAY_COUNT:   play_count        <= rbus_wdata[15:0];
                ADDR_PLAY_TIME_LO: play_time[31:0]   <= rbus_wdata;
                ADDR_PLAY_TIME_HI: play_time[47:32]  <= rbus_wdata[15:0];
                default:           play_stride       <= rbus_wdata;
            endcase
        end
    end

    // ========================================================================
    // Snapshot
    // ========================================================================
    // A snapshot ends through Closing, which waits until the last pair has
    // reached its commit, so a read accepted after the end never meets a
    // write still on its way to the memory.
    reg  [11:0]  snap_count;
    reg  [47:0]  snap_time;
    reg  [7:0]   snap_flags;
    reg  [11:0]  snap_length;
    reg          close_complete;
    reg          flush_pending;
    reg  [9:0]   flush_word;
    reg  [191:0] even_sample;
    reg          request_valid;

    wire snap_start = (snap_state == SNAP_ARMED) && bridge_seg_valid && bridge_seg_first;
    wire snap_more  = (snap_state == SNAP_STORING) && bridge_seg_valid && !bridge_seg_first
                      && (snap_count != SNAP_SAMPLES_MAX);
    wire overrun    = (snap_state == SNAP_STORING) && bridge_seg_valid
                      && (bridge_seg_first || snap_count == SNAP_SAMPLES_MAX);
    wire store      = snap_start || snap_more;
    wire store_last = store && bridge_seg_last;

    wire [11:0] sample_index = snap_start ? 12'd0 : snap_count;
    wire        pair_write   = store && sample_index[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_state     <= SNAP_OFF;
            complete       <= 1'b0;
            cut_short      <= 1'b0;
            close_complete <= 1'b0;
            snap_count     <= 12'd0;
            snap_time      <= 48'd0;
            snap_flags     <= 8'd0;
            snap_length    <= 12'd0;
            flush_pending  <= 1'b0;
            flush_word     <= 10'd0;
        end else begin
            flush_pending <= store_last && !sample_index[0];
            if (store_last)
                flush_word <= sample_index[10:1];

            if (store) begin
                snap_count  <= sample_index + 12'd1;
                snap_length <= sample_index + 12'd1;
            end
            if (snap_start) begin
                snap_time  <= bridge_seg_time;
                snap_flags <= seg_flags;
            end

            case (snap_state)
                SNAP_OFF:
                    if (arm) begin
                        snap_state  <= SNAP_ARMED;
                        complete    <= 1'b0;
                        cut_short   <= 1'b0;
                        snap_length <= 12'd0;
                    end
                SNAP_ARMED:
                    // A start that meets a write of 0 has already flagged the
                    // chip's marker, so it ends cut short rather than disarmed.
                    if (snap_start) begin
                        snap_state     <= (mode_idle || store_last) ? SNAP_CLOSING : SNAP_STORING;
                        close_complete <= !mode_idle;
                    end else if (mode_idle) begin
                        snap_state <= SNAP_OFF;
                    end
                SNAP_STORING:
                    if (mode_idle || overrun) begin
                        snap_state     <= SNAP_CLOSING;
                        close_complete <= 1'b0;
                    end else if (store_last) begin
                        snap_state     <= SNAP_CLOSING;
                        close_complete <= 1'b1;
                    end
                default:
                    if (!request_valid && !flush_pending) begin
                        snap_state <= SNAP_OFF;
                        complete   <= close_complete;
                        cut_short  <= !close_complete;
                    end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            even_sample <= 192'd0;
        else if (store && !sample_index[0])
            even_sample <= bridge_seg_sample;
    end

    // ========================================================================
    // Write request and commit
    // ========================================================================
    // The memories outlive a core reset and the logic that feeds them does
    // not, so every write is staged here and committed a cycle later by a
    // flop that takes rst_n as data.  The memories are written only from the
    // commit registers, so a reset that reaches the staging edge holds the
    // commit off and one at the commit edge leaves that flop alone to settle.
    wire write_strobe = window_write || pair_write || flush_pending;

    reg          commit_valid;
    reg  [9:0]   request_addr,  commit_addr;
    reg  [15:0]  request_mask,  commit_mask;
    reg  [383:0] request_data,  commit_data;

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            request_valid <= 1'b0;
            commit_valid  <= 1'b0;
        end else begin
            request_valid <= write_strobe;
            // verilator lint_off SYNCASYNCNET
            commit_valid  <= request_valid && rst_n;
            // verilator lint_on SYNCASYNCNET
        end
    end

    always @(posedge clk) begin
        request_addr <= window_write  ? rbus_addr[9:0]
                      : flush_pending ? flush_word
                      :                 sample_index[10:1];
        request_mask <= window_write ? (16'd1 << rbus_addr[13:10]) : 16'hFFFF;
        commit_addr  <= request_addr;
        commit_mask  <= request_mask;
        commit_data  <= request_data;
    end

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_stage
            always @(posedge clk) begin
                request_data[24*c+23:24*c] <= window_write
                    ? {rbus_wdata[27:16], rbus_wdata[11:0]}
                    : {flush_pending ? 12'd0 : bridge_seg_sample[12*c+11:12*c],
                       even_sample[12*c+11:12*c]};
            end
        end
    endgenerate

    // ========================================================================
    // Memories, one per channel
    // ========================================================================
    // Playback reads its word again for every sample, so a host read that
    // takes the read port in between costs one cycle and loses nothing.  No
    // word is read in the cycle that writes it: window accesses are three
    // cycles apart, reads are refused until a snapshot has committed its last
    // pair, and playback runs without writes.
    reg  [10:0]  play_index;
    wire         play_issue;
    wire [383:0] read_data;
    wire         read_enable  = window_read || play_issue;
    wire [9:0]   read_address = window_read ? rbus_addr[9:0] : play_index[10:1];

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_channel
            cell_sram_2p #(
                .WIDTH          (24),
                .ADDR_WIDTH     (10),
                .STYLE          ("block"),
                .COLLISION_FREE (1)
            ) u_memory (
                .wr_clk  (clk),
                .wr_en   (commit_valid && commit_mask[c]),
                .wr_addr (commit_addr),
                .wr_data (commit_data[24*c+23:24*c]),
                .rd_clk  (clk),
                .rd_en   (read_enable),
                .rd_addr (read_address),
                .rd_data (read_data[24*c+23:24*c]));
        end
    endgenerate

    // ========================================================================
    // Playback
    // ========================================================================
    reg  [15:0]  play_segments;
    reg  [47:0]  play_base;
    reg          stage_valid, stage_odd, stage_first, stage_last;
    reg  [47:0]  stage_time;
    reg          out_valid, out_first, out_last;
    reg  [47:0]  out_time;
    reg  [191:0] out_sample;

    wire between     = stop_pending && (play_index == 11'd0);
    assign play_issue = issuing && !window_read && seg_ready && !between;
    wire issue_last  = play_issue && ({1'b0, play_index} == play_length - 12'd1);
    wire count_done  = (play_count != 16'd0) && (play_segments + 16'd1 == play_count);
    wire play_stop   = mode_idle && playing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            playing       <= 1'b0;
            issuing       <= 1'b0;
            stop_pending  <= 1'b0;
            play_index    <= 11'd0;
            play_segments <= 16'd0;
            play_base     <= 48'd0;
        end else if (play_start) begin
            playing       <= 1'b1;
            issuing       <= 1'b1;
            stop_pending  <= 1'b0;
            play_index    <= 11'd0;
            play_segments <= 16'd0;
            play_base     <= play_time;
        end else begin
            if (play_stop)
                stop_pending <= 1'b1;
            if (issuing && between)
                issuing <= 1'b0;

            if (play_issue) begin
                if (issue_last) begin
                    play_index    <= 11'd0;
                    play_segments <= play_segments + 16'd1;
                    play_base     <= play_base + {16'd0, play_stride};
                    if (stop_pending || play_stop || count_done)
                        issuing <= 1'b0;
                end else begin
                    play_index <= play_index + 11'd1;
                end
            end

            // The source returns to the bridge once the last sample has
            // left the output registers.
            if (playing && !issuing && !stage_valid) begin
                playing      <= 1'b0;
                stop_pending <= 1'b0;
            end
        end
    end

    // ---- read stage and output registers -----------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_odd   <= 1'b0;
            stage_first <= 1'b0;
            stage_last  <= 1'b0;
            stage_time  <= 48'd0;
            out_valid   <= 1'b0;
            out_first   <= 1'b0;
            out_last    <= 1'b0;
            out_time    <= 48'd0;
        end else begin
            stage_valid <= play_issue;
            stage_odd   <= play_index[0];
            stage_first <= play_issue && (play_index == 11'd0);
            stage_last  <= issue_last;
            stage_time  <= play_base + {37'd0, play_index};
            out_valid   <= stage_valid;
            out_first   <= stage_first;
            out_last    <= stage_last;
            out_time    <= stage_time;
        end
    end

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_output
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    out_sample[12*c+11:12*c] <= 12'd0;
                else
                    out_sample[12*c+11:12*c] <= stage_odd ? read_data[24*c+23:24*c+12]
                                                          : read_data[24*c+11:24*c];
            end
        end
    endgenerate

    // ========================================================================
    // Segment port
    // ========================================================================
    // The bridge is silent while the window plays and the output registers
    // are clear otherwise, so the strobes are ORed and only the data is
    // multiplexed.  bridge_seg_ready is a flop of its own, so a strobe still
    // reaches the chip through a single LUT after the replayer's flops.
    reg bridge_ready;

    wire playing_next = play_start || (playing && (issuing || stage_valid));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bridge_ready <= 1'b0;
        else
            bridge_ready <= seg_ready && !playing_next;
    end

    assign bridge_seg_ready = bridge_ready;
    assign window_playing   = playing;

    assign seg_valid   = out_valid | bridge_seg_valid;
    assign seg_first   = out_first | bridge_seg_first;
    assign seg_restart = out_first | bridge_seg_restart;
    assign seg_update  = out_first | bridge_seg_update;
    assign seg_last    = out_last  | bridge_seg_last;
    assign seg_sample  = playing ? out_sample : bridge_seg_sample;
    assign seg_time    = playing ? out_time   : bridge_seg_time;
    assign seg_flags   = playing ? 8'h20
                       : (bridge_seg_flags | {2'b00, snap_start, 5'd0});

    // ========================================================================
    // SEGMENTS_PLAYED
    // ========================================================================
    // A write clears the counter; an increment in the same cycle is lost.
    reg [31:0] played;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            played <= 32'd0;
        else if (write && rbus_addr == ADDR_PLAYED)
            played <= 32'd0;
        else if (playing && out_valid && out_last && played != 32'hFFFF_FFFF)
            played <= played + 32'd1;
    end

    // ========================================================================
    // Answer
    // ========================================================================
    // Registers answer from flops.  A window read answers with the memory
    // output of the cycle after the access, selected by channel, so only that
    // multiplexer lies between the memory and the register port.
    reg [31:0] register_rdata;
    reg        answer_read;
    reg [3:0]  answer_channel;

    wire [1:0] mode_now = playing ? 2'd2 : armed ? 2'd1 : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_rbus_ack    <= 1'b0;
            window_rbus_status <= STATUS_OK;
            register_rdata     <= 32'd0;
            answer_read        <= 1'b0;
            answer_channel     <= 4'd0;
        end else begin
            window_rbus_ack    <= access;
            window_rbus_status <= refuse ? STATUS_REFUSED : STATUS_OK;
            register_rdata     <= 32'd0;
            answer_read        <= window_read;
            answer_channel     <= rbus_addr[13:10];
            if (read && !in_window) begin
                case (rbus_addr)
                    ADDR_PLAYED:       register_rdata <= played;
                    ADDR_MODE:         register_rdata <= {30'd0, mode_now};
                    ADDR_STATUS:       register_rdata <= {25'd0, bridge_empty, stop_pending, playing,
                                                          cut_short, complete, storing, armed};
                    ADDR_PLAY_LENGTH:  register_rdata <= {20'd0, play_length};
                    ADDR_PLAY_COUNT:   register_rdata <= {16'd0, play_count};
                    ADDR_PLAY_TIME_LO: register_rdata <= play_time[31:0];
                    ADDR_PLAY_TIME_HI: register_rdata <= {16'd0, play_time[47:32]};
                    ADDR_PLAY_STRIDE:  register_rdata <= play_stride;
                    ADDR_SNAP_TIME_LO: register_rdata <= snap_time[31:0];
                    ADDR_SNAP_TIME_HI: register_rdata <= {16'd0, snap_time[47:32]};
                    ADDR_SNAP_INFO:    register_rdata <= {4'd0, snap_length, 8'd0, snap_flags};
                    default:           register_rdata <= 32'd0;
                endcase
            end
        end
    end

    reg [23:0] answer_word;
    always @(*) begin
        answer_word = 24'd0;
        if (answer_read)
            answer_word = read_data[24*answer_channel +: 24];
    end

    assign window_rbus_rdata = register_rdata
                             | {4'd0, answer_word[23:12], 4'd0, answer_word[11:0]};

endmodule
