// ============================================================================
// reg_port.v : register request and answer queues, register bus master
// ============================================================================
module reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        keep_rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,

    // request queue, host
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_tag,
    input  wire        req_write,
    input  wire [15:0] req_addr,
    input  wire [31:0] req_wdata,

    // answer queue, host
    output wire        ans_valid,
    input  wire        ans_take,
    output wire [2:0]  ans_status,
    output wire [31:0] ans_rdata,

    // register bus, slave answers ORed
    output reg         rbus_valid,
    output reg         rbus_write,
    output reg  [15:0] rbus_addr,
    output reg  [31:0] rbus_wdata,
    input  wire        rbus_ack,
    input  wire [31:0] rbus_rdata,
    input  wire [2:0]  rbus_status
);

    localparam [2:0] STATUS_OK       = 3'd0;
    localparam [2:0] STATUS_UNMAPPED = 3'd3;

    // ========================================================================
    // Queues
    // ========================================================================
    // The request queue is flushed by either reset, so a request still queued
    // when core enters reset is never performed.  The answer queue's write
    // side is on the kept reset, so answers given before a core reset stay.
    wire [49:0] request;
    wire        request_room;
    wire        request_valid;
    wire        request_take;
    wire        request_flushing;
    wire        answer_flushing;
    wire        answer_clear;

    // The request pointer has no reset and req_valid comes from logic on the
    // host reset, so the push takes host_rst_n as data, as the answer push
    // takes rst_n.  The word itself must come from host registers that the
    // host reset leaves alone, because the free slot is written at every
    // edge and a reset inside a push edge can still step the pointer.
    wire        request_push = req_valid && answer_clear && host_rst_n;

    cdc_gray_fifo #(.WIDTH(50), .ADDR_WIDTH(4)) u_request_queue (
        .wr_clk      (host_clk),
        .wr_rst_n    (host_rst_n),
        .wr_en       (request_push),
        .wr_data     ({req_tag, req_write, req_addr, req_wdata}),
        .wr_ready    (request_room),
        .wr_flushing (),
        .wr_level    (),
        .rd_clk      (clk),
        .rd_rst_n    (rst_n),
        .rd_en       (request_take),
        .rd_data     (request),
        .rd_valid    (request_valid),
        .rd_flushing (request_flushing)
    );

    // The answer queue's pointer is on the kept reset and answer_push on the
    // core reset, so the push takes rst_n as data.  A reset asserted at a
    // core edge then reaches the pointer over a timed register path.
    reg         answer_push;
    reg  [2:0]  answer_status;
    reg  [31:0] answer_rdata;
    wire        answer_write = answer_push && rst_n;
    wire        answer_ready;
    wire [4:0]  answer_level;
    wire [34:0] answer;

    cdc_gray_fifo #(.WIDTH(35), .ADDR_WIDTH(4)) u_answer_queue (
        .wr_clk      (clk),
        .wr_rst_n    (keep_rst_n),
        .wr_en       (answer_write),
        .wr_data     ({answer_status, answer_rdata}),
        .wr_ready    (answer_ready),
        .wr_flushing (),
        .wr_level    (answer_level),
        .rd_clk      (host_clk),
        .rd_rst_n    (host_rst_n),
        .rd_en       (ans_take),
        .rd_data     (answer),
        .rd_valid    (ans_valid),
        .rd_flushing (answer_flushing)
    );

    // A request is taken only once the answer queue's host side has left its
    // flush too.  A word pushed earlier could be answered while ans_valid is
    // still held low, and a core reset in that window would then answer RESET
    // for a word whose answer is already queued.  The queue's write enable is
    // gated the same way, because host_bridge holds req_valid while it waits.
    //
    // A second host reset within a flush can make the host side leave the
    // flush on the acknowledge of the first one and enter it again when the
    // core side acknowledges the second.  req_ready therefore waits until the
    // host side has been out of its flush for a round trip of the flush
    // request and acknowledge, FLAG_STAGES + 2 core cycles out and
    // FLAG_STAGES + 1 host cycles back.  A core cycle is counted as two host
    // cycles, so the wait holds for a core clock down to half the host clock.
    localparam       FLAG_STAGES   = 3;
    localparam [3:0] ANSWER_SETTLE = 2 * (FLAG_STAGES + 2) + FLAG_STAGES + 1;

    reg  [3:0] answer_quiet;
    wire       answer_settled = (answer_quiet == ANSWER_SETTLE);

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n)
            answer_quiet <= 4'd0;
        else if (answer_flushing)
            answer_quiet <= 4'd0;
        else if (!answer_settled)
            answer_quiet <= answer_quiet + 4'd1;
    end

    assign answer_clear = !answer_flushing && answer_settled;
    assign req_ready    = request_room && answer_clear;

    assign ans_status = answer[34:32];
    assign ans_rdata  = answer[31:0];

    // ========================================================================
    // Access pipeline
    // ========================================================================
    // One access every three cycles: take and raise rbus_valid, rbus_valid
    // high, slave answer taken.  The answer is pushed in the cycle after, in
    // which the next request can be taken.  A request is taken only if its
    // answer will find room, counting the answer pushed in the same cycle.
    wire        request_tag   = request[49];
    wire        request_write = request[48];
    wire [15:0] request_addr  = request[47:32];
    wire [31:0] request_wdata = request[31:0];

    reg         access, answering;
    reg         dropped;
    reg         last_tag;
    reg         failed;
    reg  [2:0]  fail_status;

    localparam [4:0] ANSWER_WORDS = 5'd15;

    wire answer_room = answer_ready && !(answer_write && answer_level == ANSWER_WORDS - 5'd1);
    assign request_take = request_valid && !access && !answering && answer_room;

    wire same_command = (request_tag == last_tag);
    wire drop         = same_command && failed;

    wire [2:0] bus_status = rbus_ack ? rbus_status : STATUS_UNMAPPED;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access      <= 1'b0;
            answering   <= 1'b0;
            answer_push <= 1'b0;
            dropped     <= 1'b0;
            rbus_valid  <= 1'b0;
            rbus_write  <= 1'b0;
            rbus_addr   <= 16'd0;
            rbus_wdata  <= 32'd0;
            last_tag    <= 1'b0;
            failed      <= 1'b0;
            fail_status <= STATUS_OK;
        end else begin
            access      <= request_take;
            answering   <= access;
            answer_push <= answering;
            rbus_valid  <= request_take && !drop;

            if (request_take) begin
                rbus_write <= request_write;
                rbus_addr  <= request_addr;
                rbus_wdata <= request_wdata;
                dropped    <= drop;
                last_tag   <= request_tag;
                if (!same_command)
                    failed <= 1'b0;
            end

            if (answering && !dropped && bus_status != STATUS_OK) begin
                failed      <= 1'b1;
                fail_status <= bus_status;
            end

            // A flush of the request queue ends every command before it, so the
            // failure state goes with it, also that of an access still under
            // way.  A host reset would otherwise let a later command reach
            // the tag of a failed one.
            if (request_flushing) begin
                last_tag <= 1'b0;
                failed   <= 1'b0;
            end
        end
    end

    // Answer registers have no reset and are loaded a cycle ahead of the
    // push, because the queue writes its free slot from them in every cycle
    // and a reset at the push edge must find them settled.  No answer is
    // held: one refused at the push (answer queue flushing for a host reset)
    // is lost, which that reset allows.
    always @(posedge clk) begin
        if (answering) begin
            answer_status <= dropped ? fail_status : bus_status;
            answer_rdata  <= (!dropped && !rbus_write && bus_status == STATUS_OK) ? rbus_rdata : 32'd0;
        end
    end

endmodule
