// ============================================================================
// reset_cell.v : domain reset, asynchronous or synchronous assertion
// ============================================================================
module reset_cell #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire async_rst_n,
    input  wire sync_rst_req,
    output wire rst_n
);

    // ---- request synchronizer ----------------------------------------------
    // The flops come out of an asynchronous reset holding the request, so a
    // synchronous request still high at that release keeps the chain clear
    // instead of letting it out for a cycle.
    (* async_reg = "true" *) reg [1:0] request;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            request <= 2'b11;
        else
            request <= {request[0], sync_rst_req};
    end

    // ---- release chain -----------------------------------------------------
    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            chain <= {STAGES{1'b0}};
        else if (request[1])
            chain <= {STAGES{1'b0}};
        else
            chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
