// ============================================================================
// read_loop.v : block RAM whose output drives its own read enable
// ============================================================================
module read_loop (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [17:0] wr_data,
    output reg  [17:0] head
);

    (* ram_style = "block" *) reg [17:0] mem [0:511];
    reg  [17:0] read_data;
    reg  [8:0]  read_addr;

    wire read = read_data[17] || !read_data[16];

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        if (read) begin
            read_data <= mem[read_addr];
            read_addr <= read_addr + 9'd1;
        end
        head <= read_data;
    end

endmodule
