// ============================================================================
// tb_fifo_second_reset.v : gray FIFO under a second reset of one side
// ============================================================================
`timescale 1ns/1ps
// The cell's three users set the clocks: USER 0 is the answer queue (read
// by host, written by core), 1 the request queue (read by core, written by
// host) and 2 the link crossing (read by link, written by core).
module tb_fifo_second_reset #(
    parameter USER = 0
);

    localparam real HOST_PERIOD  = 16.667;
    localparam real CORE_PERIOD  = 18.75;
    localparam real LINK_PERIOD  = 8.3333;
    localparam real READ_PERIOD  = USER == 0 ? HOST_PERIOD : USER == 1 ? CORE_PERIOD : LINK_PERIOD;
    localparam real WRITE_PERIOD = USER == 1 ? HOST_PERIOD : CORE_PERIOD;
    localparam      OFFSETS      = 5;
    localparam      PHASES       = 12;
    localparam real PHASE_FIRST  = 0.25;
    localparam real PHASE_STEP   = 0.35;
    localparam      FILL         = 20;
    localparam      LONG_RESET   = 40;
    localparam      TRAFFIC      = 300;
    localparam      DRAIN        = 60;
    localparam      PATIENCE     = 100;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg rd_clk   = 1'b0;
    reg wr_clk   = 1'b0;
    reg rd_rst_n = 1'b0;
    reg wr_rst_n = 1'b0;

    always #(READ_PERIOD / 2.0) rd_clk = !rd_clk;
    initial begin #1.7; forever #(WRITE_PERIOD / 2.0) wr_clk = !wr_clk; end

    // ========================================================================
    // Unit under test
    // ========================================================================
    reg         writing   = 1'b0;
    reg         wr_en     = 1'b0;
    reg  [15:0] next_word = 16'd0;
    wire        wr_ready, wr_flushing, rd_valid, rd_flushing;
    wire [4:0]  wr_level;
    wire [15:0] rd_data;

    cdc_gray_fifo #(.WIDTH(16), .ADDR_WIDTH(4)) u_dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(next_word),
        .wr_ready(wr_ready), .wr_flushing(wr_flushing), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(1'b1), .rd_data(rd_data),
        .rd_valid(rd_valid), .rd_flushing(rd_flushing));

    // ========================================================================
    // Writer
    // ========================================================================
    // The trial process moves between read edges, so the write enable takes
    // its request at the falling write edge and never races a push.
    integer epoch = 0, pushes = 0;
    integer epoch_of [0:65535];
    integer push_of  [0:65535];
    real    last_write_edge = -100.0;

    always @(negedge wr_clk) wr_en <= writing;

    always @(posedge wr_clk)
        if (wr_en && wr_ready)
            next_word <= next_word + 16'd1;

    always @(posedge wr_clk) begin
        last_write_edge = $realtime;
        if (wr_en && wr_ready) begin
            epoch_of[next_word] = epoch;
            push_of[next_word]  = pushes;
            pushes = pushes + 1;
        end
    end

    // ========================================================================
    // Reader
    // ========================================================================
    // Counts are kept from the start of the run, and the trial process takes
    // their differences.  With the read side reset, a word pushed before the
    // second reset is stale once that reset has started.  With the write side
    // reset, the reader may still take such words until it sees the flush,
    // so only order, origin and loss are checked.  A word pushed once both
    // sides have left the flush after the second reset (push index
    // live_start or later) must be read, so a skip over one is a loss.
    integer trial = 0, reads = 0, last_push = -1;
    integer stale = 0, disorder = 0, unknown = 0, lost = 0;
    integer live_start = 32'h7FFF_FFFF;
    reg     write_side = 1'b0;

    always @(posedge rd_clk) begin
        if (rd_valid) begin
            reads = reads + 1;
            if ((^rd_data) === 1'bx || push_of[rd_data] < 0) begin
                unknown = unknown + 1;
                $display("%t: ERROR trial %0d: word %h read, never pushed", $realtime, trial, rd_data);
            end else if (!write_side && epoch_of[rd_data] < epoch) begin
                stale = stale + 1;
                $display("%t: ERROR trial %0d: stale word %h read, push %0d of epoch %0d in epoch %0d",
                         $realtime, trial, rd_data, push_of[rd_data], epoch_of[rd_data], epoch);
            end else if (push_of[rd_data] <= last_push) begin
                disorder = disorder + 1;
                $display("%t: ERROR trial %0d: word %h read out of order, push %0d after push %0d",
                         $realtime, trial, rd_data, push_of[rd_data], last_push);
            end else if (push_of[rd_data] > last_push + 1 && push_of[rd_data] - 1 >= live_start) begin
                lost = lost + 1;
                $display("%t: ERROR trial %0d: word %h read after push %0d, a word pushed after the flush lost",
                         $realtime, trial, rd_data, last_push);
            end
            if ((^rd_data) !== 1'bx && push_of[rd_data] >= 0)
                last_push = push_of[rd_data];
        end
    end

    // ========================================================================
    // Trials
    // ========================================================================
    integer length_min = 0, length_max = 0, length_ns = 0;
    integer length, offset, phase_index, index;
    integer trials = 0, failing = 0, errors = 0, length_failing = 0;
    integer stalls = 0, end_errors = 0;
    real    phase = PHASE_FIRST;

    // Every step lands the trial's phase after an edge of the side under
    // test.  A read-side step that falls within 20 ps of a write edge moves
    // 50 ps on, so a reset never shares a time step with a push and the
    // epoch of every push is defined.
    task step(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                if (write_side) @(posedge wr_clk);
                else            @(posedge rd_clk);
            #(phase);
            if (!write_side && ($realtime - last_write_edge < 0.02
                    || last_write_edge + WRITE_PERIOD - $realtime < 0.02))
                #0.05;
        end
    endtask

    task flushes_end(input [8*40-1:0] where);
        integer waited;
        begin
            waited = 0;
            while ((rd_flushing || wr_flushing) && waited < PATIENCE) begin
                step(1);
                waited = waited + 1;
            end
            if (rd_flushing || wr_flushing) begin
                stalls = stalls + 1;
                $display("%t: ERROR trial %0d: flushes still on %0d read cycles %0s", $realtime, trial, PATIENCE, where);
            end
        end
    endtask

    task side_reset(input integer cycles);
        begin
            if (write_side) wr_rst_n = 1'b0;
            else            rd_rst_n = 1'b0;
            epoch = epoch + 1;
            step(cycles);
            if (write_side) wr_rst_n = 1'b1;
            else            rd_rst_n = 1'b1;
        end
    endtask

    task run_trial;
        integer waited, reads_before, errors_before, reads_after, trial_errors;
        begin
            errors_before = stale + disorder + unknown + lost + stalls + end_errors;
            reads_before  = reads;
            live_start    = 32'h7FFF_FFFF;

            // long reset with words in flight
            writing = 1'b1;
            step(FILL);
            side_reset(LONG_RESET);

            // request falls, then the second reset
            waited = 0;
            step(1);
            while ((write_side ? u_dut.wr_flush_req : u_dut.rd_flush_req) && waited < PATIENCE) begin
                step(1);
                waited = waited + 1;
            end
            if (write_side ? u_dut.wr_flush_req : u_dut.rd_flush_req) begin
                stalls = stalls + 1;
                $display("%t: ERROR trial %0d: flush request still up %0d cycles after the release",
                         $realtime, trial, PATIENCE);
            end
            if (offset > 0) step(offset);
            reads_after = reads;
            side_reset(length);

            // both sides leave the flush that the second reset raised, then
            // traffic and drain
            waited = 0;
            while ((wr_flushing || rd_flushing) && waited < PATIENCE) begin
                step(1);
                waited = waited + 1;
            end
            live_start = pushes;
            step(TRAFFIC);
            flushes_end("after the traffic");
            if (reads == reads_after) begin
                stalls = stalls + 1;
                $display("%t: ERROR trial %0d: no word read after the second reset", $realtime, trial);
            end
            writing = 1'b0;
            step(DRAIN);

            // end state: the last word pushed after the flush was read
            if (pushes - 1 >= live_start && last_push != pushes - 1) begin
                lost = lost + 1;
                $display("%t: ERROR trial %0d: last push %0d not read (last read push %0d), a word pushed after the flush lost",
                         $realtime, trial, pushes - 1, last_push);
            end
            if (rd_valid || wr_level != 5'd0 || u_dut.rd_gray != u_dut.wr_gray
                    || u_dut.wr_gray_r != u_dut.rd_gray || rd_flushing || wr_flushing) begin
                end_errors = end_errors + 1;
                $display("%t: ERROR trial %0d: end state rd_valid %b, wr_level %0d, pointers %h/%h, read view %h, flushing %b/%b",
                         $realtime, trial, rd_valid, wr_level, u_dut.wr_gray, u_dut.rd_gray, u_dut.wr_gray_r,
                         wr_flushing, rd_flushing);
            end

            live_start   = 32'h7FFF_FFFF;
            trial_errors = stale + disorder + unknown + lost + stalls + end_errors - errors_before;
            if (trial_errors != 0) begin
                failing        = failing + 1;
                length_failing = length_failing + 1;
            end
            $display("trial %0d: length %0d, offset %0d, phase %.2f ns, %0d words read, %0d errors, %0s",
                     trial, length, offset, phase, reads - reads_before, trial_errors,
                     trial_errors != 0 ? "FAIL" : "pass");
            trials = trials + 1;
        end
    endtask

    // A run takes about 1.2 ms of simulated time; a hang ends it at 20 ms
    // without a result line.
    initial begin
        #20000000;
        $display("FAIL: watchdog, trial %0d not finished at %0t", trial, $realtime);
        $finish;
    end

    initial begin
        for (index = 0; index < 65536; index = index + 1) begin
            push_of[index]  = -1;
            epoch_of[index] = 0;
        end

        // side under test, and the second reset length in its cycles, or in
        // ns rounded up
        write_side = $test$plusargs("write_side");
        if ($value$plusargs("length_ns=%d", length_ns)) begin
            length_min = $rtoi($ceil(length_ns / (write_side ? WRITE_PERIOD : READ_PERIOD)));
            length_max = length_min;
        end else if (!$value$plusargs("length_min=%d", length_min) || !$value$plusargs("length_max=%d", length_max)) begin
            $display("FAIL: no second reset length, give +length_ns or +length_min and +length_max");
            $finish;
        end
        if (length_min < 1 || length_max < length_min) begin
            $display("FAIL: second reset length %0d to %0d read cycles", length_min, length_max);
            $finish;
        end

        #50;
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        flushes_end("after the start");

        for (length = length_min; length <= length_max; length = length + 1) begin
            length_failing = 0;
            for (offset = 0; offset < OFFSETS; offset = offset + 1)
                for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1) begin
                    phase = PHASE_FIRST + PHASE_STEP * phase_index;
                    run_trial;
                    trial = trial + 1;
                end
            $display("length %0d %0s cycles (%.1f ns): %0d trials, %0d failing",
                     length, write_side ? "write" : "read", length * (write_side ? WRITE_PERIOD : READ_PERIOD),
                     OFFSETS * PHASES, length_failing);
        end

        // Words are told apart by their 16-bit value.
        if (pushes >= 65536) begin
            end_errors = end_errors + 1;
            $display("ERROR: %0d pushes, more than the word values can tell apart", pushes);
        end

        errors = stale + disorder + unknown + lost + stalls + end_errors;
        $display("errors: %0d stale, %0d out of order, %0d never pushed, %0d lost, %0d stalls, %0d end state",
                 stale, disorder, unknown, lost, stalls, end_errors);
        $display("RESULT: second %0s reset, %0s, read clock %.3f ns, write %.3f ns, %0d to %0d cycles, %0d trials, %0d failing, %0d errors",
                 write_side ? "write" : "read",
                 USER == 0 ? "answer queue" : USER == 1 ? "request queue" : "link crossing",
                 READ_PERIOD, WRITE_PERIOD, length_min, length_max,
                 trials, failing, errors);
        $finish;
    end

endmodule
