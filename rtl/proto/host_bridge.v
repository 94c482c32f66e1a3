// ============================================================================
// host_bridge.v : USB FIFO protocol and command decoder
// ============================================================================
module host_bridge #(
    parameter COMMAND_TIMEOUT = 16777216
) (
    input  wire        clk,
    input  wire        rst_n,

    // USB bridge FIFO pins, one I/O cell register away
    input  wire [7:0]  usb_data_in,
    output reg  [7:0]  usb_data_out,
    output reg         usb_data_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output reg         usb_rd_n,
    output reg         usb_wr_n,
    output reg         usb_oe_n,

    // host handshake
    output reg         hreq,
    output reg  [15:0] haddr,
    output reg         hwrite,
    output reg  [31:0] hwdata,
    input  wire        hack,
    input  wire [31:0] hrdata,
    input  wire [2:0]  hstatus,
    input  wire        core_rst_n,

    // toggles every eight host cycles, also in reset
    output wire        host_clk_alive
);

    localparam [2:0] STATUS_OK          = 3'd0;
    localparam [2:0] STATUS_RESET       = 3'd2;
    localparam [2:0] STATUS_BAD_COMMAND = 3'd4;
    localparam [2:0] STATUS_TIMED_OUT   = 3'd5;

    localparam [7:0] TRAILER_MARK = 8'hA5;

    // ---- clock alive -------------------------------------------------------
    /* verilator lint_off PROCASSINIT */
    reg [2:0] alive_count = 3'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge clk)
        alive_count <= alive_count + 1'b1;
    assign host_clk_alive = alive_count[2];

    // ---- handshake views ---------------------------------------------------
    // The ACK view resets to 1, so a fresh host side waits for ACK low.  The
    // core reset view takes one stage more than ACK, so an answer given
    // before a core reset is seen no later than the reset.
    wire hack_sync;
    wire core_run_sync;
    reg  core_run;

    cdc_sync2 #(.WIDTH(1), .RESET_VALUE(1)) u_ack_sync (
        .clk(clk), .rst_n(rst_n), .d(hack), .q(hack_sync));

    cdc_sync2 #(.WIDTH(1), .RESET_VALUE(0)) u_core_reset_sync (
        .clk(clk), .rst_n(rst_n), .d(core_rst_n), .q(core_run_sync));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) core_run <= 1'b0;
        else        core_run <= core_run_sync;

    // ---- strobes as the bridge sees them -----------------------------------
    // The pin outputs below are the D inputs of the I/O cell registers, so a
    // value set in one cycle is at the pin from the next edge on, and the
    // registers here hold the same values as the pins.  RXF#, TXE# and data
    // come back through the input registers, one edge late.  The seen copies
    // line up each strobe with the flag of the edge at which the bridge took
    // it, so a byte counts exactly when it moved.
    reg  oe_pin, rd_pin, wr_pin, drive_pin;
    reg  [7:0] data_pin;
    reg  rd_seen, wr_seen;

    reg  oe_next, rd_next, wr_next, drive_next;
    reg  [7:0] data_next;

    // The outputs are inactive through the whole reset, from its first edge on.
    always @(*) begin
        usb_oe_n     = !rst_n || oe_next;
        usb_rd_n     = !rst_n || rd_next;
        usb_wr_n     = !rst_n || wr_next;
        usb_data_oe  = rst_n && drive_next;
        usb_data_out = data_next;
    end

    // ---- receive FIFO ------------------------------------------------------
    reg  [7:0] rx_mem [0:3];
    reg  [1:0] rx_head, rx_tail;
    reg  [2:0] rx_count;
    wire       rx_take = !rd_seen && !usb_rxf_n;
    wire       rx_pop;
    wire [7:0] rx_byte = rx_mem[rx_head];
    wire       rx_has  = (rx_count != 3'd0);

    always @(posedge clk) begin
        if (rx_take)
            rx_mem[rx_tail] <= usb_data_in;
    end

    // ---- transmit FIFO -----------------------------------------------------
    // The head byte leaves only when the bridge has taken it.  WR# is set
    // only for an edge whose previous edge has no strobe, because the TXE#
    // of that edge is not yet known: a byte refused there and the next one
    // taken a cycle later would arrive out of order.  A refused byte is
    // therefore presented again two edges later, before any byte behind it.
    reg  [7:0] tx_mem [0:3];
    reg  [1:0] tx_head, tx_tail;
    reg  [2:0] tx_count;
    wire       tx_push;
    wire [7:0] tx_byte;
    wire       tx_room  = (tx_count != 3'd4);
    wire       tx_taken = !wr_seen && !usb_txe_n;
    wire       tx_idle  = wr_pin;
    wire [1:0] tx_next  = tx_taken ? tx_head + 1'b1 : tx_head;
    wire [7:0] tx_send  = tx_mem[tx_next];
    wire       tx_load;

    always @(posedge clk) begin
        if (tx_push)
            tx_mem[tx_tail] <= tx_byte;
    end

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
    wire       tx_phase;
    assign     tx_load = (bus == BUS_TX) && tx_idle && (tx_count != {2'b00, tx_taken});
    wire       tx_busy = (tx_count != 3'd0) || !tx_idle;

    wire [2:0] rx_count_next = rx_count + {2'b00, rx_take} - {2'b00, rx_pop};
    wire [2:0] tx_count_next = tx_count + {2'b00, tx_push} - {2'b00, tx_taken};

    // RD# is set only if the buffer has room for this strobe's byte and for
    // that of the strobe already at the pin.
    wire [2:0] rx_promised = rx_count_next + {2'b00, !rd_pin};
    wire       rx_room     = (rx_promised < 3'd4);

    always @(*) begin
        bus_next   = bus;
        oe_next    = oe_pin;
        rd_next    = rd_pin;
        wr_next    = 1'b1;
        drive_next = drive_pin;
        data_next  = data_pin;
        if (tx_load)
            data_next = tx_send;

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
                wr_next = !tx_load;
                if (!tx_busy && !tx_push && !tx_phase) begin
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
        oe_pin    = 1'b1;
        rd_pin    = 1'b1;
        wr_pin    = 1'b1;
        rd_seen   = 1'b1;
        wr_seen   = 1'b1;
        drive_pin = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus       <= BUS_START;
            oe_pin    <= 1'b1;
            rd_pin    <= 1'b1;
            wr_pin    <= 1'b1;
            drive_pin <= 1'b0;
            data_pin  <= 8'd0;
            rd_seen   <= 1'b1;
            wr_seen   <= 1'b1;
            rx_head   <= 2'd0;
            rx_tail   <= 2'd0;
            rx_count  <= 3'd0;
            tx_head   <= 2'd0;
            tx_tail   <= 2'd0;
            tx_count  <= 3'd0;
        end else begin
            bus       <= bus_next;
            oe_pin    <= oe_next;
            rd_pin    <= rd_next;
            wr_pin    <= wr_next;
            drive_pin <= drive_next;
            data_pin  <= data_next;
            rd_seen   <= rd_pin;
            wr_seen   <= wr_pin;

            // receive side
            if (rx_take) rx_tail <= rx_tail + 1'b1;
            if (rx_pop)  rx_head <= rx_head + 1'b1;
            rx_count <= rx_count_next;

            // transmit side
            if (tx_push)  tx_tail <= tx_tail + 1'b1;
            if (tx_taken) tx_head <= tx_head + 1'b1;
            tx_count <= tx_count_next;
        end
    end

    // ---- command decoder ---------------------------------------------------
    localparam [3:0] CMD      = 4'd0;
    localparam [3:0] HEADER   = 4'd1;
    localparam [3:0] WDATA    = 4'd2;
    localparam [3:0] WACCESS  = 4'd3;
    localparam [3:0] RACCESS  = 4'd4;
    localparam [3:0] RPUSH    = 4'd5;
    localparam [3:0] TRAILER  = 4'd6;
    localparam [3:0] NEXTWORD = 4'd7;

    reg  [3:0]  state;
    reg  [1:0]  index;
    reg         is_write;
    reg         incrementing;
    reg  [15:0] address;
    reg  [15:0] remaining;
    reg  [15:0] done_words;
    reg  [2:0]  status;
    reg  [31:0] word;
    reg  [31:0] hrdata_held;

    // access: 0 idle, 1 waiting for ACK low, 2 request raised
    reg  [1:0]  access;
    reg         access_done;
    reg  [2:0]  access_status;
    wire        access_start = (state == WACCESS || state == RACCESS) && access == 2'd0 &&
                               !access_done && status == STATUS_OK;

    wire [7:0] header_code = rx_byte;
    wire       known_code  = header_code == 8'h57 || header_code == 8'h77 ||
                             header_code == 8'h52 || header_code == 8'h72;

    reg  [7:0] push_byte;
    always @(*) begin
        case (state)
            RPUSH:   push_byte = word[31:24];
            default: begin
                case (index)
                    2'd0:    push_byte = TRAILER_MARK;
                    2'd1:    push_byte = {5'd0, status};
                    2'd2:    push_byte = done_words[15:8];
                    default: push_byte = done_words[7:0];
                endcase
            end
        endcase
    end

    // ---- command time-out --------------------------------------------------
    // Cycles since the last byte taken, counted while OE# is low and acted on
    // only while a byte of the header or of write data is awaited.  The count
    // holds while the bus is turned to the host, so a response the host has
    // not read yet cannot time out a command queued behind it.  The load is
    // two below COMMAND_TIMEOUT because the take is seen one cycle after the
    // byte moved and the decoder acts one cycle after the count ends, so the
    // trailer state starts COMMAND_TIMEOUT cycles after that byte.
    localparam         IDLE_WIDTH = $clog2(COMMAND_TIMEOUT);
    localparam integer IDLE_COUNT = COMMAND_TIMEOUT - 2;
    localparam [IDLE_WIDTH-1:0] IDLE_LOAD = IDLE_COUNT[IDLE_WIDTH-1:0];

    reg  [IDLE_WIDTH-1:0] idle_left;
    wire                  idle_over = (idle_left == {IDLE_WIDTH{1'b0}});
    wire                  timed_out = idle_over && !rx_has && !rx_take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_left <= IDLE_LOAD;
        else if (rx_take)
            idle_left <= IDLE_LOAD;
        else if (!idle_over && !oe_pin)
            idle_left <= idle_left - 1'b1;
    end

    assign tx_push  = (state == RPUSH || state == TRAILER) && tx_room;
    assign tx_byte  = push_byte;
    assign rx_pop   = (state == CMD || state == HEADER || state == WDATA) && rx_has;
    assign tx_phase = (state == RACCESS || state == RPUSH || state == TRAILER || state == NEXTWORD) && !is_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= CMD;
            index        <= 2'd0;
            is_write     <= 1'b0;
            incrementing <= 1'b0;
            address      <= 16'd0;
            remaining    <= 16'd0;
            done_words   <= 16'd0;
            status       <= STATUS_OK;
            word         <= 32'd0;
        end else begin
            case (state)
                CMD: begin
                    if (rx_has) begin
                        index        <= 2'd0;
                        is_write     <= (header_code == 8'h57 || header_code == 8'h77);
                        incrementing <= (header_code == 8'h57 || header_code == 8'h52);
                        done_words   <= 16'd0;
                        if (known_code) begin
                            status <= STATUS_OK;
                            state  <= HEADER;
                        end else begin
                            status   <= STATUS_BAD_COMMAND;
                            is_write <= 1'b1;
                            state    <= TRAILER;
                        end
                    end
                end
                HEADER: begin
                    if (timed_out) begin
                        status <= STATUS_TIMED_OUT;
                        index  <= 2'd0;
                        state  <= TRAILER;
                    end else if (rx_has) begin
                        index <= index + 1'b1;
                        case (index)
                            2'd0: address[15:8]   <= rx_byte;
                            2'd1: address[7:0]    <= rx_byte;
                            2'd2: remaining[15:8] <= rx_byte;
                            default: begin
                                remaining[7:0] <= rx_byte;
                                if (remaining[15:8] == 8'd0 && rx_byte == 8'd0)
                                    state <= TRAILER;
                                else
                                    state <= is_write ? WDATA : RACCESS;
                            end
                        endcase
                    end
                end
                WDATA: begin
                    if (timed_out) begin
                        status <= STATUS_TIMED_OUT;
                        index  <= 2'd0;
                        state  <= TRAILER;
                    end else if (rx_has) begin
                        index <= index + 1'b1;
                        word  <= {word[23:0], rx_byte};
                        if (index == 2'd3)
                            state <= (status == STATUS_OK) ? WACCESS : NEXTWORD;
                    end
                end
                WACCESS, RACCESS: begin
                    if (status != STATUS_OK) begin
                        word  <= 32'd0;
                        state <= is_write ? NEXTWORD : RPUSH;
                    end else if (access_done) begin
                        if (access_status == STATUS_OK) begin
                            done_words <= done_words + 1'b1;
                            if (incrementing)
                                address <= address + 1'b1;
                            if (!is_write)
                                word <= hrdata_held;
                        end else begin
                            status <= access_status;
                            word   <= 32'd0;
                        end
                        index <= 2'd0;
                        state <= is_write ? NEXTWORD : RPUSH;
                    end
                end
                RPUSH: begin
                    if (tx_room) begin
                        index <= index + 1'b1;
                        word  <= {word[23:0], 8'd0};
                        if (index == 2'd3)
                            state <= NEXTWORD;
                    end
                end
                NEXTWORD: begin
                    index     <= 2'd0;
                    remaining <= remaining - 1'b1;
                    if (remaining == 16'd1)
                        state <= TRAILER;
                    else
                        state <= is_write ? WDATA : RACCESS;
                end
                default: begin
                    if (tx_room) begin
                        index <= index + 1'b1;
                        if (index == 2'd3)
                            state <= CMD;
                    end
                end
            endcase
        end
    end

    // ---- register access ---------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access        <= 2'd0;
            access_done   <= 1'b0;
            access_status <= STATUS_OK;
            hreq          <= 1'b0;
        end else begin
            if (access_done)
                access_done <= 1'b0;
            case (access)
                2'd0: begin
                    if (access_start) begin
                        if (!core_run) begin
                            access_status <= STATUS_RESET;
                            access_done   <= 1'b1;
                        end else if (!hack_sync) begin
                            hreq   <= 1'b1;
                            access <= 2'd2;
                        end
                    end
                end
                default: begin
                    // an answer seen together with the reset is still taken
                    if (hack_sync) begin
                        hreq          <= 1'b0;
                        access_status <= hstatus;
                        access_done   <= 1'b1;
                        access        <= 2'd0;
                    end else if (!core_run) begin
                        hreq          <= 1'b0;
                        access_status <= STATUS_RESET;
                        access_done   <= 1'b1;
                        access        <= 2'd0;
                    end
                end
            endcase
        end
    end

    // Request data have no reset, so a host reset never changes them under a
    // request the core may be taking.
    always @(posedge clk) begin
        if (access == 2'd0 && access_start && core_run && !hack_sync) begin
            haddr  <= address;
            hwrite <= is_write;
            hwdata <= word;
        end
        if (access != 2'd0 && hack_sync)
            hrdata_held <= hrdata;
    end

endmodule
