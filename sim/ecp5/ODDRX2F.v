// ============================================================================
// ODDRX2F.v : ECP5 4:1 DDR output gearing, simulation model
// ============================================================================
// D0 to D3 are taken at each rising SCLK edge and sent from the next rising
// ECLK edge on, D0 first, one bit per ECLK edge.  RST clears the word taken
// and not yet moved to the ECLK side; the word being sent is finished.  Not
// modelled: the internal pipeline depth of the silicon, GSR, RST timing and
// whether RST clears the word being sent.
`timescale 1ns / 1ps
module ODDRX2F #(
    parameter GSR = "ENABLED",
    parameter real DELAY = 0.30
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output wire Q
);

    reg [3:0] loaded  = 4'b0000;
    reg [3:0] sending = 4'b0000;
    reg [1:0] index   = 2'd0;
    reg       out_bit = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            loaded <= 4'b0000;
        else
            loaded <= {D3, D2, D1, D0};
    end

    // A new word starts at the first rising ECLK edge after the SCLK edge,
    // seen as a difference of two toggles, so each has one driving block.
    reg sclk_toggle = 1'b0;
    reg eclk_toggle = 1'b0;
    always @(posedge SCLK) sclk_toggle <= !sclk_toggle;

    always @(posedge ECLK) begin
        if (sclk_toggle != eclk_toggle) begin
            sending     = loaded;
            index       = 2'd0;
            eclk_toggle <= sclk_toggle;
        end
        out_bit = sending[index];
        index   = index + 2'd1;
    end

    always @(negedge ECLK) begin
        out_bit = sending[index];
        index   = index + 2'd1;
    end

    assign #(DELAY) Q = out_bit;

endmodule
