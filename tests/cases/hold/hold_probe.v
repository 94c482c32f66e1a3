// ============================================================================
// hold_probe.v : long shift register for the hold check self-test
// ============================================================================
// With its clock on fabric routing (nextpnr --no-promote-globals) the skew
// between neighbouring flops exceeds the short data hops, so nextpnr must
// report hold violations.  On a global clock it must report none.
module hold_probe (
    input  wire clk,
    input  wire d,
    output wire q
);

    (* keep *) reg [2047:0] chain;

    always @(posedge clk)
        chain <= {chain[2046:0], d};

    assign q = chain[2047];

endmodule
