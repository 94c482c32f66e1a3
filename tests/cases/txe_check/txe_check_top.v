// ============================================================================
// txe_check_top.v : USB pins with a byte source and sink
// ============================================================================
module txe_check_top (
    input  wire       usb_clk,
    inout  wire [7:0] usb_data,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n
);

    // ---- clock and reset ---------------------------------------------------
    wire clk;

    IB u_clk_ib (.I(usb_clk), .O(clk));

    reg [3:0] reset_count = 4'd0;
    wire      rst_n = reset_count[3];

    always @(posedge clk)
        if (!rst_n) reset_count <= reset_count + 1'b1;

    // ---- pins --------------------------------------------------------------
    wire [7:0] data_in, data_out;
    wire       data_oe, rxf_n_in, txe_n_in, txe_n_now;
    wire       rd_n_out, wr_n_out, oe_n_out;

    usb_io u_usb_io (
        .clk       (clk),
        .usb_data  (usb_data),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n),
        .data_in   (data_in),
        .data_out  (data_out),
        .data_oe   (data_oe),
        .rxf_n_in  (rxf_n_in),
        .txe_n_in  (txe_n_in),
        .txe_n_now (txe_n_now),
        .rd_n_out  (rd_n_out),
        .wr_n_out  (wr_n_out),
        .oe_n_out  (oe_n_out)
    );

    // ---- port --------------------------------------------------------------
    wire       rx_valid, rx_moved, tx_ready, oe_low;
    wire [7:0] rx_data;

    // Every received byte is echoed after a running count, so both buffers
    // and both directions of the bus stay in the design.
    reg  [7:0] echo;
    reg        echo_full;
    reg  [7:0] count;
    wire       tx_push = echo_full;

    usb_port u_usb_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .pin_data_in   (data_in),
        .pin_data_out  (data_out),
        .pin_data_oe   (data_oe),
        .pin_rxf_n     (rxf_n_in),
        .pin_txe_n     (txe_n_in),
        .pin_txe_n_now (txe_n_now),
        .pin_rd_n      (rd_n_out),
        .pin_wr_n      (wr_n_out),
        .pin_oe_n      (oe_n_out),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_take       (rx_valid && !echo_full),
        .rx_moved      (rx_moved),
        .tx_ready      (tx_ready),
        .tx_push       (tx_push),
        .tx_data       (echo),
        .tx_hold       (1'b0),
        .oe_low        (oe_low)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo      <= 8'd0;
            echo_full <= 1'b0;
            count     <= 8'd0;
        end else begin
            if (rx_moved)
                count <= count + 1'b1;
            if (rx_valid && !echo_full) begin
                echo      <= rx_data ^ count;
                echo_full <= 1'b1;
            end else if (tx_ready) begin
                echo_full <= 1'b0;
            end
        end
    end

endmodule
