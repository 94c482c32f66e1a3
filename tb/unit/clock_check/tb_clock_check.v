// ============================================================================
// tb_clock_check.v : bit clock check of both capture sides
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// One capture side: cap clock, toggle count, frame lock and checks
// ============================================================================
module clock_side #(
    parameter SIDE = 0
) (
    input  wire sup_clk,
    input  wire sup_rst_n,
    input  wire clock_ok,
    input  wire lock,
    output wire toggle,
    output reg  frame_lock
);

    localparam real CAP_MHZ    = 120.0;
    localparam real SUP_PERIOD = 40.0;
    localparam real STOP_BOUND = 2500.0;
    localparam real SETTLE     = 2200.0;
    localparam real RATE_BOUND = 3200.0;
    localparam      HISTORY    = 1024;

    integer seed;
    real    ppm;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed = seed * 7919 + SIDE * 104729 + 17;
        if (SIDE == 0 && !$value$plusargs("cap_a_ppm=%f", ppm))
            ppm = 200.0;
        if (SIDE == 1 && !$value$plusargs("cap_b_ppm=%f", ppm))
            ppm = -200.0;
    end

    function real random_real(input real low, input real high);
        random_real = low + (high - low) * ({$random(seed)} % 1000001) / 1000000.0;
    endfunction

    // ========================================================================
    // Cap clock
    // ========================================================================
    // Edges lie on an absolute grid.  A stopped clock keeps its level, and a
    // new rate applies from the next edge.
    reg      cap_clk = 1'b0;
    reg      running = 1'b1;
    real     rate    = 1.0;
    real     half;
    realtime next_edge;
    realtime last_edge = 0.0;

    initial begin
        #0;
        half = 500.0 / (CAP_MHZ * (1.0 + ppm * 1.0e-6) * rate);
        next_edge = random_real(0.1, 2.0 * half);
        forever begin
            #(next_edge - $realtime);
            if (running) begin
                cap_clk = !cap_clk;
                if (cap_clk)
                    last_edge = $realtime;
            end
            half = 500.0 / (CAP_MHZ * (1.0 + ppm * 1.0e-6) * rate);
            next_edge = next_edge + half;
        end
    end

    // ---- toggle count and frame lock ---------------------------------------
    reg [3:0] count;
    reg       hold_high = 1'b0;
    realtime  lock_due  = 0.0;

    initial
        count = {$random(seed)} % 16;

    always @(posedge cap_clk)
        count <= count + 4'd1;

    assign toggle = count[3];

    initial
        frame_lock = 1'b0;

    always @(posedge cap_clk) begin
        if (hold_high)
            frame_lock <= 1'b1;
        else if ($realtime >= lock_due) begin
            frame_lock <= !frame_lock;
            lock_due = $realtime + random_real(100.0, 3000.0);
        end
    end

    // frame lock history, each entry from its start to the next
    reg      lock_value [0:HISTORY-1];
    realtime lock_start [0:HISTORY-1];
    integer  lock_entries = 0;

    always @(frame_lock) begin
        lock_value[lock_entries % HISTORY] = frame_lock;
        lock_start[lock_entries % HISTORY] = $realtime;
        lock_entries = lock_entries + 1;
    end

    // lock_held: frame_lock held the value at some time from early to late
    function lock_held(input value, input realtime early, input realtime late);
        integer  entry;
        realtime ending;
        begin
            lock_held = 1'b0;
            ending = $realtime;
            for (entry = lock_entries - 1; entry >= 0 && entry > lock_entries - HISTORY && ending >= early;
                 entry = entry - 1) begin
                if (lock_value[entry % HISTORY] === value && lock_start[entry % HISTORY] <= late)
                    lock_held = 1'b1;
                ending = lock_start[entry % HISTORY];
            end
        end
    endfunction

    // ========================================================================
    // Controls
    // ========================================================================
    realtime settled_from = 1.0e12;
    realtime rate_changed = 0.0;
    realtime stopped_at, restarted_at;
    reg      fall_seen = 1'b1, rise_seen = 1'b1, rate_fall_seen = 1'b1;
    integer  stops = 0, stops_locked = 0, rate_trials = 0;
    integer  sup_edges = 0, window_phase = -1;
    integer  stop_edge [0:1023];
    real     fall_worst = 0.0, rise_worst = 0.0;

    task settle_from(input realtime moment);
        settled_from = moment;
    endtask

    task stop_clock(input keep_lock);
        begin
            if (keep_lock) begin
                hold_high = 1'b1;
                repeat (3) @(posedge cap_clk);
                stops_locked = stops_locked + 1;
            end
            // Stops step through the 25 sup cycles of the window, each at a
            // random moment within its cycle.
            if (window_phase >= 0)
                while ((sup_edges - window_phase + 25 * 1000) % 25 != stops % 25)
                    @(posedge sup_clk) #0.1;
            #(random_real(0.0, SUP_PERIOD));
            running    = 1'b0;
            stopped_at = $realtime;
            fall_seen  = 1'b0;
            stop_edge[stops % 1024] = sup_edges;
            stops      = stops + 1;
        end
    endtask

    task start_clock;
        begin
            running      = 1'b1;
            restarted_at = $realtime;
            settled_from = $realtime + SETTLE;
            rise_seen    = 1'b0;
            hold_high    = 1'b0;
        end
    endtask

    task set_rate(input real factor);
        begin
            rate         = factor;
            rate_changed = $realtime;
            if (factor == 1.0) begin
                settled_from = $realtime + SETTLE;
            end else begin
                settled_from   = 1.0e12;
                rate_fall_seen = 1'b0;
                rate_trials    = rate_trials + 1;
            end
        end
    endtask

    // ========================================================================
    // Checks at every sup cycle
    // ========================================================================
    // lock after a sup edge is the frame lock taken two to three sup periods
    // earlier (two synchronizer flops, a route delay below one period and the
    // register), and 0 while the side is out of range.  A change of
    // clock_ok at this edge may or may not reach lock in the same edge.
    integer  errors = 0;
    integer  ok_cycles = 0, range_cycles = 0;

    // stops_fewest: fewest stops that came in one sup cycle of the window
    integer stop_bins [0:24];

    function integer stops_fewest(input integer unused);
        integer index;
        begin
            for (index = 0; index < 25; index = index + 1)
                stop_bins[index] = 0;
            for (index = 0; index < stops && index < 1024; index = index + 1)
                stop_bins[(stop_edge[index] - window_phase + 25 * 1000) % 25] =
                    stop_bins[(stop_edge[index] - window_phase + 25 * 1000) % 25] + 1;
            stops_fewest = stops;
            for (index = 0; index < 25; index = index + 1)
                if (stop_bins[index] < stops_fewest)
                    stops_fewest = stop_bins[index];
        end
    endfunction
    reg      ok_before = 1'b0;
    realtime edge_time;

    task error(input [8*48-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("%0.3f ns: ERROR side %s: %0s (clock_ok %b, lock %b, frame lock %b, clock %0s, rate %0.3f)",
                         $realtime, SIDE ? "B" : "A", message, clock_ok, lock, frame_lock,
                         running ? "running" : "stopped", rate);
        end
    endtask

    always @(posedge sup_clk) begin
        #0.05;
        edge_time = $realtime - 0.05;
        if (sup_rst_n) begin
            if (clock_ok !== 1'b0 && clock_ok !== 1'b1)
                error("clock_ok unknown");

            // clock_ok changes only at window ends, 25 sup cycles apart
            sup_edges = sup_edges + 1;
            if (clock_ok !== ok_before) begin
                if (window_phase < 0)
                    window_phase = sup_edges % 25;
                else if (sup_edges % 25 != window_phase)
                    error("clock_ok changed between window ends");
            end

            // lock follows frame lock while in range
            if (ok_before && clock_ok) begin
                if (!lock_held(lock, edge_time - 3.0 * SUP_PERIOD - 1.0, edge_time - 2.0 * SUP_PERIOD + 0.1))
                    error("lock does not follow frame lock");
            end else if (!ok_before && !clock_ok) begin
                if (lock !== 1'b0)
                    error("lock high while out of range");
            end else if (lock !== 1'b0 &&
                         !lock_held(lock, edge_time - 3.0 * SUP_PERIOD - 1.0, edge_time - 2.0 * SUP_PERIOD + 0.1)) begin
                error("lock does not follow frame lock");
            end

            // nominal rate
            if (running && rate == 1.0 && edge_time >= settled_from && clock_ok !== 1'b1)
                error("clock at nominal rate out of range");

            // stopped clock
            if (!running && edge_time >= last_edge + STOP_BOUND && (clock_ok !== 1'b0 || lock !== 1'b0))
                error("stopped clock in range after 2.5 us");
            if (!running && !fall_seen && clock_ok === 1'b0 && lock === 1'b0) begin
                fall_seen = 1'b1;
                if (edge_time - last_edge > fall_worst)
                    fall_worst = edge_time - last_edge;
            end

            // restart
            if (running && !rise_seen && clock_ok === 1'b1) begin
                rise_seen = 1'b1;
                if (edge_time - restarted_at > rise_worst)
                    rise_worst = edge_time - restarted_at;
            end

            // wrong rate: far off is out of range two windows after the change
            // and stays out, 15 % off leaves range within three windows
            if (running && rate != 1.0) begin
                if (clock_ok === 1'b0)
                    rate_fall_seen = 1'b1;
                if ((rate <= 0.75 || rate >= 1.25) && edge_time >= rate_changed + SETTLE && clock_ok !== 1'b0)
                    error("clock 25 % or more off rate in range");
                if (!rate_fall_seen && edge_time >= rate_changed + RATE_BOUND) begin
                    rate_fall_seen = 1'b1;
                    if (rate <= 0.85 || rate >= 1.15)
                        error("clock 15 % off rate never out of range");
                end
                if (edge_time >= rate_changed + SETTLE) begin
                    range_cycles = range_cycles + 1;
                    ok_cycles    = ok_cycles + clock_ok;
                end
            end
        end
        ok_before = clock_ok;
    end

endmodule

// ============================================================================
// Testbench
// ============================================================================
module tb_clock_check;

    localparam real SUP_MHZ = 25.0;
    localparam real SETTLE  = 2200.0;

    integer seed, seed_given, stop_trials, trial, sweep, step;
    real    sup_ppm, factor;

    initial begin
        if (!$value$plusargs("seed=%d", seed))         seed = 1;
        seed_given = seed;
        if (!$value$plusargs("sup_ppm=%f", sup_ppm))   sup_ppm = 100.0;
        if (!$value$plusargs("stops=%d", stop_trials)) stop_trials = 60;
        if (!$value$plusargs("sweep=%d", sweep))       sweep = 0;
    end

    function real random_real(input real low, input real high);
        random_real = low + (high - low) * ({$random(seed)} % 1000001) / 1000000.0;
    endfunction

    // ---- sup clock and power-on reset ---------------------------------------
    reg      sup_clk = 1'b0, rst_n = 1'b0;
    real     sup_half;
    realtime sup_next;

    initial begin
        #0;
        sup_half = 500.0 / SUP_MHZ / (1.0 + sup_ppm * 1.0e-6);
        sup_next = random_real(0.1, 2.0 * sup_half);
        forever begin
            #(sup_next - $realtime);
            sup_clk = !sup_clk;
            sup_next = sup_next + sup_half;
        end
    end

    // ---- sides and check ---------------------------------------------------
    wire toggle_a, toggle_b, frame_lock_a, frame_lock_b;
    wire clock_ok_a, clock_ok_b, lock_a, lock_b;

    clock_side #(.SIDE(0)) side_a (
        .sup_clk(sup_clk), .sup_rst_n(rst_n), .clock_ok(clock_ok_a), .lock(lock_a),
        .toggle(toggle_a), .frame_lock(frame_lock_a));

    clock_side #(.SIDE(1)) side_b (
        .sup_clk(sup_clk), .sup_rst_n(rst_n), .clock_ok(clock_ok_b), .lock(lock_b),
        .toggle(toggle_b), .frame_lock(frame_lock_b));

    capture_clock_check dut (
        .clk          (sup_clk),
        .rst_n        (rst_n),
        .toggle_a     (toggle_a),
        .toggle_b     (toggle_b),
        .frame_lock_a (frame_lock_a),
        .frame_lock_b (frame_lock_b),
        .clock_ok_a   (clock_ok_a),
        .clock_ok_b   (clock_ok_b),
        .lock_a       (lock_a),
        .lock_b       (lock_b)
    );

    // ========================================================================
    // Sequence
    // ========================================================================
    // Stop trials take one side, or now and then both, at a random moment,
    // mostly with its frame lock held high, for 2.6 to 6 us.  Rate trials
    // run one side 15 % and 30 % off in both directions for 8 us.  The
    // sweep (+sweep=1) reports the share of cycles in range per rate.
    task stop_side(input integer which, input keep_lock);
        begin
            if (which == 0) side_a.stop_clock(keep_lock);
            else            side_b.stop_clock(keep_lock);
        end
    endtask

    task start_side(input integer which);
        begin
            if (which == 0) side_a.start_clock;
            else            side_b.start_clock;
        end
    endtask

    integer side_chosen, both;
    reg     keep_a, keep_b;
    realtime stop_length;

    initial begin
        #(random_real(100.0, 300.0));
        @(posedge sup_clk) rst_n <= 1'b1;
        side_a.settle_from($realtime + SETTLE);
        side_b.settle_from($realtime + SETTLE);
        #10000.0;

        for (trial = 0; trial < stop_trials; trial = trial + 1) begin
            #(random_real(0.0, 1000.0));
            side_chosen = {$random(seed)} % 2;
            both        = ({$random(seed)} % 8 == 0);
            keep_a      = ({$random(seed)} % 10 < 7);
            keep_b      = ({$random(seed)} % 10 < 7);
            stop_length = random_real(2600.0, 6000.0);
            if (both) begin
                fork
                    stop_side(0, keep_a);
                    begin
                        #(random_real(0.0, 1000.0));
                        stop_side(1, keep_b);
                    end
                join
                #(stop_length);
                start_side(0);
                #(random_real(0.0, 500.0));
                start_side(1);
            end else begin
                stop_side(side_chosen, side_chosen ? keep_b : keep_a);
                #(stop_length);
                start_side(side_chosen);
            end
            #(SETTLE + 500.0);
        end

        foreach_rate(0.70);
        foreach_rate(0.85);
        foreach_rate(1.15);
        foreach_rate(1.30);

        if (sweep) begin
            for (step = -8; step <= 8; step = step + 1) begin
                factor = 1.0 + 0.025 * step;
                if (step == 0)
                    factor = 1.0125;
                side_a.ok_cycles = 0;
                side_a.range_cycles = 0;
                side_a.set_rate(factor);
                #(SETTLE + 40000.0);
                $display("sweep: rate %0.4f, in range in %0d of %0d sup cycles", factor,
                         side_a.ok_cycles, side_a.range_cycles);
                side_a.set_rate(1.0);
                #(SETTLE + 500.0);
            end
        end

        #1000.0;
        $display("side A: %0d stops (%0d with frame lock held, at least %0d in each sup cycle of the window), %0d rate trials, %0d errors",
                 side_a.stops, side_a.stops_locked, side_a.stops_fewest(0), side_a.rate_trials, side_a.errors);
        $display("side B: %0d stops (%0d with frame lock held, at least %0d in each sup cycle of the window), %0d rate trials, %0d errors",
                 side_b.stops, side_b.stops_locked, side_b.stops_fewest(0), side_b.rate_trials, side_b.errors);
        $display("slowest fall: %0.1f ns after the last cap edge; slowest return: %0.1f ns after the restart",
                 (side_a.fall_worst > side_b.fall_worst) ? side_a.fall_worst : side_b.fall_worst,
                 (side_a.rise_worst > side_b.rise_worst) ? side_a.rise_worst : side_b.rise_worst);
        $display("RESULT: clock check, sup %0.0f ppm, seed %0d: %0d stops, %0d rate trials, %0d errors",
                 sup_ppm, seed_given, side_a.stops + side_b.stops, side_a.rate_trials + side_b.rate_trials,
                 side_a.errors + side_b.errors);
        $finish;
    end

    task foreach_rate(input real rate_factor);
        integer which;
        begin
            for (which = 0; which < 2; which = which + 1) begin
                #(random_real(0.0, 1000.0));
                if (which == 0) side_a.set_rate(rate_factor);
                else            side_b.set_rate(rate_factor);
                #8000.0;
                if (which == 0) side_a.set_rate(1.0);
                else            side_b.set_rate(1.0);
                #(SETTLE + 500.0);
            end
        end
    endtask

endmodule
