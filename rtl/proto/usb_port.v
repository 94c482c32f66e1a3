// ============================================================================
// usb_port.v : USB FIFO strobes, bus turn and byte buffers
// ============================================================================
module usb_port (
    input  wire       clk,
    input  wire       rst_n,

    // ---- pins, one I/O cell register away ----------------------------------
    input  wire [7:0] pin_data_in,
    output wire [7:0] pin_data_out,
    output wire       pin_data_oe,
    input  wire       pin_rxf_n,
    input  wire       pin_txe_n,
    input  wire       pin_txe_n_now,
    output wire       pin_rd_n,
    output wire       pin_wr_n,
    output wire       pin_oe_n,

    // ---- receive -----------------------------------------------------------
    output wire       rx_valid,
    output wire [7:0] rx_data,
    input  wire       rx_take,
    output wire       rx_moved,

    // ---- transmit ----------------------------------------------------------
    output wire       tx_ready,
    input  wire       tx_push,
    input  wire [7:0] tx_data,
    input  wire       tx_hold,
    output wire       oe_low
);

    // ---- strobes as the bridge sees them -----------------------------------
    // RD#, OE# and the drive enable are D inputs of I/O cell registers, so a
    // value set in one cycle is at the pin from the next edge on, and the
    // registers here hold the same values as the pins.  RXF# and data come
    // back through the input registers, one edge late, and rd_seen lines RD#
    // up with the flag of the edge at which the bridge took it.
    reg  oe_pin, rd_pin, drive_pin;
    reg  rd_seen;
    reg  oe_next, rd_next, drive_next;

    // The outputs are inactive through the whole reset, from its first edge on.
    assign pin_oe_n    = !rst_n || oe_next;
    assign pin_rd_n    = !rst_n || rd_next;
    assign pin_data_oe = rst_n && drive_next;
    assign oe_low      = !oe_pin;

    // ---- receive buffer ----------------------------------------------------
    reg  [7:0] rx_mem [0:3];
    reg  [1:0] rx_head, rx_tail;
    reg  [2:0] rx_count;
    wire       rx_in   = !rd_seen && !pin_rxf_n;
    wire       rx_out  = rx_take && rx_valid;

    assign rx_valid = (rx_count != 3'd0);
    assign rx_data  = rx_mem[rx_head];
    assign rx_moved = rx_in;

    always @(posedge clk) begin
        if (rx_in)
            rx_mem[rx_tail] <= pin_data_in;
    end

    wire [2:0] rx_count_next = rx_count + {2'b00, rx_in} - {2'b00, rx_out};

    // RD# is set only if the buffer has room for this strobe's byte and for
    // that of the strobe already at the pin.
    wire [2:0] rx_promised = rx_count_next + {2'b00, !rd_pin};
    wire       rx_room     = (rx_promised < 3'd4);

    // ---- transmit buffer ---------------------------------------------------
    // tx_head is the oldest byte that has not moved.  A byte at the pin with
    // WR# low is always that byte, because bytes move in order.
    reg  [7:0] tx_mem [0:3];
    reg  [1:0] tx_head, tx_tail;
    reg  [2:0] tx_count;
    wire       tx_in = tx_push && tx_ready;

    assign tx_ready = (tx_count != 3'd4);

    always @(posedge clk) begin
        if (tx_in)
            tx_mem[tx_tail] <= tx_data;
    end

    // ---- WR# and data at the pins ------------------------------------------
    // Both values the nine output registers may load at the next edge are
    // set up a cycle ahead, and TXE# picks one of them at that edge.  With
    // WR# low at the pin, choice_high repeats the byte there; otherwise the
    // two are equal.  The keep attributes stop synthesis from merging their
    // logic into the multiplexer, which must stay one LUT between TXE# and
    // each register.
    (* keep *) wire [8:0] choice_low;
    (* keep *) wire [8:0] choice_high;
    wire [8:0] choice = pin_txe_n_now ? choice_high : choice_low;

    assign pin_wr_n     = choice[8];
    assign pin_data_out = choice[7:0];

    // pin values one cycle late, from copies of both and the registered TXE#
    reg  [8:0] low_copy, high_copy;
    reg        wr_before;

    wire [8:0] pin_now = pin_txe_n ? high_copy : low_copy;
    wire       wr_pin  = pin_now[8];
    wire       moved   = !wr_before && !pin_txe_n;

    wire [1:0] head_now  = tx_head + {1'b0, moved};
    wire [2:0] count_now = tx_count - {2'b00, moved};

    // next byte behind the one at the pin, or the oldest if none is there
    wire [1:0] send_index = wr_pin ? head_now : head_now + 1'b1;
    wire       send_some  = wr_pin ? (count_now != 3'd0) : (count_now > 3'd1);

    // ---- bus direction -----------------------------------------------------
    // OE# is raised one cycle before the FPGA drives, and the FPGA releases
    // one cycle before OE# falls, so the data bus is never driven from both
    // ends.  RD# follows OE# by one cycle.  Every strobe and the drive enable
    // pass the same I/O register, so these distances hold at the pins.  The
    // bus waits one cycle in BUS_START after a reset, so no byte moves in the
    // first three cycles after it.
    localparam [2:0] BUS_RX_OE  = 3'd0;
    localparam [2:0] BUS_RX     = 3'd1;
    localparam [2:0] BUS_TX_GAP = 3'd2;
    localparam [2:0] BUS_TX     = 3'd3;
    localparam [2:0] BUS_RX_GAP = 3'd4;
    localparam [2:0] BUS_START  = 3'd5;

    reg  [2:0] bus, bus_next;
    wire       send    = (bus == BUS_TX) && send_some;
    wire       tx_busy = (count_now != 3'd0) || !wr_pin;

    // The byte is zero while rst_n is low, so every output register takes a
    // constant through the reset whatever the cleared state does.  The gated
    // pin byte is kept as well, so the gate stays out of the TXE# LUT.
    (* keep *) wire [7:0] pin_byte = rst_n ? pin_now[7:0] : 8'h00;

    assign choice_low  = {!rst_n || !send, (rst_n && send) ? tx_mem[send_index] : pin_byte};
    assign choice_high = wr_pin ? choice_low : {!rst_n, pin_byte};

    always @(*) begin
        bus_next   = bus;
        oe_next    = oe_pin;
        rd_next    = rd_pin;
        drive_next = drive_pin;

        case (bus)
            BUS_RX_OE: begin
                rd_next  = !rx_room;
                bus_next = BUS_RX;
            end
            BUS_RX: begin
                if (tx_count != 3'd0 || tx_push) begin
                    oe_next  = 1'b1;
                    rd_next  = 1'b1;
                    bus_next = BUS_TX_GAP;
                end else begin
                    rd_next = !rx_room;
                end
            end
            BUS_TX_GAP: begin
                drive_next = 1'b1;
                bus_next   = BUS_TX;
            end
            BUS_TX: begin
                if (!tx_busy && !tx_push && !tx_hold) begin
                    drive_next = 1'b0;
                    bus_next   = BUS_RX_GAP;
                end
            end
            BUS_RX_GAP: begin
                oe_next  = 1'b0;
                bus_next = BUS_RX_OE;
            end
            default:
                bus_next = BUS_RX_GAP;
        endcase
    end

    // Strobes and drive start inactive, as the configuration leaves them.
    // A Verilator run starts every flop at zero and sees no reset edge at time
    // zero, so without these values the pin copies would start active.
    initial begin
        oe_pin     = 1'b1;
        rd_pin     = 1'b1;
        rd_seen    = 1'b1;
        drive_pin  = 1'b0;
        low_copy   = 9'h100;
        high_copy  = 9'h100;
        wr_before  = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus        <= BUS_START;
            oe_pin     <= 1'b1;
            rd_pin     <= 1'b1;
            drive_pin  <= 1'b0;
            rd_seen    <= 1'b1;
            low_copy   <= 9'h100;
            high_copy  <= 9'h100;
            wr_before  <= 1'b1;
            rx_head    <= 2'd0;
            rx_tail    <= 2'd0;
            rx_count   <= 3'd0;
            tx_head    <= 2'd0;
            tx_tail    <= 2'd0;
            tx_count   <= 3'd0;
        end else begin
            bus        <= bus_next;
            oe_pin     <= oe_next;
            rd_pin     <= rd_next;
            drive_pin  <= drive_next;
            rd_seen    <= rd_pin;
            low_copy   <= choice_low;
            high_copy  <= choice_high;
            wr_before  <= wr_pin;

            // receive side
            if (rx_in)  rx_tail <= rx_tail + 1'b1;
            if (rx_out) rx_head <= rx_head + 1'b1;
            rx_count <= rx_count_next;

            // transmit side
            if (tx_in) tx_tail <= tx_tail + 1'b1;
            tx_head  <= head_now;
            tx_count <= count_now + {2'b00, tx_in};
        end
    end

endmodule
