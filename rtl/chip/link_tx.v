// ============================================================================
// link_tx.v : event link transmitter
// ============================================================================
module link_tx (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        link_clk,
    input  wire        link_rst_n,

    // link FIFO write port
    input  wire        lfifo_wr_en,
    input  wire [71:0] lfifo_wr_data,
    output wire        lfifo_wr_ready,

    // link
    output wire [3:0]  link_bits,

    // status
    output reg         records_aborted_event,
    output wire        link_sending,

    // register bus
    input  wire        rbus_valid,
    input  wire        rbus_write,
    input  wire [15:0] rbus_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] rbus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         rbus_ack,
    output reg  [31:0] rbus_rdata,
    output reg  [2:0]  rbus_status
);

    localparam [15:0] ADDR_RECORDS_SENT     = 16'h0028;
    localparam [15:0] ADDR_MARKERS_SENT     = 16'h0029;
    localparam [15:0] ADDR_RECORDS_ABORTED  = 16'h002A;
    localparam [15:0] ADDR_FIFO_HIGH_WATER  = 16'h002B;

    // ---- link FIFO ---------------------------------------------------------
    wire [63:0] head_data;
    wire        head_valid;
    wire        head_record;
    wire        head_marker;
    wire        head_pop;
    wire [10:0] level;

    link_fifo u_fifo (
        .clk(core_clk), .rst_n(core_rst_n),
        .wr_en(lfifo_wr_en), .wr_data(lfifo_wr_data), .wr_ready(lfifo_wr_ready),
        .head_data(head_data), .head_valid(head_valid),
        .head_record(head_record), .head_marker(head_marker), .head_pop(head_pop),
        .level(level));

    // ---- framer ------------------------------------------------------------
    wire        sym_wr_en;
    wire [8:0]  sym_wr_data;
    wire        sym_wr_ready;
    wire        sym_wr_flushing;
    wire [4:0]  sym_level;
    wire [3:0]  sent_records;
    wire        sent_marker;
    wire [4:0]  aborted_records;

    link_framer u_framer (
        .clk(core_clk), .rst_n(core_rst_n),
        .head_data(head_data), .head_valid(head_valid), .head_record(head_record),
        .head_marker(head_marker), .head_pop(head_pop), .level(level),
        .sym_wr_en(sym_wr_en), .sym_wr_data(sym_wr_data), .sym_wr_ready(sym_wr_ready),
        .sym_flushing(sym_wr_flushing), .sym_level(sym_level),
        .sent_records(sent_records), .sent_marker(sent_marker),
        .aborted_records(aborted_records), .sending(link_sending));

    // ---- core to link crossing ---------------------------------------------
    wire [8:0]  sym_rd_data;
    wire        sym_rd_valid;
    wire        sym_rd_flushing;
    wire        sym_rd_en;

    // The push takes core_rst_n as data, so a reset asserted at a core edge
    // reaches the write pointer over a timed path.
    cdc_gray_fifo #(.WIDTH(9), .ADDR_WIDTH(4)) u_crossing (
        .wr_clk(core_clk), .wr_rst_n(core_rst_n),
        .wr_en(sym_wr_en && core_rst_n), .wr_data(sym_wr_data), .wr_ready(sym_wr_ready),
        .wr_flushing(sym_wr_flushing), .wr_level(sym_level),
        .rd_clk(link_clk), .rd_rst_n(link_rst_n),
        .rd_en(sym_rd_en), .rd_data(sym_rd_data), .rd_valid(sym_rd_valid),
        .rd_flushing(sym_rd_flushing));

    // ---- serializer --------------------------------------------------------
    link_serializer u_serializer (
        .clk(link_clk), .rst_n(link_rst_n),
        .sym_data(sym_rd_data), .sym_valid(sym_rd_valid), .sym_flushing(sym_rd_flushing),
        .sym_rd_en(sym_rd_en), .link_bits(link_bits));

    // ---- counters ----------------------------------------------------------
    reg  [31:0] records_sent;
    reg  [31:0] markers_sent;
    reg  [31:0] records_aborted;
    reg  [31:0] high_water;

    function [31:0] saturating_add;
        input [31:0] count;
        input [4:0]  increment;
        reg   [32:0] sum;
        begin
            sum = {1'b0, count} + {28'd0, increment};
            saturating_add = sum[32] ? 32'hFFFFFFFF : sum[31:0];
        end
    endfunction

    wire clear = rbus_valid && rbus_write;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            records_sent          <= 32'd0;
            markers_sent          <= 32'd0;
            records_aborted       <= 32'd0;
            high_water            <= 32'd0;
            records_aborted_event <= 1'b0;
        end else begin
            records_aborted_event <= (aborted_records != 5'd0);

            if (clear && rbus_addr == ADDR_RECORDS_SENT)
                records_sent <= 32'd0;
            else
                records_sent <= saturating_add(records_sent, {1'b0, sent_records});

            if (clear && rbus_addr == ADDR_MARKERS_SENT)
                markers_sent <= 32'd0;
            else
                markers_sent <= saturating_add(markers_sent, {4'd0, sent_marker});

            if (clear && rbus_addr == ADDR_RECORDS_ABORTED)
                records_aborted <= 32'd0;
            else
                records_aborted <= saturating_add(records_aborted, aborted_records);

            if (clear && rbus_addr == ADDR_FIFO_HIGH_WATER)
                high_water <= 32'd0;
            else if ({21'd0, level} > high_water)
                high_water <= {21'd0, level};
        end
    end

    // ---- register bus slave ------------------------------------------------
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
        end else begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
            if (rbus_valid) begin
                case (rbus_addr)
                    ADDR_RECORDS_SENT:    begin rbus_ack <= 1'b1; if (!rbus_write) rbus_rdata <= records_sent;    end
                    ADDR_MARKERS_SENT:    begin rbus_ack <= 1'b1; if (!rbus_write) rbus_rdata <= markers_sent;    end
                    ADDR_RECORDS_ABORTED: begin rbus_ack <= 1'b1; if (!rbus_write) rbus_rdata <= records_aborted; end
                    ADDR_FIFO_HIGH_WATER: begin rbus_ack <= 1'b1; if (!rbus_write) rbus_rdata <= high_water;      end
                    default: ;
                endcase
            end
        end
    end

endmodule
