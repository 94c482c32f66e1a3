// ============================================================================
// bitclock_monitor.v : capture reset and markers around a stopped bit clock
// ============================================================================
`timescale 1ns/1fs
module bitclock_monitor #(
    parameter SIDE = "B"
) (
    input wire        sample_clk,
    input wire        stopped,
    input wire        frame_lock,
    input wire        capture_reset_n,
    input wire        time_valid,
    input wire [47:0] time_now,
    input wire        core_clk,
    input wire        core_reset_n,
    input wire        seg_valid,
    input wire        seg_first,
    input wire [47:0] seg_time,
    input wire [7:0]  seg_flags
);

    // The frame lock that supervision sees falls within 2.5 us of the last
    // bit clock edge.  Its synchronizer and the reset request take a few
    // more sup cycles, so the capture reset must fall within 3 us.
    localparam real RESET_LIMIT_NS = 3000.0;
    localparam [7:0] LOSS_FLAGS    = 8'h14;

    // Plants, each on the monitor's own view, so that one check can be seen
    // to fail: +plant_bitclock_reset_unseen hides the capture reset for the
    // whole outage, +plant_bitclock_flags clears FRAME_LOSS and
    // +plant_bitclock_marker_time moves the time into the outage, both in
    // the first marker after an outage, and +plant_bitclock_markers_unseen
    // hides every marker.
    reg plant_reset_unseen, plant_flags, plant_marker_time, plant_markers_unseen;

    initial begin
        plant_reset_unseen   = $test$plusargs("plant_bitclock_reset_unseen");
        plant_flags          = $test$plusargs("plant_bitclock_flags");
        plant_marker_time    = $test$plusargs("plant_bitclock_marker_time");
        plant_markers_unseen = $test$plusargs("plant_bitclock_markers_unseen");
        if (plant_markers_unseen)
            $display("tb: markers planted unseen by the bit clock monitor of ADC %0s", SIDE);
    end

    task fail(input [8*112-1:0] message);
        begin
            $display("tb: %0.3f us bit clock of ADC %0s: %0s", $realtime / 1000.0, SIDE, message);
            tb_top.u_host.failures = tb_top.u_host.failures + 1;
        end
    endtask

    // ========================================================================
    // Outages
    // ========================================================================
    // The ADC withholds the frame of the sample taken nine edges before the
    // stop, so samples from eight before it on were never sent.
    realtime   last_edge = 0.0, stop_start = 0.0;
    reg        outage = 1'b0, locked_at_stop = 1'b0, reset_fell = 1'b0, deadline_passed = 1'b0;
    reg        marker_pending = 1'b0;
    reg [47:0] lost_from = 48'd0, resume_time = 48'd0;
    integer    outages = 0;

    task outage_report(input [8*24-1:0] state);
        $display("tb: %0.3f us bit clock of ADC %0s %0s after %0.3f us, capture reset %0s",
                 $realtime / 1000.0, SIDE, state, ($realtime - stop_start) / 1000.0,
                 reset_fell ? "asserted" : "not asserted");
    endtask

    // The edge time is taken from the ADC model, because Verilator does not
    // wake a process here on a bit clock edge that the model's process made.
    always @(posedge sample_clk) begin
        last_edge = (SIDE == "A") ? tb_top.u_adc_a.last_bit_clock_edge : tb_top.u_adc_b.last_bit_clock_edge;
        if (stopped && !outage) begin
            outage          = 1'b1;
            outages         = outages + 1;
            stop_start      = $realtime;
            locked_at_stop  = frame_lock;
            reset_fell      = 1'b0;
            deadline_passed = 1'b0;
            if (marker_pending)
                fail("no marker after the outage before the next stop");
            marker_pending  = locked_at_stop && time_valid;
            lost_from       = time_now - 48'd8;
            $display("tb: %0.3f us bit clock of ADC %0s stopped, frame lock %0d, time valid %0d, samples lost from %0d",
                     $realtime / 1000.0, SIDE, frame_lock, time_valid, lost_from);
            if (plant_reset_unseen)
                $display("tb: %0.3f us capture reset of side %0s planted unseen for the outage", $realtime / 1000.0,
                         SIDE);
        end else if (outage && !stopped) begin
            outage_report("back");
            outage      = 1'b0;
            resume_time = time_now;
        end else if (outage) begin
            if (capture_reset_n !== 1'b1 && !reset_fell && !plant_reset_unseen) begin
                reset_fell = 1'b1;
                $display("tb: %0.3f us capture reset of side %0s %0.3f us after the last bit clock edge",
                         $realtime / 1000.0, SIDE, ($realtime - last_edge) / 1000.0);
            end
            if (!deadline_passed && $realtime - last_edge > RESET_LIMIT_NS) begin
                deadline_passed = 1'b1;
                if (locked_at_stop && !reset_fell)
                    fail("no capture reset within 3 us of the last bit clock edge");
            end
        end
    end

    // ========================================================================
    // Markers
    // ========================================================================
    // No segment may start on a sample that was never sent.  The first one
    // after an outage that broke frame lock must carry FRAME_LOSS and
    // DROPPED, and it is the only one that does, so a first marker that
    // fails the time check is not checked again on its flags.
    reg [7:0]  flags_seen;
    reg [47:0] time_seen;

    always @(posedge core_clk) begin
        if (core_reset_n && seg_valid && seg_first && outages > 0 && seg_time >= lost_from &&
            !plant_markers_unseen) begin
            flags_seen = seg_flags;
            time_seen  = seg_time;
            if (plant_flags && marker_pending) begin
                flags_seen = flags_seen & ~8'h04;
                $display("tb: %0.3f us marker flags planted as %h", $realtime / 1000.0, flags_seen);
            end
            if (plant_marker_time && marker_pending) begin
                time_seen = lost_from;
                $display("tb: %0.3f us marker time planted as %0d", $realtime / 1000.0, time_seen);
            end
            if (outage || time_seen < resume_time) begin
                $display("tb: %0.3f us marker at time %0d, samples of ADC %0s lost from %0d to %0d",
                         $realtime / 1000.0, time_seen, SIDE, lost_from, outage ? time_now : resume_time);
                fail("segment recorded in the outage");
                if (!outage)
                    marker_pending = 1'b0;
            end else if (marker_pending) begin
                marker_pending = 1'b0;
                $display("tb: %0.3f us first marker after the stop of ADC %0s at time %0d, flags %h",
                         $realtime / 1000.0, SIDE, time_seen, flags_seen);
                if ((flags_seen & LOSS_FLAGS) != LOSS_FLAGS)
                    fail("first marker after the outage without FRAME_LOSS and DROPPED");
            end
        end
    end

    task finish;
        begin
            if (outage)
                outage_report("still stopped at the end");
            else if (marker_pending)
                fail("no marker after the outage by the end of the run");
            $display("tb: bit clock monitor %0s outages %0d", SIDE, outages);
        end
    endtask

endmodule
