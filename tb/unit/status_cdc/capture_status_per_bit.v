// ============================================================================
// capture_status_per_bit.v : planted fault, status word synchronized per bit
// ============================================================================
// Same ports as capture_status_cdc.  Every bit passes its own two flops, so
// a word with several bits changing near a core edge can arrive torn.
module capture_status_cdc (
    input  wire        cap_clk,
    input  wire        cap_rst_n,
    input  wire [15:0] status,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [15:0] status_core
);

    cdc_sync2 #(.WIDTH(16)) u_status_sync (
        .clk(core_clk), .rst_n(core_rst_n), .d(status), .q(status_core));

endmodule
