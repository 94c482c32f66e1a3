// ============================================================================
// tb_window.v : sample window unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_window;

    // ========================================================================
    // clock, resets and chip side
    // ========================================================================
    reg clk = 1'b0;
    reg rst_n = 1'b0, keep_rst_n = 1'b0;
    reg seg_ready = 1'b0;
    reg bridge_empty = 1'b0;

    always #9.375 clk = !clk;

    // ========================================================================
    // device
    // ========================================================================
    reg          rbus_valid = 1'b0, rbus_write = 1'b0;
    reg  [15:0]  rbus_addr = 16'd0;
    reg  [31:0]  rbus_wdata = 32'd0;
    wire         rbus_ack;
    wire [31:0]  rbus_rdata;
    wire [2:0]   rbus_status;

    reg          b_valid = 1'b0, b_first = 1'b0, b_restart = 1'b0, b_update = 1'b0, b_last = 1'b0;
    reg  [191:0] b_sample = 192'd0;
    reg  [47:0]  b_time = 48'd0;
    reg  [7:0]   b_flags = 8'd0;
    wire         bridge_seg_ready;

    wire         seg_valid, seg_first, seg_restart, seg_update, seg_last;
    wire [191:0] seg_sample;
    wire [47:0]  seg_time;
    wire [7:0]   seg_flags;
    wire         window_playing;

    sample_window dut (
        .clk(clk), .rst_n(rst_n), .keep_rst_n(keep_rst_n),
        .bridge_seg_valid(b_valid), .bridge_seg_sample(b_sample), .bridge_seg_first(b_first),
        .bridge_seg_time(b_time), .bridge_seg_restart(b_restart), .bridge_seg_update(b_update),
        .bridge_seg_flags(b_flags), .bridge_seg_last(b_last), .bridge_seg_ready(bridge_seg_ready),
        .seg_valid(seg_valid), .seg_sample(seg_sample), .seg_first(seg_first), .seg_time(seg_time),
        .seg_restart(seg_restart), .seg_update(seg_update), .seg_flags(seg_flags), .seg_last(seg_last),
        .seg_ready(seg_ready),
        .bridge_empty(bridge_empty), .window_playing(window_playing),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .window_rbus_ack(rbus_ack), .window_rbus_rdata(rbus_rdata), .window_rbus_status(rbus_status));

    window_model u_model (
        .clk(clk), .rst_n(rst_n),
        .bridge_seg_valid(b_valid), .bridge_seg_sample(b_sample), .bridge_seg_first(b_first),
        .bridge_seg_time(b_time), .bridge_seg_restart(b_restart), .bridge_seg_update(b_update),
        .bridge_seg_flags(b_flags), .bridge_seg_last(b_last),
        .seg_ready(seg_ready), .bridge_empty(bridge_empty),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .seg_valid(seg_valid), .seg_sample(seg_sample), .seg_first(seg_first), .seg_time(seg_time),
        .seg_restart(seg_restart), .seg_update(seg_update), .seg_flags(seg_flags), .seg_last(seg_last),
        .bridge_seg_ready(bridge_seg_ready), .window_playing(window_playing),
        .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata), .rbus_status(rbus_status));

    // ========================================================================
    // result bookkeeping
    // ========================================================================
    integer errors = 0;
    integer checks_failed = 0, checks_passed = 0;
    integer errors_at_start;
    integer shown = 0;
    reg [8*96-1:0] test_name;
    reg stop_at_failure = 1'b0;

    function integer all_errors;
        input dummy;
        all_errors = errors + u_model.errors;
    endfunction

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            shown = shown + 1;
            if (shown <= 12)
                $display("%t cycle %0d ERROR [%0s] %0s", $realtime, u_model.cycle, test_name, message);
        end
    endtask

    task begin_test;
        input [8*96-1:0] name;
        begin
            test_name = name;
            errors_at_start = all_errors(0);
            shown = 0;
            u_model.shown = 0;
            $display("%t ---- %0s", $realtime, name);
        end
    endtask

    task end_test;
        begin
            if (all_errors(0) == errors_at_start) begin
                checks_passed = checks_passed + 1;
                $display("%t PASS %0s", $realtime, test_name);
            end else begin
                checks_failed = checks_failed + 1;
                $display("%t FAIL %0s (%0d errors)", $realtime, test_name, all_errors(0) - errors_at_start);
                if (stop_at_failure)
                    finish_run;
            end
        end
    endtask

    task finish_run;
        begin
            $display("window: %0d checks, %0d errors, %0d refusals and %0d answers seen by the model",
                     checks_passed + checks_failed, all_errors(0), u_model.refusals, u_model.answers);
            $display("window: %0d answers in the closing view of a snapshot, %0d played segments after a late stop",
                     u_model.closing_seen, u_model.extra_segments);
            $display("%0d passed, %0d failed", checks_passed, checks_failed);
            $finish;
        end
    endtask

    // ========================================================================
    // cycles
    // ========================================================================
    // Stimulus changes 1 ns after the rising edge that starts its cycle.
    task automatic wait_cycle;
        input integer target;
        begin
            while (u_model.cycle < target) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    task automatic wait_cycles;
        input integer count;
        begin
            wait_cycle(u_model.cycle + count);
        end
    endtask

    // ========================================================================
    // bridge model: one sample per cycle, cut when seg_ready falls
    // ========================================================================
    function [11:0] sample_of;
        input [47:0] t;
        input integer c;
        sample_of = t[11:0] * (2 * c + 1) + t[23:12] + 97 * c + t[35:24] * 5 + t[47:36];
    endfunction

    integer     queue_length [0:63];
    reg  [47:0] queue_time   [0:63];
    reg  [7:0]  queue_flags  [0:63];
    integer     queue_start  [0:63];
    reg         queue_gaps   [0:63];
    integer     queue_head = 0, queue_tail = 0;
    reg  [47:0] next_time = 48'h0000_0123_4000;

    reg         bridge_active = 1'b0;
    integer     bridge_index, bridge_current;
    integer     bridge_cuts = 0, bridge_segments = 0, bridge_first_cycle = -1, bridge_last_cycle = -1;
    reg         ready_seen = 1'b0;
    integer     ch;

    always @(negedge clk)
        ready_seen = bridge_seg_ready;

    always @(posedge clk) begin
        #1;
        b_valid   = 1'b0;
        b_first   = 1'b0;
        b_restart = 1'b0;
        b_update  = 1'b0;
        b_last    = 1'b0;
        if (!rst_n) begin
            bridge_active = 1'b0;
            queue_head    = queue_tail;
        end else if (bridge_active && !ready_seen) begin
            bridge_active = 1'b0;
            bridge_cuts   = bridge_cuts + 1;
        end else begin
            if (!bridge_active && queue_head != queue_tail && u_model.cycle >= queue_start[queue_head]
                && ready_seen) begin
                bridge_active  = 1'b1;
                bridge_current = queue_head;
                bridge_index   = 0;
                queue_head     = (queue_head + 1) % 64;
            end
            if (bridge_active && !(queue_gaps[bridge_current] && bridge_index > 0
                                   && (bridge_index * 7 + u_model.cycle * 3) % 11 == 0)) begin
                b_valid   = 1'b1;
                b_time    = queue_time[bridge_current] + bridge_index;
                for (ch = 0; ch < 16; ch = ch + 1)
                    b_sample[12*ch +: 12] = sample_of(b_time, ch);
                b_flags   = queue_flags[bridge_current];
                b_first   = (bridge_index == 0);
                b_restart = b_first;
                b_update  = b_first;
                b_last    = (bridge_index == queue_length[bridge_current] - 1);
                if (b_first)
                    bridge_first_cycle = u_model.cycle;
                bridge_index = bridge_index + 1;
                if (b_last) begin
                    bridge_active     = 1'b0;
                    bridge_segments   = bridge_segments + 1;
                    bridge_last_cycle = u_model.cycle;
                end
            end
        end
    end

    // a segment whose first sample goes out at cycle start when seg_ready allows
    task queue_segment;
        input integer length;
        input integer start;
        input         gaps;
        begin
            queue_length[queue_tail] = length;
            queue_time[queue_tail]   = next_time;
            queue_flags[queue_tail]  = (next_time[15:11] ^ next_time[8:4]) & 8'h1F;
            queue_start[queue_tail]  = start;
            queue_gaps[queue_tail]   = gaps;
            queue_tail = (queue_tail + 1) % 64;
            next_time  = next_time + length + 48'd37;
        end
    endtask

    task wait_bridge_idle;
        input integer limit;
        integer deadline;
        begin
            deadline = u_model.cycle + limit;
            while ((bridge_active || queue_head != queue_tail) && u_model.cycle < deadline)
                wait_cycles(1);
            if (bridge_active || queue_head != queue_tail)
                fail("bridge model still sending after the wait");
        end
    endtask

    // ========================================================================
    // register bus, one access every three cycles at most
    // ========================================================================
    integer    last_access = -100;
    reg        answer_ack;
    reg [31:0] answer_data;
    reg [2:0]  answer_status;

    task access_at;
        input integer    at;
        input            write;
        input [15:0]     addr;
        input [31:0]     wdata;
        begin
            if (at < last_access + 3 || at < u_model.cycle || (at == u_model.cycle && $realtime > 0
                    && rbus_valid))
                fail("bench: access slot out of order");
            wait_cycle(at);
            rbus_valid = 1'b1;
            rbus_write = write;
            rbus_addr  = addr;
            rbus_wdata = wdata;
            last_access = at;
            @(posedge clk);
            #1;
            rbus_valid = 1'b0;
            rbus_write = 1'b0;
            rbus_addr  = 16'd0;
            rbus_wdata = 32'd0;
            @(negedge clk);
            answer_ack    = rbus_ack;
            answer_data   = rbus_rdata;
            answer_status = rbus_status;
        end
    endtask

    function integer next_slot;
        input dummy;
        next_slot = (last_access + 3 > u_model.cycle + 1) ? last_access + 3 : u_model.cycle + 1;
    endfunction

    task access;
        input        write;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            access_at(next_slot(0), write, addr, wdata);
        end
    endtask

    task write_reg;
        input [15:0] addr;
        input [31:0] wdata;
        input [2:0]  status;
        begin
            access(1'b1, addr, wdata);
            if (answer_ack !== 1'b1 || answer_status !== status) begin
                fail("register write status");
                $display("    address %h data %h ack %b status %0d expected %0d", addr, wdata, answer_ack,
                         answer_status, status);
            end
        end
    endtask

    task read_reg;
        input  [15:0] addr;
        output [31:0] value;
        begin
            access(1'b0, addr, 32'd0);
            if (answer_ack !== 1'b1)
                fail("no answer to a register read");
            value = answer_data;
        end
    endtask

    task expect_reg;
        input [15:0] addr;
        input [31:0] value;
        begin
            access(1'b0, addr, 32'd0);
            if (answer_ack !== 1'b1 || answer_status !== 3'd0 || answer_data !== value) begin
                fail("register read value");
                $display("    address %h read %h status %0d expected %h", addr, answer_data, answer_status, value);
            end
        end
    endtask

    task expect_silent;
        input [15:0] addr;
        input        write;
        begin
            access(write, addr, 32'h0000_0001);
            if (answer_ack !== 1'b0) begin
                fail("answer to an address of another unit");
                $display("    address %h", addr);
            end
        end
    endtask

    // ========================================================================
    // window helpers
    // ========================================================================
    localparam [15:0] PLAYED = 16'h0031, MODE = 16'h0300, STATUS = 16'h0301, LENGTH = 16'h0302,
                      COUNT = 16'h0303, TIME_LO = 16'h0304, TIME_HI = 16'h0305, STRIDE = 16'h0306,
                      SNAP_LO = 16'h0308, SNAP_HI = 16'h0309, INFO = 16'h030A, WINDOW = 16'hC000;
    localparam [2:0]  OK = 3'd0, REFUSED = 3'd1;

    function [31:0] pattern;
        input integer w;
        input integer seed;
        reg [31:0] h;
        begin
            h = (w + 1) * 32'h9E37_79B1 + seed * 32'h85EB_CA6B;
            h = h ^ (h >> 15);
            pattern = {4'd0, h[27:16], 4'd0, h[11:0]};
        end
    endfunction

    task fill_words;
        input integer first;
        input integer count;
        input integer seed;
        integer w;
        begin
            for (w = first; w < first + count; w = w + 1)
                write_reg(WINDOW + w, pattern(w, seed), OK);
        end
    endtask

    task fill_channels;
        input integer count;
        input integer seed;
        integer c;
        begin
            for (c = 0; c < 16; c = c + 1)
                fill_words(1024 * c, count, seed);
        end
    endtask

    // the model checks every word read
    task read_words;
        input integer first;
        input integer count;
        input integer step;
        integer w;
        reg [31:0] value;
        begin
            for (w = first; w < first + count; w = w + step) begin
                access(1'b0, WINDOW + w, 32'd0);
                if (answer_ack !== 1'b1 || answer_status !== OK)
                    fail("window read not answered OK");
            end
        end
    endtask

    // every word of channels 0 and 15, every seventh word of the others
    task write_spread;
        input integer seed;
        integer c, w;
        begin
            fill_words(0, 1024, seed);
            for (c = 1; c < 15; c = c + 1)
                for (w = 1024 * c + c % 7; w < 1024 * (c + 1); w = w + 7)
                    write_reg(WINDOW + w, pattern(w, seed), OK);
            fill_words(15 * 1024, 1024, seed);
        end
    endtask

    task read_spread;
        integer c;
        begin
            read_words(0, 1024, 1);
            for (c = 1; c < 15; c = c + 1)
                read_words(1024 * c + c % 7, 1024 - c % 7, 7);
            read_words(15 * 1024, 1024, 1);
        end
    endtask

    // words 0 to count - 1 of channels 0, 5, 10 and 15
    task read_four_channels;
        input integer count;
        integer c;
        begin
            for (c = 0; c < 16; c = c + 5)
                read_words(1024 * c, count, 1);
        end
    endtask

    // words 0 to count - 1 of every channel
    task read_channels;
        input integer count;
        integer c;
        begin
            for (c = 0; c < 16; c = c + 1)
                read_words(1024 * c, count, 1);
        end
    endtask

    task set_play;
        input integer    length;
        input integer    count;
        input [47:0]     start_time;
        input [31:0]     stride;
        begin
            write_reg(LENGTH, length, OK);
            write_reg(COUNT, count, OK);
            write_reg(TIME_LO, start_time[31:0], OK);
            write_reg(TIME_HI, {16'd0, start_time[47:32]}, OK);
            write_reg(STRIDE, stride, OK);
        end
    endtask

    task wait_window_idle;
        input integer limit;
        integer deadline;
        begin
            deadline = u_model.cycle + limit;
            while ((u_model.playing || u_model.storing) && u_model.cycle < deadline)
                wait_cycles(1);
            if (u_model.playing || u_model.storing)
                fail("window not idle after the wait");
        end
    endtask

    // back to idle with no segment in flight
    task settle;
        begin
            wait_bridge_idle(5000);
            wait_cycles(2);
            if (window_playing !== u_model.playing) begin
                fail("window_playing differs from the model after the checks");
                resync;
            end
            // A playback with a count runs out, so no stop meets a segment boundary here.
            if (u_model.playing && u_model.play_count == 16'd0)
                write_reg(MODE, 32'd0, OK);
            wait_window_idle(7000);
            if (u_model.armed)
                write_reg(MODE, 32'd0, OK);
            wait_cycles(4);
        end
    endtask

    // ========================================================================
    // core reset
    // ========================================================================
    // The reset falls offset ns after the rising edge that starts cycle at,
    // is held for a number of cycles and rises 0.3 ns after an edge, as the
    // output of a reset cell.
    task reset_fall_at;
        input integer at;
        input real    offset;
        begin
            wait_cycle(at);
            #(offset - 1.0);
            rst_n = 1'b0;
            seg_ready = 1'b0;
        end
    endtask

    // release and return the first cycle out of reset
    task reset_release;
        input  integer hold;
        output integer first_cycle;
        begin
            repeat (hold) @(posedge clk);
            #0.3 rst_n = 1'b1;
            #0.7;
            first_cycle = u_model.cycle;
            last_access = first_cycle - 3;
        end
    endtask

    // A short core reset brings the window and the model back to the same
    // state after a failed check, so one miss does not run on.
    task resync;
        integer first;
        begin
            wait_cycles(1);
            #0.3 rst_n = 1'b0;
            seg_ready = 1'b0;
            reset_release(3, first);
            seg_ready = 1'b1;
            wait_cycles(2);
        end
    endtask

    real reset_offsets [0:3];
    initial begin
        reset_offsets[0] = 1.3;
        reset_offsets[1] = 4.7;
        reset_offsets[2] = 12.2;
        reset_offsets[3] = 18.4;
    end

    // ========================================================================
    // tests
    // ========================================================================
    reg [31:0] value;
    integer    i, k, v, d, b, at, start, boundary, first_out, latency, count_before;
    integer    sweep_points, sweep_skipped, iteration_errors;
    reg [8*96-1:0] name;

    // ---- register map --------------------------------------------------------
    task test_registers;
        begin
            begin_test("registers after reset and unmapped neighbours");
            expect_reg(MODE, 32'd0);
            expect_reg(LENGTH, 32'd2048);
            expect_reg(COUNT, 32'd1);
            expect_reg(TIME_LO, 32'd0);
            expect_reg(TIME_HI, 32'd0);
            expect_reg(STRIDE, 32'd4096);
            expect_reg(SNAP_LO, 32'd0);
            expect_reg(SNAP_HI, 32'd0);
            expect_reg(INFO, 32'd0);
            expect_reg(PLAYED, 32'd0);
            bridge_empty = 1'b1;
            expect_reg(STATUS, 32'h40);
            bridge_empty = 1'b0;
            expect_reg(STATUS, 32'h00);
            expect_silent(16'h0030, 1'b0);
            expect_silent(16'h0032, 1'b0);
            expect_silent(16'h02FF, 1'b0);
            expect_silent(16'h0307, 1'b0);
            expect_silent(16'h0307, 1'b1);
            expect_silent(16'h030B, 1'b0);
            expect_silent(16'h03FF, 1'b1);
            expect_silent(16'hBFFF, 1'b0);
            expect_silent(16'h0004, 1'b1);
            end_test;

            begin_test("setting ranges and read-only registers");
            write_reg(LENGTH, 32'd64, OK);
            write_reg(LENGTH, 32'd0, REFUSED);
            write_reg(LENGTH, 32'd48, REFUSED);
            write_reg(LENGTH, 32'd63, REFUSED);
            write_reg(LENGTH, 32'd100, REFUSED);
            write_reg(LENGTH, 32'd2064, REFUSED);
            write_reg(LENGTH, 32'd4096, REFUSED);
            write_reg(LENGTH, 32'h0001_0040, REFUSED);
            expect_reg(LENGTH, 32'd64);
            write_reg(LENGTH, 32'd2032, OK);
            expect_reg(LENGTH, 32'd2032);
            write_reg(LENGTH, 32'd2048, OK);
            write_reg(STRIDE, 32'd0, REFUSED);
            expect_reg(STRIDE, 32'd4096);
            write_reg(STRIDE, 32'd1, OK);
            expect_reg(STRIDE, 32'd1);
            write_reg(STRIDE, 32'hFFFF_FFFF, OK);
            expect_reg(STRIDE, 32'hFFFF_FFFF);
            write_reg(COUNT, 32'd0, OK);
            expect_reg(COUNT, 32'd0);
            write_reg(COUNT, 32'd65535, OK);
            expect_reg(COUNT, 32'd65535);
            write_reg(TIME_LO, 32'hDEAD_BEEF, OK);
            write_reg(TIME_HI, 32'hABCD_1234, OK);
            expect_reg(TIME_LO, 32'hDEAD_BEEF);
            expect_reg(TIME_HI, 32'h0000_1234);
            write_reg(MODE, 32'd3, REFUSED);
            expect_reg(MODE, 32'd0);
            write_reg(STATUS, 32'h7F, REFUSED);
            write_reg(SNAP_LO, 32'h1234, REFUSED);
            write_reg(SNAP_HI, 32'h1234, REFUSED);
            write_reg(INFO, 32'h1234, REFUSED);
            expect_reg(STATUS, 32'h00);
            expect_reg(SNAP_LO, 32'd0);
            expect_reg(SNAP_HI, 32'd0);
            expect_reg(INFO, 32'd0);
            write_reg(PLAYED, 32'd7, OK);
            expect_reg(PLAYED, 32'd0);
            write_reg(MODE, 32'd0, OK);
            expect_reg(MODE, 32'd0);
            set_play(2048, 1, 48'd0, 32'd4096);
            end_test;

            begin_test("window write and read of every word");
            write_spread(1);
            read_spread;
            write_reg(WINDOW + 5, 32'hFFFF_FFFF, OK);
            expect_reg(WINDOW + 5, 32'h0FFF_0FFF);
            write_reg(WINDOW + 5, pattern(5, 1), OK);
            expect_reg(WINDOW + 16383, pattern(16383, 1));
            end_test;
        end
    endtask

    // ---- pass-through ----------------------------------------------------------
    task test_pass_through;
        begin
            begin_test("bridge segments pass through in idle, 64 to 2048 samples");
            bridge_empty = 1'b0;
            start = u_model.cycle + 5;
            queue_segment(64, start, 1'b0);
            queue_segment(2048, start, 1'b0);
            queue_segment(128, start, 1'b1);
            queue_segment(1024, start + 2300, 1'b0);
            queue_segment(2048, start, 1'b1);
            for (i = 0; i < 6; i = i + 1)
                queue_segment(64, start, i % 2);
            queue_segment(96, start + 6000, 1'b0);
            queue_segment(2032, start + 6100, 1'b0);
            // seg_ready low for a while inside the 1,024-sample segment
            wait_cycle(start + 2700);
            seg_ready = 1'b0;
            wait_cycles(7);
            seg_ready = 1'b1;
            wait_bridge_idle(20000);
            if (bridge_cuts != 1)
                fail("the bridge model did not see seg_ready fall");
            end_test;

            begin_test("bridge_seg_ready follows seg_ready in idle and while armed");
            for (i = 0; i < 40; i = i + 1) begin
                wait_cycles(1 + i % 3);
                seg_ready = !seg_ready;
                if (i == 20)
                    write_reg(MODE, 32'd1, OK);
            end
            seg_ready = 1'b1;
            write_reg(MODE, 32'd0, OK);
            wait_cycles(3);
            end_test;
        end
    endtask

    // ---- snapshot ----------------------------------------------------------------
    task test_snapshot;
        begin
            begin_test("snapshot of a 2048-sample segment");
            settle;
            write_reg(MODE, 32'd1, OK);
            expect_reg(STATUS, 32'h01);
            expect_reg(MODE, 32'd1);
            start = next_slot(0) + 10;
            queue_segment(2048, start, 1'b0);
            wait_cycle(start + 30);
            expect_reg(STATUS, 32'h03);
            expect_reg(MODE, 32'd1);
            write_reg(WINDOW + 3, 32'h0123_0456, REFUSED);
            access(1'b0, WINDOW + 3, 32'd0);
            if (answer_status !== REFUSED)
                fail("window read while storing not refused");
            wait_bridge_idle(3000);
            wait_cycles(2);
            expect_reg(STATUS, 32'h04);
            expect_reg(MODE, 32'd0);
            expect_reg(SNAP_LO, u_model.snap_time[31:0]);
            expect_reg(SNAP_HI, {16'd0, u_model.snap_time[47:32]});
            read_reg(INFO, value);
            if (value[27:16] !== 12'd2048 || value[5] !== 1'b1 || value[31:28] !== 4'd0 || value[15:8] !== 8'd0)
                fail("SNAPSHOT_INFO length or flag bit 5");
            if (u_model.snapshot_first_cycle != start)
                fail("snapshot did not start at the first sample after arming");
            read_spread;
            end_test;

            begin_test("snapshot armed inside a segment stores the next one, with gaps");
            settle;
            fill_channels(48, 2);
            start = next_slot(0) + 6;
            queue_segment(128, start, 1'b0);
            queue_segment(64, start, 1'b1);
            queue_segment(128, start, 1'b0);
            access_at(start + 40, 1'b1, MODE, 32'd1);
            wait_bridge_idle(3000);
            wait_cycles(2);
            expect_reg(STATUS, 32'h04);
            read_reg(INFO, value);
            if (value[27:16] !== 12'd64)
                fail("SNAPSHOT_INFO length of the 64-sample segment");
            if (u_model.snapshot_first_cycle != start + 128)
                fail("snapshot did not take the segment after the one in progress");
            read_channels(40);
            end_test;

            begin_test("snapshot of segments of odd length, 65 and 127 samples");
            for (i = 0; i < 2; i = i + 1) begin
                settle;
                write_reg(MODE, 32'd1, OK);
                start = next_slot(0) + 6;
                queue_segment(i ? 127 : 65, start, i);
                wait_bridge_idle(500);
                wait_cycles(4);
                expect_reg(STATUS, 32'h04);
                read_reg(INFO, value);
                if (value[27:16] !== (i ? 12'd127 : 12'd65))
                    fail("SNAPSHOT_INFO length of an odd-length segment");
                read_channels(i ? 66 : 34);
            end
            end_test;

            begin_test("refusals while armed, and a repeated arm");
            settle;
            bridge_empty = 1'b1;
            write_reg(MODE, 32'd1, OK);
            access(1'b0, WINDOW + 77, 32'd0);
            if (answer_ack !== 1'b1 || answer_status !== REFUSED)
                fail("window read while armed not refused");
            write_reg(WINDOW + 77, 32'h0AAA_0555, REFUSED);
            write_reg(MODE, 32'd2, REFUSED);
            write_reg(MODE, 32'd3, REFUSED);
            write_reg(MODE, 32'd1, OK);
            expect_reg(STATUS, 32'h41);
            write_reg(LENGTH, 32'd512, OK);
            write_reg(STRIDE, 32'd600, OK);
            write_reg(MODE, 32'd0, OK);
            expect_reg(STATUS, 32'h40);
            expect_reg(MODE, 32'd0);
            read_words(77, 1, 1);
            set_play(2048, 1, 48'd0, 32'd4096);
            bridge_empty = 1'b0;
            end_test;

            begin_test("arm clears complete and cut short");
            settle;
            write_reg(MODE, 32'd1, OK);
            start = next_slot(0) + 6;
            queue_segment(64, start, 1'b0);
            wait_bridge_idle(500);
            wait_cycles(2);
            expect_reg(STATUS, 32'h04);
            write_reg(MODE, 32'd0, OK);
            expect_reg(STATUS, 32'h04);
            write_reg(MODE, 32'd1, OK);
            expect_reg(STATUS, 32'h01);
            write_reg(MODE, 32'd0, OK);
            expect_reg(STATUS, 32'h00);
            end_test;

            begin_test("snapshot disarmed before its segment");
            settle;
            write_reg(MODE, 32'd1, OK);
            write_reg(MODE, 32'd0, OK);
            start = next_slot(0) + 4;
            queue_segment(64, start, 1'b0);
            wait_bridge_idle(500);
            expect_reg(STATUS, 32'h00);
            if (u_model.snapshot_first_cycle == start)
                fail("disarmed snapshot started");
            end_test;

            begin_test("snapshot cut short by a write of 0 while storing");
            settle;
            write_reg(MODE, 32'd1, OK);
            start = next_slot(0) + 6;
            queue_segment(256, start, 1'b0);
            access_at(start + 101, 1'b1, MODE, 32'd0);
            expect_reg(STATUS, 32'h08);
            expect_reg(MODE, 32'd0);
            access(1'b0, INFO, 32'd0);
            wait_bridge_idle(500);
            read_channels(60);
            end_test;

            begin_test("snapshot cut short by a seg_first while storing");
            settle;
            write_reg(MODE, 32'd1, OK);
            start = next_slot(0) + 6;
            queue_segment(256, start, 1'b0);
            queue_segment(64, start, 1'b0);
            wait_cycle(start + 50);
            seg_ready = 1'b0;
            wait_cycles(3);
            seg_ready = 1'b1;
            wait_bridge_idle(800);
            wait_cycles(2);
            expect_reg(STATUS, 32'h08);
            access(1'b0, INFO, 32'd0);
            read_channels(33);
            end_test;

            begin_test("snapshot cut short by a 2049th sample");
            settle;
            for (i = 0; i < 16; i = i + 1) begin
                fill_words(1024 * i, 2, 3);
                fill_words(1024 * i + 1022, 2, 3);
            end
            write_reg(MODE, 32'd1, OK);
            start = next_slot(0) + 6;
            queue_segment(2050, start, 1'b0);
            wait_bridge_idle(2500);
            wait_cycles(2);
            expect_reg(STATUS, 32'h08);
            read_reg(INFO, value);
            if (value[27:16] !== 12'd2048)
                fail("SNAPSHOT_INFO length after a 2049th sample is not 2048");
            for (i = 0; i < 16; i = i + 1) begin
                read_words(1024 * i, 2, 1);
                read_words(1024 * i + 1022, 2, 1);
            end
            end_test;

            // The last pair reaches the memory two cycles after the last
            // sample.  A read is refused until the snapshot has ended, at
            // most three cycles after its last sample, and returns the
            // stored word from then on.
            begin_test("window read in the first cycles after snapshot completion");
            for (i = 0; i <= 5; i = i + 1) begin
                settle;
                write_reg(MODE, 32'd1, OK);
                start = next_slot(0) + 6;
                queue_segment(64, start, 1'b0);
                access_at(start + 63 + i, 1'b0, WINDOW + 1024 * (3 * i) + 31, 32'd0);
                if (answer_ack !== 1'b1 || (answer_status !== OK && answer_status !== REFUSED))
                    fail("window read near completion answered neither OK nor REFUSED");
                if (i == 0 && answer_status !== REFUSED)
                    fail("window read in the cycle of the last sample not refused");
                if (i > 3 && answer_status !== OK)
                    fail("window read more than three cycles after the last sample not answered OK");
                if (i > 0 && answer_status === OK
                    && answer_data !== {4'd0, sample_of(u_model.snap_time + 63, 3 * i), 4'd0,
                                        sample_of(u_model.snap_time + 62, 3 * i)}) begin
                    fail("window read after completion does not return the stored word");
                    $display("    read %0d cycles after the last sample: %h", i, answer_data);
                end
                if (i > 0)
                    $display("    read %0d cycles after the last sample: status %0d", i, answer_status);
            end
            end_test;
        end
    endtask

    // ---- playback ----------------------------------------------------------------
    task start_play;
        begin
            bridge_empty = 1'b1;
            write_reg(MODE, 32'd2, OK);
        end
    endtask

    task wait_first_played;
        begin
            while (u_model.playing && !u_model.play_started)
                wait_cycles(1);
        end
    endtask

    task test_playback;
        begin
            begin_test("playback of one 2048-sample segment");
            settle;
            write_reg(MODE, 32'd1, OK);
            write_reg(MODE, 32'd0, OK);
            set_play(2048, 1, 48'h8765_4321_0FED, 32'd4096);
            start_play;
            expect_reg(STATUS, 32'h50);
            expect_reg(MODE, 32'd2);
            wait_window_idle(2200);
            expect_reg(STATUS, 32'h40);
            expect_reg(MODE, 32'd0);
            expect_reg(PLAYED, 32'd1);
            latency = u_model.start_latency;
            $display("    first played sample %0d cycles after the access", latency);
            if (u_model.played_segments != 1)
                fail("not one segment played");
            end_test;

            begin_test("playback of five 64-sample segments back to back");
            settle;
            set_play(64, 5, 48'h0000_0001_0000, 32'd64);
            count_before = u_model.played_segments;
            start_play;
            wait_window_idle(600);
            expect_reg(PLAYED, 32'd6);
            if (u_model.played_segments != count_before + 5)
                fail("not five segments played");
            if (u_model.played_end_cycle - u_model.played_first_cycle != 5 * 64 - 1)
                fail("played segments not back to back");
            end_test;

            begin_test("playback times modulo 2^48");
            settle;
            set_play(1024, 3, 48'hFFFF_FFFF_FA00, 32'd1100);
            start_play;
            wait_window_idle(4000);
            expect_reg(PLAYED, 32'd9);
            set_play(64, 2, 48'hFFFF_FFFF_FFE0, 32'hFFFF_FFFF);
            start_play;
            wait_window_idle(400);
            expect_reg(PLAYED, 32'd11);
            end_test;

            begin_test("playback deadline stopped, stop pending");
            settle;
            set_play(128, 0, 48'h0000_0400_0000, 32'd200);
            count_before = u_model.played_segments;
            start_play;
            wait_first_played;
            wait_cycle(u_model.played_first_cycle + 3 * 128 + 40);
            write_reg(MODE, 32'd0, OK);
            expect_reg(STATUS, 32'h70);
            expect_reg(MODE, 32'd2);
            wait_window_idle(400);
            expect_reg(STATUS, 32'h40);
            if (u_model.played_segments != count_before + 4)
                fail("a segment after the stop was played, or the segment in progress was not completed");
            write_reg(PLAYED, 32'd0, OK);
            end_test;

            begin_test("refusals during playback and stop pending");
            settle;
            set_play(2048, 1, 48'h0000_0500_0000, 32'd2048);
            start_play;
            write_reg(MODE, 32'd1, REFUSED);
            write_reg(MODE, 32'd2, REFUSED);
            write_reg(MODE, 32'd3, REFUSED);
            write_reg(WINDOW + 9, 32'h0111_0222, REFUSED);
            write_reg(LENGTH, 32'd64, REFUSED);
            write_reg(COUNT, 32'd3, REFUSED);
            write_reg(TIME_LO, 32'd5, REFUSED);
            write_reg(TIME_HI, 32'd5, REFUSED);
            write_reg(STRIDE, 32'd5000, REFUSED);
            write_reg(STATUS, 32'd0, REFUSED);
            write_reg(SNAP_LO, 32'd0, REFUSED);
            write_reg(INFO, 32'd0, REFUSED);
            write_reg(PLAYED, 32'd0, OK);
            read_words(9, 1, 1);
            write_reg(MODE, 32'd0, OK);
            write_reg(MODE, 32'd0, OK);
            write_reg(MODE, 32'd1, REFUSED);
            write_reg(MODE, 32'd2, REFUSED);
            write_reg(LENGTH, 32'd64, REFUSED);
            write_reg(STRIDE, 32'd64, REFUSED);
            write_reg(WINDOW + 9, 32'h0111_0222, REFUSED);
            expect_reg(STATUS, 32'h70);
            wait_window_idle(2200);
            expect_reg(LENGTH, 32'd2048);
            expect_reg(COUNT, 32'd1);
            expect_reg(TIME_LO, 32'h0500_0000);
            expect_reg(STRIDE, 32'd2048);
            expect_reg(PLAYED, 32'd1);
            write_reg(LENGTH, 32'd64, OK);
            end_test;

            begin_test("playback start refusals");
            settle;
            set_play(2048, 1, 48'd0, 32'd2047);
            bridge_empty = 1'b1;
            write_reg(MODE, 32'd2, REFUSED);
            write_reg(STRIDE, 32'd2048, OK);
            bridge_empty = 1'b0;
            write_reg(MODE, 32'd2, REFUSED);
            expect_reg(STATUS, 32'h00);
            bridge_empty = 1'b1;
            write_reg(MODE, 32'd1, OK);
            write_reg(MODE, 32'd2, REFUSED);
            write_reg(MODE, 32'd0, OK);
            write_reg(MODE, 32'd2, OK);
            expect_reg(STATUS, 32'h50);
            write_reg(MODE, 32'd0, OK);
            wait_window_idle(2200);
            end_test;

            begin_test("bridge_empty taken in the cycle of the access");
            settle;
            set_play(64, 1, 48'd0, 32'd64);
            bridge_empty = 1'b0;
            at = next_slot(0) + 4;
            wait_cycle(at);
            bridge_empty = 1'b1;
            fork
                access_at(at, 1'b1, MODE, 32'd2);
                begin
                    wait_cycle(at + 1);
                    bridge_empty = 1'b0;
                end
            join
            if (answer_status !== OK)
                fail("playback refused with the bridge empty in the cycle of the access");
            wait_window_idle(200);
            at = next_slot(0) + 4;
            wait_cycle(at - 2);
            bridge_empty = 1'b1;
            wait_cycle(at);
            bridge_empty = 1'b0;
            fork
                access_at(at, 1'b1, MODE, 32'd2);
                begin
                    wait_cycle(at + 1);
                    bridge_empty = 1'b1;
                end
            join
            if (answer_status !== REFUSED)
                fail("playback accepted with the bridge not empty in the cycle of the access");
            bridge_empty = 1'b0;
            end_test;

            begin_test("window reads during playback change no sample");
            settle;
            set_play(2048, 2, 48'h0000_7777_0000, 32'd2100);
            count_before = u_model.play_gaps;
            start_play;
            while (u_model.playing) begin
                k = (u_model.cycle * 37) % 16384;
                access(1'b0, WINDOW + k, 32'd0);
                if (answer_ack !== 1'b1 || answer_status !== OK)
                    fail("window read during playback not answered OK");
            end
            $display("    %0d played-sample gaps for the reads", u_model.play_gaps - count_before);
            end_test;

            begin_test("SEGMENTS_PLAYED clear meets the count of a segment");
            settle;
            set_play(64, 3, 48'd0, 32'd64);
            write_reg(PLAYED, 32'd0, OK);
            at = next_slot(0);
            bridge_empty = 1'b1;
            access_at(at, 1'b1, MODE, 32'd2);
            // clear in the cycle of the last sample of segment 1: its count is lost
            access_at(at + latency + 127, 1'b1, PLAYED, 32'd0);
            wait_window_idle(300);
            expect_reg(PLAYED, 32'd1);
            at = next_slot(0);
            access_at(at, 1'b1, MODE, 32'd2);
            // clear in the cycle after it: only segment 2 follows
            access_at(at + latency + 128, 1'b1, PLAYED, 32'd0);
            wait_window_idle(300);
            expect_reg(PLAYED, 32'd1);
            at = next_slot(0);
            access_at(at, 1'b1, MODE, 32'd2);
            // clear in the cycle before it: segment 1 and 2 follow
            access_at(at + latency + 126, 1'b1, PLAYED, 32'd0);
            wait_window_idle(300);
            expect_reg(PLAYED, 32'd2);
            end_test;
        end
    endtask

    // ---- mode writes at segment boundaries -----------------------------------------
    reg [8*40-1:0] setup_name, boundary_name;

    task sweep;
        input integer setup;
        input integer mode_value;
        input integer which;
        begin
            case (setup)
                0: setup_name = "idle";
                1: setup_name = "snapshot armed before it";
                2: setup_name = "snapshot armed in the segment before";
                3: setup_name = "playback of three";
                4: setup_name = "playback with stop pending";
                default: setup_name = "idle, bridge empty after it";
            endcase
            if (setup == 3 && which == 2)
                boundary_name = "first played sample";
            else if (setup == 3)
                boundary_name = which ? "last sample of segment 1" : "first sample of segment 1";
            else if (setup == 4)
                boundary_name = "last sample of segment 0";
            else if (setup == 2)
                boundary_name = which ? "last sample" : "next first sample";
            else
                boundary_name = which ? "last sample" : "first sample";
            $sformat(name, "mode %0d written at -3 to +3 of the %0s, %0s", mode_value, boundary_name, setup_name);
            begin_test(name);
            for (d = -3; d <= 3; d = d + 1) begin
                settle;
                iteration_errors = all_errors(0);
                bridge_empty = 1'b0;
                case (setup)
                    0, 1: begin
                        if (setup == 1)
                            write_reg(MODE, 32'd1, OK);
                        start = next_slot(0) + 10;
                        queue_segment(64, start, 1'b0);
                        boundary = which ? start + 63 : start;
                    end
                    2: begin
                        start = next_slot(0) + 6;
                        queue_segment(64, start, 1'b0);
                        queue_segment(64, start, 1'b0);
                        access_at(start + 20, 1'b1, MODE, 32'd1);
                        boundary = which ? start + 63 : start + 64;
                    end
                    3: begin
                        set_play(64, 3, 48'h0000_1000_0000, 32'd100);
                        bridge_empty = 1'b1;
                        at = next_slot(0);
                        access_at(at, 1'b1, MODE, 32'd2);
                        first_out = at + latency;
                        boundary = (which == 2) ? first_out : which ? first_out + 127 : first_out + 64;
                    end
                    4: begin
                        set_play(64, 0, 48'h0000_2000_0000, 32'd64);
                        bridge_empty = 1'b1;
                        at = next_slot(0);
                        access_at(at, 1'b1, MODE, 32'd2);
                        first_out = at + latency;
                        access_at(first_out + 10, 1'b1, MODE, 32'd0);
                        boundary = first_out + 63;
                    end
                    default: begin
                        set_play(64, 1, 48'h0000_3000_0000, 32'd64);
                        start = next_slot(0) + 10;
                        queue_segment(64, start, 1'b0);
                        boundary = start + 63;
                    end
                endcase
                at = boundary + d;
                if (at < next_slot(0)) begin
                    sweep_skipped = sweep_skipped + 1;
                    $display("    offset %0d not reachable, three cycles after the access before it", d);
                end else begin
                    sweep_points = sweep_points + 1;
                    fork
                        access_at(at, 1'b1, MODE, mode_value);
                        if (setup == 5) begin
                            wait_cycle(start + 64);
                            bridge_empty = 1'b1;
                        end
                    join
                    if (answer_ack !== 1'b1)
                        fail("no answer to the mode write");
                end
                settle;
                access(1'b0, STATUS, 32'd0);
                if (all_errors(0) != iteration_errors) begin
                    $display("    errors above at offset %0d; core reset to bring model and window together", d);
                    resync;
                end
            end
            end_test;
        end
    endtask

    task test_sweeps;
        integer setup, which;
        begin
            sweep_points  = 0;
            sweep_skipped = 0;
            for (setup = 0; setup <= 5; setup = setup + 1)
                for (v = 0; v <= 3; v = v + 1)
                    for (which = (setup >= 4 ? 1 : 0); which <= (setup == 3 ? 2 : 1); which = which + 1)
                        sweep(setup, v, which);
            $display("    %0d boundary points written, %0d not reachable", sweep_points, sweep_skipped);
        end
    endtask

    // ---- core reset ------------------------------------------------------------------
    integer reset_word;

    // Playback after the reset, the longest case, comes once in thirteen.
    function integer access_kind;
        input integer index;
        begin
            access_kind = (index % 13) % 6;
            if (access_kind == 4)
                access_kind = 6;
            if (index % 13 == 12)
                access_kind = 4;
        end
    endfunction

    task first_access;
        input integer kind;
        input integer first;
        begin
            case (kind)
                0: access_at(first, 1'b0, STATUS, 32'd0);
                1: begin
                    reset_word = 1024 * (first % 16) + 40;
                    access_at(first, 1'b1, WINDOW + reset_word, pattern(first, 9));
                end
                2: access_at(first, 1'b0, WINDOW + 3, 32'd0);
                3: begin
                    access_at(first, 1'b1, MODE, 32'd1);
                    write_reg(MODE, 32'd0, OK);
                end
                4: begin
                    bridge_empty = 1'b1;
                    access_at(first, 1'b1, MODE, 32'd2);
                end
                5: access_at(first, 1'b1, LENGTH, 32'd64);
                default: access_at(first, 1'b1, MODE, 32'd0);
            endcase
            if (answer_ack !== 1'b1)
                fail("no answer to the access in the first cycle after the core reset");
            if (kind == 1)
                read_words(reset_word, 1, 1);
        end
    endtask

    // The reset values are the model's; the explicit reads below name the
    // registers that a reset must clear.
    task expect_reset_values;
        input integer kind;
        begin
            if (kind != 5)
                expect_reg(LENGTH, 32'd2048);
            expect_reg(COUNT, 32'd1);
            expect_reg(TIME_LO, 32'd0);
            expect_reg(TIME_HI, 32'd0);
            expect_reg(STRIDE, 32'd4096);
            expect_reg(SNAP_LO, 32'd0);
            expect_reg(SNAP_HI, 32'd0);
            expect_reg(INFO, 32'd0);
            if (kind != 4)
                expect_reg(PLAYED, 32'd0);
            access(1'b0, STATUS, 32'd0);
            access(1'b0, MODE, 32'd0);
        end
    endtask

    task test_resets;
        integer first, hold, kind;
        begin
            begin_test("core reset at every cycle of a snapshot");
            for (i = 0; i < 72; i = i + 1) begin
                settle;
                bridge_empty = 1'b0;
                set_play(128, 2, 48'h0000_00AB_CDEF, 32'd300);
                write_reg(PLAYED, 32'd0, OK);
                write_reg(MODE, 32'd1, OK);
                start = next_slot(0) + 6;
                queue_segment(64, start, (i % 3) == 0);
                kind = access_kind(i);
                iteration_errors = all_errors(0);
                reset_fall_at(start - 3 + i, reset_offsets[i % 4]);
                reset_release(2 + i % 5, first);
                seg_ready = 1'b1;
                first_access(kind, first);
                expect_reset_values(kind);
                read_four_channels(34);
                bridge_empty = 1'b0;
                if (all_errors(0) != iteration_errors)
                    $display("    errors above: reset %0.1f ns into cycle %0d, first sample at cycle %0d",
                             reset_offsets[i % 4], start - 3 + i, start);
            end
            end_test;

            begin_test("core reset at every cycle of a playback");
            for (i = 0; i < latency + 131; i = i + 1) begin
                settle;
                set_play(64, 2, 48'h0000_0C00_0000, 32'd64);
                write_reg(PLAYED, 32'd0, OK);
                bridge_empty = 1'b1;
                at = next_slot(0);
                access_at(at, 1'b1, MODE, 32'd2);
                kind = access_kind(i + 3);
                reset_fall_at(at + 2 + i, reset_offsets[i % 4]);
                bridge_empty = (i % 2);
                reset_release(2 + i % 4, first);
                seg_ready = 1'b1;
                first_access(kind, first);
                expect_reset_values(kind);
                read_words(1024 * (i % 16), 16, 1);
                bridge_empty = 1'b0;
            end
            end_test;

            begin_test("core reset during window writes");
            for (i = 0; i < 40; i = i + 1) begin
                settle;
                at = next_slot(0);
                k = at + (i % 26);
                fork
                    for (b = 0; b < 8; b = b + 1)
                        if (at + 3 * b <= k)
                            access_at(at + 3 * b, 1'b1, WINDOW + 200 + 16 * i + b, pattern(16 * i + b, 20 + i));
                    reset_fall_at(k, reset_offsets[i % 4]);
                join
                reset_release(3, first);
                seg_ready = 1'b1;
                first_access(access_kind(i + 5), first);
                read_words(200 + 16 * i, 8, 1);
            end
            end_test;
        end
    endtask

    task run_tests;
        begin
            #60 keep_rst_n = 1'b1;
            #60;
            @(posedge clk);
            #0.3 rst_n = 1'b1;
            #0.7 last_access = u_model.cycle - 3;
            seg_ready = 1'b1;
            test_registers;
            test_pass_through;
            test_snapshot;
            test_playback;
            test_sweeps;
            test_resets;
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_window.vcd");
            $dumpvars(0, tb_window);
        end
        if ($test$plusargs("stop_at_failure"))
            stop_at_failure = 1'b1;
        run_tests;
        finish_run;
    end

    initial begin
        #40_000_000;
        $display("ERROR time-out");
        $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end

endmodule
