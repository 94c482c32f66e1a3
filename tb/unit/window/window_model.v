// ============================================================================
// window_model.v : sample window reference model and output checker
// ============================================================================
`timescale 1ns/1ps
module window_model #(
    parameter START_LIMIT = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    // inputs of the window
    input  wire         bridge_seg_valid,
    input  wire [191:0] bridge_seg_sample,
    input  wire         bridge_seg_first,
    input  wire [47:0]  bridge_seg_time,
    input  wire         bridge_seg_restart,
    input  wire         bridge_seg_update,
    input  wire [7:0]   bridge_seg_flags,
    input  wire         bridge_seg_last,
    input  wire         seg_ready,
    input  wire         bridge_empty,
    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,

    // outputs of the window
    input  wire         seg_valid,
    input  wire [191:0] seg_sample,
    input  wire         seg_first,
    input  wire [47:0]  seg_time,
    input  wire         seg_restart,
    input  wire         seg_update,
    input  wire [7:0]   seg_flags,
    input  wire         seg_last,
    input  wire         bridge_seg_ready,
    input  wire         window_playing,
    input  wire         rbus_ack,
    input  wire [31:0]  rbus_rdata,
    input  wire [2:0]   rbus_status
);

    localparam [2:0] OK = 3'd0, REFUSED = 3'd1;

    // A stop is taken by the memory read, two cycles ahead of the port, so a
    // write of 0 while the port shows a segment's last two samples may let
    // the next segment out in full.
    reg extra_possible = 1'b0;

    localparam [15:0] ADDR_PLAYED   = 16'h0031, ADDR_MODE    = 16'h0300, ADDR_STATUS  = 16'h0301,
                      ADDR_LENGTH   = 16'h0302, ADDR_COUNT   = 16'h0303, ADDR_TIME_LO = 16'h0304,
                      ADDR_TIME_HI  = 16'h0305, ADDR_STRIDE  = 16'h0306, ADDR_SNAP_LO = 16'h0308,
                      ADDR_SNAP_HI  = 16'h0309, ADDR_INFO    = 16'h030A;

    // ========================================================================
    // bookkeeping
    // ========================================================================
    integer cycle = 0;
    integer errors = 0;
    integer shown = 0;
    reg     quiet = 1'b0;

    // messages are shown for the first errors of each check

    always @(posedge clk)
        cycle <= cycle + 1;

    task report;
        input [8*72-1:0] what;
        input [63:0]     expected;
        input [63:0]     seen;
        begin
            errors = errors + 1;
            if (shown < 12 && !quiet) begin
                shown = shown + 1;
                $display("%t cycle %0d ERROR %0s: expected %h seen %h", $realtime, cycle, what, expected, seen);
            end
        end
    endtask

    // ========================================================================
    // window state
    // ========================================================================
    reg         armed, storing, complete, cut_short, playing, stop_pending;
    reg  [11:0] play_length;
    reg  [15:0] play_count;
    reg  [47:0] play_time;
    reg  [31:0] play_stride;
    reg  [47:0] snap_time;
    reg  [7:0]  snap_flags;
    reg  [11:0] snap_length;
    reg         snap_time_known, snap_flags_known, snap_length_known;
    reg  [31:0] played;
    integer     stored;
    reg  [191:0] pair_low;

    // playback position
    integer     play_segment, play_index, play_start;
    reg         play_started;
    reg  [47:0] play_segment_time;
    reg         read_credit;
    integer     credit_until;

    // events for the testbench
    integer     snapshot_first_cycle = -1, snapshot_end_cycle = -1;
    integer     played_first_cycle = -1, played_end_cycle = -1;
    integer     played_samples = 0, played_segments = 0, play_gaps = 0, start_latency = -1;
    integer     passed_first_cycle = -1, passed_last_cycle = -1;
    integer     refusals = 0, answers = 0, closing_seen = 0, extra_segments = 0;

    // ========================================================================
    // memory image, word 1,024 c + k as {sample 2k + 1, sample 2k}
    // ========================================================================
    reg [23:0] mem_value [0:16383];
    reg [23:0] mem_other [0:16383];
    reg        mem_either [0:16383];
    reg        mem_known [0:16383];
    integer    word;

    initial
        for (word = 0; word < 16384; word = word + 1) begin
            mem_known[word]  = 1'b0;
            mem_either[word] = 1'b0;
        end

    // Writes in flight: a host word or a snapshot pair (one word per
    // channel).  A write with no core reset between its cycle and the
    // memory write edge, two edges after its staging edge, is whole; one
    // that meets a reset may leave its old or its new value.
    localparam FLIGHT = 8;
    reg          flight_busy [0:FLIGHT-1];
    reg          flight_pair [0:FLIGHT-1];
    integer      flight_word [0:FLIGHT-1];
    integer      flight_edge [0:FLIGHT-1];
    reg  [383:0] flight_old  [0:FLIGHT-1];
    reg  [15:0]  flight_sure [0:FLIGHT-1];
    reg          flight_reset [0:FLIGHT-1];
    integer      slot, channel;
    integer      in_flight = 0;

    initial
        for (slot = 0; slot < FLIGHT; slot = slot + 1)
            flight_busy[slot] = 1'b0;

    // A word whose old value is itself one of two becomes unknown when the
    // write is cut, because it may then hold any of three values.
    task add_flight;
        input         pair;
        input integer first_word;
        input [383:0] old;
        input integer access_cycle;
        integer free;
        begin
            free = -1;
            for (slot = 0; slot < FLIGHT; slot = slot + 1)
                if (!flight_busy[slot] && free < 0)
                    free = slot;
            if (free < 0)
                report("model: too many writes in flight", 0, 0);
            else begin
                flight_busy[free]      = 1'b1;
                in_flight              = in_flight + 1;
                flight_pair[free]      = pair;
                flight_word[free]      = first_word;
                flight_edge[free]      = access_cycle + 2;
                flight_old[free]       = old;
                for (channel = 0; channel < (pair ? 16 : 1); channel = channel + 1)
                    flight_sure[free][channel] = mem_known[first_word + 1024 * channel]
                                                 && !mem_either[first_word + 1024 * channel];
                flight_reset[free]     = 1'b0;
            end
        end
    endtask

    integer edge_slot, edge_channel, edge_word;

    always @(posedge clk)
        for (edge_slot = 0; edge_slot < (in_flight > 0 ? FLIGHT : 0); edge_slot = edge_slot + 1)
            if (flight_busy[edge_slot] && flight_edge[edge_slot] == cycle) begin
                in_flight = in_flight - 1;
                flight_busy[edge_slot] = 1'b0;
                if (!rst_n || flight_reset[edge_slot])
                    for (edge_channel = 0; edge_channel < (flight_pair[edge_slot] ? 16 : 1);
                         edge_channel = edge_channel + 1) begin
                        edge_word = flight_word[edge_slot] + 1024 * edge_channel;
                        if (flight_sure[edge_slot][edge_channel] && mem_known[edge_word]) begin
                            mem_other[edge_word]  = flight_old[edge_slot][24*edge_channel +: 24];
                            mem_either[edge_word] = 1'b1;
                        end else
                            mem_known[edge_word] = 1'b0;
                    end
            end

    always @(negedge rst_n)
        for (edge_slot = 0; edge_slot < FLIGHT; edge_slot = edge_slot + 1)
            flight_reset[edge_slot] = 1'b1;

    // host view of a word
    function [31:0] word_view;
        input [23:0] value;
        word_view = {4'd0, value[23:12], 4'd0, value[11:0]};
    endfunction

    // ========================================================================
    // reset values
    // ========================================================================
    reg         in_reset = 1'b0;
    reg         expect_answer = 1'b0;
    reg  [2:0]  expect_status;
    reg  [31:0] expect_data, expect_mask, expect_other;
    reg         expect_either;
    integer     expect_word;
    reg  [15:0] expect_address;

    // A snapshot ends, complete or cut short, up to three cycles after the
    // sample or access that ends it, and shows armed and storing until
    // then.  An access in that time may see either view: the closing one
    // (status and data in closing_*) or the ended one.  The ended view
    // takes its effects only once its answer has been seen.
    reg         closing = 1'b0;
    integer     closing_until;
    reg         expect_closing;
    reg  [2:0]  closing_status;
    reg  [31:0] closing_data, closing_mask;
    reg         deferred_arm, deferred_play, deferred_word;
    reg  [31:0] deferred_data;
    integer     deferred_address, deferred_cycle;

    task reset_state;
        begin
            armed = 1'b0; storing = 1'b0; complete = 1'b0; cut_short = 1'b0;
            playing = 1'b0; stop_pending = 1'b0;
            play_length = 12'd2048; play_count = 16'd1; play_time = 48'd0; play_stride = 32'd4096;
            snap_time = 48'd0; snap_flags = 8'd0; snap_length = 12'd0;
            snap_time_known = 1'b1; snap_flags_known = 1'b1; snap_length_known = 1'b1;
            played = 32'd0; stored = 0;
            play_segment = 0; play_index = 0; play_started = 1'b0; read_credit = 1'b0;
            expect_answer = 1'b0;
            closing = 1'b0;
            extra_possible = 1'b0;
        end
    endtask


    // ========================================================================
    // expected answer
    // ========================================================================

    task check_answer;
        begin
            if (expect_answer) begin
                answers = answers + 1;
                if (rbus_ack !== 1'b1)
                    report("no answer one cycle after the access", 1, rbus_ack);
                else if (expect_closing && rbus_status === closing_status
                         && (rbus_rdata & closing_mask) === (closing_data & closing_mask)
                         && !(rbus_status === expect_status
                              && (rbus_rdata & expect_mask) === (expect_data & expect_mask)))
                    closing_seen = closing_seen + 1;
                else if (rbus_status !== expect_status)
                    report("answer status", expect_status, rbus_status);
                else if (expect_status == OK && expect_mask != 32'd0) begin
                    if ((rbus_rdata & expect_mask) === (expect_data & expect_mask)) begin
                        if (expect_word >= 0)
                            mem_either[expect_word] = 1'b0;
                    end else if (expect_either && (rbus_rdata & expect_mask) === (expect_other & expect_mask)) begin
                        mem_value[expect_word]  = {rbus_rdata[27:16], rbus_rdata[11:0]};
                        mem_either[expect_word] = 1'b0;
                    end else
                        report("read data (address in the high half of expected)",
                               {16'd0, expect_address, expect_data}, rbus_rdata);
                end
                // the ended view was answered: the snapshot has ended
                if (expect_closing && rbus_ack === 1'b1 && rbus_status === expect_status
                    && (rbus_rdata & expect_mask) === (expect_data & expect_mask)
                    && !(rbus_status === closing_status
                         && (rbus_rdata & closing_mask) === (closing_data & closing_mask)))
                    closing = 1'b0;
                if (expect_closing && !closing && rbus_ack === 1'b1 && rbus_status === expect_status) begin
                    if (deferred_arm) begin
                        armed     = 1'b1;
                        complete  = 1'b0;
                        cut_short = 1'b0;
                        snap_length_known = 1'b0;
                    end
                    if (deferred_play)
                        start_playback(deferred_cycle);
                    if (deferred_word)
                        write_word(deferred_address, deferred_data, deferred_cycle);
                end
            end else if (rbus_ack !== 1'b0)
                report("answer in a cycle without an access one cycle before", 0, rbus_ack);
            if (!(expect_answer && rbus_ack === 1'b1) && (rbus_rdata !== 32'd0 || rbus_status !== 3'd0))
                report("read data or status without an answer", 0, {rbus_status, rbus_rdata});
            expect_answer = 1'b0;
        end
    endtask

    // ========================================================================
    // segment port checks
    // ========================================================================
    reg start_now;

    // bridge_seg_ready is seg_ready of the cycle before, through one register
    reg ready_before = 1'b0;
    always @(negedge clk)
        ready_before <= rst_n && seg_ready;

    task check_pass_through;
        begin
            if (bridge_seg_ready !== ready_before)
                report("bridge_seg_ready differs from seg_ready one cycle before while the bridge is the source",
                       ready_before, bridge_seg_ready);
            if (seg_valid !== bridge_seg_valid)
                report("seg_valid differs from the bridge's", bridge_seg_valid, seg_valid);
            else if (bridge_seg_valid) begin
                if (seg_sample !== bridge_seg_sample)
                    report("seg_sample differs from the bridge's", bridge_seg_sample[63:0], seg_sample[63:0]);
                if (seg_time !== bridge_seg_time)
                    report("seg_time differs from the bridge's", bridge_seg_time, seg_time);
                if ({seg_first, seg_restart, seg_update, seg_last}
                    !== {bridge_seg_first, bridge_seg_restart, bridge_seg_update, bridge_seg_last})
                    report("side signals differ from the bridge's (first restart update last)",
                           {bridge_seg_first, bridge_seg_restart, bridge_seg_update, bridge_seg_last},
                           {seg_first, seg_restart, seg_update, seg_last});
                if (seg_flags !== (bridge_seg_flags | {2'b00, start_now, 5'd0}))
                    report(start_now ? "seg_flags of the snapshot's first sample (bit 5 set)"
                                     : "seg_flags differ from the bridge's", bridge_seg_flags | {2'b00, start_now, 5'd0},
                           seg_flags);
                if (bridge_seg_first)
                    passed_first_cycle = cycle;
                if (bridge_seg_last)
                    passed_last_cycle = cycle;
            end
        end
    endtask

    // played sample of one channel, either value of a word read both ways
    function sample_matches;
        input integer ch;
        input integer index;
        input [11:0]  seen;
        integer w;
        reg [23:0] value;
        begin
            w = 1024 * ch + index / 2;
            value = mem_value[w];
            if (!mem_known[w])
                sample_matches = 1'b1;
            else begin
                sample_matches = (seen === value[12 * (index % 2) +: 12]);
                if (!sample_matches && mem_either[w]) begin
                    value = mem_other[w];
                    sample_matches = (seen === value[12 * (index % 2) +: 12]);
                end
            end
        end
    endfunction

    reg     played_now, played_last_now;
    integer bad_channel;

    task check_played;
        begin
            played_now = 1'b0;
            played_last_now = 1'b0;
            if (bridge_seg_ready !== 1'b0)
                report("bridge_seg_ready high while the window is the source", 0, bridge_seg_ready);
            if (seg_valid === 1'b1) begin
                played_now = 1'b1;
                played_last_now = (play_index == play_length - 1);
                if (seg_time !== play_segment_time + play_index)
                    report("played seg_time", play_segment_time + play_index, seg_time);
                if ({seg_first, seg_restart, seg_update} !== {3{play_index == 0}})
                    report("played first, restart and update", {3{play_index == 0}},
                           {seg_first, seg_restart, seg_update});
                if (seg_last !== played_last_now)
                    report("played seg_last", played_last_now, seg_last);
                if (play_index == 0 && seg_flags !== 8'h20)
                    report("played seg_flags on the first sample", 8'h20, seg_flags);
                bad_channel = -1;
                for (channel = 15; channel >= 0; channel = channel - 1)
                    if (!sample_matches(channel, play_index, seg_sample[12*channel +: 12]))
                        bad_channel = channel;
                if (bad_channel >= 0)
                    report("played sample (channel, index; seen)", {bad_channel[15:0], play_index[15:0]},
                           seg_sample[12*bad_channel +: 12]);
            end else if (seg_valid !== 1'b0)
                report("seg_valid unknown during playback", 0, seg_valid);
            else if (!play_started) begin
                if (cycle - play_start > START_LIMIT)
                    report("no played sample within the start limit", START_LIMIT, cycle - play_start);
            end else if (read_credit && cycle <= credit_until) begin
                read_credit = 1'b0;
                play_gaps = play_gaps + 1;
            end else
                report("gap in playback without a window read (segment, index)",
                       {play_segment[31:0], play_index[31:0]}, 0);
        end
    endtask

    // ========================================================================
    // access decision
    // ========================================================================
    reg         effect_write_0, effect_arm, effect_play, effect_clear_played;
    reg         effect_length, effect_count, effect_time_lo, effect_time_hi, effect_stride, effect_word;
    reg  [31:0] effect_data;
    integer     effect_address;
    reg  [383:0] old_words;

    function length_ok;
        input [31:0] value;
        length_ok = (value >= 32'd64) && (value <= 32'd2048) && (value[3:0] == 4'd0);
    endfunction

    task decide_access;
        reg [2:0] status;
        begin
            {effect_write_0, effect_arm, effect_play, effect_clear_played} = 4'b0000;
            {effect_length, effect_count, effect_time_lo, effect_time_hi, effect_stride, effect_word} = 6'b000000;
            effect_data   = rbus_wdata;
            expect_mask   = 32'd0;
            expect_data   = 32'd0;
            expect_either = 1'b0;
            expect_word   = -1;
            expect_address = rbus_addr;
            status        = OK;
            expect_answer = 1'b1;
            if (rbus_addr >= 16'hC000) begin
                effect_address = rbus_addr - 16'hC000;
                if (armed || (rbus_write && playing))
                    status = REFUSED;
                else if (rbus_write)
                    effect_word = 1'b1;
                else if (mem_known[effect_address]) begin
                    expect_mask   = 32'hFFFF_FFFF;
                    expect_data   = word_view(mem_value[effect_address]);
                    expect_either = mem_either[effect_address];
                    expect_other  = word_view(mem_other[effect_address]);
                    expect_word   = effect_address;
                end
                if (!rbus_write && status == OK && playing) begin
                    read_credit  = 1'b1;
                    credit_until = cycle + 3;
                end
            end else if (!rbus_write) begin
                expect_mask = 32'hFFFF_FFFF;
                case (rbus_addr)
                    ADDR_PLAYED:  expect_data = played;
                    ADDR_MODE:    expect_data = playing ? 2 : armed ? 1 : 0;
                    ADDR_STATUS:  expect_data = {bridge_empty, stop_pending, playing, cut_short, complete, storing, armed};
                    ADDR_LENGTH:  expect_data = play_length;
                    ADDR_COUNT:   expect_data = play_count;
                    ADDR_TIME_LO: expect_data = play_time[31:0];
                    ADDR_TIME_HI: expect_data = play_time[47:32];
                    ADDR_STRIDE:  expect_data = play_stride;
                    ADDR_SNAP_LO: begin
                        expect_data = snap_time[31:0];
                        if (!snap_time_known) expect_mask = 32'd0;
                    end
                    ADDR_SNAP_HI: begin
                        expect_data = snap_time[47:32];
                        if (!snap_time_known) expect_mask = 32'hFFFF_0000;
                    end
                    ADDR_INFO: begin
                        expect_data = {4'd0, snap_length, 8'd0, snap_flags};
                        expect_mask = {4'hF, {12{snap_length_known}}, 8'hFF, {8{snap_flags_known}}};
                    end
                    default: expect_answer = 1'b0;
                endcase
            end else begin
                case (rbus_addr)
                    ADDR_PLAYED: effect_clear_played = 1'b1;
                    ADDR_MODE:
                        case (rbus_wdata)
                            32'd0: effect_write_0 = 1'b1;
                            32'd1: if (storing || playing) status = REFUSED; else effect_arm = !armed;
                            32'd2: if (armed || playing || !bridge_empty || play_stride < play_length)
                                       status = REFUSED;
                                   else
                                       effect_play = 1'b1;
                            default: status = REFUSED;
                        endcase
                    ADDR_STATUS, ADDR_SNAP_LO, ADDR_SNAP_HI, ADDR_INFO: status = REFUSED;
                    ADDR_LENGTH: if (playing || !length_ok(rbus_wdata)) status = REFUSED; else effect_length = 1'b1;
                    ADDR_COUNT:   if (playing) status = REFUSED; else effect_count = 1'b1;
                    ADDR_TIME_LO: if (playing) status = REFUSED; else effect_time_lo = 1'b1;
                    ADDR_TIME_HI: if (playing) status = REFUSED; else effect_time_hi = 1'b1;
                    ADDR_STRIDE:  if (playing || rbus_wdata == 32'd0) status = REFUSED; else effect_stride = 1'b1;
                    default: expect_answer = 1'b0;
                endcase
            end
            expect_status = status;
            if (expect_answer && status == REFUSED)
                refusals = refusals + 1;

            expect_closing = closing && expect_answer && cycle <= closing_until;
            {deferred_arm, deferred_play, deferred_word} = 3'b000;
            if (expect_closing) begin
                closing_status = status;
                closing_mask   = expect_mask;
                closing_data   = expect_data;
                if (rbus_addr >= 16'hC000 || (rbus_write && rbus_addr == ADDR_MODE
                                              && (rbus_wdata == 32'd1 || rbus_wdata == 32'd2)))
                    closing_status = REFUSED;
                if (closing_status == REFUSED)
                    closing_mask = 32'd0;
                if (!rbus_write && rbus_addr == ADDR_STATUS)
                    closing_data = {bridge_empty, stop_pending, playing, 4'b0011};
                if (!rbus_write && rbus_addr == ADDR_MODE)
                    closing_data = 32'd1;
                if (!rbus_write && rbus_addr == ADDR_INFO)
                    closing_mask = expect_mask & 32'hF000_FFFF;
                deferred_arm     = effect_arm;
                deferred_play    = effect_play;
                deferred_word    = effect_word;
                deferred_data    = effect_data;
                deferred_address = effect_address;
                deferred_cycle   = cycle;
                {effect_arm, effect_play, effect_word} = 3'b000;
            end
        end
    endtask

    // ========================================================================
    // snapshot
    // ========================================================================
    task store_sample;
        input integer index;
        begin
            if (index % 2 == 0)
                pair_low = bridge_seg_sample;
            else begin
                word = index / 2;
                old_words = 384'd0;
                for (channel = 0; channel < 16; channel = channel + 1)
                    old_words[24*channel +: 24] = mem_value[word + 1024 * channel];
                add_flight(1'b1, word, old_words, cycle);
                for (channel = 0; channel < 16; channel = channel + 1) begin
                    mem_value[word + 1024 * channel]  = {bridge_seg_sample[12*channel +: 12], pair_low[12*channel +: 12]};
                    mem_known[word + 1024 * channel]  = 1'b1;
                    mem_either[word + 1024 * channel] = 1'b0;
                end
            end
        end
    endtask

    // The last word of a segment of odd length gets a high half of zero.
    task store_odd_end;
        begin
            word = stored / 2;
            old_words = 384'd0;
            for (channel = 0; channel < 16; channel = channel + 1)
                old_words[24*channel +: 24] = mem_value[word + 1024 * channel];
            add_flight(1'b1, word, old_words, cycle);
            for (channel = 0; channel < 16; channel = channel + 1) begin
                mem_value[word + 1024 * channel]  = {12'd0, pair_low[12*channel +: 12]};
                mem_known[word + 1024 * channel]  = 1'b1;
                mem_either[word + 1024 * channel] = 1'b0;
            end
        end
    endtask

    task snapshot_cut;
        begin
            cut_short = 1'b1;
            complete  = 1'b0;
            armed     = 1'b0;
            storing   = 1'b0;
            snap_time_known = 1'b0; snap_flags_known = 1'b0;
            snap_length = stored;
            snap_length_known = 1'b1;
            snapshot_end_cycle = cycle;
            closing       = 1'b1;
            closing_until = cycle + 3;
        end
    endtask

    task snapshot_step;
        begin
            if (start_now) begin
                storing   = 1'b1;
                snap_time = bridge_seg_time;
                snap_flags = bridge_seg_flags | 8'h20;
                snap_time_known = 1'b1; snap_flags_known = 1'b1; snap_length_known = 1'b0;
                snapshot_first_cycle = cycle;
                store_sample(0);
                stored = 1;
            end else if (storing && bridge_seg_valid) begin
                if (bridge_seg_first || stored == 2048)
                    snapshot_cut;
                else begin
                    store_sample(stored);
                    stored = stored + 1;
                end
            end
            if (storing && bridge_seg_valid && bridge_seg_last) begin
                if (stored % 2 == 1)
                    store_odd_end;
                storing  = 1'b0;
                armed    = 1'b0;
                complete = 1'b1;
                snap_length = stored;
                snap_length_known = 1'b1;
                snapshot_end_cycle = cycle;
                closing       = 1'b1;
                closing_until = cycle + 3;
            end
        end
    endtask

    // ========================================================================
    // playback
    // ========================================================================
    reg play_end;

    task play_step;
        begin
            play_end = 1'b0;
            if (played_now) begin
                if (!play_started) begin
                    play_started = 1'b1;
                    played_first_cycle = cycle;
                    start_latency = cycle - play_start;
                end
                played_samples = played_samples + 1;
                if (played_last_now) begin
                    if (played != 32'hFFFF_FFFF)
                        played = played + 1;
                    played_segments   = played_segments + 1;
                    play_segment      = play_segment + 1;
                    play_index        = 0;
                    play_segment_time = play_segment_time + play_stride;
                    if (stop_pending || (play_count != 16'd0 && play_segment == play_count))
                        play_end = 1'b1;
                end else
                    play_index = play_index + 1;
            end
        end
    endtask

    task start_playback;
        input integer access_cycle;
        begin
            playing           = 1'b1;
            stop_pending      = 1'b0;
            play_segment      = 0;
            play_index        = 0;
            play_started      = 1'b0;
            play_start        = access_cycle;
            play_segment_time = play_time;
            read_credit       = 1'b0;
            played_first_cycle = -1;
            played_end_cycle  = -1;
        end
    endtask

    task write_word;
        input integer    address;
        input [31:0]     data;
        input integer    access_cycle;
        begin
            add_flight(1'b0, address, {360'd0, mem_value[address]}, access_cycle);
            mem_value[address]  = {data[27:16], data[11:0]};
            mem_known[address]  = 1'b1;
            mem_either[address] = 1'b0;
        end
    endtask

    // ========================================================================
    // one core cycle, evaluated at the falling edge
    // ========================================================================
    reg was_armed, was_storing, was_playing;

    always @(negedge clk) begin
        if (!rst_n) begin
            if (!in_reset) begin
                in_reset = 1'b1;
                reset_state;
            end else begin
                if (seg_valid !== bridge_seg_valid)
                    report("seg_valid differs from the bridge's during the core reset", bridge_seg_valid, seg_valid);
                if (bridge_seg_ready !== 1'b0)
                    report("bridge_seg_ready high during the core reset", 0, bridge_seg_ready);
                if (window_playing !== 1'b0)
                    report("window_playing during the core reset", 0, window_playing);
                if (rbus_ack !== 1'b0)
                    report("answer during the core reset", 0, rbus_ack);
            end
        end else begin
            in_reset = 1'b0;
            if (extra_possible && !playing) begin
                if (window_playing === 1'b1) begin
                    playing      = 1'b1;
                    stop_pending = 1'b1;
                    played_end_cycle = -1;
                    extra_segments = extra_segments + 1;
                end
                extra_possible = 1'b0;
            end
            check_answer;
            if (closing && cycle > closing_until)
                closing = 1'b0;

            // outputs from the state of this cycle
            start_now = !playing && armed && !storing && bridge_seg_valid && bridge_seg_first;
            if (playing)
                check_played;
            else begin
                played_now = 1'b0;
                check_pass_through;
            end
            if (window_playing !== playing)
                report("window_playing", playing, window_playing);

            // the access, decided on the state of this cycle
            was_armed   = armed;
            was_storing = storing;
            was_playing = playing;
            if (rbus_valid === 1'b1)
                decide_access;
            else if (rbus_valid !== 1'b0)
                report("model: rbus_valid unknown", 0, rbus_valid);

            // segment traffic of this cycle
            play_end = 1'b0;
            if (was_playing)
                play_step;
            else
                snapshot_step;

            // A write of 0 in a cycle that stores a sample, the snapshot's
            // first or last included, cuts the snapshot short.
            if (rbus_valid === 1'b1 && expect_status == OK) begin
                if (effect_write_0) begin
                    if (was_playing) begin
                        if (!play_end) begin
                            extra_possible = (played_last_now || play_index == play_length - 1);
                            stop_pending = 1'b1;
                            if (play_index == 0)
                                play_end = 1'b1;
                        end
                    end else if (was_storing || start_now) begin
                        snapshot_cut;
                    end
                    else if (was_armed)
                        armed = 1'b0;
                end
                if (effect_arm) begin
                    armed     = 1'b1;
                    complete  = 1'b0;
                    cut_short = 1'b0;
                    snap_length_known = 1'b0;
                end
                if (effect_play)
                    start_playback(cycle);
                if (effect_clear_played)
                    played = 32'd0;
                if (effect_length)  play_length = effect_data[11:0];
                if (effect_count)   play_count  = effect_data[15:0];
                if (effect_time_lo) play_time[31:0]  = effect_data;
                if (effect_time_hi) play_time[47:32] = effect_data[15:0];
                if (effect_stride)  play_stride = effect_data;
                if (effect_word)
                    write_word(effect_address, effect_data, cycle);
            end
            if (play_end) begin
                playing      = 1'b0;
                stop_pending = 1'b0;
                played_end_cycle = cycle;
            end
        end
    end

    initial reset_state;

endmodule
