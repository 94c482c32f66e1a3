// ============================================================================
// sync_monitor.v : sync pin to time counter latency check
// ============================================================================
`timescale 1ns/1fs
module sync_monitor #(
    parameter integer PERIOD_PS = 12500
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sys_clock,
    input  wire        sync_pin,
    input  wire [31:0] register_violations,
    input  wire [5:0]  sync_log2p,
    input  wire [47:0] time_now,
    input  wire        time_valid,
    input  wire        load_valid,
    input  wire [47:0] arm_time
);

    // +sync_latency moves the expected latency, so that the monitor can be
    // shown to fail on a wrong value
    integer latency, setup_ps, hold_ps, outside_expected;
    initial begin
        if (!$value$plusargs("sync_latency=%d", latency)) latency = 3;
        if (!$value$plusargs("sync_setup_ps=%d", setup_ps)) setup_ps = 0;
        if (!$value$plusargs("sync_hold_ps=%d", hold_ps)) hold_ps = 2700;
        if (!$value$plusargs("sync_outside=%d", outside_expected)) outside_expected = 0;
    end

    // ---- counts ------------------------------------------------------------
    integer pulses = 0, checks = 0, loads = 0, late_loads = 0, errors = 0;
    integer inside_pulses = 0, outside_pulses = 0, flagged = 0, flagged_violations = 0;

    task report_error;
        input [8*64-1:0] message;
        input [63:0]     edge_number;
        input [63:0]     distance;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("tb: %0.3f us sync monitor: %0s at sys edge %0d, %0d edges after the pulse",
                         $realtime / 1000.0, message, edge_number, distance);
        end
    endtask

    // ---- pulse edges at the pins -------------------------------------------
    // Each edge of the pulse is placed against the last rising edge of
    // sys_clock, the clock at the sys_clk pin.  It is inside the window when
    // it comes at least hold_ps after that edge and at least setup_ps before
    // the next one.  An edge in the same time step as a clock edge is outside
    // in either order of the two events, as in the register model.
    realtime sys_edge_time = -1.0e6;
    integer  edge_ps, rise_ps = 0, violations_at_rise = 0;
    reg      window_ok = 1'b1;

    always @(posedge sys_clock)
        sys_edge_time = $realtime;

    always @(sync_pin) begin
        edge_ps = ($realtime - sys_edge_time > 1.0e3) ? -1 : $rtoi(($realtime - sys_edge_time) * 1.0e3 + 0.5);
        if (sync_pin === 1'b1) begin
            rise_ps            = edge_ps;
            violations_at_rise = register_violations;
            window_ok          = 1'b1;
        end
        if (edge_ps < (hold_ps > 0 ? hold_ps : 1) || edge_ps > PERIOD_PS - (setup_ps > 0 ? setup_ps : 1))
            window_ok = 1'b0;
    end

    // ---- edges and pulses --------------------------------------------------
    // At edge c the flops show T(c - 1), so edge c - 1 is judged at edge c.
    // E is the edge at which the pin is first high.  A pulse outside the
    // window must have made the register flag a violation, and its latency is
    // not judged.
    reg  [63:0] cycle = 64'd0;
    reg  [63:0] pulse_edge = 64'd0;
    reg         pulse_any = 1'b0;
    reg         pulse_inside = 1'b1;
    reg         sync_last = 1'b0;
    reg  [47:0] time_last = 48'd0;
    reg         load_last = 1'b0;
    reg         reset_seen = 1'b1;
    reg  [47:0] expected;
    wire [47:0] period_mask = (48'd1 << sync_log2p) - 48'd1;
    wire        jump = time_now != time_last + 48'd1;
    wire [63:0] judged = cycle - 64'd1;
    wire        at_latency = pulse_any && judged == pulse_edge + latency;

    always @(posedge clk) begin
        cycle <= cycle + 64'd1;

        if (at_latency) begin
            if (pulse_inside && register_violations != violations_at_rise) begin
                report_error("register violation on a pulse inside the window", judged, latency);
            end else if (!pulse_inside && register_violations == violations_at_rise) begin
                report_error("pulse outside the window without a register violation", judged, latency);
            end else if (!pulse_inside) begin
                flagged = flagged + 1;
                flagged_violations = flagged_violations + register_violations - violations_at_rise;
                $display("tb: %0.3f us sync monitor: pulse at %0d ps after the sys edge is outside the window, %0d register violations",
                         $realtime / 1000.0, rise_ps, register_violations - violations_at_rise);
            end
        end

        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            reset_seen <= 1'b0;
        end else if (jump && load_last) begin
            late_loads = late_loads + 1;
        end else if (jump && !pulse_inside) begin
            $display("tb: %0.3f us sync monitor: counter jump after a pulse outside the window, not judged",
                     $realtime / 1000.0);
        end else if (jump) begin
            expected = arm_time + latency;
            if (!at_latency)
                report_error("counter loaded away from the expected latency", judged, judged - pulse_edge);
            else if (time_now !== expected)
                report_error("counter loaded with a value other than SYNC_NEXT_TIME", judged, latency);
            else begin
                loads = loads + 1;
                $display("tb: %0.3f us sync monitor: load %0d at E + %0d, pulse at %0d ps after the sys edge",
                         $realtime / 1000.0, loads, latency, rise_ps);
            end
        end else if (at_latency && time_valid && pulse_inside) begin
            checks = checks + 1;
            if (((time_now - latency) & period_mask) != 48'd0)
                report_error("time at the pulse is no multiple of P", judged, latency);
        end

        if (sync_pin && !sync_last) begin
            pulses = pulses + 1;
            pulse_edge <= cycle;
            pulse_any  <= 1'b1;
        end
        if (!sync_pin && sync_last) begin
            pulse_inside <= window_ok;
            if (window_ok) inside_pulses = inside_pulses + 1;
            else           outside_pulses = outside_pulses + 1;
        end
        sync_last <= sync_pin;
        time_last <= time_now;
        load_last <= load_valid;
    end

    task finish;
        begin
            if (outside_pulses != outside_expected || flagged != outside_pulses) begin
                errors = errors + 1;
                $display("tb: sync monitor: %0d pulses outside the window, %0d flagged, %0d expected",
                         outside_pulses, flagged, outside_expected);
            end
            if (register_violations != flagged_violations) begin
                errors = errors + 1;
                $display("tb: sync monitor: %0d register violations, %0d of them on pulses outside the window",
                         register_violations, flagged_violations);
            end
            $display("tb: sync monitor window %0d to %0d ps after the sys edge, pulses inside %0d, outside %0d, flagged %0d, register violations %0d",
                     hold_ps, PERIOD_PS - (setup_ps > 0 ? setup_ps : 1), inside_pulses, outside_pulses, flagged, register_violations);
            $display("tb: sync monitor pulses %0d, checked %0d, loads at E + %0d %0d, late loads %0d, errors %0d",
                     pulses, checks, latency, loads, late_loads, errors);
        end
    endtask

endmodule
