// ============================================================================
// tb_window_bridge.v : sample window with the speed bridge, hand-over
// ============================================================================
`timescale 1ns/1ps
module tb_window_bridge;

    // ========================================================================
    // clocks and resets
    // ========================================================================
    // The core half period is a little off 9.375 ns so that the phase
    // between sys and core drifts through every value.
    reg sys_clk = 1'b0, clk = 1'b0, sup_clk = 1'b0;
    reg sys_rst_n = 1'b0, rst_n = 1'b0, keep_rst_n = 1'b0;
    reg seg_ready = 1'b0;

    always #6.25 sys_clk = !sys_clk;
    initial begin
        #3.1;
        forever #9.3771 clk = !clk;
    end
    always #20 sup_clk = !sup_clk;

    // ========================================================================
    // capture source
    // ========================================================================
    reg  [47:0]  sys_time = 48'h0000_5100_0000;
    reg          cap_on = 1'b0;
    reg  [191:0] cap_sample;
    reg  [47:0]  cap_time;
    reg          cap_valid = 1'b0;
    integer      ch;

    function [11:0] sample_of;
        input [47:0] t;
        input integer c;
        sample_of = t[11:0] * (2 * c + 1) + t[23:12] + 97 * c;
    endfunction

    always @(posedge sys_clk) begin
        sys_time <= sys_time + 48'd1;
        cap_time <= #1 sys_time;
        for (ch = 0; ch < 16; ch = ch + 1)
            cap_sample[12*ch +: 12] <= #1 sample_of(sys_time, ch);
        cap_valid <= #1 cap_on;
    end

    // ========================================================================
    // supervision stand-in: seal answers and the mask handshake
    // ========================================================================
    reg        seal_ok = 1'b0, seal_drop = 1'b0;
    reg        mask_req = 1'b0;
    wire       seal_req, seal_buffer, mask_ack;
    reg  [1:0] seal_req_sync = 2'b00, mask_ack_sync = 2'b00;
    reg  [1:0] sup_seal = 2'd0;
    integer    sup_count = 0;

    always @(posedge sup_clk) begin
        seal_req_sync <= {seal_req_sync[0], seal_req};
        mask_ack_sync <= {mask_ack_sync[0], mask_ack};
        case (sup_seal)
            2'd0:
                if (seal_req_sync[1]) begin
                    sup_seal  <= 2'd1;
                    sup_count <= 30;
                end
            2'd1:
                if (sup_count == 0) begin
                    seal_ok  <= 1'b1;
                    sup_seal <= 2'd2;
                end else
                    sup_count <= sup_count - 1;
            default:
                if (!seal_req_sync[1]) begin
                    seal_ok  <= 1'b0;
                    sup_seal <= 2'd0;
                end
        endcase
    end

    // ========================================================================
    // devices
    // ========================================================================
    reg          rbus_valid = 1'b0, rbus_write = 1'b0;
    reg  [15:0]  rbus_addr = 16'd0;
    reg  [31:0]  rbus_wdata = 32'd0;
    wire         bridge_ack, window_ack;
    wire [31:0]  bridge_rdata, window_rdata;
    wire [2:0]   bridge_status, window_status;
    wire         rbus_ack    = bridge_ack | window_ack;
    wire [31:0]  rbus_rdata  = bridge_rdata | window_rdata;
    wire [2:0]   rbus_status = bridge_status | window_status;

    wire         b_valid, b_first, b_restart, b_update, b_last, bridge_seg_ready;
    wire [191:0] b_sample;
    wire [47:0]  b_time;
    wire [7:0]   b_flags;
    wire         seg_valid, seg_first, seg_restart, seg_update, seg_last;
    wire [191:0] seg_sample;
    wire [47:0]  seg_time;
    wire [7:0]   seg_flags;
    wire         recording, segment_dropped_event, bridge_empty, window_playing;

    speed_bridge dut_bridge (
        .sys_clk(sys_clk), .sys_rst_n(sys_rst_n),
        .core_clk(clk), .core_rst_n(rst_n),
        .cap_sample(cap_sample), .cap_valid(cap_valid), .cap_time(cap_time),
        .time_valid(1'b1), .frame_lock_a(1'b1), .frame_lock_b(1'b1),
        .seal_req(seal_req), .seal_buffer(seal_buffer),
        .seal_ok(seal_ok), .seal_drop(seal_drop),
        .drop_epoch(2'd0), .flag_epoch(8'd0),
        .mask_req(mask_req), .mask_ack(mask_ack),
        .seg_valid(b_valid), .seg_sample(b_sample), .seg_first(b_first),
        .seg_time(b_time), .seg_restart(b_restart), .seg_update(b_update),
        .seg_flags(b_flags), .seg_last(b_last), .seg_ready(bridge_seg_ready),
        .recording(recording), .segment_dropped_event(segment_dropped_event),
        .capture_status_a(16'd0), .capture_status_b(16'd0),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write),
        .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .bridge_rbus_ack(bridge_ack), .bridge_rbus_rdata(bridge_rdata),
        .bridge_rbus_status(bridge_status),
        .bridge_empty(bridge_empty), .window_playing(window_playing));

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
        .window_rbus_ack(window_ack), .window_rbus_rdata(window_rdata), .window_rbus_status(window_status));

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
        .rbus_ack(window_ack), .rbus_rdata(window_rdata), .rbus_status(window_status));

    // ========================================================================
    // result bookkeeping
    // ========================================================================
    integer errors = 0;
    integer bridge_whole = 0, bridge_cut = 0, played_whole = 0;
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
            $display("window and bridge: %0d checks, %0d errors, %0d bridge segments and %0d played seen",
                     checks_passed + checks_failed, all_errors(0), bridge_whole, played_whole);
            $display("%0d passed, %0d failed", checks_passed, checks_failed);
            $finish;
        end
    endtask

    // ========================================================================
    // chip side: segments at the port
    // ========================================================================
    // A segment whose first sample comes while the window plays is a
    // played one, every other one comes from the bridge.  Bridge segments
    // must come in order of time, whole and with the recorded samples.
    integer     seg_length = 2048;
    reg         in_bridge_segment = 1'b0, in_played_segment = 1'b0;
    reg  [47:0] segment_start, previous_end = 48'd0;
    integer     segment_samples;
    integer     n;
    reg         sample_bad;
    reg         recording_allowed = 1'b0;

    always @(negedge clk) begin
        if (!rst_n) begin
            if (in_bridge_segment)
                bridge_cut = bridge_cut + 1;
            in_bridge_segment = 1'b0;
            in_played_segment = 1'b0;
        end else if (seg_valid === 1'b1) begin
            if (seg_first) begin
                if (in_bridge_segment)
                    bridge_cut = bridge_cut + 1;
                in_bridge_segment = !window_playing;
                in_played_segment = window_playing;
                segment_start     = seg_time;
                segment_samples   = 0;
                if (in_bridge_segment) begin
                    if (seg_time < previous_end)
                        fail("bridge segment out of order or sent again");
                    if (!recording_allowed)
                        fail("bridge segment opened after the bridge was empty and before RECORD_ENABLE was set");
                end
            end
            if (in_bridge_segment) begin
                if (seg_time !== segment_start + segment_samples)
                    fail("bridge seg_time not contiguous");
                sample_bad = 1'b0;
                for (n = 0; n < 16; n = n + 1)
                    if (seg_sample[12*n +: 12] !== sample_of(seg_time, n))
                        sample_bad = 1'b1;
                if (sample_bad)
                    fail("bridge sample differs from the recorded value");
                segment_samples = segment_samples + 1;
                if (seg_last) begin
                    if (segment_samples != seg_length)
                        fail("bridge segment length differs from SEG_LENGTH");
                    bridge_whole      = bridge_whole + 1;
                    previous_end      = segment_start + segment_samples;
                    in_bridge_segment = 1'b0;
                end
            end else if (in_played_segment && seg_last) begin
                played_whole      = played_whole + 1;
                in_played_segment = 1'b0;
            end
        end
    end

    // ========================================================================
    // hand-over assertions
    // ========================================================================
    // The recorder and replayer are looked at only here, while the window
    // plays: nothing may be written, offered or held.
    always @(posedge sys_clk)
        if (window_playing === 1'b1 && dut_bridge.u_recorder.wr_en === 1'b1)
            fail("recorder writes a buffer during playback");

    always @(negedge clk)
        if (window_playing === 1'b1) begin
            if (dut_bridge.u_recorder.full !== 2'b00)
                fail("a bridge buffer is offered during playback");
            if (dut_bridge.u_replayer.hold !== 2'b00)
                fail("the replayer holds a buffer during playback");
        end

    // bridge_empty is low for 128 core cycles after the last set value of
    // RECORD_ENABLE and after the core reset release, and while a sys reset
    // entry is under way; no bridge sample comes while it is high.  It may
    // fall up to two cycles after RECORD_ENABLE is written, because the
    // next access comes three cycles after the write at the earliest.
    integer since_release = 0, mask_cycles = 0;
    reg     enable_on = 1'b0;
    integer enable_last = -1000, enable_first = -1000;
    integer empty_cycles = 0;

    always @(negedge clk) begin
        if (!rst_n) begin
            since_release = 0;
            enable_on     = 1'b0;
        end else begin
            since_release = since_release + 1;
            mask_cycles   = mask_req ? mask_cycles + 1 : 0;
            if (bridge_empty === 1'b1) begin
                empty_cycles = empty_cycles + 1;
                if (since_release <= 128)
                    fail("bridge_empty within 128 cycles of the core reset release");
                if ((enable_on && u_model.cycle >= enable_first + 3) || u_model.cycle - enable_last < 128)
                    fail("bridge_empty within 128 cycles of RECORD_ENABLE");
                if (mask_cycles > 5 || !sys_rst_n)
                    fail("bridge_empty during a sys reset entry");
                if (b_valid === 1'b1)
                    fail("bridge sample while bridge_empty is high");
                if (!enable_on)
                    recording_allowed = 1'b0;
            end else if (bridge_empty !== 1'b0)
                fail("bridge_empty unknown");
        end
    end

    // ========================================================================
    // register bus
    // ========================================================================
    localparam [15:0] CONTROL = 16'h0004, SEG_LENGTH = 16'h0006, RECORDED = 16'h0024, DROPPED = 16'h0025,
                      REPLAYED = 16'h0026, PLAYED = 16'h0031, MODE = 16'h0300, STATUS = 16'h0301,
                      LENGTH = 16'h0302, COUNT = 16'h0303, TIME_LO = 16'h0304, TIME_HI = 16'h0305,
                      STRIDE = 16'h0306, WINDOW = 16'hC000;
    localparam [2:0]  OK = 3'd0, REFUSED = 3'd1;

    integer    last_access = -100;
    reg        answer_ack;
    reg [31:0] answer_data;
    reg [2:0]  answer_status;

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

    function integer next_slot;
        input dummy;
        next_slot = (last_access + 3 > u_model.cycle + 1) ? last_access + 3 : u_model.cycle + 1;
    endfunction

    task access_at;
        input integer    at;
        input            write;
        input [15:0]     addr;
        input [31:0]     wdata;
        begin
            if (at < last_access + 3)
                fail("bench: accesses closer than three cycles");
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
            // RECORD_ENABLE holds a set value up to the cycle of the write that clears it
            if (write && addr == CONTROL && rbus_ack === 1'b1 && rbus_status === OK) begin
                if (enable_on && !wdata[0])
                    enable_last = at;
                if (!enable_on && wdata[0]) begin
                    enable_first = at;
                    recording_allowed = 1'b1;
                end
                enable_on = wdata[0];
            end
        end
    endtask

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

    // ========================================================================
    // sequences
    // ========================================================================
    task wait_empty;
        input integer limit;
        integer deadline;
        begin
            deadline = u_model.cycle + limit;
            while (bridge_empty !== 1'b1 && u_model.cycle < deadline)
                wait_cycles(1);
            if (bridge_empty !== 1'b1)
                fail("bridge_empty not reached");
        end
    endtask

    task wait_idle;
        input integer limit;
        integer deadline;
        begin
            deadline = u_model.cycle + limit;
            while (u_model.playing && u_model.cycle < deadline)
                wait_cycles(1);
            if (u_model.playing)
                fail("playback did not end");
        end
    endtask

    task start_recording;
        begin
            write_reg(CONTROL, 32'd1, OK);
        end
    endtask

    // counters cleared with the bridge empty, so every segment is counted
    integer bridge_mark, played_mark;

    task clear_counts;
        begin
            write_reg(RECORDED, 32'd0, OK);
            write_reg(DROPPED, 32'd0, OK);
            write_reg(REPLAYED, 32'd0, OK);
            write_reg(PLAYED, 32'd0, OK);
            bridge_mark = bridge_whole;
            played_mark = played_whole;
        end
    endtask

    reg [31:0] recorded_count, dropped_count, replayed_count, played_count;

    // With a sys reset the drops are counted but not known beforehand.
    task expect_counts;
        input integer dropped_expected;
        begin
            read_reg(RECORDED, recorded_count);
            read_reg(DROPPED, dropped_count);
            read_reg(REPLAYED, replayed_count);
            read_reg(PLAYED, played_count);
            $display("    recorded %0d dropped %0d replayed %0d played %0d, seen %0d bridge and %0d played",
                     recorded_count, dropped_count, replayed_count, played_count,
                     bridge_whole - bridge_mark, played_whole - played_mark);
            if (replayed_count != bridge_whole - bridge_mark)
                fail("SEGMENTS_REPLAYED differs from the bridge segments seen");
            if (dropped_expected >= 0 && recorded_count != replayed_count)
                fail("a recorded segment was not replayed");
            if (dropped_expected < 0 && recorded_count > replayed_count + dropped_count)
                fail("a recorded segment was neither replayed nor dropped");
            if (dropped_expected >= 0 && dropped_count != dropped_expected)
                fail("segments dropped");
            if (played_count != played_whole - played_mark)
                fail("SEGMENTS_PLAYED differs from the played segments seen");
        end
    endtask

    task sys_reset_via_mask;
        input integer reset_ns;
        begin
            @(posedge sup_clk);
            mask_req <= 1'b1;
            wait (mask_ack_sync[1]);
            @(posedge sup_clk);
            #1.3 sys_rst_n = 1'b0;
            #(reset_ns);
            @(posedge sys_clk) sys_rst_n <= #1 1'b1;
            repeat (64) @(posedge sys_clk);
            @(posedge sup_clk);
            mask_req <= 1'b0;
            n = 0;
            while (n < 8) begin
                @(posedge sup_clk);
                n = mask_ack_sync[1] ? 0 : n + 1;
            end
        end
    endtask

    // ========================================================================
    // tests
    // ========================================================================
    reg [31:0] value;
    integer    i, at, first, accepted_at, tries, control_at;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_window_bridge.vcd");
            $dumpvars(0, tb_window_bridge);
        end
        if ($test$plusargs("stop_at_failure"))
            stop_at_failure = 1'b1;

        // ---- reset ------------------------------------------------------------
        begin_test("bridge_empty after the resets, and the window map");
        #100 keep_rst_n = 1'b1;
        @(posedge sys_clk) sys_rst_n <= #1 1'b1;
        @(posedge clk);
        #0.3 rst_n = 1'b1;
        #0.7 last_access = u_model.cycle - 3;
        seg_ready = 1'b1;
        access_at(u_model.cycle, 1'b1, MODE, 32'd2);
        if (answer_status !== REFUSED)
            fail("playback accepted in the first cycle after the resets");
        expect_reg(CONTROL, 32'd0);
        for (i = 0; i < 1024; i = i + 1)
            write_reg(WINDOW + 1024 * (i % 16) + i / 16, {4'd0, i[11:0], 4'd0, ~i[11:0]}, OK);
        wait_empty(2000);
        cap_on = 1'b1;
        write_reg(SEG_LENGTH, 32'd64, OK);
        seg_length = 64;
        write_reg(LENGTH, 32'd64, OK);
        write_reg(STRIDE, 32'd64, OK);
        write_reg(TIME_LO, 32'h7000_0000, OK);
        end_test;

        // ---- RECORD_ENABLE ----------------------------------------------------
        begin_test("playback refused while recording, CONTROL refused while playing");
        clear_counts;
        start_recording;
        wait_cycles(1500);
        write_reg(MODE, 32'd2, REFUSED);
        write_reg(CONTROL, 32'd0, OK);
        wait_empty(3000);
        expect_counts(0);
        clear_counts;
        write_reg(COUNT, 32'd0, OK);
        write_reg(MODE, 32'd2, OK);
        wait_cycles(100);
        write_reg(CONTROL, 32'd1, REFUSED);
        expect_reg(CONTROL, 32'd0);
        write_reg(SEG_LENGTH, 32'd64, OK);
        write_reg(MODE, 32'd0, OK);
        wait_idle(200);
        write_reg(CONTROL, 32'd0, OK);
        expect_counts(0);
        end_test;

        // ---- request in the transfer that stops recording --------------------
        for (i = 0; i < 16; i = i + 1) begin
            if (i == 0)
                begin_test("playback requested with CONTROL = 0 at SEG_LENGTH 64, sixteen phases");
            wait_empty(3000);
            clear_counts;
            write_reg(COUNT, 32'd2, OK);
            start_recording;
            wait_cycles(400 + 7 * i);
            write_reg(CONTROL, 32'd0, OK);
            control_at = last_access;
            at = next_slot(0);
            access_at(at, 1'b1, MODE, 32'd2);
            if (answer_status !== REFUSED)
                fail("playback accepted three cycles after CONTROL = 0");
            tries = 1;
            while (answer_status !== OK && tries < 200) begin
                wait_cycles(4 + i % 8);
                access(1'b1, MODE, 32'd2);
                tries = tries + 1;
            end
            if (answer_status !== OK)
                fail("playback never accepted after the bridge emptied");
            accepted_at = last_access;
            if (accepted_at - control_at < 128)
                fail("playback accepted within 128 cycles of CONTROL = 0");
            wait_idle(400);
            write_reg(MODE, 32'd0, OK);
            expect_counts(0);
            if (i == 15) begin
                $display("    last request accepted %0d cycles after CONTROL = 0", accepted_at - control_at);
                end_test;
            end
        end

        // ---- core reset -------------------------------------------------------
        begin_test("playback requested in the first cycle after a core reset");
        wait_empty(3000);
        start_recording;
        wait_cycles(300);
        @(posedge clk);
        #5.1 rst_n = 1'b0;
        seg_ready = 1'b0;
        repeat (6) @(posedge clk);
        #0.3 rst_n = 1'b1;
        #0.7 first = u_model.cycle;
        last_access = first - 3;
        seg_ready = 1'b1;
        access_at(first, 1'b1, MODE, 32'd2);
        if (answer_ack !== 1'b1 || answer_status !== REFUSED)
            fail("playback not refused in the first cycle after a core reset");
        write_reg(SEG_LENGTH, 32'd64, OK);
        write_reg(LENGTH, 32'd64, OK);
        write_reg(STRIDE, 32'd64, OK);
        write_reg(COUNT, 32'd1, OK);
        wait_empty(3000);
        clear_counts;
        write_reg(MODE, 32'd2, OK);
        wait_idle(400);
        start_recording;
        wait_cycles(800);
        write_reg(CONTROL, 32'd0, OK);
        wait_empty(3000);
        expect_counts(0);
        end_test;

        // ---- sys reset ---------------------------------------------------------
        begin_test("playback requested during a sys reset");
        clear_counts;
        start_recording;
        wait_cycles(500);
        write_reg(CONTROL, 32'd0, OK);
        fork
            sys_reset_via_mask(2000);
            begin
                wait (sys_rst_n === 1'b0);
                for (i = 0; i < 20; i = i + 1) begin
                    write_reg(MODE, 32'd2, REFUSED);
                    wait_cycles(3);
                end
            end
        join
        wait_empty(3000);
        write_reg(MODE, 32'd2, OK);
        wait_idle(400);
        expect_counts(-1);
        end_test;

        begin_test("sys reset during playback");
        wait_empty(3000);
        clear_counts;
        write_reg(COUNT, 32'd0, OK);
        write_reg(MODE, 32'd2, OK);
        sys_reset_via_mask(1500);
        if (!u_model.playing)
            fail("playback stopped by a sys reset");
        write_reg(MODE, 32'd0, OK);
        wait_idle(400);
        wait_empty(3000);
        start_recording;
        wait_cycles(600);
        write_reg(CONTROL, 32'd0, OK);
        wait_empty(3000);
        expect_counts(0);
        end_test;

        begin_test("bridge_empty seen high and the window's segment port checked");
        if (empty_cycles < 1000)
            fail("bridge_empty high for too few cycles to test");
        if (bridge_whole < 20 || played_whole < 20)
            fail("too few segments at the port");
        end_test;

        finish_run;
    end

    initial begin
        #20_000_000;
        $display("ERROR time-out");
        $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end

endmodule
