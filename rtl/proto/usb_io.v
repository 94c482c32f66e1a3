// ============================================================================
// usb_io.v : USB FIFO pins registered in their I/O cells
// ============================================================================
module usb_io #(
    parameter TXE_DELAY = 120
) (
    input  wire       clk,

    // ---- board pins --------------------------------------------------------
    inout  wire [7:0] usb_data,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n,

    // ---- host bridge side --------------------------------------------------
    output wire [7:0] data_in,
    input  wire [7:0] data_out,
    input  wire       data_oe,
    output wire       rxf_n_in,
    output wire       txe_n_in,
    output wire       txe_n_now,
    input  wire       rd_n_out,
    input  wire       wr_n_out,
    input  wire       oe_n_out
);

    // Every register below except the TXE# copy must be packed into the
    // IOLOGIC of its pin, so all of them share one clock and a constant
    // enable.  They have no reset: the host bridge's own reset reaches them
    // at the next edge, so a pin never changes between edges, and the
    // configuration leaves the strobes and the drive enable inactive.

    // ---- data bus ----------------------------------------------------------
    // The zero-hold input delay moves the input register's hold window
    // before the clock edge, which the bridge's short clock-to-out needs.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_data
            wire pad_in, pad_delayed, pad_out, pad_off;

            BB u_bb (.I(pad_out), .T(pad_off), .O(pad_in), .B(usb_data[bit_index]));

            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay (.A(pad_in), .Z(pad_delayed));

            IFS1P3DX u_in  (.D(pad_delayed),         .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(data_in[bit_index]));
            OFS1P3DX u_out (.D(data_out[bit_index]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad_out));
            OFS1P3BX u_off (.D(!data_oe),            .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad_off));
        end
    endgenerate

    // ---- flags -------------------------------------------------------------
    wire rxf_pad, txe_pad, rxf_delayed, txe_delayed;

    IB u_rxf_ib (.I(usb_rxf_n), .O(rxf_pad));
    IB u_txe_ib (.I(usb_txe_n), .O(txe_pad));

    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_rxf_delay (.A(rxf_pad), .Z(rxf_delayed));

    IFS1P3BX u_rxf_reg (.D(rxf_delayed), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(rxf_n_in));

    // TXE# feeds the WR# and data output registers through one LUT, so it
    // leaves its IOLOGIC unregistered through the fixed delay, which holds
    // it past the latest clock edge at those registers.  nextpnr-ecp5 packs
    // an input register only as the single load of its pad or delay, so the
    // registered copy is a fabric flip-flop on the same delayed net.
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TXE_DELAY)) u_txe_delay (.A(txe_pad), .Z(txe_delayed));

    reg txe_registered;

    always @(posedge clk)
        txe_registered <= txe_delayed;

    assign txe_n_now = txe_delayed;
    assign txe_n_in  = txe_registered;

    // ---- strobes -----------------------------------------------------------
    wire rd_q, wr_q, oe_q;

    OFS1P3BX u_rd_reg (.D(rd_n_out), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(rd_q));
    OFS1P3BX u_wr_reg (.D(wr_n_out), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(wr_q));
    OFS1P3BX u_oe_reg (.D(oe_n_out), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(oe_q));

    OB u_rd_ob (.I(rd_q), .O(usb_rd_n));
    OB u_wr_ob (.I(wr_q), .O(usb_wr_n));
    OB u_oe_ob (.I(oe_q), .O(usb_oe_n));

endmodule
