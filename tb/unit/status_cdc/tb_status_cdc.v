// ============================================================================
// tb_status_cdc.v : capture status word from cap to core, torn reads
// ============================================================================
`timescale 1ns/1ps
module tb_status_cdc;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real CORE_MHZ  = 160.0 / 3.0;
    localparam real BOUND_NS  = 500.0;
    localparam      HISTORY   = 4096;

    integer seed, seed_given;
    real    cap_mhz, cap_ppm, core_ppm, run_us, route_max, window_ns;
    integer keep_percent;

    initial begin
        if (!$value$plusargs("seed=%d", seed))          seed = 1;
        seed_given = seed;
        if (!$value$plusargs("cap_mhz=%f", cap_mhz))    cap_mhz = 120.0;
        if (!$value$plusargs("cap_ppm=%f", cap_ppm))    cap_ppm = 150.0;
        if (!$value$plusargs("core_ppm=%f", core_ppm))  core_ppm = -150.0;
        if (!$value$plusargs("run_us=%f", run_us))      run_us = 1000.0;
        if (!$value$plusargs("keep=%d", keep_percent))  keep_percent = 30;
        if (!$value$plusargs("sync_route=%f", route_max))       route_max = 0.0;
        if (!$value$plusargs("sync_window_ns=%f", window_ns))   window_ns = 2.0;
    end

    function integer random_below(input integer limit);
        random_below = {$random(seed)} % limit;
    endfunction

    function real random_real(input real low, input real high);
        random_real = low + (high - low) * ({$random(seed)} % 1000001) / 1000000.0;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================
    // Edges are placed on an absolute grid, so the rates hold to the ppm
    // although each delay is rounded to 1 ps.  A stopped cap clock keeps
    // its level and resumes on the same grid.
    reg      cap_clk = 1'b0, core_clk = 1'b0;
    reg      cap_running = 1'b1;
    real     cap_half, core_half;
    realtime cap_next, core_next;

    initial begin
        #0;
        cap_half = 500.0 / cap_mhz / (1.0 + cap_ppm * 1.0e-6);
        cap_next = random_real(0.1, 2.0 * cap_half);
        forever begin
            #(cap_next - $realtime);
            if (cap_running)
                cap_clk = !cap_clk;
            cap_next = cap_next + cap_half;
        end
    end

    initial begin
        #0;
        core_half = 500.0 / CORE_MHZ / (1.0 + core_ppm * 1.0e-6);
        core_next = random_real(0.1, 2.0 * core_half);
        forever begin
            #(core_next - $realtime);
            core_clk = !core_clk;
            core_next = core_next + core_half;
        end
    end

    // ========================================================================
    // Status source, cap domain
    // ========================================================================
    reg        cap_rst_n  = 1'b0;
    reg        core_rst_n = 1'b0;
    reg  [7:0] count      = 8'd0;
    reg  [7:0] fields     = 8'd0;
    reg        keep_in_reset = 1'b0;
    wire [15:0] status = {count, fields};
    wire [15:0] status_core;

    capture_status_cdc dut (
        .cap_clk     (cap_clk),
        .cap_rst_n   (cap_rst_n),
        .status      (status),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .status_core (status_core)
    );

    // ---- trainings count ----------------------------------------------------
    // Steps at least two core periods apart, as the level crossing of a gray
    // count needs, and about as often short as long, so the count saturates
    // in the first two thirds of the run.
    realtime count_due = 0.0;
    real     count_long;

    always @(posedge cap_clk) begin
        if ($realtime >= count_due) begin
            if (count != 8'hFF)
                count <= count + 8'd1;
            count_long = 2.0 * (0.6 * run_us * 1000.0 / 255.0) - 70.0;
            if (random_below(2) == 0)
                count_due = $realtime + random_real(45.0, 95.0);
            else
                count_due = $realtime + random_real(100.0, 2.0 * count_long - 100.0);
        end
    end

    // ---- step, frame lock and bin ------------------------------------------
    // Changes come alone or in bursts on successive cap edges, with many
    // bits at once and across binary and gray carries.
    function [7:0] next_fields(input [7:0] value);
        reg [7:0] result;
        begin
            case (random_below(7))
                0: result = random_below(256);
                1: result = ~value;
                2: result = value ^ (8'h0F << random_below(5));
                3: case (random_below(8))
                       0: result = 8'h7F;  1: result = 8'h80;  2: result = 8'h0F;  3: result = 8'hF0;
                       4: result = 8'h00;  5: result = 8'hFF;  6: result = 8'h3F;  default: result = 8'h40;
                   endcase
                4: result = value + 8'd1;
                5: result = value - 8'd1;
                default: result = value ^ (8'd1 << random_below(8));
            endcase
            if (result == value)
                result = ~value;
            next_fields = result;
        end
    endfunction

    integer  burst = 0;
    realtime fields_due = 0.0;

    always @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            if (!keep_in_reset)
                fields <= 8'd0;
        end else if (burst > 0) begin
            fields <= next_fields(fields);
            burst = burst - 1;
        end else if ($realtime >= fields_due) begin
            fields <= next_fields(fields);
            burst = (random_below(3) == 0) ? 1 + random_below(6) : 0;
            if (random_below(3) == 0)
                fields_due = $realtime + random_real(0.0, 100.0);
            else
                fields_due = $realtime + random_real(100.0, 2000.0);
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================
    // A capture reset asserts at any moment and releases at a cap edge four
    // or more edges after the request and after the clock runs again, as a
    // reset cell does.  Some come while the clock runs, some after the clock
    // has stopped (the clock check leads to them), some stop the clock in
    // the reset.
    integer  capture_resets = 0, stopped_resets = 0, kept_resets = 0, core_resets = 0;
    realtime capture_asserted = -1.0e9, capture_released = -1.0e9;
    realtime core_asserted = -1.0e9, core_released = -1.0e9;
    realtime cap_stopped = -1.0e9, cap_restarted = -1.0e9;

    task stop_clock;
        begin
            cap_running = 1'b0;
            cap_stopped = $realtime;
            stopped_resets = stopped_resets + 1;
        end
    endtask

    task start_clock;
        begin
            cap_running = 1'b1;
            cap_restarted = $realtime;
        end
    endtask

    task release_capture;
        begin
            repeat (4 + random_below(4)) @(posedge cap_clk);
            cap_rst_n <= 1'b1;
            capture_released = $realtime;
        end
    endtask

    task assert_capture;
        begin
            keep_in_reset = (random_below(100) < keep_percent);
            kept_resets = kept_resets + keep_in_reset;
            capture_resets = capture_resets + 1;
            capture_asserted = $realtime;
            cap_rst_n = 1'b0;
        end
    endtask

    initial begin
        #(random_real(100.0, 300.0));
        release_capture;
        forever begin
            #(random_real(2000.0, 25000.0));
            case (random_below(10))
                0, 1, 2, 3, 4: begin
                    assert_capture;
                    #(random_real(40.0, 5000.0));
                    release_capture;
                end
                5, 6, 7: begin
                    stop_clock;
                    #(random_real(0.0, 2500.0));
                    assert_capture;
                    #(random_real(200.0, 20000.0));
                    start_clock;
                    release_capture;
                end
                default: begin
                    assert_capture;
                    #(random_real(0.0, 3000.0));
                    stop_clock;
                    #(random_real(200.0, 20000.0));
                    start_clock;
                    release_capture;
                end
            endcase
        end
    end

    // Core resets last at least the 16 sup cycles of a reset cell request.
    initial begin
        #(random_real(50.0, 200.0));
        @(posedge core_clk) core_rst_n <= 1'b1;
        core_released = $realtime;
        forever begin
            #(random_real(5000.0, 60000.0));
            core_rst_n = 1'b0;
            core_resets = core_resets + 1;
            core_asserted = $realtime;
            #(random_real(640.0, 3000.0));
            @(posedge core_clk) core_rst_n <= 1'b1;
            core_released = $realtime;
        end
    end

    // ========================================================================
    // Source history
    // ========================================================================
    // Each entry holds a value and the time it began, and ends where the next
    // begins.  The word history takes both fields for the whole-word count.
    reg      [7:0]  count_value  [0:HISTORY-1];
    realtime        count_start  [0:HISTORY-1];
    reg      [7:0]  fields_value [0:HISTORY-1];
    realtime        fields_start [0:HISTORY-1];
    reg      [15:0] word_value   [0:HISTORY-1];
    realtime        word_start   [0:HISTORY-1];
    integer         count_entries = 0, fields_entries = 0, word_entries = 0;
    reg      [255:0] fields_ever = 256'd0;

    always @(count) begin
        count_value[count_entries % HISTORY] = count;
        count_start[count_entries % HISTORY] = $realtime;
        count_entries = count_entries + 1;
    end

    always @(fields) begin
        fields_value[fields_entries % HISTORY] = fields;
        fields_start[fields_entries % HISTORY] = $realtime;
        fields_entries = fields_entries + 1;
        fields_ever[fields] = 1'b1;
    end

    always @(status) begin
        word_value[word_entries % HISTORY] = status;
        word_start[word_entries % HISTORY] = $realtime;
        word_entries = word_entries + 1;
    end

    // held_since: the value was held at some time from since to now
    function held_count(input [7:0] value, input realtime since);
        integer entry;
        realtime ending;
        begin
            held_count = 1'b0;
            ending = $realtime;
            for (entry = count_entries - 1; entry >= 0 && entry > count_entries - HISTORY && ending >= since;
                 entry = entry - 1) begin
                if (count_value[entry % HISTORY] == value)
                    held_count = 1'b1;
                ending = count_start[entry % HISTORY];
            end
        end
    endfunction

    function held_fields(input [7:0] value, input realtime since);
        integer entry;
        realtime ending;
        begin
            held_fields = 1'b0;
            ending = $realtime;
            for (entry = fields_entries - 1; entry >= 0 && entry > fields_entries - HISTORY && ending >= since;
                 entry = entry - 1) begin
                if (fields_value[entry % HISTORY] == value)
                    held_fields = 1'b1;
                ending = fields_start[entry % HISTORY];
            end
        end
    endfunction

    function held_word(input [15:0] value, input realtime since);
        integer entry;
        realtime ending;
        begin
            held_word = 1'b0;
            ending = $realtime;
            for (entry = word_entries - 1; entry >= 0 && entry > word_entries - HISTORY && ending >= since;
                 entry = entry - 1) begin
                if (word_value[entry % HISTORY] == value)
                    held_word = 1'b1;
                ending = word_start[entry % HISTORY];
            end
        end
    endfunction

    // fields_age: time since the value was last held, 0 if it is held now
    function real fields_age(input [7:0] value);
        integer entry;
        realtime ending;
        begin
            fields_age = 1.0e9;
            ending = $realtime;
            for (entry = fields_entries - 1; entry >= 0 && entry > fields_entries - HISTORY && fields_age == 1.0e9;
                 entry = entry - 1) begin
                if (fields_value[entry % HISTORY] == value)
                    fields_age = $realtime - ending;
                ending = fields_start[entry % HISTORY];
            end
        end
    endfunction

    // word_at: the source word at a given time
    function [15:0] word_at(input realtime moment);
        integer entry;
        begin
            word_at = word_value[(word_entries - 1) % HISTORY];
            for (entry = word_entries - 1; entry >= 0 && entry > word_entries - HISTORY &&
                 word_start[entry % HISTORY] > moment; entry = entry - 1)
                word_at = (entry > 0) ? word_value[(entry - 1) % HISTORY] : 16'd0;
        end
    endfunction

    function integer ones(input [15:0] value);
        integer index;
        begin
            ones = 0;
            for (index = 0; index < 16; index = index + 1)
                ones = ones + value[index];
        end
    endfunction

    // ========================================================================
    // Checks at every core cycle
    // ========================================================================
    // A read is taken just after each core edge.  The count must be a value
    // the source held in the last 0.5 us and never ahead of it, the bound of
    // bits 7:0 applied to the count as well.  Bits 7:0 must be a value held
    // in the last 0.5 us, or 0 from the capture reset until 0.5 us after its
    // release, and must be 0 from the fourth core edge of a capture reset.
    // Two allowances widen the 0.5 us: a core reset, from its start to 0.5 us
    // after its release, and a stopped cap clock, which delivers nothing, from
    // the stop to 0.5 us after the restart, in which a read passes when it
    // would have passed at the stop.  +stopped_bound drops the second for bits 7:0, and
    // the reads that only it lets pass are counted anyway.
    integer  errors = 0, reads = 0, reads_in_core_reset = 0, reads_zero_required = 0;
    integer  opportunities = 0, reads_not_whole = 0, not_held = 0;
    integer  reads_stopped = 0, reads_stopped_over = 0, reads_core_grace_over = 0;
    integer  edges_since_capture_reset = 0;
    integer  stopped_bound, shown;
    realtime since, since_fields, opportunity_span;
    real     age_stopped_max = 0.0;
    reg      [7:0] read_count, read_fields;
    reg      core_grace, stop_grace, stop_zero, zero_allowed, fields_ok;

    initial begin
        if (!$value$plusargs("stopped_bound=%d", stopped_bound))
            stopped_bound = 0;
        if (!$value$plusargs("show=%d", shown))
            shown = 25;
    end

    task error(input [8*48-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= shown)
                $display("%0.3f ns: ERROR %0s: read %h_%h, source %h_%h, capture reset %b, core reset %b, clock %0s",
                         $realtime, message, read_count, read_fields, count, fields, !cap_rst_n, !core_rst_n,
                         cap_running ? "running" : "stopped");
        end
    endtask

    always @(negedge cap_rst_n)
        edges_since_capture_reset = 0;

    // After a core reset the word reads 0 until the first word crosses,
    // which needs the side out of its capture reset with its clock running.
    reg      core_blind = 1'b1;
    realtime blind_start;
    always @(negedge core_rst_n)
        core_blind = 1'b1;
    always @(posedge core_clk) begin
        blind_start = core_released;
        if (capture_released > blind_start)
            blind_start = capture_released;
        if (cap_restarted > blind_start)
            blind_start = cap_restarted;
        if (core_blind && core_rst_n && cap_rst_n && cap_running && $realtime >= blind_start + BOUND_NS)
            core_blind = 1'b0;
    end

    always @(posedge core_clk) begin
        #0.05;
        if (!cap_rst_n)
            edges_since_capture_reset = edges_since_capture_reset + 1;

        // multi-bit changes that reach the synchronizers near this edge
        opportunity_span = window_ns + route_max * 2.0 * core_half;
        if ($realtime > 1000.0 && ones(status ^ word_at($realtime - 0.05 - opportunity_span)) > 1)
            opportunities = opportunities + 1;

        if (!core_rst_n) begin
            reads_in_core_reset = reads_in_core_reset + 1;
        end else begin
            reads = reads + 1;
            read_count  = status_core[15:8];
            read_fields = status_core[7:0];

            core_grace   = ($realtime < core_released + BOUND_NS) || core_blind;
            stop_grace   = !cap_running || ($realtime < cap_restarted + BOUND_NS);
            since        = $realtime - BOUND_NS;
            if (stop_grace && cap_stopped - BOUND_NS < since)
                since = cap_stopped - BOUND_NS;
            since_fields = stopped_bound ? $realtime - BOUND_NS : since;
            if (core_grace && core_asserted - BOUND_NS < since)
                since = core_asserted - BOUND_NS;
            if (core_grace && core_asserted - BOUND_NS < since_fields)
                since_fields = core_asserted - BOUND_NS;
            zero_allowed = !cap_rst_n || ($realtime < capture_released + BOUND_NS) || core_grace;
            stop_zero    = stop_grace && (core_released + BOUND_NS > cap_stopped ||
                                          capture_released + BOUND_NS > cap_stopped);
            reads_stopped = reads_stopped + stop_grace;

            if (read_count > count) begin
                error("torn count, ahead of the source");
                not_held = not_held + 1;
            end else if (!held_count(read_count, since) && !(core_grace && read_count == 8'd0)) begin
                error("torn or stale count, not held in 0.5 us");
                not_held = not_held + 1;
            end

            fields_ok = held_fields(read_fields, since_fields) ||
                        ((zero_allowed || (stop_zero && !stopped_bound)) && read_fields == 8'd0);
            if (!cap_rst_n && edges_since_capture_reset >= 4) begin
                reads_zero_required = reads_zero_required + 1;
                if (read_fields != 8'd0)
                    error("bits 7:0 not 0 in the capture reset");
            end else if (!fields_ok) begin
                not_held = not_held + 1;
                if (!fields_ever[read_fields])
                    error("torn bits 7:0, never held");
                else
                    error("torn or stale bits 7:0, not held in 0.5 us");
            end

            // reads that pass only through an allowance
            if (stop_grace && !stopped_bound && !core_grace && !held_fields(read_fields, $realtime - BOUND_NS) &&
                !(zero_allowed && read_fields == 8'd0))
                reads_stopped_over = reads_stopped_over + 1;
            if (stop_grace && !core_grace && !held_fields(read_fields, $realtime - BOUND_NS) &&
                !((zero_allowed || stop_zero) && read_fields == 8'd0) && fields_age(read_fields) > age_stopped_max)
                age_stopped_max = fields_age(read_fields);
            if (core_grace && !held_fields(read_fields, $realtime - BOUND_NS) &&
                !((!cap_rst_n || $realtime < capture_released + BOUND_NS) && read_fields == 8'd0))
                reads_core_grace_over = reads_core_grace_over + 1;

            // whole word, but for bits 7:0 at 0 where a reset allows it
            if (!((zero_allowed || stop_zero) && read_fields == 8'd0) && !held_word(status_core, since)) begin
                error("whole word not held in 0.5 us");
                not_held = not_held + 1;
            end
            if (!held_word(status_core, $realtime - BOUND_NS))
                reads_not_whole = reads_not_whole + 1;
        end
    end

    // ========================================================================
    // Run and result
    // ========================================================================
    initial begin
        #(run_us * 1000.0);
        $display("count 0x%h, %0d field changes, %0d capture resets (%0d with the clock stopped, %0d keeping bits 7:0), %0d core resets",
                 count, fields_entries, capture_resets, stopped_resets, kept_resets, core_resets);
        $display("model: %0d edges, %0d bits in the window, %0d edges with several, %0d mixed words taken",
                 sync_model_stats.edges, sync_model_stats.bits_uncertain, sync_model_stats.edges_multi,
                 sync_model_stats.words_mixed);
        $display("reads: %0d checked, %0d in a core reset, %0d with bits 7:0 due at 0, %0d not held as a whole word",
                 reads, reads_in_core_reset, reads_zero_required, reads_not_whole);
        $display("allowances: %0d reads with the cap clock stopped or restarted in the last 0.5 us, %0d of them with bits 7:0 over 0.5 us%0s, %0d over 0.5 us after a core reset",
                 reads_stopped, reads_stopped_over, stopped_bound ? " (bound kept, so counted as errors)" : "",
                 reads_core_grace_over);
        if (age_stopped_max >= 1.0e9)
            $display("oldest bits 7:0 delivered before a stop and read in it: never held");
        else
            $display("oldest bits 7:0 delivered before a stop and read in it: last held %0.1f ns earlier", age_stopped_max);
        $display("RESULT: status crossing, cap %0.3f MHz %0.0f ppm, core %0.0f ppm, seed %0d: %0d reads, %0d multi-bit changes near core edges, %0d not held, %0d errors",
                 cap_mhz, cap_ppm, core_ppm, seed_given, reads, opportunities, not_held, errors);
        $finish;
    end

endmodule
