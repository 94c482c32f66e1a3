// ============================================================================
// tb_handshake_source.v : source reset at every edge around a transfer
// ============================================================================
`timescale 1ns/1ps
module tb_handshake_source #(
    parameter real SRC_PERIOD = 18.75,
    parameter real DST_PERIOD = 6.25,
    parameter      SEED       = 1
);

    // ========================================================================
    // Clocks
    // ========================================================================
    // Destination edges fall SKEW after source edges, after every one when
    // the destination period divides the source period, so a request that
    // is high for less than a source cycle is still sampled by the first
    // synchronizer flop.
    localparam real SKEW  = 0.05;
    localparam real REACH = 0.2;

    reg src_clk = 1'b0, dst_clk = 1'b0;
    reg src_rst_n = 1'b0, dst_rst_n = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */
    integer seed = SEED;
    /* verilator lint_on UNUSEDSIGNAL */

    always #(SRC_PERIOD / 2.0) src_clk = !src_clk;

    initial begin
        #(SRC_PERIOD / 2.0 + SKEW - DST_PERIOD / 2.0 + DST_PERIOD);
        forever #(DST_PERIOD / 2.0) dst_clk = !dst_clk;
    end

    // ========================================================================
    // Bus
    // ========================================================================
    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'd0;
    wire        src_ready, src_done, src_reset;
    wire        dst_valid;
    wire [15:0] dst_data;

    cdc_handshake_bus #(.WIDTH(16)) u_bus (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_valid(src_valid), .src_data(src_data),
        .src_ready(src_ready), .src_done(src_done), .src_reset(src_reset),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_data(dst_data));

    // ========================================================================
    // Fault model of a reset at the load edge
    // ========================================================================
    // A source reset that starts within REACH of the edge at which the held
    // bus loaded is taken to have reached that edge, and the held bus is
    // then left with a mixed word (the new word with its low byte inverted).
    // Such a word must never be delivered.
    realtime src_edge = 0.0, held_time = -1.0;
    integer  mixed = 0;

    always @(posedge src_clk) src_edge = $realtime;
    always @(u_bus.held) held_time = $realtime;

    always @(negedge src_rst_n) begin
        if (held_time == src_edge && $realtime - src_edge <= REACH) begin
            u_bus.held[7:0] = ~u_bus.held[7:0];
            mixed = mixed + 1;
        end
    end

    // ========================================================================
    // Scoreboard
    // ========================================================================
    // Every offered value is new and below 128, so a delivery names its
    // transfer and a mixed word is never a value that was offered.
    integer    errors = 0;
    reg [15:0] offered_first = 16'd0;
    integer    deliveries [0:65535];
    integer    index;

    task error(input [8*72-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0.3f ns: ERROR %0s (value %0d)", $realtime, message, src_data);
        end
    endtask

    initial
        for (index = 0; index < 65536; index = index + 1)
            deliveries[index] = 0;

    always @(posedge dst_clk) begin
        if (dst_valid && dst_rst_n) begin
            if (dst_data < offered_first || dst_data > src_data) begin
                error("delivered a word that was never offered");
            end else begin
                deliveries[dst_data] = deliveries[dst_data] + 1;
                if (deliveries[dst_data] > 1)
                    error("delivered twice");
            end
        end
    end

    // src_done of the transfer under way
    reg answered = 1'b0;
    reg answer_reset = 1'b0;

    always @(posedge src_clk)
        if (src_rst_n && src_done === 1'b1) begin
            if (answered)
                error("second src_done for one transfer");
            answered     = 1'b1;
            answer_reset = src_reset;
        end

    // ========================================================================
    // Stimulus
    // ========================================================================
    // A transfer is accepted at source edge A.  The source reset starts
    // REACH / 2 after edge A + OFFSET and lasts LENGTH or LENGTH + 1 source
    // edges, the last of which releases it, as a reset cell does.
    realtime accept_edge = 0.0, req_edge = 0.0;
    integer  offset, length, trial, limit, trials = 0, late_requests = 0;
    integer  cut_delivered = 0, clean = 0;
    reg [15:0] cut_value;

    task offer;
        begin
            limit = 0;
            @(negedge src_clk);
            while (src_ready !== 1'b1 && limit < 400) begin
                @(negedge src_clk);
                limit = limit + 1;
            end
            if (src_ready !== 1'b1)
                error("source never ready");
            src_data  = src_data + 16'd1;
            src_valid = 1'b1;
            @(posedge src_clk);
            accept_edge = $realtime;
        end
    endtask

    always @(posedge u_bus.req) req_edge = $realtime;

    initial begin
        #(4.0 * SRC_PERIOD + 0.1);
        src_rst_n = 1'b1;
        dst_rst_n = 1'b1;
        offered_first = 16'd1;
        repeat (40) @(posedge src_clk);

        for (trial = 0; trial < 6; trial = trial + 1) begin
            for (length = 1; length <= 4; length = length + 3) begin
                for (offset = 0; offset <= 3; offset = offset + 1) begin
                    trials   = trials + 1;
                    answered = 1'b0;
                    offer;
                    cut_value = src_data;
                    fork
                        begin
                            #(SRC_PERIOD / 4.0);
                            src_valid = 1'b0;
                        end
                        begin
                            repeat (offset) @(posedge src_clk);
                            #(REACH / 2.0);
                            src_rst_n = 1'b0;
                            repeat (length + {$random(seed)} % 2) @(posedge src_clk);
                            #(0.1);
                            src_rst_n = 1'b1;
                        end
                    join
                    if (answered)
                        error("transfer answered across its source reset");

                    // The next transfer passes untouched, and its req rises
                    // one source edge after the acceptance.
                    repeat (80) @(posedge dst_clk);
                    answered = 1'b0;
                    offer;
                    #(SRC_PERIOD / 4.0);
                    src_valid = 1'b0;
                    limit = 0;
                    while (!answered && limit < 400) begin
                        @(posedge src_clk);
                        limit = limit + 1;
                    end
                    if (!answered)
                        error("transfer never answered");
                    else if (answer_reset !== 1'b0)
                        error("answered RESET without a destination reset");
                    if (deliveries[src_data] != 1)
                        error("transfer not delivered exactly once");
                    if (req_edge - accept_edge != SRC_PERIOD)
                        late_requests = late_requests + 1;
                    clean = clean + 1;
                    if (deliveries[cut_value] != 0)
                        cut_delivered = cut_delivered + 1;
                    repeat (20) @(posedge src_clk);
                end
            end
        end
        if (late_requests != 0)
            error("req did not rise one source edge after the acceptance");

        $display("RESULT: handshake source resets, source %0.3f ns, destination %0.3f ns: %0d trials, %0d with a mixed held word, %0d cut transfers delivered whole, %0d clean transfers, %0d errors",
                 SRC_PERIOD, DST_PERIOD, trials, mixed, cut_delivered, clean, errors);
        $finish;
    end

    initial begin
        #(2000000.0);
        $display("RESULT: handshake source resets, time limit, %0d errors", errors + 1);
        $finish;
    end

endmodule
