// ============================================================================
// host_bridge.v : command decoder and host side of the register queues
// ============================================================================
module host_bridge #(
    parameter COMMAND_TIMEOUT = 16777216
) (
    input  wire        clk,
    input  wire        rst_n,

    // USB bridge FIFO pins, one I/O cell register away
    input  wire [7:0]  usb_data_in,
    output wire [7:0]  usb_data_out,
    output wire        usb_data_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    input  wire        usb_txe_n_now,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,

    // request queue
    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_tag,
    output wire        req_write,
    output wire [15:0] req_addr,
    output wire [31:0] req_wdata,

    // answer queue
    input  wire        ans_valid,
    output wire        ans_take,
    input  wire [2:0]  ans_status,
    input  wire [31:0] ans_rdata,

    input  wire        core_rst_n,

    // toggles every eight host cycles, also in reset
    output wire        host_clk_alive
);

    localparam [2:0] STATUS_OK          = 3'd0;
    localparam [2:0] STATUS_RESET       = 3'd2;
    localparam [2:0] STATUS_BAD_COMMAND = 3'd4;
    localparam [2:0] STATUS_TIMED_OUT   = 3'd5;

    localparam [7:0] TRAILER_MARK = 8'hA5;

    // ========================================================================
    // Clock alive
    // ========================================================================
    /* verilator lint_off PROCASSINIT */
    reg [2:0] alive_count = 3'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge clk)
        alive_count <= alive_count + 1'b1;
    assign host_clk_alive = alive_count[2];

    // ========================================================================
    // Pins
    // ========================================================================
    wire       rx_valid, rx_moved, tx_ready, oe_low;
    wire [7:0] rx_data;
    wire       rx_take, tx_push, tx_hold;
    reg  [7:0] tx_data;

    usb_port u_usb_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .pin_data_in   (usb_data_in),
        .pin_data_out  (usb_data_out),
        .pin_data_oe   (usb_data_oe),
        .pin_rxf_n     (usb_rxf_n),
        .pin_txe_n     (usb_txe_n),
        .pin_txe_n_now (usb_txe_n_now),
        .pin_rd_n      (usb_rd_n),
        .pin_wr_n      (usb_wr_n),
        .pin_oe_n      (usb_oe_n),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_take       (rx_take),
        .rx_moved      (rx_moved),
        .tx_ready      (tx_ready),
        .tx_push       (tx_push),
        .tx_data       (tx_data),
        .tx_hold       (tx_hold),
        .oe_low        (oe_low)
    );

    // ========================================================================
    // Byte stage
    // ========================================================================
    // The data byte has no reset, because the last byte of a write word goes
    // from here into the request queue (Request word below).
    reg        byte_valid;
    /* verilator lint_off PROCASSINIT */
    reg  [7:0] byte_data = 8'd0;
    /* verilator lint_on PROCASSINIT */
    wire       byte_take;

    assign rx_take = !byte_valid || byte_take;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)       byte_valid <= 1'b0;
        else if (rx_take) byte_valid <= rx_valid;

    always @(posedge clk)
        if (rx_take && rx_valid)
            byte_data <= rx_data;

    // ========================================================================
    // Core reset view
    // ========================================================================
    // One stage more than the answer queue's write pointer view, so an answer
    // pushed before a core reset is seen no later than the reset.
    wire core_run_sync;
    reg  core_run;

    cdc_sync2 #(.WIDTH(1), .RESET_VALUE(0)) u_core_reset_sync (
        .clk(clk), .rst_n(rst_n), .d(core_rst_n), .q(core_run_sync));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) core_run <= 1'b0;
        else        core_run <= core_run_sync;

    // ========================================================================
    // Command time-out
    // ========================================================================
    // Cycles since the last byte moved, counted while OE# is low and acted on
    // only while a byte of the header or of write data is awaited.  The load
    // is two below COMMAND_TIMEOUT because the move is seen one cycle after
    // the edge and the decoder acts one cycle after the count ends.
    localparam         IDLE_WIDTH = $clog2(COMMAND_TIMEOUT);
    localparam integer IDLE_COUNT = COMMAND_TIMEOUT - 2;
    localparam [IDLE_WIDTH-1:0] IDLE_LOAD = IDLE_COUNT[IDLE_WIDTH-1:0];

    reg  [IDLE_WIDTH-1:0] idle_left;
    wire                  idle_over = (idle_left == {IDLE_WIDTH{1'b0}});
    wire                  timed_out = idle_over && !byte_valid && !rx_valid && !rx_moved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle_left <= IDLE_LOAD;
        else if (rx_moved)
            idle_left <= IDLE_LOAD;
        else if (!idle_over && oe_low)
            idle_left <= idle_left - 1'b1;
    end

    // ========================================================================
    // Command decoder
    // ========================================================================
    localparam [2:0] CMD     = 3'd0;
    localparam [2:0] HEADER  = 3'd1;
    localparam [2:0] WDATA   = 3'd2;
    localparam [2:0] READ    = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;
    localparam [2:0] TRAILER = 3'd5;

    reg  [2:0]  state;
    reg  [1:0]  index;
    reg         incrementing;
    reg  [15:0] count;
    reg  [15:0] words_started;
    reg  [15:0] words_out;
    reg  [15:0] done_words;
    reg  [5:0]  outstanding;
    reg         failed;
    reg  [2:0]  fail_status;
    reg         cut;
    reg         reset_seen;

    wire [7:0] header_code = byte_data;
    wire       known_code  = header_code == 8'h57 || header_code == 8'h77 ||
                             header_code == 8'h52 || header_code == 8'h72;

    wire last_word    = (words_started == count - 1'b1);
    wire data_byte    = (state == WDATA) && byte_valid && !timed_out;
    wire word_end     = data_byte && index == 2'd3;

    // A core reset seen during a command stops its pushes until every word
    // pushed before it has its answer or has been answered RESET, because
    // the view can clear while queued answers are still being taken.  A word
    // answered RESET ends the command like any failure; with none lost, the
    // words after the reset go to the fresh core.  A word that starts while
    // the reset is seen waits for the earlier answers, so the RESET failure
    // falls in order and the earlier answers still count.
    wire core_reset = !core_run || (reset_seen && outstanding != 6'd0);
    wire stopped    = failed || cut || core_reset;
    wire read_push  = (state == READ) && !stopped && words_started != count;
    wire write_push = word_end && !stopped;
    wire pushed     = req_valid && req_ready;
    wire reset_word = core_reset && outstanding == 6'd0 && !failed && !cut &&
                      ((state == READ && words_started != count) || word_end);

    assign req_valid = read_push || write_push;

    // A word starts in the first cycle in which it is complete and its turn
    // has come, whether it is then pushed, waits for the queue or is answered
    // RESET.  Only the top-level testbench looks at it.
    wire word_due  = word_end || ((state == READ) && words_started != count && !failed && !cut);
    reg  word_waited;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) word_waited <= 1'b0;
        else        word_waited <= word_due && !pushed && !reset_word;

    wire access_start = word_due && !word_waited;

    assign byte_take = (state == CMD || state == HEADER) ? byte_valid :
                       (state == WDATA) ? (data_byte && (!word_end || failed || cut || pushed || reset_word)) :
                       1'b0;

    // ========================================================================
    // Request word
    // ========================================================================
    // No reset here.  The request queue writes its free slot from these
    // registers at every edge, and a host reset that starts inside a push
    // edge can still step the queue's pointer, so each is loaded at least one
    // cycle before the push that carries it and kept through the reset.  A
    // command's tag is the inverse of the last tag pushed.
    /* verilator lint_off PROCASSINIT */
    reg         is_write = 1'b0;
    reg  [15:0] address  = 16'd0;
    reg  [23:0] word_in  = 24'd0;
    reg         word_tag = 1'b0;
    reg         tag      = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (state == CMD && byte_valid) begin
            is_write <= header_code == 8'h57 || header_code == 8'h77 || !known_code;
            word_tag <= !tag;
        end
        if (state == HEADER && byte_valid && index == 2'd0)
            address[15:8] <= byte_data;
        if (state == HEADER && byte_valid && index == 2'd1)
            address[7:0] <= byte_data;
        if (pushed && incrementing)
            address <= address + 1'b1;
        if (state == WDATA && byte_take)
            word_in <= {word_in[15:0], byte_data};
        if (pushed)
            tag <= word_tag;
    end

    assign req_tag   = word_tag;
    assign req_write = is_write;
    assign req_addr  = address;
    assign req_wdata = {word_in, byte_data};

    // ========================================================================
    // Answers
    // ========================================================================
    // Answers with no request outstanding, and answers after the first
    // failure of the command, are taken and dropped.  An OK read answer waits
    // for room in the response word.
    reg  [31:0] word_out;
    reg  [2:0]  bytes_out;

    wire sending    = (state == READ) && bytes_out != 3'd0;
    wire send_byte  = sending && tx_ready;
    wire word_room  = bytes_out == 3'd0 || (bytes_out == 3'd1 && send_byte);

    wire answer_ours = ans_valid && outstanding != 6'd0;
    wire answer_ok   = ans_status == STATUS_OK;
    wire answer_used = answer_ours && !failed;
    wire answer_load = answer_used && answer_ok && !is_write && word_room;
    wire answer_fail = answer_used && !answer_ok;
    assign ans_take  = ans_valid && (!answer_ours || failed || !answer_ok || is_write || word_room);
    wire answer_done = answer_ours && ans_take;

    // every outstanding word without an answer fails with RESET
    wire lost_word  = core_reset && !ans_valid && outstanding != 6'd0;

    wire zero_load  = (state == READ) && failed && word_room && words_out != count;

    // ========================================================================
    // Response bytes
    // ========================================================================
    wire trailer_byte = (state == TRAILER);
    assign tx_push    = (send_byte || trailer_byte) && tx_ready;
    assign tx_hold    = (state == READ || state == DRAIN || state == TRAILER) && !is_write;

    wire [2:0] trailer_status = cut ? STATUS_TIMED_OUT : failed ? fail_status : STATUS_OK;

    always @(*) begin
        case ({trailer_byte, index})
            3'b100:  tx_data = TRAILER_MARK;
            3'b101:  tx_data = {5'd0, trailer_status};
            3'b110:  tx_data = done_words[15:8];
            3'b111:  tx_data = done_words[7:0];
            default: tx_data = word_out[31:24];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_out  <= 32'd0;
            bytes_out <= 3'd0;
            words_out <= 16'd0;
        end else begin
            if (answer_load || zero_load) begin
                word_out  <= answer_load ? ans_rdata : 32'd0;
                bytes_out <= 3'd4;
                words_out <= words_out + 1'b1;
            end else if (send_byte) begin
                word_out  <= {word_out[23:0], 8'd0};
                bytes_out <= bytes_out - 1'b1;
            end
            if (state == CMD)
                words_out <= 16'd0;
        end
    end

    // ========================================================================
    // Outstanding requests
    // ========================================================================
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 6'd0;
            reset_seen  <= 1'b0;
        end else begin
            outstanding <= outstanding + {5'd0, pushed} - {5'd0, answer_done || lost_word};
            if (!core_run)
                reset_seen <= 1'b1;
            else if (state == CMD || outstanding == 6'd0)
                reset_seen <= 1'b0;
        end
    end

    // ========================================================================
    // Decoder state
    // ========================================================================
    wire command_end = (state == READ) ? (words_out == count && bytes_out == 3'd0 && outstanding == 6'd0)
                                       : (outstanding == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= CMD;
            index         <= 2'd0;
            incrementing  <= 1'b0;
            count         <= 16'd0;
            words_started <= 16'd0;
            done_words    <= 16'd0;
            failed        <= 1'b0;
            fail_status   <= STATUS_OK;
            cut           <= 1'b0;
        end else begin
            // answers, in order
            if (answer_used && answer_ok && ans_take)
                done_words <= done_words + 1'b1;
            if (!failed && (answer_fail || lost_word || reset_word)) begin
                failed      <= 1'b1;
                fail_status <= answer_fail ? ans_status : STATUS_RESET;
            end

            // requests
            if (read_push && req_ready)
                words_started <= words_started + 1'b1;

            case (state)
                CMD: begin
                    if (byte_valid) begin
                        index         <= 2'd0;
                        incrementing  <= (header_code == 8'h57 || header_code == 8'h52);
                        words_started <= 16'd0;
                        done_words    <= 16'd0;
                        failed        <= 1'b0;
                        fail_status   <= STATUS_OK;
                        cut           <= 1'b0;
                        if (known_code) begin
                            state <= HEADER;
                        end else begin
                            failed      <= 1'b1;
                            fail_status <= STATUS_BAD_COMMAND;
                            state       <= TRAILER;
                        end
                    end
                end
                HEADER: begin
                    if (timed_out) begin
                        cut   <= 1'b1;
                        index <= 2'd0;
                        state <= TRAILER;
                    end else if (byte_valid) begin
                        index <= index + 1'b1;
                        if (index == 2'd2)
                            count[15:8] <= byte_data;
                        if (index == 2'd3) begin
                            count[7:0] <= byte_data;
                            if (count[15:8] == 8'd0 && byte_data == 8'd0)
                                state <= TRAILER;
                            else
                                state <= is_write ? WDATA : READ;
                        end
                    end
                end
                WDATA: begin
                    if (timed_out) begin
                        cut   <= 1'b1;
                        index <= 2'd0;
                        state <= DRAIN;
                    end else if (byte_take) begin
                        index <= index + 1'b1;
                        if (index == 2'd3) begin
                            words_started <= words_started + 1'b1;
                            if (last_word)
                                state <= DRAIN;
                        end
                    end
                end
                READ: begin
                    index <= 2'd0;
                    if (command_end)
                        state <= TRAILER;
                end
                DRAIN: begin
                    index <= 2'd0;
                    if (command_end)
                        state <= TRAILER;
                end
                default: begin
                    if (tx_ready) begin
                        index <= index + 1'b1;
                        if (index == 2'd3)
                            state <= CMD;
                    end
                end
            endcase
        end
    end

endmodule
