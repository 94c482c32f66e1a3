// ============================================================================
// tb_report_reset.v : pulse report in the pipe at a forced sys reset
// ============================================================================
`timescale 1ns/1ps
module tb_report_reset;

    localparam        SYNC_LOG2P = 10;
    localparam        CAL_LOG2   = 8;
    localparam        BOUND_LOG2 = 6;
    localparam [47:0] PERIOD     = 48'd1 << SYNC_LOG2P;
    localparam        ROUNDS     = 3;
    localparam        STEPS      = 13;
    localparam        WANTED     = 2;

    // ========================================================================
    // Clocks
    // ========================================================================
    reg master_clk = 1'b0;
    reg core_clk   = 1'b0;
    reg link_clk   = 1'b0;
    reg host_clk   = 1'b0;
    reg cap_clk    = 1'b0;
    reg osc_clk    = 1'b0;

    // The oscillator runs +osc_ppm above 25 MHz (default +35), so that its
    // edges meet the core and sys edges at other phases in each run.
    integer osc_ppm  = 35;
    real    osc_half = 20.0 / (1.0 + 35.0e-6);

    always #6.25   master_clk = !master_clk;
    always #9.375  core_clk   = !core_clk;
    always #4.1667 link_clk   = !link_clk;
    always #8.3333 host_clk   = !host_clk;
    always #4.1667 cap_clk    = !cap_clk;
    initial begin
        if ($value$plusargs("osc_ppm=%d", osc_ppm))
            osc_half = 20.0 / (1.0 + osc_ppm * 1.0e-6);
        #7.3;
        forever #(osc_half) osc_clk = !osc_clk;
    end

    // ========================================================================
    // Scanner time and sync pin
    // ========================================================================
    reg [47:0] global_time = 48'h0000_0ABC_DE00;
    reg        sync_pin    = 1'b0;

    always @(posedge master_clk)
        global_time <= global_time + 48'd1;

    always @(posedge master_clk) begin
        #1;
        sync_pin = ((global_time + 48'd1) & (PERIOD - 48'd1)) == 48'd0;
    end

    // ========================================================================
    // Unit under test
    // ========================================================================
    reg         power_on = 1'b0, pll_sys = 1'b0, pll_core = 1'b0;
    reg         rbus_valid = 1'b0, rbus_write = 1'b0;
    reg  [15:0] rbus_addr  = 16'd0;
    reg  [31:0] rbus_wdata = 32'd0;
    wire        rbus_ack;
    wire [31:0] rbus_rdata;
    wire [2:0]  rbus_status;
    wire [47:0] time_now;
    wire        time_valid;

    sup_dut u_a (
        .osc_clk(osc_clk), .power_on_rst_n(power_on), .sys_clk(master_clk), .core_clk(core_clk),
        .link_clk(link_clk), .host_clk(host_clk), .cap_clk(cap_clk), .sync_pin(sync_pin),
        .pll_sys_locked(pll_sys), .pll_core_locked(pll_core),
        .lose_lock_a(1'b0), .lose_lock_b(1'b0), .block_lock_b(1'b0), .record_enable(1'b0),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata),
        .rbus_status(rbus_status), .time_now(time_now), .time_valid(time_valid));

    // ========================================================================
    // Bookkeeping
    // ========================================================================
    integer failures = 0;

    task check(input condition, input [8*72-1:0] message);
        if (!condition) begin
            failures = failures + 1;
            $display("%t: ERROR %0s", $realtime, message);
        end
    endtask

    // ========================================================================
    // Register access
    // ========================================================================
    reg [31:0] read_data;
    reg [2:0]  read_status;
    reg        read_ack;

    task access(input write, input [15:0] address, input [31:0] data);
        begin
            @(posedge core_clk); #1;
            rbus_valid = 1'b1;
            rbus_write = write;
            rbus_addr  = address;
            rbus_wdata = data;
            @(posedge core_clk); #1;
            rbus_valid  = 1'b0;
            read_ack    = rbus_ack;
            read_data   = rbus_rdata;
            read_status = rbus_status;
        end
    endtask

    task write_reg(input [15:0] address, input [31:0] data);
        begin
            access(1'b1, address, data);
            check(read_ack && read_status == 3'd0, "register write not answered with OK");
        end
    endtask

    task read_reg(input [15:0] address, output [31:0] data);
        begin
            access(1'b0, address, 32'd0);
            check(read_ack && read_status == 3'd0, "register read not answered with OK");
            data = read_data;
        end
    endtask

    localparam [15:0] STATUS = 16'h0002, FLAGS = 16'h0003, RESET_CONTROL = 16'h0005,
                      NEXT_LO = 16'h0010, NEXT_HI = 16'h0011, SYNC_ARM = 16'h0012,
                      LOG2P = 16'h0013, CAL = 16'h0014, BOUND = 16'h0015, CAL_COUNT = 16'h0018,
                      LOSS_COUNT = 16'h0020;

    localparam [1:0] VALID = 2'd1, HOLDOVER = 2'd2;

    // ========================================================================
    // Waits
    // ========================================================================
    task wait_sys(input integer cycles);
        repeat (cycles) @(posedge master_clk);
    endtask

    task wait_pulses(input integer pulses);
        repeat (pulses) begin
            @(posedge master_clk);
            while ((global_time & (PERIOD - 48'd1)) != 48'd0)
                @(posedge master_clk);
        end
    endtask

    task wait_time(input [47:0] when);
        begin
            @(negedge master_clk);
            while (global_time != when)
                @(negedge master_clk);
        end
    endtask

    // ========================================================================
    // Report pipe at the decision
    // ========================================================================
    // Sampled before every sup edge.  The forced reset is decided in the last
    // cycle in which sys still runs, so the pipe of that cycle is the sample
    // taken one edge before sys_running is first seen low.
    reg        running_last  = 1'b0;
    reg  [2:0] pipe_last     = 3'b000;
    reg  [2:0] decided_pipe  = 3'b000;
    reg        decided       = 1'b0;
    realtime   decided_time  = 0.0;
    realtime   report_time   = 0.0;

    always @(posedge osc_clk) begin
        if (running_last && u_a.u_supervisor.u_time.sys_running === 1'b0) begin
            decided      = 1'b1;
            decided_pipe = pipe_last;
            decided_time = $realtime;
        end
        if (u_a.u_supervisor.u_time.report_valid === 1'b1)
            report_time = $realtime;
        running_last = (u_a.u_supervisor.u_time.sys_running === 1'b1);
        pipe_last    = {u_a.u_supervisor.u_time.report_valid === 1'b1,
                        u_a.u_supervisor.u_time.stage1 === 1'b1,
                        u_a.u_supervisor.u_time.stage2 === 1'b1};
    end

    // ========================================================================
    // SYNC_ARM
    // ========================================================================
    reg [47:0] target;

    task arm;
        begin
            target = ((global_time + 48'd300) | (PERIOD - 48'd1)) + 48'd1;
            write_reg(NEXT_LO, target[31:0]);
            write_reg(NEXT_HI, {16'd0, target[47:32]});
            write_reg(SYNC_ARM, 32'd1);
            wait_time(target + 48'd3);
            check(time_valid && time_now == target + 48'd3, "arm load not at edge E + 3");
            wait_sys(200);
        end
    endtask

    // ========================================================================
    // One forced sys reset
    // ========================================================================
    // The RESET_CONTROL write is strobed at the core edge nearest to the
    // pulse time plus the offset.  Afterwards STATUS must read HOLDOVER
    // while sys is in reset, no SYS_LOSS is raised, and the time must be
    // exact again two pulses after MASK_REQ clears.
    reg [31:0] value;
    reg [31:0] losses_before;
    reg [47:0] pulse;
    integer    hits [0:3];
    integer    trial = 0, trial_failures;

    task forced_reset(input real offset_ns, output integer position);
        begin
            trial_failures = failures;
            decided = 1'b0;
            read_reg(LOSS_COUNT, losses_before);
            pulse = ((global_time + PERIOD / 2) | (PERIOD - 48'd1)) + 48'd1;
            wait_time(pulse - 48'd40);
            #(40 * 12.5 + offset_ns);
            write_reg(RESET_CONTROL, 32'h0000_0004);

            fork : decision
                begin
                    wait (decided);
                    disable decision;
                end
                begin
                    #4000;
                    disable decision;
                end
            join
            check(decided, "forced sys reset not decided within 4 us");

            case (decided_pipe)
                3'b100:  position = 0;
                3'b010:  position = 1;
                3'b001:  position = 2;
                default: position = 3;
            endcase
            check(decided_pipe == 3'b000 || position != 3, "two reports in the pipe");
            $display("%t: trial %0d offset %0.3f ns, decided %0.1f ns after the last report, pipe %b",
                     $realtime, trial, offset_ns, decided_time - report_time, decided_pipe);

            // STATUS reaches core up to 20 sup cycles late
            wait (u_a.rst_sys_n === 1'b0);
            #1200;
            check(u_a.rst_sys_n === 1'b0, "sys reset shorter than 30 sup cycles");
            read_reg(STATUS, value);
            check(value[6:5] == HOLDOVER, "time state not HOLDOVER while sys is in reset");
            check(!time_valid, "sys time valid in a sys reset");

            wait (u_a.rst_sys_n === 1'b1);
            wait (u_a.u_supervisor.mask_req === 1'b0);
            wait_pulses(2);
            wait_sys(200);
            @(negedge master_clk);
            check(time_valid === 1'b1 && time_now == global_time,
                  "time not exact two pulses after the forced sys reset");
            read_reg(STATUS, value);
            check(value[6:5] == VALID, "time state not VALID two pulses after the forced sys reset");
            read_reg(FLAGS, value);
            check(!value[0], "SYS_LOSS raised by a forced sys reset");
            read_reg(LOSS_COUNT, value);
            check(value == losses_before, "LOSS_COUNT stepped by a forced sys reset");
            write_reg(FLAGS, 32'h3FF);

            // A failed trial leaves the time lost, so the next one starts
            // from a fresh arm.
            if (failures != trial_failures) begin
                $display("%t: FAIL trial %0d, report in %0s at the decision", $realtime, trial,
                         position == 3 ? "no stage" : position == 0 ? "the input" :
                         position == 1 ? "stage 1" : "stage 2");
                arm;
            end
            trial = trial + 1;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer    round, step, position;
    real       offset, centre;
    real       period_ns = 12.5 * (1 << SYNC_LOG2P);

    initial begin
        $timeformat(-6, 3, " us", 12);
        for (position = 0; position < 4; position = position + 1) hits[position] = 0;

        // ---- power-up, settings, arm -------------------------------------
        #200 power_on = 1'b1;
        #2000 pll_core = 1'b1;
        #3000 pll_sys = 1'b1;
        wait (u_a.rst_core_n === 1'b1);
        wait (u_a.rst_sys_n === 1'b1);
        wait (u_a.u_supervisor.mask_req === 1'b0);
        write_reg(LOG2P, SYNC_LOG2P);
        write_reg(CAL, CAL_LOG2);
        write_reg(BOUND, BOUND_LOG2);
        wait_sys(100);
        arm;

        // A holdover anchors only after a calibration, so the reset must
        // find one done.
        wait_pulses(4);
        read_reg(CAL_COUNT, value);
        $display("%t: CAL_COUNT %0d", $realtime, value);
        check(value >= 818 && value <= 821, "no calibration before the forced resets");
        write_reg(FLAGS, 32'h3FF);

        // ---- first reset finds the delay from the write to the decision --
        forced_reset(0.0, position);
        hits[position] = hits[position] + 1;
        centre = (report_time - decided_time) + 80.0;
        while (centre < -period_ns / 2.0) centre = centre + period_ns;
        while (centre >= period_ns / 2.0) centre = centre - period_ns;
        $display("%t: offset centred at %0.3f ns", $realtime, centre);

        // ---- offsets around the report ----------------------------------
        // Each round moves the grid by a third of a core period, so the
        // write meets the sup edges at other phases.
        for (round = 0; round < ROUNDS; round = round + 1)
            for (step = 0; step < STEPS; step = step + 1) begin
                offset = centre + (step - STEPS / 2) * 18.75 + round * 6.25;
                forced_reset(offset, position);
                hits[position] = hits[position] + 1;
            end

        $display("report at the decision: input %0d, stage 1 %0d, stage 2 %0d, none %0d",
                 hits[0], hits[1], hits[2], hits[3]);
        for (position = 0; position < 3; position = position + 1)
            check(hits[position] >= WANTED, "a stage of the report pipe was not reached twice");
        $display("oscillator %0d ppm, half period %0.6f ns", osc_ppm, osc_half);
        $display("RESULT: report reset, %0d trials, %0d errors", trial, failures);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("RESULT: time-out");
        $finish;
    end

endmodule
