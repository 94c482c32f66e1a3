// ============================================================================
// OFS1P3DX.v : ECP5 output register with clear, simulation model
// ============================================================================
// Not modelled: GSR, setup and hold checks.  CD clears asynchronously.
`timescale 1ns / 1ps
module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule
