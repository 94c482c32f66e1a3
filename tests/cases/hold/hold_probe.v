// ============================================================================
// hold_probe.v : long shift register for the hold check self-test
// ============================================================================
// With its clock on fabric routing (nextpnr --no-promote-globals) the skew
// between neighbouring flops exceeds the short data hops, so nextpnr must
// report hold violations.  On a global clock it must report none.
module hold_probe (
    input  wire osc_clk,
    input  wire usb_rxf_n,
    output wire usb_rd_n
);

    (* keep *) reg [2047:0] chain;

    always @(posedge osc_clk)
        chain <= {chain[2046:0], usb_rxf_n};

    assign usb_rd_n = chain[2047];

endmodule
