// ============================================================================
// tb_handshake_reset.v : handshake bus under destination and source resets
// ============================================================================
`timescale 1ns/1ps
module tb_handshake_reset #(
    parameter real SRC_HALF = 6.25,
    parameter real DST_HALF = 20.13
);

    reg src_clk = 1'b0, dst_clk = 1'b0;
    reg src_rst_n = 1'b0, dst_rst_n = 1'b0;

    always #(SRC_HALF) src_clk = !src_clk;
    always #(DST_HALF) dst_clk = !dst_clk;

    // ---- counting source ---------------------------------------------------
    reg  [15:0] next_value = 16'd0;
    wire        src_ready;
    wire [1:0]  answer_unused;
    wire        dst_valid;
    wire [15:0] dst_data;

    always @(posedge src_clk)
        if (src_rst_n && src_ready)
            next_value <= next_value + 16'd1;

    cdc_handshake_bus #(.WIDTH(16)) u_bus (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_valid(1'b1), .src_data(next_value),
        .src_ready(src_ready), .src_done(answer_unused[0]), .src_reset(answer_unused[1]),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_data(dst_data));

    // ---- checks ------------------------------------------------------------
    // Every delivered value must be new, and deliveries must resume after
    // every reset of either side.
    integer    failures = 0, deliveries = 0, trial;
    reg [15:0] last_value;
    reg        last_known = 1'b0;

    always @(posedge dst_clk) begin
        if (dst_valid) begin
            deliveries = deliveries + 1;
            if (last_known && dst_data == last_value) begin
                failures = failures + 1;
                $display("%t: value %0d delivered twice", $realtime, dst_data);
            end
            last_value = dst_data;
            last_known = 1'b1;
        end
    end

    task expect_traffic(input integer trial_number);
        integer earlier;
        begin
            earlier = deliveries;
            #3000;
            if (deliveries < earlier + 3) begin
                failures = failures + 1;
                $display("trial %0d: no transfer after the reset", trial_number);
            end
        end
    endtask

    // A run takes about 1.1 ms of simulated time (300 trials of at most
    // 3.6 us); a cell that stops delivering would leave the wait for a
    // delivery hanging, so the run ends with a failure at 5 ms.
    initial begin
        #5000000;
        $display("FAIL: watchdog, trial %0d not finished at %0t", trial, $realtime);
        $finish;
    end

    initial begin
        #100 src_rst_n = 1'b1; dst_rst_n = 1'b1;
        #2000;
        for (trial = 0; trial < 300; trial = trial + 1) begin
            if (trial % 3 == 0) begin
                // reset the destination just after a delivery
                @(posedge dst_valid);
                #(1.0 + (trial % 40) * 1.3);
                dst_rst_n = 1'b0;
                #45 dst_rst_n = 1'b1;
            end else if (trial % 3 == 1) begin
                #(37.3 + trial * 1.7);
                dst_rst_n = 1'b0;
                #45 dst_rst_n = 1'b1;
            end else begin
                #(37.3 + trial * 1.7);
                src_rst_n = 1'b0;
                #15 src_rst_n = 1'b1;
            end
            expect_traffic(trial);
        end
        $display("RESULT: handshake resets, source %0.2f ns, destination %0.2f ns, %0d deliveries, %0d errors",
                 2 * SRC_HALF, 2 * DST_HALF, deliveries, failures);
        $finish;
    end

endmodule
