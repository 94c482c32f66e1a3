// ============================================================================
// bridge_registers.v : speed bridge shell registers and counters
// ============================================================================
module bridge_registers (
    input  wire        clk,
    input  wire        rst_n,

    // register bus
    input  wire        rbus_valid,
    input  wire        rbus_write,
    input  wire [15:0] rbus_addr,
    input  wire [31:0] rbus_wdata,
    output reg         rbus_ack,
    output reg  [31:0] rbus_rdata,
    output reg  [2:0]  rbus_status,

    // settings
    output reg         record_enable,
    output reg  [11:0] seg_length,

    // status and events
    input  wire        window_playing,
    input  wire [15:0] capture_status_a,
    input  wire [15:0] capture_status_b,
    input  wire        recorded_event,
    input  wire [2:0]  dropped_count,
    input  wire        replayed_event
);

    localparam [15:0] ADDR_CONTROL    = 16'h0004,
                      ADDR_SEG_LENGTH = 16'h0006,
                      ADDR_CAPTURE_A  = 16'h000C,
                      ADDR_CAPTURE_B  = 16'h000D,
                      ADDR_RECORDED   = 16'h0024,
                      ADDR_DROPPED    = 16'h0025,
                      ADDR_REPLAYED   = 16'h0026;

    localparam [2:0] STATUS_OK      = 3'd0,
                     STATUS_REFUSED = 3'd1;

    reg [31:0] recorded, dropped, replayed;

    wire mine = (rbus_addr == ADDR_CONTROL)   || (rbus_addr == ADDR_SEG_LENGTH)
             || (rbus_addr == ADDR_CAPTURE_A) || (rbus_addr == ADDR_CAPTURE_B)
             || (rbus_addr == ADDR_RECORDED)  || (rbus_addr == ADDR_DROPPED)
             || (rbus_addr == ADDR_REPLAYED);
    wire access = rbus_valid && mine;
    wire write  = access && rbus_write;

    wire length_ok = (rbus_wdata[3:0] == 4'd0) && (rbus_wdata >= 32'd64)
                     && (rbus_wdata <= 32'd2048);
    wire enable_ok = !(rbus_wdata[0] && window_playing);

    // ---- answer ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= STATUS_OK;
        end else begin
            rbus_ack    <= access;
            rbus_rdata  <= 32'd0;
            rbus_status <= STATUS_OK;
            if (access && !rbus_write) begin
                case (rbus_addr)
                    ADDR_CONTROL:    rbus_rdata <= {31'd0, record_enable};
                    ADDR_SEG_LENGTH: rbus_rdata <= {20'd0, seg_length};
                    ADDR_CAPTURE_A:  rbus_rdata <= {16'd0, capture_status_a};
                    ADDR_CAPTURE_B:  rbus_rdata <= {16'd0, capture_status_b};
                    ADDR_RECORDED:   rbus_rdata <= recorded;
                    ADDR_DROPPED:    rbus_rdata <= dropped;
                    default:         rbus_rdata <= replayed;
                endcase
            end
            if ((write && rbus_addr == ADDR_SEG_LENGTH && !length_ok)
                    || (write && rbus_addr == ADDR_CONTROL && !enable_ok))
                rbus_status <= STATUS_REFUSED;
        end
    end

    // ---- settings ----------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_enable <= 1'b0;
            seg_length    <= 12'd2048;
        end else begin
            if (write && rbus_addr == ADDR_CONTROL && enable_ok)
                record_enable <= rbus_wdata[0];
            if (write && rbus_addr == ADDR_SEG_LENGTH && length_ok)
                seg_length <= rbus_wdata[11:0];
        end
    end

    // ---- counters ----------------------------------------------------------
    // A write clears the counter; an increment in the same cycle is lost.
    function [31:0] count;
        input [31:0] value;
        input [2:0]  step;
        input        clear;
        reg   [32:0] sum;
        begin
            sum = {1'b0, value} + {30'd0, step};
            if (clear)
                count = 32'd0;
            else if (sum[32])
                count = 32'hFFFF_FFFF;
            else
                count = sum[31:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recorded <= 32'd0;
            dropped  <= 32'd0;
            replayed <= 32'd0;
        end else begin
            recorded <= count(recorded, {2'b00, recorded_event}, write && rbus_addr == ADDR_RECORDED);
            dropped  <= count(dropped,  dropped_count,           write && rbus_addr == ADDR_DROPPED);
            replayed <= count(replayed, {2'b00, replayed_event}, write && rbus_addr == ADDR_REPLAYED);
        end
    end

endmodule
