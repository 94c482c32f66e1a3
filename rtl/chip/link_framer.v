// ============================================================================
// link_framer.v : record and marker framer in core
// ============================================================================
module link_framer (
    input  wire        clk,
    input  wire        rst_n,

    // link FIFO head
    input  wire [63:0] head_data,
    input  wire        head_valid,
    input  wire        head_record,
    input  wire        head_marker,
    output wire        head_pop,
    input  wire [10:0] level,

    // symbol crossing, {control, byte}
    output wire        sym_wr_en,
    output wire [8:0]  sym_wr_data,
    input  wire        sym_wr_ready,
    input  wire        sym_flushing,
    input  wire [4:0]  sym_level,

    // results
    output reg  [3:0]  sent_records,
    output reg         sent_marker,
    output reg  [4:0]  aborted_records,
    output wire        sending
);

    localparam [7:0] FRAME_RECORD = 8'h52;
    localparam [7:0] FRAME_MARKER = 8'h4D;
    localparam [8:0] SYM_START    = {1'b1, 8'hFB};
    localparam [8:0] SYM_END      = {1'b1, 8'hFD};

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] TYPE    = 3'd1;
    localparam [2:0] PAYLOAD = 3'd2;
    localparam [2:0] CRC     = 3'd3;
    localparam [2:0] FINISH  = 3'd4;

    reg  [2:0]  state;
    reg  [63:0] payload;
    reg  [2:0]  byte_index;
    reg         is_marker;
    reg  [3:0]  quota;
    reg  [3:0]  records;
    reg  [31:0] crc;

    // frame whose /T/ is in the crossing and not yet read by link
    reg         pending;
    reg  [3:0]  pending_records;
    reg         pending_marker;
    reg  [4:0]  pending_behind;

    reg         flushing_seen;

    // Markers taken and not yet confirmed, oldest first.  The first
    // held_started of them are in the pending frame or the frame in progress;
    // the others wait to be sent again after a flush.
    reg  [63:0] held0, held1;
    reg  [1:0]  held_count;
    reg  [1:0]  held_started;

    wire head_other = head_valid && !head_record && !head_marker;

    // ---- held markers ------------------------------------------------------
    wire        resend      = (held_started != held_count);
    wire [63:0] resend_word = held_started[0] ? held1 : held0;

    // ---- symbol to write ---------------------------------------------------
    reg  [8:0] symbol;
    reg        symbol_valid;
    always @(*) begin
        symbol_valid = 1'b1;
        case (state)
            IDLE:    begin symbol = SYM_START; symbol_valid = resend || head_record || head_marker; end
            TYPE:    symbol = {1'b0, is_marker ? FRAME_MARKER : FRAME_RECORD};
            PAYLOAD: symbol = {1'b0, payload[63:56]};
            CRC:     symbol = {1'b0, ~crc[31:24]};
            default: symbol = SYM_END;
        endcase
    end

    // The /T/ of a frame waits until the previous frame is confirmed, so at
    // most one frame is pending.
    wire confirm  = pending && (sym_level <= pending_behind);
    wire end_ok   = !pending || confirm;
    wire write    = symbol_valid && sym_wr_ready && (state != FINISH || end_ok);

    wire [31:0] crc_next;
    link_crc32 u_crc (.crc_in(crc), .data(symbol[7:0]), .crc_out(crc_next));

    wire last_byte  = (byte_index == 3'd7);
    wire more       = !is_marker && records < quota && head_record;

    assign sym_wr_en   = write;
    assign sym_wr_data = symbol;
    assign head_pop    = (state == IDLE && !sym_flushing && (head_other || (head_valid && write && !resend))) ||
                         (state == PAYLOAD && write && last_byte && more);

    assign sending = (state != IDLE) || pending || resend;

    // ---- abort on flush ----------------------------------------------------
    // In the first flushing cycle the level still shows every read made
    // before the peer's reset, so the pending frame is judged before it is
    // dropped.  Its records and those of the frame in progress are aborted;
    // their unconfirmed markers stay held and are framed again first.
    wire flush_start = sym_flushing && !flushing_seen;
    wire in_frame    = (state != IDLE);

    // held markers after the confirmation of this cycle
    wire        held_pop       = confirm && pending_marker;
    wire [1:0]  count_popped   = held_count - {1'b0, held_pop};
    wire [1:0]  started_popped = held_started - {1'b0, held_pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            payload         <= 64'd0;
            byte_index      <= 3'd0;
            is_marker       <= 1'b0;
            quota           <= 4'd0;
            records         <= 4'd0;
            crc             <= 32'hFFFFFFFF;
            pending         <= 1'b0;
            pending_records <= 4'd0;
            pending_marker  <= 1'b0;
            pending_behind  <= 5'd0;
            flushing_seen   <= 1'b0;
            held0           <= 64'd0;
            held1           <= 64'd0;
            held_count      <= 2'd0;
            held_started    <= 2'd0;
            sent_records    <= 4'd0;
            sent_marker     <= 1'b0;
            aborted_records <= 5'd0;
        end else begin
            flushing_seen   <= sym_flushing;
            sent_records    <= 4'd0;
            sent_marker     <= 1'b0;
            aborted_records <= 5'd0;

            // confirmation of the pending frame
            if (confirm) begin
                pending <= 1'b0;
                if (pending_marker)
                    sent_marker <= 1'b1;
                else
                    sent_records <= pending_records;
            end
            if (pending && write && pending_behind != 5'd31)
                pending_behind <= pending_behind + 1'b1;
            if (held_pop) begin
                held0        <= held1;
                held_count   <= count_popped;
                held_started <= started_popped;
            end

            if (flush_start) begin
                aborted_records <= ((pending && !confirm && !pending_marker) ? {1'b0, pending_records} : 5'd0) +
                                   ((in_frame && !is_marker) ? {1'b0, records} : 5'd0);
                pending      <= 1'b0;
                state        <= IDLE;
                held_started <= 2'd0;
            end else if (write) begin
                case (state)
                    IDLE: begin
                        state      <= TYPE;
                        payload    <= resend ? resend_word : head_data[63:0];
                        is_marker  <= resend || head_marker;
                        records    <= (resend || head_marker) ? 4'd0 : 4'd1;
                        if (resend) begin
                            held_started <= started_popped + 1'b1;
                        end else if (head_marker) begin
                            if (count_popped[0]) held1 <= head_data[63:0];
                            else                 held0 <= head_data[63:0];
                            held_count   <= count_popped + 1'b1;
                            held_started <= started_popped + 1'b1;
                        end
                        quota      <= (level > 11'd8) ? 4'd8 : level[3:0];
                        crc        <= 32'hFFFFFFFF;
                    end
                    TYPE: begin
                        state      <= PAYLOAD;
                        byte_index <= 3'd0;
                        crc        <= crc_next;
                    end
                    PAYLOAD: begin
                        crc        <= crc_next;
                        byte_index <= byte_index + 1'b1;
                        if (last_byte && more) begin
                            payload <= head_data[63:0];
                            records <= records + 1'b1;
                        end else begin
                            payload <= {payload[55:0], 8'd0};
                            if (last_byte)
                                state <= CRC;
                        end
                    end
                    CRC: begin
                        crc        <= {crc[23:0], 8'd0};
                        byte_index <= byte_index + 1'b1;
                        if (byte_index[1:0] == 2'd3)
                            state <= FINISH;
                    end
                    default: begin
                        state           <= IDLE;
                        pending         <= 1'b1;
                        pending_records <= records;
                        pending_marker  <= is_marker;
                        pending_behind  <= 5'd0;
                    end
                endcase
            end
        end
    end

endmodule
