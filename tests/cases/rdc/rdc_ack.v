// ============================================================================
// rdc_ack.v : acknowledge flop of the crossing check cases
// ============================================================================
module rdc_ack #(
    parameter PLANT = "none"
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       valid_in,
    output wire [1:0] ack_out
);

    reg valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= valid_in;
    end

    // The acknowledge has no reset and samples valid, which rst_n clears.  The
    // double plant gives it a second flop that follows valid.
    reg [1:0] ack;

    always @(posedge clk) begin
        ack[0] <= valid;
        ack[1] <= (PLANT == "double") ? (valid ^ ack[1]) : 1'b0;
    end

    assign ack_out = ack;

endmodule
