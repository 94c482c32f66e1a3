// ============================================================================
// window_monitor.v : sample window playback at the chip's segment port
// ============================================================================
`timescale 1ns/1fs
module window_monitor;

    wire         clk          = tb_top.dut.clk_core;
    wire         rst_n        = tb_top.dut.rst_core_n;
    wire         playing      = tb_top.dut.window_playing;
    wire         seg_valid    = tb_top.dut.seg_valid;
    wire         seg_first    = tb_top.dut.seg_first;
    wire         seg_restart  = tb_top.dut.seg_restart;
    wire         seg_update   = tb_top.dut.seg_update;
    wire         seg_last     = tb_top.dut.seg_last;
    wire         seg_ready    = tb_top.dut.seg_ready;
    wire [7:0]   seg_flags    = tb_top.dut.seg_flags;
    wire [47:0]  seg_time     = tb_top.dut.seg_time;
    wire [191:0] seg_sample   = tb_top.dut.seg_sample;
    wire         bridge_valid = tb_top.dut.bridge_seg_valid;
    wire         bridge_ready = tb_top.dut.bridge_seg_ready;
    wire         bridge_first = tb_top.dut.bridge_seg_first;
    wire         bridge_last  = tb_top.dut.bridge_seg_last;
    wire         rbus_valid   = tb_top.dut.u_pet_chip.u_reg_port.rbus_valid;
    wire         rbus_write   = tb_top.dut.u_pet_chip.u_reg_port.rbus_write;
    wire [15:0]  rbus_addr    = tb_top.dut.u_pet_chip.u_reg_port.rbus_addr;
    wire [5:0]   states       = tb_top.dut.u_speed_bridge.u_recorder.states;
    wire         open_now     = tb_top.dut.u_speed_bridge.u_recorder.open_now;
    wire         replayer_idle = tb_top.dut.u_speed_bridge.replayer_idle;

    // ========================================================================
    // Settings
    // ========================================================================
    // +play_file names the segment file that every playback sends,
    // +played_log the log of played segments for the scenario check, and
    // +play_reset_mask the domains (bit 0 cap_l to bit 6 sup, as the host
    // marks) that must each be reset at least once during a playback.
    localparam SEGMENT_MAX = 2048;

    reg [8*256-1:0] play_file, played_log_name;
    reg [195:0]     lines [0:SEGMENT_MAX-1];
    integer         file_length = 0, played_log = 0, reset_mask = 0, line;

    initial begin
        #(0.001);
        if (!$value$plusargs("play_reset_mask=%d", reset_mask)) reset_mask = 0;
        if ($value$plusargs("play_file=%s", play_file)) begin
            for (line = 0; line < SEGMENT_MAX; line = line + 1) lines[line] = {4'hF, 192'd0};
            $readmemh(play_file, lines);
            while (file_length < SEGMENT_MAX && lines[file_length][195:192] === 4'h0)
                file_length = file_length + 1;
            if (file_length < 64)
                $fatal(1, "tb: segment file %0s has %0d samples", play_file, file_length);
            $display("tb: window monitor compares played samples with %0s, %0d samples", play_file, file_length);
        end
        if ($value$plusargs("played_log=%s", played_log_name)) begin
            played_log = $fopen(played_log_name, "w");
            if (played_log == 0)
                $fatal(1, "tb: cannot write the played segment log %0s", played_log_name);
        end
    end

    integer failures = 0;

    task fail(input [8*96-1:0] message);
        begin
            $display("tb: FAIL %0.3f us %0s", $realtime / 1000.0, message);
            failures = failures + 1;
        end
    endtask

    // ========================================================================
    // Bridge at the start of a playback
    // ========================================================================
    // A playback may start only when no bridge segment is at the port and
    // the recorder holds nothing that could still be offered, and no bridge
    // sample may move while it runs.
    reg     playing_last = 1'b0, bridge_open = 1'b0;
    integer playbacks = 0, buffers;

    function integer pending_buffers(input [5:0] value);
        begin
            pending_buffers = 0;
            if (value[2:0] >= 3'd1 && value[2:0] <= 3'd5) pending_buffers = pending_buffers + 1;
            if (value[5:3] >= 3'd1 && value[5:3] <= 3'd5) pending_buffers = pending_buffers + 1;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            bridge_open = 1'b0;
        end else if (bridge_valid && bridge_ready) begin
            if (bridge_first) bridge_open = 1'b1;
            if (bridge_last)  bridge_open = 1'b0;
        end
        if (rst_n && playing && !playing_last) begin
            playbacks = playbacks + 1;
            buffers   = pending_buffers(states);
            $display("tb: %0.3f us playback %0d starts", $realtime / 1000.0, playbacks);
            if (bridge_open)
                fail("playback starts inside a bridge segment");
            if (buffers != 0 || replayer_idle !== 1'b1) begin
                fail("playback starts with the bridge not empty");
                $display("tb:   recorder buffers pending %0d, replayer idle %b", buffers, replayer_idle);
            end
        end
        if (rst_n && playing && bridge_valid)
            fail("bridge sample offered during playback");
        playing_last <= rst_n && playing;
    end

    always @(posedge tb_top.dut.clk_sys)
        if (tb_top.dut.rst_sys_n && open_now && playing)
            fail("recorder opens a segment during playback");

    // ========================================================================
    // Played samples
    // ========================================================================
    // Every played sample must be the file's sample of its index, at the
    // segment's first time plus the index.  A cycle without a sample between
    // the first and the last sample of a playback must be paid for by a
    // window read on the register bus or by seg_ready low.
    reg  [47:0] segment_time;
    integer     index = -1, segments = 0, cut = 0, compared = 0, wrong = 0;
    integer     gaps = 0, pending_gaps = 0, excused = 0;
    reg         started = 1'b0;

    task log_segment(input [8*8-1:0] ending);
        begin
            if (played_log != 0)
                $fdisplay(played_log, "%0d %0d %0s", segment_time, index + 1, ending);
            $display("tb: %0.3f us played segment at time %0d, %0d samples, %0s", $realtime / 1000.0,
                     segment_time, index + 1, ending);
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            if (index >= 0) begin
                log_segment("cut");
                cut = cut + 1;
            end
            index        = -1;
            started      = 1'b0;
            pending_gaps = 0;
        end else if (playing && seg_valid) begin
            gaps         = gaps + pending_gaps;
            pending_gaps = 0;
            started      = 1'b1;
            if (seg_first) begin
                if (index >= 0)
                    fail("played segment starts before the last one ended");
                index        = 0;
                segment_time = seg_time;
                if (!seg_restart || !seg_update || seg_flags !== 8'h20)
                    fail("first played sample without seg_restart, seg_update or seg_flags 0x20");
            end else if (index < 0) begin
                fail("played sample outside a segment");
            end else begin
                index = index + 1;
                if (seg_restart || seg_update)
                    fail("seg_restart or seg_update on a later played sample");
            end
            if (index >= 0) begin
                if (seg_time !== segment_time + index)
                    fail("played sample time is not the segment time plus its index");
                if (file_length > 0) begin
                    compared = compared + 1;
                    if (index >= file_length || seg_sample !== lines[index][191:0]) begin
                        wrong = wrong + 1;
                        if (wrong <= 3)
                            fail("played sample differs from the segment file");
                    end
                end
                if (seg_last) begin
                    if (file_length > 0 && index + 1 != file_length)
                        fail("played segment length differs from the segment file");
                    log_segment("whole");
                    segments = segments + 1;
                    index    = -1;
                end
            end
        end else if (playing && started) begin
            pending_gaps = pending_gaps + 1;
        end

        if (rst_n && playing && ((rbus_valid && !rbus_write && rbus_addr[15:14] == 2'b11) || !seg_ready))
            excused = excused + 1;
        if (!playing) begin
            started      = 1'b0;
            pending_gaps = 0;
        end
    end

    // ========================================================================
    // Domain resets during playback
    // ========================================================================
    integer reset_seen = 0;

    task reset_falls(input integer domain);
        begin
            if (playing_last || playing) begin
                reset_seen = reset_seen | (1 << domain);
                $display("tb: %0.3f us reset of domain %0d during playback", $realtime / 1000.0, domain);
            end
        end
    endtask

    always @(negedge tb_top.dut.rst_cap_l_n) reset_falls(0);
    always @(negedge tb_top.dut.rst_cap_r_n) reset_falls(1);
    always @(negedge tb_top.dut.rst_sys_n)   reset_falls(2);
    always @(negedge tb_top.dut.rst_core_n)  reset_falls(3);
    always @(negedge tb_top.dut.rst_link_n)  reset_falls(4);
    always @(negedge tb_top.dut.rst_host_n)  reset_falls(5);
    always @(negedge tb_top.dut.u_pet_chip.u_supervisor.power_rst_n) reset_falls(6);

    // Bridge empty must clear in a sys reset that finds it set, because sys
    // is not idle until the reset has ended.  It is watched from the reset
    // until 64 core cycles after the release.
    reg     sys_watch = 1'b0, empty_before, empty_cleared;
    integer sys_after = 0;

    always @(posedge clk) begin
        if (rst_n && tb_top.dut.rst_sys_n === 1'b0 && !sys_watch) begin
            sys_watch     = 1'b1;
            empty_before  = tb_top.dut.bridge_empty;
            empty_cleared = 1'b0;
            sys_after     = 0;
        end
        if (sys_watch) begin
            if (tb_top.dut.bridge_empty !== 1'b1) empty_cleared = 1'b1;
            if (tb_top.dut.rst_sys_n === 1'b1) sys_after = sys_after + 1;
            if (sys_after == 64 || !rst_n) begin
                $display("tb: %0.3f us sys reset: bridge empty %0d before it, cleared %0d, %0d after its release",
                         $realtime / 1000.0, empty_before, empty_cleared, tb_top.dut.bridge_empty);
                if (empty_before === 1'b1 && !empty_cleared)
                    fail("bridge empty held through a sys reset");
                sys_watch = 1'b0;
            end
        end
    end

    // ========================================================================
    // Planted faults
    // ========================================================================
    // +plant_bridge_empty holds bridge_empty set, as a bridge that reports
    // empty too early.  +plant_record_in_play lets CONTROL take
    // RECORD_ENABLE during playback, and +plant_bridge_ready holds the
    // bridge's seg_ready high.  +plant_play_gap=N holds the window's
    // sample issue off for one core cycle at played sample N of the run.
    // +plant_play_time holds the played time at zero, and
    // +plant_play_first marks every played sample as a segment's first.
    integer plant_gap = -1, issued = 0;

    initial begin
        #(0.001);
        if ($test$plusargs("plant_bridge_empty")) begin
            $display("tb: planted bridge_empty held set");
            force tb_top.dut.bridge_empty = 1'b1;
        end
        if ($test$plusargs("plant_record_in_play")) begin
            $display("tb: planted RECORD_ENABLE taken during playback");
            force tb_top.dut.u_speed_bridge.u_registers.enable_ok = 1'b1;
        end
        if ($test$plusargs("plant_bridge_ready")) begin
            $display("tb: planted bridge seg_ready held high");
            force tb_top.dut.bridge_seg_ready = 1'b1;
        end
        if ($test$plusargs("plant_play_time")) begin
            $display("tb: planted played time held at zero");
            force tb_top.dut.u_sample_window.stage_time = 48'd0;
        end
        if ($test$plusargs("plant_play_first")) begin
            $display("tb: planted seg_first on every played sample");
            force tb_top.dut.u_sample_window.stage_first = 1'b1;
        end
        if ($value$plusargs("plant_play_gap=%d", plant_gap))
            $display("tb: planted one cycle without issue at played sample %0d", plant_gap);
    end

    always @(posedge clk) begin
        if (playing && seg_valid)
            issued = issued + 1;
        if (issued == plant_gap) begin
            #(1.0);
            force tb_top.dut.u_sample_window.play_issue = 1'b0;
            @(posedge clk);
            #(1.0);
            release tb_top.dut.u_sample_window.play_issue;
            plant_gap = -1;
        end
    end

    // ========================================================================
    // Report
    // ========================================================================
    task finish;
        begin
            if (played_log != 0)
                $fclose(played_log);
            if (gaps > excused)
                fail("played samples missed core cycles that no window read or seg_ready explains");
            if ((reset_seen & reset_mask) != reset_mask) begin
                fail("a domain of +play_reset_mask was not reset during a playback");
                $display("tb:   domains reset during playback %h, required %h", reset_seen, reset_mask);
            end
            $display("tb: window monitor playbacks %0d, segments %0d, cut %0d, samples compared %0d, wrong %0d, gaps %0d, excused %0d, failures %0d",
                     playbacks, segments, cut, compared, wrong, gaps, excused, failures);
            tb_top.u_host.failures = tb_top.u_host.failures + failures;
        end
    endtask

endmodule
