// ============================================================================
// tb_handshake_done.v : transfer end and reset report of the handshake bus
// ============================================================================
`timescale 1ns/1ps
module tb_handshake_done #(
    parameter real SRC_PERIOD = 40.0,
    parameter real DST_PERIOD = 8.333,
    parameter      SEED       = 1
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg  src_clk = 1'b0, dst_clk = 1'b0;
    reg  src_rst_n = 1'b0, dst_rst_n = 1'b0;
    real dst_phase;
    integer seed = SEED;

    always #(SRC_PERIOD / 2.0) src_clk = !src_clk;

    initial begin
        dst_phase = ({$random(seed)} % 1000) / 1000.0 * DST_PERIOD;
        #(dst_phase);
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
    // Scoreboard
    // ========================================================================
    // One transfer is pending at a time.  Every value is new, so a delivery
    // names its transfer, and deliveries of ended transfers are caught.
    integer    errors = 0, transfers = 0, ended = 0, reported_reset = 0, caught = 0;
    reg        pending = 1'b0;
    reg [15:0] pending_value;
    realtime   accept_time;
    integer    delivered = 0;
    reg        reset_seen = 1'b0;
    reg [15:0] last_ended_value;
    reg        any_ended = 1'b0;
    reg        done_last = 1'b0;

    task error(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0.3f ns: ERROR %0s (value %0d, delivered %0d, reset seen %0d)",
                         $realtime, message, pending_value, delivered, reset_seen);
        end
    endtask

    always @(negedge dst_rst_n)
        if (pending) reset_seen = 1'b1;

    always @(posedge dst_clk) begin
        if (dst_valid && dst_rst_n) begin
            if (pending && dst_data == pending_value) begin
                delivered = delivered + 1;
                if (delivered > 1) error("transfer delivered twice");
            end else if (any_ended && dst_data == last_ended_value) begin
                error("transfer delivered after its src_done");
            end else begin
                error("delivery of a value never accepted");
            end
        end
    end

    always @(posedge src_clk) begin
        done_last <= src_done;
        if (src_rst_n && src_done === 1'b1) begin
            if (done_last) error("src_done longer than one cycle");
            if (!pending) begin
                error("src_done without a pending transfer");
            end else begin
                ended = ended + 1;
                if (src_reset === 1'b0) begin
                    if (delivered != 1) error("src_reset 0 but not delivered exactly once");
                end else if (src_reset === 1'b1) begin
                    reported_reset = reported_reset + 1;
                    if (!reset_seen) error("src_reset 1 without a destination reset");
                end else begin
                    error("src_reset undefined with src_done");
                end
                if (reset_seen) caught = caught + 1;
                pending          = 1'b0;
                last_ended_value = pending_value;
                any_ended        = 1'b1;
            end
        end
        if (src_rst_n && src_valid && src_ready) begin
            if (pending) error("a transfer accepted while another is pending");
            pending       = 1'b1;
            pending_value = src_data;
            accept_time   = $realtime;
            delivered     = 0;
            reset_seen    = !dst_rst_n;
            transfers     = transfers + 1;
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================
    // A transfer is offered after a random wait.  The destination reset
    // starts OFFSET destination cycles after the acceptance, at a random
    // point inside that cycle, and is released at a destination edge after
    // LENGTH edges, as a reset synchronizer releases it.
    integer slow_cycles, span, offset, length, phase, trial, length_index, limit;
    integer lengths [0:3];
    real    fraction;

    task offer;
        begin
            repeat ({$random(seed)} % 3) @(posedge src_clk);
            #(0.1);
            src_valid = 1'b1;
            src_data  = src_data + 16'd1;
            @(posedge src_clk);
            while (!(src_ready && src_valid)) @(posedge src_clk);
            #(0.1);
            src_valid = 1'b0;
        end
    endtask

    task wait_end;
        begin
            limit = 0;
            while (pending && limit < 64 * slow_cycles) begin
                @(posedge src_clk);
                limit = limit + 1;
            end
            if (pending) error("transfer never ended");
            pending = 1'b0;
        end
    endtask

    task settle;
        repeat (8 * slow_cycles) @(posedge src_clk);
    endtask

    realtime start_time;

    initial begin
        lengths[0] = 2; lengths[1] = 3; lengths[2] = 5; lengths[3] = 17;
        // one slow-clock cycle in source cycles, for time limits
        slow_cycles = (DST_PERIOD > SRC_PERIOD) ? $rtoi(DST_PERIOD / SRC_PERIOD) + 2 : 2;
        #(3.0 * (SRC_PERIOD + DST_PERIOD));
        src_rst_n = 1'b1;
        dst_rst_n = 1'b1;
        settle;

        // transfers without a reset, which also give the span of a transfer
        span = 0;
        for (trial = 0; trial < 40; trial = trial + 1) begin
            offer;
            start_time = accept_time;
            wait_end;
            if ($rtoi(($realtime - start_time) / DST_PERIOD) + 1 > span)
                span = $rtoi(($realtime - start_time) / DST_PERIOD) + 1;
        end
        if (reported_reset != 0) error("src_reset reported without any reset");

        // destination reset swept over every cycle of a transfer
        for (length_index = 0; length_index < 4; length_index = length_index + 1) begin
            length = lengths[length_index];
            for (offset = 0; offset <= span + 2; offset = offset + 1) begin
                for (phase = 0; phase < 6; phase = phase + 1) begin
                    fork
                        offer;
                        begin
                            @(posedge src_clk);
                            while (!pending) @(posedge src_clk);
                            repeat (offset) @(posedge dst_clk);
                            fraction = ({$random(seed)} % 1000) / 1000.0;
                            #(fraction * DST_PERIOD);
                            dst_rst_n = 1'b0;
                            repeat (length) @(posedge dst_clk);
                            #(0.1);
                            dst_rst_n = 1'b1;
                        end
                    join
                    wait_end;
                    // a second transfer right after the reset ends
                    offer;
                    wait_end;
                    settle;
                end
            end
        end

        // transfers after the sweep must end without a reset report
        reported_reset = 0;
        for (trial = 0; trial < 10; trial = trial + 1) begin
            offer;
            wait_end;
        end
        if (reported_reset != 0) error("src_reset reported after the resets");

        $display("RESULT: source %0.3f ns, destination %0.3f ns, span %0d destination cycles, %0d transfers, %0d caught by a reset, %0d errors",
                 SRC_PERIOD, DST_PERIOD, span, transfers, caught, errors);
        $finish;
    end

endmodule
