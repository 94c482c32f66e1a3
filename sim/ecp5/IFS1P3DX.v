// ============================================================================
// IFS1P3DX.v : ECP5 input register with clear, simulation model
// ============================================================================
// Not modelled: GSR, metastability.  CD clears asynchronously.  Setup and
// hold are checked only on the instances whose hold_ps the testbench sets.
`timescale 1ns / 1ps
module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    // ---- setup and hold ----------------------------------------------------
    // A change of D less than setup_ps before or hold_ps after a rising SCLK
    // makes Q unknown until the next clean edge.  Times are compared in whole
    // picoseconds, because a real difference of two absolute times can miss
    // an exact boundary.  A change in the same time step as the edge is a
    // violation in either order of the two events, also with zero setup or
    // hold.
    integer  setup_ps   = 0;
    integer  hold_ps    = -1;
    integer  violations = 0;
    realtime d_change   = -1.0e6;
    realtime clock_edge = -1.0e6;

    reg [8*200-1:0] instance_name;
    initial $sformat(instance_name, "%m");

    function automatic integer span_ps(input realtime earlier);
        span_ps = ($realtime - earlier > 1.0e3) ? 1000000 : $rtoi(($realtime - earlier) * 1.0e3 + 0.5);
    endfunction

    task report_violation(input [8*5-1:0] kind, input integer span);
        begin
            violations = violations + 1;
            $display("IFS1P3DX model %0s: %0s violation at %0.3f ns, D changed %0d ps %0s the SCLK edge",
                     instance_name, kind, $realtime, span, kind == "setup" ? "before" : "after");
        end
    endtask

    // A hold violation toggles hold_toggle, so that Q keeps one driver.
    reg hold_toggle = 1'b0;
    reg hold_seen   = 1'b0;

    always @(D) begin
        d_change = $realtime;
        if (hold_ps >= 0 && SP && !CD && span_ps(clock_edge) < (hold_ps > 0 ? hold_ps : 1)) begin
            report_violation("hold", span_ps(clock_edge));
            hold_toggle = !hold_toggle;
        end
    end

    // ---- register ----------------------------------------------------------
    always @(posedge SCLK or posedge CD or hold_toggle) begin
        if (hold_toggle != hold_seen) begin
            hold_seen = hold_toggle;
            if (!CD) Q <= 1'bx;
        end else if (CD) begin
            Q <= 1'b0;
        end else begin
            clock_edge = $realtime;
            if (SP && hold_ps >= 0 && span_ps(d_change) < (setup_ps > 0 ? setup_ps : 1)) begin
                report_violation("setup", span_ps(d_change));
                Q <= 1'bx;
            end else if (SP) begin
                Q <= D;
            end
        end
    end

endmodule
