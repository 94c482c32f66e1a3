// ============================================================================
// reset_sync.v : two-edge reset for the handshake testbenches
// ============================================================================
module reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n
);

    // Asynchronous assertion and release at the second edge, so a request
    // pulse gives a reset of two edges, shorter than any reset cell gives.
    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n)
            chain <= {STAGES{1'b0}};
        else
            chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
