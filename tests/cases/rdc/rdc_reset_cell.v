// ============================================================================
// rdc_reset_cell.v : reset cell of the crossing check cases
// ============================================================================
module rdc_reset_cell (
    input  wire clk,
    input  wire async_rst_n,
    input  wire sync_rst_req,
    output wire rst_n
);

    (* async_reg = "true" *) reg [1:0] request;
    reg [1:0] chain;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            request <= 2'b00;
        else
            request <= {request[0], sync_rst_req};
    end

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            chain <= 2'b00;
        else if (request[1])
            chain <= 2'b00;
        else
            chain <= {chain[0], 1'b1};
    end

    assign rst_n = chain[1];

endmodule
