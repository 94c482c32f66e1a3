// ============================================================================
// tb_speed_bridge.v : speed bridge unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_speed_bridge;

    // ========================================================================
    // clocks and resets
    // ========================================================================
    reg sys_clk = 1'b0, core_clk = 1'b0, sup_clk = 1'b0;
    reg sys_clock_run = 1'b1;
    reg sys_rst_n = 1'b0, core_rst_n = 1'b0;

    always #6.25 if (sys_clock_run) sys_clk = !sys_clk;
    initial begin
        #3.1;
        forever #9.377 core_clk = !core_clk;
    end
    always #20 sup_clk = !sup_clk;

    // ========================================================================
    // capture source: sample value is a function of time and channel
    // ========================================================================
    reg  [47:0]  sys_time = 48'h0000_7300_0000;
    reg          cap_on = 1'b0;
    reg  [191:0] cap_sample;
    reg  [47:0]  cap_time;
    reg          cap_valid = 1'b0;

    function [11:0] sample_of;
        input [47:0] t;
        input integer c;
        sample_of = t[11:0] * (2 * c + 1) + t[23:12] + 97 * c;
    endfunction

    integer ch;
    always @(posedge sys_clk) begin
        sys_time <= sys_time + 48'd1;
        cap_time <= #1 sys_time;
        for (ch = 0; ch < 16; ch = ch + 1)
            cap_sample[12*ch +: 12] <= #1 sample_of(sys_time, ch);
        cap_valid <= #1 cap_on;
    end

    // ========================================================================
    // supervision stand-in, sup domain
    // ========================================================================
    reg        seal_ok = 1'b0, seal_drop = 1'b0;
    reg  [1:0] drop_epoch = 2'd0;
    reg  [7:0] flag_epoch = 8'd0;
    reg        mask_req = 1'b0;
    reg        loss_event = 1'b0;      // a loss seen in the seal window
    reg        force_seal_drop = 1'b0;
    integer    seal_wait = 30;          // sup cycles from request to answer
    integer    seal_clear_wait = 0;     // sup cycles from request low to clear

    wire       seal_req, seal_buffer, mask_ack;
    reg  [1:0] seal_req_sync = 2'b00, mask_ack_sync = 2'b00;
    reg  [2:0] sup_seal = 3'd0;
    integer    sup_count = 0;
    reg        window_loss = 1'b0;

    always @(posedge sup_clk) begin
        seal_req_sync <= {seal_req_sync[0], seal_req};
        mask_ack_sync <= {mask_ack_sync[0], mask_ack};
        if (loss_event)
            window_loss <= 1'b1;
        case (sup_seal)
            3'd0:
                if (seal_req_sync[1]) begin
                    sup_seal    <= 3'd1;
                    sup_count   <= seal_wait;
                    window_loss <= loss_event;
                end
            3'd1:
                if (sup_count == 0) begin
                    if (window_loss || force_seal_drop)
                        seal_drop <= 1'b1;
                    else
                        seal_ok <= 1'b1;
                    sup_seal <= 3'd2;
                end else
                    sup_count <= sup_count - 1;
            3'd2:
                if (!seal_req_sync[1]) begin
                    sup_seal  <= 3'd3;
                    sup_count <= seal_clear_wait;
                end
            default:
                if (sup_count == 0) begin
                    seal_ok   <= 1'b0;
                    seal_drop <= 1'b0;
                    sup_seal  <= 3'd0;
                end else
                    sup_count <= sup_count - 1;
        endcase
    end

    function [1:0] gray_next;
        input [1:0] g;
        case (g)
            2'b00: gray_next = 2'b01;
            2'b01: gray_next = 2'b11;
            2'b11: gray_next = 2'b10;
            default: gray_next = 2'b00;
        endcase
    endfunction

    // frame-lock loss or sync mismatch: DROP epoch and a flag epoch
    task frame_loss;
        input integer flag;
        begin
            @(posedge sup_clk);
            drop_epoch <= gray_next(drop_epoch);
            flag_epoch[2*flag +: 2] <= gray_next(flag_epoch[2*flag +: 2]);
            loss_event <= 1'b1;
            @(posedge sup_clk);
            loss_event <= 1'b0;
        end
    endtask

    task flag_event;
        input integer flag;
        begin
            @(posedge sup_clk);
            flag_epoch[2*flag +: 2] <= gray_next(flag_epoch[2*flag +: 2]);
        end
    endtask

    // ========================================================================
    // device
    // ========================================================================
    reg          rbus_valid = 1'b0, rbus_write = 1'b0;
    reg  [15:0]  rbus_addr = 16'd0;
    reg  [31:0]  rbus_wdata = 32'd0;
    wire         rbus_ack;
    wire [31:0]  rbus_rdata;
    wire [2:0]   rbus_status;
    wire         seg_valid, seg_first, seg_restart, seg_update, seg_last;
    wire [191:0] seg_sample;
    wire [47:0]  seg_time;
    wire [7:0]   seg_flags;
    reg          seg_ready = 1'b0;
    wire         recording, segment_dropped_event;
    reg  [15:0]  capture_status_a = 16'h1A3B, capture_status_b = 16'h2C4D;
    reg          window_playing = 1'b0;
    wire         bridge_empty;

    speed_bridge dut (
        .sys_clk(sys_clk), .sys_rst_n(sys_rst_n),
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .cap_sample(cap_sample), .cap_valid(cap_valid), .cap_time(cap_time),
        .time_valid(1'b1), .frame_lock_a(1'b1), .frame_lock_b(1'b1),
        .seal_req(seal_req), .seal_buffer(seal_buffer),
        .seal_ok(seal_ok), .seal_drop(seal_drop),
        .drop_epoch(drop_epoch), .flag_epoch(flag_epoch),
        .mask_req(mask_req), .mask_ack(mask_ack),
        .seg_valid(seg_valid), .seg_sample(seg_sample), .seg_first(seg_first),
        .seg_time(seg_time), .seg_restart(seg_restart), .seg_update(seg_update),
        .seg_flags(seg_flags), .seg_last(seg_last), .seg_ready(seg_ready),
        .recording(recording), .segment_dropped_event(segment_dropped_event),
        .capture_status_a(capture_status_a), .capture_status_b(capture_status_b),
        .bridge_empty(bridge_empty), .window_playing(window_playing),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write),
        .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .bridge_rbus_ack(rbus_ack), .bridge_rbus_rdata(rbus_rdata),
        .bridge_rbus_status(rbus_status));

    // ========================================================================
    // result bookkeeping
    // ========================================================================
    integer errors = 0;
    integer checks_failed = 0, checks_passed = 0;
    integer errors_at_start;
    reg [8*64-1:0] test_name;

    task automatic fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("%t ERROR [%0s] %0s", $realtime, test_name, message);
        end
    endtask

    task begin_test;
        input [8*64-1:0] name;
        begin
            test_name = name;
            errors_at_start = errors;
            $display("%t ---- %0s", $realtime, name);
        end
    endtask

    task end_test;
        begin
            if (errors == errors_at_start) begin
                checks_passed = checks_passed + 1;
                $display("%t PASS %0s", $realtime, test_name);
            end else begin
                checks_failed = checks_failed + 1;
                $display("%t FAIL %0s (%0d errors)", $realtime, test_name, errors - errors_at_start);
            end
        end
    endtask

    // ========================================================================
    // segment checker, core domain
    // ========================================================================
    // Read data of the behavioral memory settles 1.2 ns after the edge, so
    // the port is sampled on the falling edge.
    reg         in_segment = 1'b0;
    reg  [47:0] segment_start, previous_start, previous_end;
    reg         have_previous = 1'b0;
    integer     segment_samples = 0;
    integer     segments_done = 0;
    integer     segments_cut = 0;
    integer     length_a = 2048, length_b = 2048;
    reg  [47:0] done_start [0:4095];
    reg  [7:0]  done_flags [0:4095];
    integer     n;
    reg         sample_bad;

    // A cut segment counts as replayed from its first sample on, so no
    // part of it may come again.
    task automatic cut_segment;
        begin
            segments_cut   = segments_cut + 1;
            previous_start = segment_start;
            previous_end   = segment_start + 1;
            have_previous  = 1'b1;
            in_segment     = 1'b0;
        end
    endtask

    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            if (in_segment)
                cut_segment;
        end else if (seg_valid) begin
            if (seg_first) begin
                if (in_segment)
                    cut_segment;
                if (!seg_restart || !seg_update)
                    fail("seg_first without seg_restart and seg_update");
                if (seg_flags[7:5] != 3'b000)
                    fail("descriptor flags 7:5 not zero");
                // Every segment starts after the end of the last one, so no
                // segment or part of one is replayed twice or out of order.
                if (have_previous && seg_time < previous_end)
                    fail("segment replayed again or out of order");
                in_segment      = 1'b1;
                segment_start   = seg_time;
                segment_samples = 0;
                done_flags[segments_done % 4096] = seg_flags;
            end else if (!in_segment) begin
                fail("sample outside a segment");
            end
            if (in_segment) begin
                if (seg_time != segment_start + segment_samples)
                    fail("seg_time not contiguous");
                sample_bad = 1'b0;
                for (n = 0; n < 16; n = n + 1)
                    if (seg_sample[12*n +: 12] !== sample_of(seg_time, n))
                        sample_bad = 1'b1;
                if (sample_bad) begin
                    fail("sample differs from the recorded value");
                    if (errors < 5)
                        $display("    time %h channel 0 got %h expected %h", seg_time,
                                 seg_sample[11:0], sample_of(seg_time, 0));
                end
                segment_samples = segment_samples + 1;
                if (seg_last) begin
                    if (segment_samples != length_a && segment_samples != length_b)
                        fail("segment length differs from SEG_LENGTH");
                    done_start[segments_done % 4096] = segment_start;
                    segments_done  = segments_done + 1;
                    previous_start = segment_start;
                    previous_end   = segment_start + segment_samples;
                    have_previous  = 1'b1;
                    in_segment     = 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // protocol monitors
    // ========================================================================
    // The recorder writes only a buffer that the replayer does not hold, and
    // the replayer reads only a buffer that the recorder has offered.
    always @(posedge sys_clk)
        if (sys_rst_n && core_rst_n && dut.wr_en && dut.hold_core[dut.wr_addr[11]])
            fail("recorder writes a buffer held by the replayer");

    wire [2:0] recorder_state_0 = dut.u_recorder.state_0;
    wire [2:0] recorder_state_1 = dut.u_recorder.state_1;
    always @(posedge core_clk)
        if (sys_rst_n && dut.rd_en
            && ((dut.rd_addr[11] ? recorder_state_1 : recorder_state_0) <= 3'd4))
            fail("replayer reads a buffer the recorder owns");

    // SEAL_REQ must stay low long enough for supervision to see every fall.
    realtime seal_fall_time = 0.0;
    always @(negedge seal_req) seal_fall_time = $realtime;
    always @(posedge seal_req)
        if (seal_fall_time > 0.0 && $realtime - seal_fall_time < 120.0)
            fail("SEAL_REQ low for less than three sup cycles");

    // Once the bridge reports empty, no sample may reach the segment port
    // until RECORD_ENABLE is set again in core.
    reg     empty_seen = 1'b0;
    integer core_cycles = 0;
    always @(posedge core_clk) core_cycles <= core_cycles + 1;
    always @(negedge core_clk) begin
        if (!core_rst_n || dut.record_enable_core) begin
            empty_seen = 1'b0;
        end else begin
            if (empty_seen && seg_valid)
                fail("segment sent after the bridge reported empty");
            if (bridge_empty)
                empty_seen = 1'b1;
        end
    end

    // closed segments since the last sys reset, and both buffers closed
    integer closed_count = 0;
    integer both_closed_seen = 0;
    always @(posedge sys_clk or negedge sys_rst_n)
        if (!sys_rst_n)
            closed_count <= 0;
        else if (dut.u_recorder.last_write)
            closed_count <= closed_count + 1;
    always @(posedge sys_clk)
        if (recorder_state_0 == 3'd2 && recorder_state_1 == 3'd2)
            both_closed_seen = both_closed_seen + 1;

    // ========================================================================
    // register bus
    // ========================================================================
    reg [31:0] read_data;
    reg [2:0]  read_status;
    reg        read_answered;

    task bus_access;
        input        write;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            @(posedge core_clk);
            rbus_valid <= #1 1'b1;
            rbus_write <= #1 write;
            rbus_addr  <= #1 addr;
            rbus_wdata <= #1 wdata;
            @(posedge core_clk);
            rbus_valid <= #1 1'b0;
            @(negedge core_clk);
            read_answered = rbus_ack;
            read_data     = rbus_rdata;
            read_status   = rbus_status;
        end
    endtask

    task reg_write;
        input [15:0] addr;
        input [31:0] wdata;
        input [2:0]  status;
        begin
            bus_access(1'b1, addr, wdata);
            if (!read_answered)
                fail("no answer to a register write");
            else if (read_status !== status)
                fail("register write status");
        end
    endtask

    // release a reset and read in the first cycle after it
    task release_core_with_read;
        input [15:0] addr;
        input [31:0] value;
        begin
            @(posedge core_clk);
            core_rst_n <= #1 1'b1;
            rbus_valid <= #1 1'b1;
            rbus_write <= #1 1'b0;
            rbus_addr  <= #1 addr;
            @(posedge core_clk);
            rbus_valid <= #1 1'b0;
            @(negedge core_clk);
            if (!rbus_ack || rbus_rdata !== value || rbus_status !== 3'd0) begin
                fail("read in the first cycle after core reset");
                $display("    ack %b data %h expected %h", rbus_ack, rbus_rdata, value);
            end
        end
    endtask

    task reg_expect;
        input [15:0] addr;
        input [31:0] value;
        begin
            bus_access(1'b0, addr, 32'd0);
            if (!read_answered)
                fail("no answer to a register read");
            else if (read_data !== value || read_status !== 3'd0) begin
                fail("register read value");
                $display("    address %h read %h expected %h", addr, read_data, value);
            end
        end
    endtask

    task reg_read;
        input  [15:0] addr;
        output [31:0] value;
        begin
            bus_access(1'b0, addr, 32'd0);
            if (!read_answered)
                fail("no answer to a register read");
            value = read_data;
        end
    endtask

    // ========================================================================
    // resets
    // ========================================================================
    task sys_reset_via_mask;
        input integer reset_ns;
        input         stop_clock;
        begin
            @(posedge sup_clk);
            mask_req <= 1'b1;
            wait (mask_ack_sync[1]);
            @(posedge sup_clk);
            if (stop_clock) begin
                sys_clock_run = 1'b0;
                #(100);
            end
            #(1.3) sys_rst_n = 1'b0;
            #(reset_ns);
            sys_clock_run = 1'b1;
            repeat (4) @(posedge sys_clk);
            @(posedge sys_clk) sys_rst_n <= #1 1'b1;
            repeat (64) @(posedge sys_clk);
            @(posedge sup_clk);
            mask_req <= 1'b0;
            // MASK_ACK low for eight sup cycles before a new request
            n = 0;
            while (n < 8) begin
                @(posedge sup_clk);
                n = mask_ack_sync[1] ? 0 : n + 1;
            end
        end
    endtask

    task core_reset_at;
        input real delay_ns;
        input integer cycles;
        begin
            #(delay_ns) core_rst_n = 1'b0;
            seg_ready = 1'b0;
            repeat (cycles) @(posedge core_clk);
            release_core_with_read(16'h0006, 32'd2048);
            @(posedge core_clk) seg_ready <= #1 1'b1;
        end
    endtask

    // ========================================================================
    // waits
    // ========================================================================
    task wait_segments;
        input integer count;
        input integer timeout_us;
        integer target;
        realtime limit;
        begin
            target = segments_done + count;
            limit  = $realtime + timeout_us * 1000.0;
            while (segments_done < target && $realtime < limit)
                @(posedge core_clk);
            if (segments_done < target)
                fail("segments not replayed in time");
        end
    endtask

    task wait_recorder_state;
        input [2:0] wanted;
        input integer timeout_us;
        realtime limit;
        begin
            limit = $realtime + timeout_us * 1000.0;
            while (recorder_state_0 != wanted && recorder_state_1 != wanted && $realtime < limit)
                @(posedge sys_clk);
            if (recorder_state_0 != wanted && recorder_state_1 != wanted)
                fail("recorder state not reached");
        end
    endtask

    task wait_seal_request;
        input integer timeout_us;
        realtime limit;
        begin
            limit = $realtime + timeout_us * 1000.0;
            while (!seal_req && $realtime < limit)
                @(posedge sys_clk);
            if (!seal_req)
                fail("no seal request");
        end
    endtask

    // first completed segment that started after a time
    task expect_flags_after;
        input [47:0] after;
        input [7:0]  mask;
        input integer from;
        integer k;
        reg found;
        begin
            found = 1'b0;
            for (k = from; k < segments_done && !found; k = k + 1)
                if (done_start[k % 4096] > after) begin
                    found = 1'b1;
                    if ((done_flags[k % 4096] & mask) != mask) begin
                        fail("descriptor flags missing after an event");
                        $display("    flags %b expected %b set", done_flags[k % 4096], mask);
                    end
                end
            if (!found)
                fail("no segment after the event");
        end
    endtask

    // ========================================================================
    // tests
    // ========================================================================
    reg [31:0] value, recorded_0, dropped_0, replayed_0;
    reg [47:0] event_time;
    integer    from_segment, k, parity;

    task counters_snapshot;
        begin
            reg_read(16'h0024, recorded_0);
            reg_read(16'h0025, dropped_0);
            reg_read(16'h0026, replayed_0);
        end
    endtask

    task expect_dropped_at_least;
        input integer count;
        begin
            reg_read(16'h0025, value);
            if (value < dropped_0 + count) begin
                fail("SEGMENTS_DROPPED did not count the drop");
                $display("    dropped %0d before %0d expected at least %0d more", value, dropped_0, count);
            end
        end
    endtask

    task set_length;
        input integer length;
        begin
            length_b = length_a;
            length_a = length;
            reg_write(16'h0006, length, 3'd0);
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_speed_bridge.vcd");
            $dumpvars(0, tb_speed_bridge);
        end

        // ---- reset and register access in the first cycle ------------------
        begin_test("registers after reset");
        #100;
        @(posedge sys_clk) sys_rst_n <= #1 1'b1;
        release_core_with_read(16'h0004, 32'd0);
        reg_expect(16'h0006, 32'd2048);
        reg_expect(16'h000C, 32'h1A3B);
        reg_expect(16'h000D, 32'h2C4D);
        reg_expect(16'h0024, 32'd0);
        reg_expect(16'h0025, 32'd0);
        reg_expect(16'h0026, 32'd0);
        reg_write(16'h0006, 32'd100, 3'd1);
        reg_write(16'h0006, 32'd48, 3'd1);
        reg_write(16'h0006, 32'd2064, 3'd1);
        reg_write(16'h0006, 32'h0001_0040, 3'd1);
        reg_expect(16'h0006, 32'd2048);
        reg_write(16'h000C, 32'hFFFF, 3'd0);
        reg_expect(16'h000C, 32'h1A3B);
        bus_access(1'b0, 16'h0005, 32'd0);
        if (read_answered)
            fail("answer to an address of another unit");
        end_test;

        // ---- normal recording and replay -----------------------------------
        begin_test("record and replay, 2048 samples");
        seg_ready = 1'b1;
        cap_on    = 1'b1;
        reg_write(16'h0004, 32'd1, 3'd0);
        reg_expect(16'h0004, 32'd1);
        wait_segments(3, 400);
        reg_read(16'h0026, value);
        if (value != segments_done)
            fail("SEGMENTS_REPLAYED differs from the segments seen");
        reg_expect(16'h0025, 32'd0);
        end_test;

        begin_test("segment length change while recording");
        set_length(64);
        wait_segments(2, 400);
        set_length(128);
        wait_segments(3, 200);
        set_length(64);
        wait_segments(20, 400);
        length_b = 64;
        end_test;

        begin_test("counter clear by write");
        reg_write(16'h0026, 32'd5, 3'd0);
        reg_read(16'h0026, value);
        if (value > 2)
            fail("SEGMENTS_REPLAYED not cleared by a write");
        end_test;

        // ---- drops ---------------------------------------------------------
        begin_test("frame loss drops the open segment");
        counters_snapshot;
        wait_recorder_state(3'd1, 50);
        repeat (20) @(posedge sys_clk);
        event_time   = sys_time;
        from_segment = segments_done;
        frame_loss(2);
        wait_segments(4, 200);
        expect_dropped_at_least(1);
        expect_flags_after(event_time, 8'b0001_0100, from_segment);
        end_test;

        begin_test("drop during a seal");
        seal_wait = 60;
        counters_snapshot;
        wait_seal_request(50);
        repeat (10) @(posedge sys_clk);
        event_time   = sys_time;
        from_segment = segments_done;
        @(posedge sup_clk);
        drop_epoch <= gray_next(drop_epoch);
        wait_segments(4, 200);
        expect_dropped_at_least(1);
        expect_flags_after(event_time, 8'b0001_0000, from_segment);
        seal_wait = 30;
        end_test;

        begin_test("SEAL_DROP answer");
        counters_snapshot;
        wait_seal_request(50);
        force_seal_drop = 1'b1;
        wait (seal_drop);
        force_seal_drop = 1'b0;
        event_time   = sys_time;
        from_segment = segments_done;
        wait_segments(4, 200);
        expect_dropped_at_least(1);
        expect_flags_after(event_time, 8'b0001_0000, from_segment);
        end_test;

        begin_test("resync and mismatch flags");
        event_time   = sys_time;
        from_segment = segments_done;
        flag_event(0);
        frame_loss(3);
        wait_segments(4, 200);
        expect_flags_after(event_time, 8'b0001_1001, from_segment);
        end_test;

        // two closed buffers at once must be sealed in the order they closed
        begin_test("seal order with two closed buffers");
        seal_clear_wait = 60;
        from_segment = segments_done;
        wait_seal_request(50);
        force_seal_drop = 1'b1;
        wait (seal_drop);
        force_seal_drop = 1'b0;
        wait_segments(6, 300);
        seal_clear_wait = 0;
        if (both_closed_seen == 0)
            fail("two closed buffers never seen together");
        end_test;

        // ---- sys reset through the mask handshake --------------------------
        for (parity = 0; parity < 2; parity = parity + 1) begin
            if (parity == 0)
                begin_test("sys reset mid-segment, even closed count");
            else
                begin_test("sys reset mid-segment, odd closed count");
            while (!(dut.u_recorder.writing && closed_count % 2 == parity && closed_count > 0))
                @(posedge sys_clk);
            repeat (10) @(posedge sys_clk);
            counters_snapshot;
            event_time   = sys_time;
            from_segment = segments_done;
            sys_reset_via_mask(500, 1'b0);
            wait_segments(4, 300);
            expect_dropped_at_least(1);
            expect_flags_after(event_time, 8'b0001_0010, from_segment);
            end_test;
        end

        begin_test("sys reset during a replay");
        while (dut.u_replayer.state != 2'd2)
            @(posedge core_clk);
        repeat (5) @(posedge core_clk);
        sys_reset_via_mask(300, 1'b0);
        wait_segments(4, 300);
        end_test;

        begin_test("sys reset while a seal is requested");
        wait_seal_request(50);
        repeat (3) @(posedge sys_clk);
        sys_reset_via_mask(200, 1'b0);
        wait_segments(4, 300);
        end_test;

        begin_test("clock loss: seal drop, mask, reset with sys stopped");
        counters_snapshot;
        wait_recorder_state(3'd1, 50);
        event_time   = sys_time;
        from_segment = segments_done;
        sys_clock_run = 1'b0;
        #400;
        force_seal_drop = 1'b1;
        frame_loss(1);
        sys_reset_via_mask(2000, 1'b1);
        force_seal_drop = 1'b0;
        wait_segments(4, 300);
        expect_dropped_at_least(1);
        expect_flags_after(event_time, 8'b0001_0010, from_segment);
        end_test;

        begin_test("capture offered in the first sys cycle after reset");
        @(posedge sup_clk) mask_req <= 1'b1;
        wait (mask_ack_sync[1]);
        #1.7 sys_rst_n = 1'b0;
        #300;
        @(posedge sys_clk) sys_rst_n <= #1 1'b1;
        @(posedge sys_clk);
        if (dut.u_recorder.writing)
            fail("recorder opened a segment before it settled");
        repeat (64) @(posedge sys_clk);
        @(posedge sup_clk) mask_req <= 1'b0;
        repeat (10) @(posedge sup_clk);
        wait_segments(3, 300);
        end_test;

        // ---- core reset ----------------------------------------------------
        // The cut segment must never come again; the checker sees to that.
        begin_test("core reset mid-replay");
        while (dut.u_replayer.state != 2'd2)
            @(posedge core_clk);
        repeat (20) @(posedge core_clk);
        k = segments_cut;
        core_reset_at(1.1, 6);
        if (segments_cut != k + 1)
            fail("replay was not cut by the core reset");
        reg_expect(16'h0004, 32'd0);
        reg_write(16'h0006, 32'd64, 3'd0);
        reg_write(16'h0004, 32'd1, 3'd0);
        wait_segments(4, 300);
        end_test;

        // With sys stalled the recorder never sees HOLD, so the part-replayed
        // buffer is still offered after the reset and must be discarded.
        begin_test("core reset mid-replay with sys stalled");
        while (!(dut.u_replayer.state == 2'd0 && dut.full_sys != 2'b00 && dut.full_core == 2'b00))
            @(posedge sys_clk);
        #1 sys_clock_run = 1'b0;
        while (dut.u_replayer.state != 2'd2)
            @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        k = segments_cut;
        core_reset_at(0.9, 4);
        repeat (100) @(posedge core_clk);
        if (segments_cut != k + 1)
            fail("replay was not cut by the core reset");
        if (dut.u_replayer.state == 2'd0 || !dut.u_replayer.discarding)
            fail("offered buffer not taken for discard");
        sys_clock_run = 1'b1;
        reg_write(16'h0006, 32'd64, 3'd0);
        reg_write(16'h0004, 32'd1, 3'd0);
        wait_segments(3, 300);
        end_test;

        begin_test("core reset just after a take");
        for (k = 1; k <= 4; k = k + 1) begin
            while (dut.u_replayer.state != 2'd0 || dut.full_core == 2'b00)
                @(posedge core_clk);
            @(posedge core_clk);
            repeat (k - 1) @(posedge core_clk);
            core_reset_at(2.3, 3);
            reg_write(16'h0006, 32'd64, 3'd0);
            reg_write(16'h0004, 32'd1, 3'd0);
            wait_segments(2, 300);
        end
        end_test;

        begin_test("long core reset with two buffers sealed");
        core_rst_n = 1'b0;
        seg_ready  = 1'b0;
        #20000;
        if (dut.full_sys == 2'b00)
            fail("no buffer offered at the end of the core reset");
        release_core_with_read(16'h0026, 32'd0);
        @(posedge core_clk) seg_ready <= #1 1'b1;
        reg_write(16'h0006, 32'd64, 3'd0);
        reg_write(16'h0004, 32'd1, 3'd0);
        wait_segments(3, 300);
        reg_read(16'h0025, value);
        if (value < 1)
            fail("buffer discarded after the core reset not counted as dropped");
        end_test;

        begin_test("core reset during the mask handshake");
        fork
            sys_reset_via_mask(3000, 1'b0);
            begin
                #800;
                core_reset_at(0.7, 10);
                reg_write(16'h0006, 32'd64, 3'd0);
                reg_write(16'h0004, 32'd1, 3'd0);
            end
        join
        wait_segments(3, 300);
        end_test;

        begin_test("seg_ready low mid-replay");
        while (dut.u_replayer.state != 2'd2)
            @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        seg_ready <= #1 1'b0;
        repeat (30) @(posedge core_clk);
        seg_ready <= #1 1'b1;
        wait_segments(3, 300);
        end_test;

        // ---- hand-over with the sample window -------------------------------
        // A long seal keeps a segment in the bridge well past 128 core cycles
        // after the clear.
        begin_test("bridge empty and CONTROL while the window plays");
        if (bridge_empty)
            fail("bridge empty while recording is enabled");
        seal_wait = 200;
        wait_recorder_state(3'd1, 50);
        window_playing = 1'b1;
        reg_write(16'h0004, 32'd0, 3'd0);
        k = core_cycles;
        reg_write(16'h0004, 32'd1, 3'd1);
        reg_expect(16'h0004, 32'd0);
        window_playing = 1'b0;
        while (!bridge_empty && core_cycles < k + 40000)
            @(posedge core_clk);
        if (!bridge_empty)
            fail("bridge never empty after RECORD_ENABLE cleared");
        else if (core_cycles - k < 128)
            fail("bridge empty less than 128 core cycles after the clear");
        if (dut.u_replayer.state != 2'd0 || dut.full_sys != 2'b00 || dut.u_recorder.writing)
            fail("bridge empty with a segment in the bridge");
        repeat (1000) @(posedge core_clk);
        if (!bridge_empty)
            fail("bridge empty fell with RECORD_ENABLE clear");
        seal_wait = 30;
        core_reset_at(1.3, 5);
        k = core_cycles;
        while (!bridge_empty && core_cycles < k + 1000)
            @(posedge core_clk);
        if (!bridge_empty)
            fail("bridge not empty again after a core reset");
        else if (core_cycles - k < 128)
            fail("bridge empty less than 128 core cycles after a core reset");
        reg_write(16'h0006, 32'd64, 3'd0);
        reg_write(16'h0004, 32'd1, 3'd0);
        repeat (2) @(negedge core_clk);
        if (bridge_empty)
            fail("bridge still empty after RECORD_ENABLE set");
        wait_segments(2, 300);
        end_test;

        // ---- summary -------------------------------------------------------
        begin_test("counters consistent");
        cap_on = 1'b0;
        #20000;
        reg_read(16'h0024, recorded_0);
        reg_read(16'h0025, dropped_0);
        reg_read(16'h0026, replayed_0);
        $display("    recorded %0d dropped %0d replayed %0d, segments seen %0d, cut %0d",
                 recorded_0, dropped_0, replayed_0, segments_done, segments_cut);
        if (replayed_0 > recorded_0)
            fail("more segments replayed than recorded");
        end_test;

        $display("speed_bridge: %0d checks, %0d errors", checks_passed + checks_failed, errors);
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

    initial begin
        #60_000_000;
        $display("ERROR time-out");
        $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
        $finish;
    end

endmodule
