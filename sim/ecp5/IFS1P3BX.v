// ============================================================================
// IFS1P3BX.v : ECP5 input register with preset, simulation model
// ============================================================================
// Not modelled: setup and hold checks, metastability.  PD presets
// asynchronously, and the configuration value is 1 as the GSR leaves it.
`timescale 1ns / 1ps
module IFS1P3BX #(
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
