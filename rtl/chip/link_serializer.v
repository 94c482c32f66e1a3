// ============================================================================
// link_serializer.v : link side, 8b/10b encoding and 10-to-4 gearbox
// ============================================================================
module link_serializer (
    input  wire       clk,
    input  wire       rst_n,

    // symbol crossing, {control, byte}
    input  wire [8:0] sym_data,
    input  wire       sym_valid,
    input  wire       sym_flushing,
    output wire       sym_rd_en,

    output reg  [3:0] link_bits
);

    localparam [8:0] SYM_IDLE  = {1'b1, 8'hBC};
    localparam [8:0] SYM_START = {1'b1, 8'hFB};
    localparam [8:0] SYM_END   = {1'b1, 8'hFD};

    // K28.5 at negative disparity, bit a in bit 0
    localparam [9:0] COMMA_NEGATIVE = 10'b0101111100;

    // A frame is started only this many cycles after its /S/ is seen, so the
    // core side, which writes one byte per core cycle, stays ahead of the
    // reads despite the jitter of the pointer crossing.
    localparam [2:0] START_DELAY = 3'd4;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] FRAME = 2'd2;
    localparam [1:0] TAIL  = 2'd3;

    reg  [1:0]  state;
    reg  [2:0]  wait_count;
    reg  [2:0]  tail_stage;
    reg  [8:0]  byte_next;
    reg         byte_ready;
    reg  [9:0]  sym_next;
    reg         sym_ready;
    reg         disparity;
    reg  [11:0] shift;
    reg  [3:0]  fill;

    // ---- gearbox -----------------------------------------------------------
    wire        load = (fill < 4'd4);
    wire [13:0] merged = load ? ({2'b00, shift} | ({4'b0000, sym_next} << fill)) : {2'b00, shift};

    // ---- encoding, from the byte register ----------------------------------
    wire       encode = !sym_ready && byte_ready;
    wire [9:0] code;
    wire       disparity_next;
    link_encoder u_encoder (
        .data(byte_next[7:0]), .control(byte_next[8]), .disparity_in(disparity),
        .code(code), .disparity_out(disparity_next));

    // ---- byte fetch from the crossing --------------------------------------
    // The crossing is read into a byte register one stage ahead of the
    // encoder, which keeps the crossing's RAM read out of the encoder path.
    wire fetch    = !byte_ready || encode;
    wire take     = fetch && state == FRAME && sym_valid;
    wire take_end = take && sym_data == SYM_END;

    // The /T/ stays in the crossing until its last bits have left the output
    // cell, so a frame reads as sent on the core side only once it is whole
    // on the wire.  Those bits enter link_bits two edges after the /T/ is
    // loaded into the gearbox and are taken at the third.  The output cell
    // holds a taken word for one link cycle in a register that the link
    // reset clears, so the /T/ leaves the crossing one edge later.
    wire tail_pop  = (state == TAIL) && tail_stage == 3'd6 && sym_valid;
    wire idle_drop = (state == IDLE) && sym_valid && sym_data != SYM_START;

    assign sym_rd_en = (take && !take_end) || tail_pop || idle_drop;

    reg settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // The line alternates during reset and one cycle after, a
            // pattern that completes no cut /T/.  The shell's output cells
            // leave reset with link, and one word alone can complete a K28.5
            // cut after six bits and hide the reset; two words always show.
            state      <= IDLE;
            wait_count <= 3'd0;
            tail_stage <= 3'd0;
            link_bits  <= 4'b1010;
            shift      <= 12'd0;
            fill       <= 4'd0;
            sym_next   <= COMMA_NEGATIVE;
            sym_ready  <= 1'b1;
            disparity  <= 1'b1;
            byte_next  <= SYM_IDLE;
            byte_ready <= 1'b1;
            settle     <= 1'b1;
        end else if (settle) begin
            settle <= 1'b0;
        end else begin
            link_bits <= merged[3:0];
            shift     <= {2'b00, merged[13:4]};
            fill      <= fill + (load ? 4'd10 : 4'd0) - 4'd4;

            if (load)
                sym_ready <= 1'b0;
            if (encode) begin
                sym_next  <= code;
                sym_ready <= 1'b1;
                disparity <= disparity_next;
            end
            if (fetch) begin
                byte_next  <= take ? sym_data : SYM_IDLE;
                byte_ready <= 1'b1;
            end

            case (state)
                IDLE: begin
                    wait_count <= 3'd0;
                    if (sym_valid && sym_data == SYM_START)
                        state <= WAIT;
                end
                WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (!sym_valid)
                        state <= IDLE;
                    else if (wait_count == START_DELAY - 1'b1)
                        state <= FRAME;
                end
                FRAME: begin
                    if (take_end) begin
                        state      <= TAIL;
                        tail_stage <= 3'd1;
                    end
                end
                default: begin
                    // 1 in the byte register, 2 in sym_next, 3 to 5 after
                    // the gearbox load, 6 in the output cell
                    if (tail_stage == 3'd6) begin
                        state      <= IDLE;
                        tail_stage <= 3'd0;
                    end else if ((tail_stage == 3'd1 && encode) || (tail_stage == 3'd2 && load) ||
                                 tail_stage >= 3'd3) begin
                        tail_stage <= tail_stage + 1'b1;
                    end
                end
            endcase

            if (sym_flushing) begin
                state      <= IDLE;
                tail_stage <= 3'd0;
            end
        end
    end

endmodule
