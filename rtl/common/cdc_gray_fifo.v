// ============================================================================
// cdc_gray_fifo.v : gray-pointer asynchronous FIFO with reset flush
// ============================================================================
module cdc_gray_fifo #(
    parameter WIDTH      = 9,
    parameter ADDR_WIDTH = 4
) (
    // write side
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire             wr_flushing,
    output wire [ADDR_WIDTH:0] wr_level,

    // read side
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid,
    output wire             rd_flushing
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    function [ADDR_WIDTH:0] gray_to_bin;
        input [ADDR_WIDTH:0] gray;
        integer i;
        begin
            gray_to_bin[ADDR_WIDTH] = gray[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

    function [ADDR_WIDTH:0] gray_next;
        input [ADDR_WIDTH:0] gray;
        reg   [ADDR_WIDTH:0] count;
        begin
            count     = gray_to_bin(gray) + 1'b1;
            gray_next = count ^ (count >> 1);
        end
    endfunction

    // RAM slot of a pointer, the gray code of its low bits
    function [ADDR_WIDTH-1:0] slot;
        input [ADDR_WIDTH:0] gray;
        slot = gray[ADDR_WIDTH-1:0] ^ {gray[ADDR_WIDTH], {(ADDR_WIDTH-1){1'b0}}};
    endfunction

    // ---- flush handshake ---------------------------------------------------
    // A reset raises the side's request and leaves its pointers alone.  Each
    // side clears its pointers only while the peer is known to be flushing
    // (peer request seen, or peer acknowledge seen against the own request),
    // so a pointer jump is never seen by a side that is still moving data.
    // The flag views take one stage more than the pointer views, so a pointer
    // step made before a reset is seen no later than the flush it precedes.
    // Synchronizer reset values are 0: a side never takes an acknowledge it
    // has not seen.
    reg  wr_flush_req, wr_flush_ack;
    reg  rd_flush_req, rd_flush_ack;
    wire [1:0] rd_flags_w_sync, wr_flags_r_sync;
    reg  [1:0] rd_flags_w, wr_flags_r;

    cdc_sync2 #(.WIDTH(2)) u_sync_to_wr (
        .clk(wr_clk), .rst_n(wr_rst_n),
        .d({rd_flush_req, rd_flush_ack}), .q(rd_flags_w_sync));

    cdc_sync2 #(.WIDTH(2)) u_sync_to_rd (
        .clk(rd_clk), .rst_n(rd_rst_n),
        .d({wr_flush_req, wr_flush_ack}), .q(wr_flags_r_sync));

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) rd_flags_w <= 2'b00;
        else           rd_flags_w <= rd_flags_w_sync;

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) wr_flags_r <= 2'b00;
        else           wr_flags_r <= wr_flags_r_sync;

    wire rd_flush_req_w = rd_flags_w[1];
    wire rd_flush_ack_w = rd_flags_w[0];
    wire wr_flush_req_r = wr_flags_r[1];
    wire wr_flush_ack_r = wr_flags_r[0];

    wire wr_clear = rd_flush_req_w || (wr_flush_req && rd_flush_ack_w);
    wire rd_clear = wr_flush_req_r || (rd_flush_req && wr_flush_ack_r);

    // request drops one cycle after the clear so the cleared pointer leads it
    reg  wr_cleared, rd_cleared;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_flush_req <= 1'b1;
            wr_flush_ack <= 1'b0;
            wr_cleared   <= 1'b0;
        end else begin
            wr_cleared <= wr_flush_req && rd_flush_ack_w;
            if (wr_flush_req && rd_flush_ack_w && wr_cleared)
                wr_flush_req <= 1'b0;
            wr_flush_ack <= rd_flush_req_w;
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_flush_req <= 1'b1;
            rd_flush_ack <= 1'b0;
            rd_cleared   <= 1'b0;
        end else begin
            rd_cleared <= rd_flush_req && wr_flush_ack_r;
            if (rd_flush_req && wr_flush_ack_r && rd_cleared)
                rd_flush_req <= 1'b0;
            rd_flush_ack <= wr_flush_req_r;
        end
    end

    assign wr_flushing = wr_flush_req || wr_flush_ack || rd_flush_req_w || rd_flush_ack_w;
    assign rd_flushing = rd_flush_req || rd_flush_ack || wr_flush_req_r || wr_flush_ack_r;

    // ---- storage -----------------------------------------------------------
    // Pointers are gray counts without reset, cleared by the flush.  The slot
    // at the write pointer is written in every cycle, so a push moves one
    // pointer bit and nothing else, and a reset at the push edge leaves the
    // pointer old or new with the slot already written.  The read side never
    // reads that slot, so the queue holds DEPTH-1 words.
    reg [WIDTH-1:0]    mem [0:DEPTH-1];
    reg [ADDR_WIDTH:0] wr_gray;
    reg [ADDR_WIDTH:0] rd_gray;

    // ---- write pointer -----------------------------------------------------
    wire [ADDR_WIDTH:0] rd_gray_w;
    wire [ADDR_WIDTH:0] wr_used = gray_to_bin(wr_gray) - gray_to_bin(rd_gray_w);
    wire                wr_full = wr_used[ADDR_WIDTH] || &wr_used[ADDR_WIDTH-1:0];  // DEPTH-1 or more

    cdc_sync2 #(.WIDTH(ADDR_WIDTH+1)) u_rd_ptr_sync (
        .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_w));

    assign wr_ready = !wr_full && !wr_flushing;
    assign wr_level = wr_used;

    always @(posedge wr_clk) begin
        if (wr_clear)
            wr_gray <= {(ADDR_WIDTH+1){1'b0}};
        else if (wr_en && wr_ready)
            wr_gray <= gray_next(wr_gray);
    end

    always @(posedge wr_clk)
        mem[slot(wr_gray)] <= wr_data;

    // ---- read pointer ------------------------------------------------------
    wire [ADDR_WIDTH:0] wr_gray_r;

    cdc_sync2 #(.WIDTH(ADDR_WIDTH+1)) u_wr_ptr_sync (
        .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_r));

    assign rd_valid = (rd_gray != wr_gray_r) && !rd_flushing;
    assign rd_data  = mem[slot(rd_gray)];

    always @(posedge rd_clk) begin
        if (rd_clear)
            rd_gray <= {(ADDR_WIDTH+1){1'b0}};
        else if (rd_en && rd_valid)
            rd_gray <= gray_next(rd_gray);
    end

endmodule
