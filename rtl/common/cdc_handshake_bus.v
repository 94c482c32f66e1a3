// ============================================================================
// cdc_handshake_bus.v : four-phase level handshake with held bus
// ============================================================================
module cdc_handshake_bus #(
    parameter WIDTH       = 32,
    parameter RESET_DROPS = 0
) (
    // source side
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,
    output reg              src_done,
    output reg              src_reset,

    // destination side
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             load;
    reg             req;
    reg [WIDTH-1:0] held;
    reg             ack;
    reg             reset_seen;
    wire            ack_sync;
    wire            req_sync;

    // ---- source ------------------------------------------------------------

    // A source fresh out of reset holds req low for 31 cycles and then waits
    // for ack low.  The destination has then seen req low and answered a
    // request cut by the reset, so that request is never taken for the next
    // transfer.  31 cycles cover a destination clock up to seven times
    // slower than the source clock.
    cdc_sync2 #(.RESET_VALUE(1)) u_ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(ack), .q(ack_sync));

    reg [4:0] settle;
    wire      settled = (settle == 5'd31);

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            settle <= 5'd0;
        else if (!settled)
            settle <= settle + 5'd1;
    end

    assign src_ready = !load && !req && !ack_sync && settled;

    wire accept = src_ready && src_valid;

    // The held bus loads one edge ahead of req and only while src_rst_n is
    // high.  A reset that reaches the load edge can leave the held bus
    // loaded in part, but it also clears load before req can rise, so such
    // a word is never offered.  A reset at the req edge finds the held bus
    // whole and leaves req alone to resolve.
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            load      <= 1'b0;
            req       <= 1'b0;
            src_done  <= 1'b0;
            src_reset <= 1'b0;
        end else begin
            load     <= accept;
            src_done <= req && ack_sync;
            if (load)
                req <= 1'b1;
            else if (req && ack_sync)
                req <= 1'b0;
            // reset_seen is held with ack and settles within one source period
            if (req && ack_sync)
                src_reset <= reset_seen;
        end
    end

    // The held bus has no reset, so a source reset never changes a value the
    // destination may be taking.
    // verilator lint_off SYNCASYNCNET
    always @(posedge src_clk)
        if (accept && src_rst_n)
            held <= src_data;
    // verilator lint_on SYNCASYNCNET

    // ---- destination -------------------------------------------------------

    // The request view and ack run through a destination reset, so a
    // transfer taken before the reset is never delivered again.  One not yet
    // taken is delivered after the reset, or with RESET_DROPS answered at
    // once and never delivered.
    cdc_sync2 #(.RESET_VALUE(0)) u_req_sync (.clk(dst_clk), .rst_n(1'b1), .d(req), .q(req_sync));

    wire dropped = (RESET_DROPS != 0) && reset_seen;
    wire take    = req_sync && !ack && !dst_valid && !dropped;

    // Ack rises in the cycle after dst_valid, when the user has taken the
    // data.  A reset between the two clears dst_valid, so the transfer is
    // not counted as taken.
    always @(posedge dst_clk)
        ack <= req_sync && (ack || dst_valid || dropped);

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n)
            reset_seen <= 1'b1;
        else if (!req_sync)
            reset_seen <= 1'b0;
    end

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_valid <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= take;
            if (take)
                dst_data <= held;
        end
    end

endmodule
