// ============================================================================
// sync_monitor.v : sync pin to time counter latency check
// ============================================================================
`timescale 1ns/1fs
module sync_monitor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sync_pin,
    input  wire [31:0] sync_phase,
    input  wire [5:0]  sync_log2p,
    input  wire [47:0] time_now,
    input  wire        time_valid,
    input  wire        load_valid,
    input  wire [47:0] arm_time
);

    // +sync_latency moves the expected latency, so that the monitor can be
    // shown to fail on a wrong value
    integer latency;
    initial
        if (!$value$plusargs("sync_latency=%d", latency)) latency = 3;

    // ---- counts ------------------------------------------------------------
    integer pulses = 0, checks = 0, loads = 0, late_loads = 0, errors = 0;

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

    // ---- edges and pulses --------------------------------------------------
    // At edge c the flops show T(c - 1), so edge c - 1 is judged at edge c.
    // E is the edge at which the pin is first high.
    reg  [63:0] cycle = 64'd0;
    reg  [63:0] pulse_edge = 64'd0;
    reg         pulse_any = 1'b0;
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

        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            reset_seen <= 1'b0;
        end else if (jump && load_last) begin
            late_loads = late_loads + 1;
        end else if (jump) begin
            expected = arm_time + latency;
            if (!at_latency)
                report_error("counter loaded away from the expected latency", judged, judged - pulse_edge);
            else if (time_now !== expected)
                report_error("counter loaded with a value other than SYNC_NEXT_TIME", judged, latency);
            else begin
                loads = loads + 1;
                $display("tb: %0.3f us sync monitor: load %0d at E + %0d, pulse %0d/8 period late",
                         $realtime / 1000.0, loads, latency, $signed(sync_phase));
            end
        end else if (at_latency && time_valid) begin
            checks = checks + 1;
            if (((time_now - latency) & period_mask) != 48'd0)
                report_error("time at the pulse is no multiple of P", judged, latency);
        end

        if (sync_pin && !sync_last) begin
            pulses     = pulses + 1;
            pulse_edge <= cycle;
            pulse_any  <= 1'b1;
        end
        sync_last <= sync_pin;
        time_last <= time_now;
        load_last <= load_valid;
    end

    task finish;
        $display("tb: sync monitor pulses %0d, checked %0d, loads at E + %0d %0d, late loads %0d, errors %0d",
                 pulses, checks, latency, loads, late_loads, errors);
    endtask

endmodule
