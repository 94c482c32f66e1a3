// ============================================================================
// DELAYG.v : ECP5 fixed input or output delay, simulation model
// ============================================================================
// The delay is BASE plus the tap count times STEP, the assumed typical step
// of DELAYF.  USER_DEFINED takes DEL_VALUE taps; the named modes take the
// tap counts that nextpnr-ecp5 writes for them.  The 120 taps of TXE# give
// 3.4 ns, which keeps TXE# settled 4.8 ns before the next edge at the
// bridge's latest clock-to-out.  Not modelled: process and temperature
// spread, unknown values on A, which pass as 1 after a rising and 0 after a
// falling edge.
`timescale 1ns / 1ps
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter real BASE = 0.40,
    parameter real STEP = 0.025
) (
    input  wire A,
    output reg  Z
);

    localparam integer TAPS = (DEL_MODE == "SCLK_ZEROHOLD") ? 59 :
                              (DEL_MODE == "SCLK_ALIGNED")  ? 50 :
                              (DEL_MODE == "SCLK_CENTERED") ? 39 : DEL_VALUE;

    initial begin
        if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_ZEROHOLD" &&
            DEL_MODE != "SCLK_ALIGNED" && DEL_MODE != "SCLK_CENTERED")
            $display("DELAYG model: DEL_MODE %s is not modelled", DEL_MODE);
    end

    // Transport delay, so every edge is kept.  Verilator holds a process
    // for the delay of a delayed nonblocking assignment and takes the
    // right-hand side only at its end, so each edge direction has its own
    // process and a constant right-hand side; edges of one direction must
    // then be more than the delay apart, as they are on a lane.
    always @(posedge A) Z <= #(BASE + STEP * TAPS) 1'b1;
    always @(negedge A) Z <= #(BASE + STEP * TAPS) 1'b0;

endmodule
