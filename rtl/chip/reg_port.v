// ============================================================================
// reg_port.v : core side of the host handshake, register bus master
// ============================================================================
module reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        keep_rst_n,

    // host handshake
    input  wire        hreq,
    input  wire [15:0] haddr,
    input  wire        hwrite,
    input  wire [31:0] hwdata,
    output reg         hack,
    output reg  [31:0] hrdata,
    output reg  [2:0]  hstatus,

    // register bus, slave answers ORed
    output reg         rbus_valid,
    output reg         rbus_write,
    output reg  [15:0] rbus_addr,
    output reg  [31:0] rbus_wdata,
    input  wire        rbus_ack,
    input  wire [31:0] rbus_rdata,
    input  wire [2:0]  rbus_status
);

    localparam [2:0] STATUS_UNMAPPED = 3'd3;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] ACCESS = 2'd1;
    localparam [1:0] ANSWER = 2'd2;

    // ---- answer level, kept through a core reset ---------------------------
    // ACK and the request view live on the kept reset, so an answer given
    // just before a core reset stays up until the host side has taken it.
    wire hreq_sync;
    cdc_sync2 #(.WIDTH(1), .RESET_VALUE(1)) u_req_sync (
        .clk(clk), .rst_n(keep_rst_n), .d(hreq), .q(hreq_sync));

    reg [1:0] state;

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n)
            hack <= 1'b0;
        else if (!hreq_sync)
            hack <= 1'b0;
        else if (state == ANSWER)
            hack <= 1'b1;
    end

    // ---- access ------------------------------------------------------------
    // After a core reset a request is taken only once it has been seen low:
    // a request pending across the reset was answered RESET by the host side
    // and is never performed.
    reg armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            armed      <= 1'b0;
            rbus_valid <= 1'b0;
            rbus_write <= 1'b0;
            rbus_addr  <= 16'd0;
            rbus_wdata <= 32'd0;
        end else begin
            rbus_valid <= 1'b0;
            if (!hreq_sync)
                armed <= 1'b1;
            case (state)
                IDLE: begin
                    if (armed && hreq_sync && !hack) begin
                        rbus_valid <= 1'b1;
                        rbus_write <= hwrite;
                        rbus_addr  <= haddr;
                        rbus_wdata <= hwdata;
                        state      <= ACCESS;
                    end
                end
                ACCESS:  state <= ANSWER;
                default: state <= IDLE;
            endcase
        end
    end

    // The answer registers have no reset, so a reset never changes an
    // answer the host side may be sampling.
    always @(posedge clk) begin
        if (state == ANSWER) begin
            hrdata  <= rbus_ack ? rbus_rdata : 32'd0;
            hstatus <= rbus_ack ? rbus_status : STATUS_UNMAPPED;
        end
    end

endmodule
