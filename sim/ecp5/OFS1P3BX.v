// ============================================================================
// OFS1P3BX.v : ECP5 output register with preset, simulation model
// ============================================================================
// Not modelled: GSR, setup and hold checks.  PD presets asynchronously, and
// the register starts at one as after configuration.
`timescale 1ns / 1ps
module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule
