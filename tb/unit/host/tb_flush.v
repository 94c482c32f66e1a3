// ============================================================================
// tb_flush.v : register port under two close host resets
// ============================================================================
`timescale 1ns/1ps
module tb_flush;

    // ---- clocks and resets -------------------------------------------------
    reg  core_clk = 1'b0, host_clk = 1'b0;
    always #9.375 core_clk = ~core_clk;
    initial begin
        #3.1;
        forever #8.3333 host_clk = ~host_clk;
    end

    reg  core_rst_n = 1'b0, keep_rst_n = 1'b0, host_rst_n = 1'b0;

    // ---- DUT ---------------------------------------------------------------
    // The host side is driven at the port, because a command through
    // host_bridge pushes its first word too late after a host reset to meet
    // the window.  Every answer is taken as soon as it shows.
    reg         req_valid = 1'b0;
    wire        req_ready, ans_valid;
    wire [2:0]  ans_status;
    wire [31:0] ans_rdata;
    wire        rbus_valid, rbus_write;
    wire [15:0] rbus_addr;
    wire [31:0] rbus_wdata;
    reg         rbus_ack = 1'b0;

    always @(posedge core_clk) rbus_ack <= rbus_valid;

    reg_port port (
        .clk(core_clk), .rst_n(core_rst_n), .keep_rst_n(keep_rst_n),
        .host_clk(host_clk), .host_rst_n(host_rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_tag(1'b0),
        .req_write(1'b0), .req_addr(16'h0001), .req_wdata(32'd0),
        .ans_valid(ans_valid), .ans_take(ans_valid), .ans_status(ans_status),
        .ans_rdata(ans_rdata),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack), .rbus_rdata(32'd0), .rbus_status(3'd0));

    // core reset view, as in host_bridge
    wire core_run_sync;
    reg  core_run;

    cdc_sync2 #(.WIDTH(1)) u_core_view (
        .clk(host_clk), .rst_n(host_rst_n), .d(core_rst_n), .q(core_run_sync));

    always @(posedge host_clk or negedge host_rst_n)
        if (!host_rst_n) core_run <= 1'b0;
        else             core_run <= core_run_sync;

    wire answer_flushing = port.u_answer_queue.rd_flushing;

    // ========================================================================
    // Host side and checks
    // ========================================================================
    // One read is pushed after the second host reset, once the view shows the
    // core running.  After that push the answer queue's host side must not
    // flush again before the next host reset, and the view must never show a
    // core reset while the answer waits with ans_valid low, because the host
    // side would then answer RESET for it.
    integer failures = 0, trials = 0, pushes = 0, reentries = 0, late_flushes = 0, hidden = 0;
    reg     armed = 1'b0, after_push = 1'b0, queued = 1'b0, flagged = 1'b0;
    reg     left = 1'b0, reentered = 1'b0;
    integer phase, second_length, reset_delay, gap_step;
    real    gap;

    always @(posedge host_clk) begin
        if (armed && req_valid && req_ready) begin
            req_valid  <= 1'b0;
            armed      <= 1'b0;
            after_push <= 1'b1;
            pushes = pushes + 1;
        end else if (armed && core_run && host_rst_n) begin
            req_valid <= 1'b1;
        end

        if (after_push && answer_flushing && !flagged) begin
            flagged = 1'b1;
            late_flushes = late_flushes + 1;
            if (late_flushes <= 5)
                $display("FAIL: answer queue flushes again after the push, second reset %0.1f ns after the first, %0d host cycles, phase %0d",
                         gap, second_length, phase);
            failures = failures + 1;
        end

        if (ans_valid) queued = 1'b0;
        if (queued && host_rst_n && !core_run && !ans_valid) begin
            queued = 1'b0;
            hidden = hidden + 1;
            if (hidden <= 5)
                $display("FAIL: core reset seen while an answer waits with ans_valid low at %0.3f us", $realtime / 1000.0);
            failures = failures + 1;
        end
    end

    // the host side leaving its flush and entering it again after a release
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            left      <= 1'b0;
            reentered <= 1'b0;
        end else if (!answer_flushing) begin
            left <= 1'b1;
        end else if (left && !reentered) begin
            reentered <= 1'b1;
            reentries = reentries + 1;
        end
    end

    // every pushed word is performed once, before its core reset
    integer strobes = 0, strobe_misses = 0;

    always @(posedge core_clk)
        if (rbus_valid === 1'b1) strobes = strobes + 1;

    always @(posedge core_clk)
        if (port.u_answer_queue.wr_en && port.u_answer_queue.wr_ready && after_push) queued = 1'b1;

    // core reset 0 or 1 core edges after the edge that writes the answer
    // +plant_hold_flush holds the host side's view of the acknowledge high
    // from that edge to the end of the core reset, to see the check of a
    // hidden answer fail
    reg hold_flush = 1'b0;

    initial if ($test$plusargs("plant_hold_flush")) hold_flush = 1'b1;

    task core_reset_after_answer;
        begin
            wait (port.answer_push === 1'b1);
            @(posedge core_clk);
            if (hold_flush) force port.u_answer_queue.wr_flags_r = 2'b01;
            repeat (reset_delay) @(posedge core_clk);
            #1.0 core_rst_n = 1'b0;
            #150;
            @(posedge core_clk);
            #0.2 core_rst_n = 1'b1;
            if (hold_flush) release port.u_answer_queue.wr_flags_r;
        end
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================
    // A 12-cycle host reset, then a second one of 1 or 2 host cycles that
    // starts 60 to 140 ns after the first release, in 0.5 ns steps and at
    // nine host-to-core phases.
    initial begin
        #20;
        keep_rst_n = 1'b1;
        core_rst_n = 1'b1;

        for (phase = 0; phase < 9; phase = phase + 1)
        for (second_length = 1; second_length <= 2; second_length = second_length + 1)
        for (reset_delay = 0; reset_delay < 2; reset_delay = reset_delay + 1)
        for (gap_step = 0; gap_step < 160; gap_step = gap_step + 1) begin
            gap = 60.0 + gap_step * 0.5;
            repeat (phase) @(posedge host_clk);
            #2.0 host_rst_n = 1'b0;
            repeat (12) @(posedge host_clk);
            #0.2 host_rst_n = 1'b1;

            #(gap);
            host_rst_n = 1'b0;
            repeat (second_length) @(posedge host_clk);
            #0.2 host_rst_n = 1'b1;

            armed = 1'b1;
            after_push = 1'b0;
            flagged = 1'b0;
            queued = 1'b0;
            fork
                core_reset_after_answer;
                #1500;
            join
            after_push = 1'b0;
            #500;
            if (strobes != 1) begin
                strobe_misses = strobe_misses + 1;
                if (strobe_misses <= 5)
                    $display("FAIL: %0d register bus strobes for one pushed word, second reset %0.1f ns after the first, %0d host cycles, phase %0d",
                             strobes, gap, second_length, phase);
                failures = failures + 1;
            end
            strobes = 0;
            trials = trials + 1;
        end

        $display("tb_flush: %0d double host resets, %0d pushes, %0d flushes of the answer queue's host side entered again",
                 trials, pushes, reentries);
        $display("tb_flush: %0d flushes after a push, %0d answers hidden from a core reset, %0d trials without exactly one strobe",
                 late_flushes, hidden, strobe_misses);
        if (pushes != trials) begin
            $display("FAIL: %0d pushes for %0d trials", pushes, trials);
            failures = failures + 1;
        end
        if (reentries == 0) begin
            $display("FAIL: no second host reset made the answer queue's host side enter its flush again");
            failures = failures + 1;
        end
        if (failures == 0) $display("tb_flush: passed");
        else               $display("tb_flush: FAILED, %0d failures", failures);
        $finish;
    end

    initial begin
        #30_000_000;
        $display("tb_flush: FAILED, time-out after %0d trials", trials);
        $finish;
    end

endmodule
