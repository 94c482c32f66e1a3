// ============================================================================
// tb_handshake_status.v : handshake bus answers under short destination resets
// ============================================================================
`timescale 1ns/1ps
module tb_handshake_status #(
    parameter real SRC_HALF    = 6.25,
    parameter real DST_HALF    = 20.0,
    parameter      RESET_DROPS = 0,
    parameter      TRIALS      = 1500,
    parameter      SEED        = 1
);

    reg src_clk = 1'b0, dst_clk = 1'b0;
    reg src_rst_n = 1'b0, dst_request_n = 1'b0;

    always #(SRC_HALF) src_clk = !src_clk;
    always #(DST_HALF) dst_clk = !dst_clk;

    // The destination reset passes a two-edge synchronizer, so a request
    // pulse of 1 ns gives a reset of two cycles, shorter than any reset cell
    // gives.
    wire dst_rst_n;
    reset_sync u_dst_reset (.clk(dst_clk), .async_rst_n(dst_request_n), .rst_n(dst_rst_n));

    // ---- source ------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    integer     seed = SEED;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         src_valid = 1'b0;
    reg         source_on = 1'b1;
    reg  [15:0] next_value = 16'd0;
    wire        src_ready, src_done, src_reset;
    wire        dst_valid;
    wire [15:0] dst_data;

    always @(posedge src_clk) begin
        if (src_rst_n && src_ready && src_valid)
            next_value <= next_value + 16'd1;
        src_valid <= source_on && ($random(seed) & 3) != 0;
    end

    cdc_handshake_bus #(.WIDTH(16), .RESET_DROPS(RESET_DROPS)) u_bus (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_valid(src_valid), .src_data(next_value),
        .src_ready(src_ready), .src_done(src_done), .src_reset(src_reset),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_data(dst_data));

    // ---- transfer bookkeeping ----------------------------------------------
    integer    failures = 0;
    integer    accepted = 0, ended = 0, ended_reset = 0, reset_delivered = 0, reset_dropped = 0;
    integer    delivered [0:65535];
    reg        finished  [0:65535];
    reg        pending = 1'b0;
    reg        overlap = 1'b0;
    reg        cut = 1'b0;
    reg        requested = 1'b0;
    reg [15:0] pending_value;
    realtime   pending_since;
    integer    k;

    initial
        for (k = 0; k < 65536; k = k + 1) begin
            delivered[k] = 0;
            finished[k]  = 1'b0;
        end

    task fail(input [8*72-1:0] message);
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("%t: FAIL %0s, value %0d", $realtime, message, pending_value);
        end
    endtask

    // The bus raises its request one source edge after the acceptance.
    always @(posedge src_clk) begin
        if (pending)
            requested = 1'b1;
        if (src_rst_n && src_done) begin
            if (!pending)
                fail("src_done without a transfer");
            ended = ended + 1;
            if (!src_reset && delivered[pending_value] != 1)
                fail("answered delivered, but not delivered exactly once");
            if (src_reset && !overlap)
                fail("answered RESET without a destination reset");
            if (src_reset) begin
                ended_reset = ended_reset + 1;
                if (delivered[pending_value] == 0) reset_dropped   = reset_dropped + 1;
                else                               reset_delivered = reset_delivered + 1;
            end
            finished[pending_value] = 1'b1;
            pending = 1'b0;
        end
        if (src_rst_n && src_ready && src_valid) begin
            if (pending)
                fail("accepted while a transfer is pending");
            pending        = 1'b1;
            pending_value  = next_value;
            pending_since  = $realtime;
            overlap        = !dst_rst_n;
            cut            = 1'b0;
            requested      = 1'b0;
            accepted       = accepted + 1;
        end
    end

    // A reset that starts while the transfer is pending marks it.  With
    // RESET_DROPS a transfer whose request has risen when the reset starts
    // is never delivered after the reset; one requested later may be.
    always @(negedge dst_rst_n)
        if (pending) begin
            overlap = 1'b1;
            cut     = requested;
        end

    always @(posedge dst_clk) begin
        if (dst_rst_n && dst_valid) begin
            delivered[dst_data] = delivered[dst_data] + 1;
            if (delivered[dst_data] > 1)
                fail("delivered twice");
            if (finished[dst_data])
                fail("delivered after src_done");
            if (!pending || dst_data != pending_value)
                fail("delivered a value that is not pending");
            if (RESET_DROPS != 0 && cut)
                fail("delivered after a reset despite RESET_DROPS");
        end
    end

    // every transfer ends within a bounded time once the destination runs
    always @(posedge src_clk)
        if (pending && dst_rst_n && $realtime - pending_since > 200.0 * (SRC_HALF + DST_HALF) + 2000.0) begin
            fail("transfer never ended");
            pending_since = $realtime;
        end

    // ---- resets ------------------------------------------------------------
    integer trial;
    real    gap;

    initial begin
        #100 src_rst_n = 1'b1; dst_request_n = 1'b1;
        #500;
        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            gap = ({$random(seed)} % 4000) / 10.0 + 1.03;
            #(gap);
            dst_request_n = 1'b0;
            if (trial % 4 == 0) #(({$random(seed)} % 2000) / 10.0 + 1.0);
            else                #1;
            dst_request_n = 1'b1;
        end
        #1000 source_on = 1'b0;
        #5000;
        if (pending)
            fail("transfer pending at the end");
        $display("RESULT: handshake status, source %0.3f ns, destination %0.3f ns, drops %0d: %0d transfers, %0d RESET (%0d delivered, %0d not), %0d errors",
                 2 * SRC_HALF, 2 * DST_HALF, RESET_DROPS, ended, ended_reset, reset_delivered, reset_dropped,
                 failures);
        $finish;
    end

endmodule
