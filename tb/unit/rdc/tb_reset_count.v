// ============================================================================
// tb_reset_count.v : CORE_RESET_COUNT clear against the count of a reset
// ============================================================================
`timescale 1ns/1ps
`ifndef COUNT_FLOP
`define COUNT_FLOP dut.core_reset_count
`endif
module tb_reset_count;

    localparam real PERIOD = 18.75;

    // ---- clock and resets --------------------------------------------------
    reg clk        = 1'b0;
    reg rst_n      = 1'b0;
    reg keep_rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = !clk;

    // ---- register bus master -----------------------------------------------
    // The strobe behaves as reg_port's: a flop output, never raised at an
    // edge that finds core in reset, cleared as soon as the reset starts.
    reg         strobe     = 1'b0;
    wire        rbus_valid = strobe && rst_n;
    reg         rbus_write = 1'b0;
    reg  [15:0] rbus_addr  = 16'd0;
    reg  [31:0] rbus_wdata = 32'd0;
    wire        rbus_ack;
    wire [31:0] rbus_rdata;
    wire [2:0]  rbus_status;

    // ---- unit under test ---------------------------------------------------
    wire        arm_request, reset_request, any_flag;
    wire [47:0] arm_time;
    wire [16:0] settings;
    wire [4:0]  reset_bits;

    sup_regs dut (
        .clk(clk), .rst_n(rst_n), .keep_rst_n(keep_rst_n),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata), .rbus_status(rbus_status),
        .recording(1'b0), .commit_pending(1'b0), .trace_armed(1'b0), .trace_done(1'b0),
        .segment_dropped_event(1'b0), .busy_reject_event(1'b0), .records_aborted_event(1'b0),
        .status_valid(1'b0), .status_data(100'd0), .time_update(1'b0), .time_data(48'd0), .armed(1'b0),
        .arm_request(arm_request), .arm_time(arm_time), .arm_ready(1'b1), .settings(settings),
        .reset_request(reset_request), .reset_bits(reset_bits), .reset_ready(1'b1),
        .any_flag(any_flag));

    localparam [15:0] CORE_RESET_COUNT = 16'h0030;

    // ========================================================================
    // Cycle program
    // ========================================================================
    // Edges are counted from the start of a program.  The reset starts at
    // edge assert_edge (kind 0 as a flop output changing at the edge, kind 1
    // in the time step of the edge, the others offset_ns after it) and ends
    // just after edge release_edge.  Access k is strobed in the cycle after edge
    // strobe_edge[k] and its answer is taken at the edge after that.
    localparam ACCESSES = 4;

    integer  edge_count  = -1;
    integer  assert_edge = -1, release_edge = -1, end_edge = 0;
    integer  kind        = 0;
    real     offset_ns   = 0.0;
    integer  strobe_edge  [0:ACCESSES-1];
    reg      strobe_write [0:ACCESSES-1];
    integer  strobed      [0:ACCESSES-1];
    reg      answered     [0:ACCESSES-1];
    reg [31:0] answer     [0:ACCESSES-1];
    integer  k;
    reg      running = 1'b0;
    event    program_done;

    task clear_program;
        begin
            assert_edge  = -1;
            release_edge = -1;
            for (k = 0; k < ACCESSES; k = k + 1) begin
                strobe_edge[k] = -1;
                strobed[k]     = 0;
                answered[k]    = 1'b0;
                answer[k]      = 32'hxxxx_xxxx;
            end
        end
    endtask

    event late_reset;

    always @(late_reset) begin
        #(offset_ns);
        rst_n = 1'b0;
    end

    always @(posedge clk) begin
        if (running) begin
            edge_count = edge_count + 1;

            // answers of the strobes of the cycle before
            for (k = 0; k < ACCESSES; k = k + 1)
                if (strobed[k] == 1 && strobe_edge[k] == edge_count - 2) begin
                    answered[k] = (rbus_ack === 1'b1 && rbus_status == 3'd0);
                    answer[k]   = rbus_rdata;
                end

            strobe <= 1'b0;
            for (k = 0; k < ACCESSES; k = k + 1)
                if (strobe_edge[k] == edge_count) begin
                    if (rst_n === 1'b1) begin
                        strobed[k] = 1;
                        strobe     <= 1'b1;
                        rbus_write <= strobe_write[k];
                        rbus_addr  <= CORE_RESET_COUNT;
                        rbus_wdata <= 32'h5A5A_0000 | edge_count;
                    end else begin
                        strobed[k] = -1;
                    end
                end

            // Kind 1 clears rst_n in the time step of the edge, before or
            // after the flops have taken it, as the simulator orders them.
            if (edge_count == assert_edge) begin
                if (kind == 0)
                    rst_n <= 1'b0;
                else if (kind == 1)
                    rst_n = 1'b0;
                else
                    -> late_reset;
            end
            if (edge_count == release_edge)
                rst_n <= 1'b1;

            if (edge_count == end_edge) begin
                running = 1'b0;
                -> program_done;
            end
        end
    end

    task run_program(input integer length);
        begin
            @(negedge clk);
            edge_count = -1;
            end_edge   = length;
            running    = 1'b1;
            @(program_done);
        end
    endtask

    // ---- count flop, sampled between edges ---------------------------------
    // The edge at which the count first holds a value is the edge of the
    // increment or of the clear, which the expected outcome is taken from.
    reg [31:0] count_now;
    integer    change_edge;
    reg [31:0] change_to;

    always @(negedge clk) begin
        if (running && `COUNT_FLOP !== count_now) begin
            if (change_edge < 0) begin
                change_edge = edge_count;
                change_to   = `COUNT_FLOP;
            end
        end
        count_now = `COUNT_FLOP;
    end

    // ========================================================================
    // Checks
    // ========================================================================
    integer failures = 0;

    task check(input condition, input [8*96-1:0] message);
        if (!condition) begin
            failures = failures + 1;
            if (failures <= 40) $display("%t: ERROR %0s", $realtime, message);
        end
    endtask

    // Single accesses outside a reset, 20 cycles long.
    task single(input write, output [31:0] data);
        begin
            clear_program;
            strobe_edge[0] = 2; strobe_write[0] = write;
            run_program(8);
            check(answered[0], "access to CORE_RESET_COUNT not answered with OK");
            data = answer[0];
        end
    endtask

    // A counted reset, so every trial starts from a count of at least one.
    task warm_reset;
        begin
            clear_program;
            kind = 0; assert_edge = 2; release_edge = 6;
            run_program(16);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    localparam KINDS = 5;

    integer    lengths [0:4];
    real       offsets [0:KINDS-1];
    integer    length_index, kind_index, position, latency, increment_edge;
    integer    first_position, last_position, expected_clear, trials = 0, met = 0, cut = 0;
    integer    write_strobed;
    reg [31:0] count_start, count_end;

    initial begin
        $timeformat(-9, 3, " ns", 14);
        lengths[0] = 1; lengths[1] = 2; lengths[2] = 3; lengths[3] = 8; lengths[4] = 36;
        offsets[0] = 0.0;
        offsets[1] = 0.0;
        offsets[2] = PERIOD / 4.0;
        offsets[3] = PERIOD / 2.0;
        offsets[4] = 3.0 * PERIOD / 4.0;

        #40 keep_rst_n = 1'b1;
        @(posedge clk); #0.2 rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // ---- latency of the clear, no reset ------------------------------
        // A read in the next access, three cycles on, must see the clear.
        warm_reset;
        single(1'b0, count_start);
        clear_program;
        strobe_edge[0] = 2; strobe_write[0] = 1'b1;
        strobe_edge[1] = 5; strobe_write[1] = 1'b0;
        change_edge = -1;
        run_program(12);
        latency = change_edge - 2;
        $display("clear of %0d strobed after edge 2 takes effect at edge %0d, read in the next access %0d",
                 count_start, change_edge, answer[1]);
        check(count_start >= 1 && answered[0] && answered[1] && answer[1] == 32'd0 && change_to == 32'd0,
              "clear not seen by a read in the next access");
        check(latency >= 1 && latency <= 3, "clear takes effect outside edges 1 to 3 after its strobe");

        // ---- clearing writes around the count of each reset --------------
        for (kind_index = 0; kind_index < KINDS; kind_index = kind_index + 1)
            for (length_index = 0; length_index < 5; length_index = length_index + 1) begin
                kind      = kind_index;
                offset_ns = offsets[kind_index];

                // reference: the edge of the increment, and a single count
                warm_reset;
                single(1'b0, count_start);
                clear_program;
                kind = kind_index; assert_edge = 10; release_edge = 10 + lengths[length_index];
                change_edge = -1;
                run_program(release_edge + 16);
                single(1'b0, count_end);
                increment_edge = change_edge;
                check(count_end == count_start + 1 && change_to == count_start + 1 && increment_edge >= assert_edge,
                      "core reset not counted exactly once");
                $display("kind %0d length %0d: reset after edge 10, counted at edge %0d, %0d to %0d",
                         kind_index, lengths[length_index], increment_edge, count_start, count_end);

                first_position = 10 - 6;
                last_position  = (increment_edge > 10 + lengths[length_index] ? increment_edge
                                                                              : 10 + lengths[length_index]) + 5;
                for (position = first_position; position <= last_position; position = position + 1) begin
                    warm_reset;
                    single(1'b0, count_start);
                    clear_program;
                    kind = kind_index; assert_edge = 10; release_edge = 10 + lengths[length_index];
                    strobe_edge[0] = position; strobe_write[0] = 1'b1;
                    run_program(last_position + 16);
                    write_strobed = strobed[0];
                    single(1'b0, count_end);
                    if (write_strobed == 1) begin
                        trials = trials + 1;
                        // commit edge position + latency against the increment
                        expected_clear = (position + latency <= increment_edge) ? 1 : 0;
                        if (position + latency == increment_edge) met = met + 1;
                        if (count_end == count_start + 1) cut = cut + 1;
                        if (!(count_end == expected_clear || (count_end == count_start + 1 && position + latency >= 10))) begin
                            $display("kind %0d length %0d: clear strobed after edge %0d, commit at edge %0d, count at edge %0d: %0d to %0d, expected %0d%0s",
                                     kind_index, lengths[length_index], position, position + latency, increment_edge,
                                     count_start, count_end, expected_clear,
                                     position + latency >= 10 ? " or the count before plus one" : "");
                            check(1'b0, position + latency == increment_edge
                                        ? "clear in the cycle of the increment did not leave 1"
                                        : "a reset lost or counted twice around a clearing write");
                        end
                    end
                end
            end

        $display("RESULT: reset count, %0d clearing writes, %0d in the cycle of the increment, %0d cut by the reset, %0d errors",
                 trials, met, cut, failures);
        $finish;
    end

    initial begin
        #10_000_000;
        $display("RESULT: time-out");
        $finish;
    end

endmodule
