// ============================================================================
// handshake_stub.v : reference handshake bus with transfer end report
// ============================================================================
module cdc_handshake_bus #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,
    output reg              src_done,
    output reg              src_reset,

    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             req, busy, result;
    reg [WIDTH-1:0] held;
    reg             ack, took;
    wire            ack_sync;

    // ---- source ------------------------------------------------------------
    cdc_sync2 #(.RESET_VALUE(1)) u_ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_sync));

    assign src_ready = !busy && !ack_sync;

    // took is held with ACK, so it is stable when ACK is seen
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            req       <= 1'b0;
            busy      <= 1'b0;
            result    <= 1'b0;
            held      <= {WIDTH{1'b0}};
            src_done  <= 1'b0;
            src_reset <= 1'b0;
        end else begin
            src_done <= 1'b0;
            if (!busy) begin
                if (src_valid && src_ready) begin
                    req  <= 1'b1;
                    busy <= 1'b1;
                    held <= src_data;
                end
            end else if (req) begin
                if (ack_sync) begin
                    req    <= 1'b0;
                    result <= !took;
                end
            end else if (!ack_sync) begin
                busy      <= 1'b0;
                src_done  <= 1'b1;
                src_reset <= result;
            end
        end
    end

    // ---- destination -------------------------------------------------------
    // The handshake flops have no reset and keep following REQ during a
    // reset: ACK only falls there, and armed notes whether REQ was low.
    // A request already high at the release may have been delivered before
    // the reset, so it is acknowledged without delivery and took stays 0.
    // ACK follows a delivery by one cycle, so took = 1 only once dst_valid
    // has been seen by the next stage.
    (* async_reg = "true" *) reg req_meta, req_sync;
    reg armed, delivering;

    always @(posedge dst_clk) begin
        req_meta <= req;
        req_sync <= req_meta;
        if (!dst_rst_n) begin
            armed      <= !req_sync;
            delivering <= 1'b0;
            if (!req_sync) begin
                ack  <= 1'b0;
                took <= 1'b0;
            end
        end else begin
            if (!req_sync)
                armed <= 1'b1;
            if (delivering) begin
                delivering <= 1'b0;
                ack        <= 1'b1;
                took       <= 1'b1;
            end else if (req_sync && !ack) begin
                if (armed)
                    delivering <= 1'b1;
                else
                    ack <= 1'b1;
            end else if (ack && !req_sync) begin
                ack  <= 1'b0;
                took <= 1'b0;
            end
        end
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_valid <= 1'b0;
        end else begin
            dst_valid <= req_sync && !ack && armed && !delivering;
            if (req_sync && !ack && armed && !delivering)
                dst_data <= held;
        end
    end

endmodule
