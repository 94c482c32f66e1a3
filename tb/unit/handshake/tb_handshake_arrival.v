// ============================================================================
// tb_handshake_arrival.v : request arrival swept around a destination reset
// ============================================================================
`timescale 1ns/1ps
module tb_handshake_arrival #(
    parameter real SRC_HALF    = 9.375,
    parameter real DST_HALF    = 6.25,
    parameter      RESET_DROPS = 1,
    parameter      REPEATS     = 4,
    parameter      SEED        = 1
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg  src_clk = 1'b0, dst_clk = 1'b0;
    reg  src_rst_n = 1'b0, dst_request_n = 1'b0;
    real    dst_phase;
    /* verilator lint_off UNUSEDSIGNAL */
    integer seed = SEED;
    /* verilator lint_on UNUSEDSIGNAL */

    always #(SRC_HALF) src_clk = !src_clk;

    initial begin
        dst_phase = 0.3 + ({$random(seed)} % 1000) / 1000.0 * DST_HALF;
        #(dst_phase);
        forever #(DST_HALF) dst_clk = !dst_clk;
    end

    wire dst_rst_n;
    reset_sync u_dst_reset (.clk(dst_clk), .async_rst_n(dst_request_n), .rst_n(dst_rst_n));

    // ========================================================================
    // Bus
    // ========================================================================
    reg         src_valid = 1'b0;
    reg  [15:0] src_data  = 16'd0;
    wire        src_ready, src_done, src_reset;
    wire        dst_valid;
    wire [15:0] dst_data;

    cdc_handshake_bus #(.WIDTH(16), .RESET_DROPS(RESET_DROPS)) u_bus (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_valid(src_valid), .src_data(src_data),
        .src_ready(src_ready), .src_done(src_done), .src_reset(src_reset),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_valid(dst_valid), .dst_data(dst_data));

    // ========================================================================
    // Edge times and counts
    // ========================================================================
    realtime src_last = 0.0, dst_last = 0.0, src_period = 0.0, dst_period = 0.0;
    integer  dst_edges = 0;

    always @(posedge src_clk) begin
        if (src_last > 0.0)
            src_period = $realtime - src_last;
        src_last = $realtime;
    end

    // ========================================================================
    // Observation of one trial
    // ========================================================================
    // Edges are numbered on dst_clk.  The arrival is the edge at which the
    // first synchronizer flop samples the request high, and a delivery is
    // an edge at which dst_valid is high, as the user of the port samples
    // it.  Clock edges never meet the request or reset edges, so the
    // samples taken here are the ones the flops take.
    integer errors = 0;
    reg     watching = 1'b0;
    integer arrival = -1, first_reset = -1, last_reset = -1, delivery = -1, deliveries = 0;
    reg     answered = 1'b0, answer_reset = 1'b0;

    task error(input [8*72-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0.3f ns: ERROR %0s (value %0d)", $realtime, message, src_data);
        end
    endtask

    always @(posedge dst_clk) begin
        if (dst_last > 0.0)
            dst_period = $realtime - dst_last;
        dst_last  = $realtime;
        dst_edges = dst_edges + 1;
        if (dst_valid === 1'b1 && dst_rst_n !== 1'b1)
            error("port presented a transfer in its reset");
        if (watching) begin
            if (!dst_rst_n) begin
                if (first_reset < 0)
                    first_reset = dst_edges;
                last_reset = dst_edges;
            end
            if (arrival < 0 && u_bus.req === 1'b1)
                arrival = dst_edges;
            if (dst_valid === 1'b1) begin
                deliveries = deliveries + 1;
                delivery   = dst_edges;
                if (dst_data !== src_data)
                    error("delivered a value that was not offered");
            end
        end
    end

    always @(posedge src_clk)
        if (src_valid && src_ready !== 1'b1)
            error("request offered while the source was not ready");

    always @(posedge src_clk)
        if (watching && src_done === 1'b1) begin
            if (answered)
                error("second src_done for one transfer");
            answered     = 1'b1;
            answer_reset = src_reset;
            if (src_reset !== 1'b0 && src_reset !== 1'b1)
                error("src_reset undefined with src_done");
        end

    always @(posedge dst_valid)
        if (dst_rst_n !== 1'b1)
            error("dst_valid rose in the destination reset");

    always @(negedge dst_rst_n) begin
        #(0.01);
        if (watching && dst_valid !== 1'b0)
            error("dst_valid held in the destination reset");
    end

    // ========================================================================
    // Plan of one trial
    // ========================================================================
    // req rises at a source edge, one edge after the bus accepts the offer,
    // and the reset is placed so that the arrival falls OFFSET edges after
    // the first reset edge (negative: before the reset).  The reset is held
    // for LENGTH edges, the last of which is the edge at which the reset
    // synchronizer releases.
    localparam real MARGIN = 0.05;

    realtime plan_request, plan_arrival, plan_assert, plan_release, now;
    integer  step;
    real     fraction;

    task plan(input integer offset, input integer length);
        begin
            now  = $realtime;
            step = 2;
            fraction = 0.05 + ({$random(seed)} % 551) / 1000.0;
            plan_request = 0.0;
            while (plan_request == 0.0) begin
                plan_request = src_last + step * src_period;
                plan_arrival = dst_last + $ceil((plan_request - dst_last) / dst_period) * dst_period;
                plan_assert  = plan_arrival - (offset + 1 - fraction) * dst_period;
                plan_release = plan_arrival + (length - 2 - offset - 0.3) * dst_period;
                if (plan_arrival - plan_request < MARGIN || plan_request - (plan_arrival - dst_period) < MARGIN ||
                    plan_request - 1.5 * src_period < now + 1.0 || plan_assert < now + 1.0 ||
                    (plan_request - plan_assert < MARGIN && plan_assert - plan_request < MARGIN))
                    plan_request = 0.0;
                step = step + 1;
            end
        end
    endtask

    // ========================================================================
    // Expected outcome
    // ========================================================================
    // A request shown to the user before the reset starts stays delivered.
    // One caught by the reset is answered RESET: with RESET_DROPS it is never
    // delivered, and without it is delivered once after the reset, when the
    // synchronizer has it at the release.  A request that arrives at the last
    // reset edge or later is delivered three edges after its arrival, after
    // the reset has ended, and answered 0.
    integer trials = 0, dropped = 0, after_release = 0, before_reset = 0, caught_delivered = 0;
    integer errors_before;
    reg     on_plan;

    task judge(input integer offset, input integer length);
        integer expect_edge;
        reg     expect_status, status_free;
        begin
            errors_before = errors;
            on_plan       = 1'b0;
            if (arrival < 0 || first_reset < 0 || last_reset < 0) begin
                error("arrival or reset edge not seen");
            end else begin
                on_plan = arrival - first_reset == offset && last_reset - first_reset + 1 == length;
                if (!on_plan)
                    error("trial did not follow its plan");
                status_free = 1'b0;
                if (arrival + 3 < first_reset) begin
                    expect_edge   = arrival + 3;
                    expect_status = 1'b0;
                    status_free   = 1'b1;
                    before_reset  = before_reset + 1;
                end else if (arrival < last_reset) begin
                    expect_edge   = (RESET_DROPS != 0) ? -1 : last_reset + 2;
                    expect_status = 1'b1;
                    if (RESET_DROPS != 0) dropped = dropped + 1;
                    else                  caught_delivered = caught_delivered + 1;
                end else begin
                    expect_edge   = arrival + 3;
                    expect_status = 1'b0;
                    after_release = after_release + 1;
                end
                if (!answered)
                    error("transfer never answered");
                else if (!status_free && answer_reset !== expect_status)
                    error("answered with the wrong status");
                if (deliveries > 1)
                    error("delivered more than once");
                if (expect_edge < 0 && deliveries != 0)
                    error("delivered despite RESET_DROPS");
                if (expect_edge >= 0 && (deliveries != 1 || delivery != expect_edge))
                    error("not delivered at the expected edge");
                if (answered && answer_reset === 1'b0 && deliveries != 1)
                    error("answered 0 but not delivered exactly once");
                if (errors > errors_before && errors <= 20)
                    $display("  length %0d, offset %0d: arrival %0d, reset %0d to %0d, delivery %0d (%0d), status %0d",
                             length, offset, arrival, first_reset, last_reset, delivery, deliveries, answer_reset);
            end
        end
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================
    localparam LENGTHS = 4;
    localparam BEFORE  = 6;
    localparam AFTER   = 4;

    integer lengths [0:LENGTHS-1];
    integer covered [0:LENGTHS-1];
    integer length_index, offset, repeat_index, limit, edges_hit = 0, edges_total = 0;
    reg     edge_on_plan;

    task run_trial(input integer offset_value, input integer length);
        begin
            plan(offset_value, length);
            src_data    = src_data + 16'd1;
            arrival     = -1;
            first_reset = -1;
            last_reset  = -1;
            delivery    = -1;
            deliveries  = 0;
            answered    = 1'b0;
            watching    = 1'b1;
            fork
                begin
                    #(plan_request - 1.5 * src_period - $realtime);
                    src_valid = 1'b1;
                    #(src_period);
                    src_valid = 1'b0;
                end
                begin
                    #(plan_assert - $realtime);
                    dst_request_n = 1'b0;
                    #(plan_release - $realtime);
                    dst_request_n = 1'b1;
                end
            join
            limit = 0;
            while ((!answered || !dst_rst_n) && limit < 400) begin
                @(posedge src_clk);
                limit = limit + 1;
            end
            repeat (40) @(posedge dst_clk);
            repeat (40) @(posedge src_clk);
            watching = 1'b0;
            judge(offset_value, length);
            trials = trials + 1;
            edge_on_plan = edge_on_plan && on_plan;
        end
    endtask

    initial begin
        lengths[0] = 2; lengths[1] = 3; lengths[2] = 5; lengths[3] = 17;
        #(4.0 * (SRC_HALF + DST_HALF) + 1.0);
        src_rst_n     = 1'b1;
        dst_request_n = 1'b1;
        repeat (40) @(posedge src_clk);
        repeat (40) @(posedge dst_clk);

        for (length_index = 0; length_index < LENGTHS; length_index = length_index + 1) begin
            covered[length_index] = 0;
            for (offset = -BEFORE; offset < lengths[length_index] + AFTER; offset = offset + 1) begin
                edge_on_plan = 1'b1;
                for (repeat_index = 0; repeat_index < REPEATS; repeat_index = repeat_index + 1)
                    run_trial(offset, lengths[length_index]);
                if (edge_on_plan)
                    covered[length_index] = covered[length_index] + 1;
            end
            edges_total = edges_total + BEFORE + lengths[length_index] + AFTER;
            edges_hit   = edges_hit + covered[length_index];
        end

        $display("RESULT: handshake arrival, source %0.3f ns, destination %0.3f ns, drops %0d: %0d trials, %0d of %0d arrival edges, %0d delivered before the reset, %0d dropped, %0d delivered after it, %0d arriving at the last reset edge or later, %0d errors",
                 2 * SRC_HALF, 2 * DST_HALF, RESET_DROPS, trials, edges_hit, edges_total, before_reset, dropped,
                 caught_delivered, after_release, errors);
        $finish;
    end

endmodule
