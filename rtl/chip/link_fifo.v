// ============================================================================
// link_fifo.v : 1,024 x 72 link FIFO in core
// ============================================================================
module link_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_en,
    input  wire [71:0] wr_data,
    output wire        wr_ready,

    output reg  [63:0] head_data,
    output reg         head_valid,
    output reg         head_record,
    output reg         head_marker,
    input  wire        head_pop,

    output reg  [10:0] level
);

    reg  [10:0] wr_ptr;
    reg  [10:0] rd_ptr;
    reg         running;
    reg         fetched;
    wire [71:0] read_data;

    wire write = wr_en && wr_ready;
    wire empty = (rd_ptr == wr_ptr);

    // The read is decided from the FIFO's own flops and never from head_pop,
    // so no path runs from the memory output through the framer back to its
    // read port.  A read never meets a write address, because level counts
    // the fetched word and the head and a full FIFO takes no write.
    wire load = fetched && (!head_valid || head_pop);
    wire read = running && !empty && (!fetched || !head_valid);

    assign wr_ready = running && !level[10];

    cell_sram_2p #(.WIDTH(72), .ADDR_WIDTH(10), .STYLE("block")) u_mem (
        .wr_clk(clk), .wr_en(write), .wr_addr(wr_ptr[9:0]), .wr_data(wr_data),
        .rd_clk(clk), .rd_en(read),  .rd_addr(rd_ptr[9:0]), .rd_data(read_data));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            wr_ptr     <= 11'd0;
            rd_ptr     <= 11'd0;
            fetched    <= 1'b0;
            head_valid <= 1'b0;
            level      <= 11'd0;
        end else begin
            running <= 1'b1;
            if (write)
                wr_ptr <= wr_ptr + 1'b1;
            if (read)
                rd_ptr <= rd_ptr + 1'b1;

            if (read)
                fetched <= 1'b1;
            else if (load)
                fetched <= 1'b0;

            if (load)
                head_valid <= 1'b1;
            else if (head_pop)
                head_valid <= 1'b0;

            level <= level + {10'd0, write} - {10'd0, head_pop && head_valid};
        end
    end

    always @(posedge clk) begin
        if (load)
            head_data <= read_data[63:0];
    end

    // entry type of the head, decoded as it is loaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_record <= 1'b0;
            head_marker <= 1'b0;
        end else if (load) begin
            head_record <= (read_data[71:64] == 8'h01);
            head_marker <= (read_data[71:64] == 8'h02);
        end else if (head_pop) begin
            head_record <= 1'b0;
            head_marker <= 1'b0;
        end
    end

endmodule
