// ============================================================================
// tb_supervisor.v : directed unit testbench of timebase and supervisor
// ============================================================================
`timescale 1ns/1ps
module tb_supervisor;

    localparam        SYNC_LOG2P = 10;
    localparam        CAL_LOG2   = 11;
    localparam        BOUND_LOG2 = 6;
    localparam [47:0] PERIOD     = 48'd1 << SYNC_LOG2P;
    localparam        SEGMENT    = 256;

    // ========================================================================
    // Clocks
    // ========================================================================
    reg master_clk = 1'b0;
    reg core_clk   = 1'b0;
    reg link_clk   = 1'b0;
    reg host_clk   = 1'b0;
    reg cap_clk    = 1'b0;
    reg osc_a      = 1'b0;
    reg osc_b      = 1'b0;

    real osc_a_half = 20.0 / (1.0 + 35.0e-6);
    real osc_b_half = 20.0 / (1.0 - 20.0e-6);

    always #6.25   master_clk = !master_clk;
    always #9.375  core_clk   = !core_clk;
    always #4.1667 link_clk   = !link_clk;
    always #8.3333 host_clk   = !host_clk;
    always #4.1667 cap_clk    = !cap_clk;
    initial begin #7.3;  forever #(osc_a_half) osc_a = !osc_a; end
    initial begin #13.9; forever #(osc_b_half) osc_b = !osc_b; end

    // The system clock of module A follows the master clock; edges can be
    // removed, added or stopped.  Module B always follows the master.
    reg sys_clk_a = 1'b0;
    reg sys_run   = 1'b1;
    reg skip_edge = 1'b0;

    always @(posedge master_clk)
        if (sys_run && !skip_edge)
            sys_clk_a = 1'b1;
    always @(negedge master_clk)
        sys_clk_a = 1'b0;

    wire sys_clk_b = master_clk;

    // ========================================================================
    // Scanner time and sync pin
    // ========================================================================
    reg [47:0] global_time = 48'h0000_0ABC_DE00;
    reg        sync_pin = 1'b0;
    reg        suppress_pulse = 1'b0;
    reg        spurious_pulse = 1'b0;

    always @(posedge master_clk)
        global_time <= global_time + 48'd1;

    always @(posedge master_clk) begin
        #1;
        sync_pin = spurious_pulse ||
                   (((global_time + 48'd1) & (PERIOD - 48'd1)) == 48'd0 && !suppress_pulse);
    end

    // ========================================================================
    // Units under test
    // ========================================================================
    reg        power_a = 1'b0, power_b = 1'b0;
    reg        pll_sys_a = 1'b0, pll_core = 1'b0;
    reg        lose_lock_a = 1'b0, lose_lock_b = 1'b0, block_lock_b = 1'b0;
    reg        record_enable = 1'b0;

    reg  [1:0]  rbus_valid = 2'b00;
    reg         rbus_write = 1'b0;
    reg  [15:0] rbus_addr  = 16'd0;
    reg  [31:0] rbus_wdata = 32'd0;
    wire [1:0]  rbus_ack;
    wire [31:0] rbus_rdata_a, rbus_rdata_b;
    wire [2:0]  rbus_status_a, rbus_status_b;
    wire [47:0] time_a, time_b;
    wire        valid_a, valid_b;

    sup_dut u_a (
        .osc_clk(osc_a), .power_on_rst_n(power_a), .sys_clk(sys_clk_a), .core_clk(core_clk),
        .link_clk(link_clk), .host_clk(host_clk), .cap_clk(cap_clk), .sync_pin(sync_pin),
        .pll_sys_locked(pll_sys_a), .pll_core_locked(pll_core),
        .lose_lock_a(lose_lock_a), .lose_lock_b(lose_lock_b), .block_lock_b(block_lock_b),
        .record_enable(record_enable),
        .rbus_valid(rbus_valid[0]), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack[0]), .rbus_rdata(rbus_rdata_a),
        .rbus_status(rbus_status_a), .time_now(time_a), .time_valid(valid_a));

    sup_dut u_b (
        .osc_clk(osc_b), .power_on_rst_n(power_b), .sys_clk(sys_clk_b), .core_clk(core_clk),
        .link_clk(link_clk), .host_clk(host_clk), .cap_clk(cap_clk), .sync_pin(sync_pin),
        .pll_sys_locked(1'b1), .pll_core_locked(pll_core),
        .lose_lock_a(1'b0), .lose_lock_b(1'b0), .block_lock_b(1'b0), .record_enable(1'b0),
        .rbus_valid(rbus_valid[1]), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack[1]), .rbus_rdata(rbus_rdata_b),
        .rbus_status(rbus_status_b), .time_now(time_b), .time_valid(valid_b));

    // ========================================================================
    // Bookkeeping
    // ========================================================================
    integer failures = 0, case_failures = 0, cases = 0, missed_cases = 0;
    reg [8*48-1:0] case_name;

    task begin_case(input [8*48-1:0] name);
        begin
            case_name     = name;
            case_failures = failures;
            cases         = cases + 1;
            $display("%t: ---- %0s", $realtime, name);
        end
    endtask

    task end_case;
        begin
            if (failures == case_failures) begin
                $display("%t: PASS %0s", $realtime, case_name);
            end else begin
                missed_cases = missed_cases + 1;
                $display("%t: FAIL %0s", $realtime, case_name);
            end
        end
    endtask

    task check(input condition, input [8*64-1:0] message);
        if (!condition) begin
            failures = failures + 1;
            $display("%t: ERROR %0s", $realtime, message);
            if ($test$plusargs("stop_at_error")) begin
                $display("RESULT: stopped at the first error");
                $finish;
            end
        end
    endtask

    // ---- continuous time checks --------------------------------------------
    // Whenever enabled, module A (and B) must carry the scanner time exactly
    // on every sys edge while their time is valid.
    reg     exact_a = 1'b0, exact_b = 1'b0, same_ab = 1'b0;
    integer time_errors = 0;

    always @(negedge master_clk) begin
        if (exact_a && valid_a && time_a !== global_time) begin
            time_errors = time_errors + 1;
            if (time_errors < 10)
                $display("%t: ERROR module A time %0d, scanner %0d", $realtime, time_a, global_time);
        end
        if (exact_b && valid_b && time_b !== global_time) begin
            time_errors = time_errors + 1;
            if (time_errors < 10)
                $display("%t: ERROR module B time %0d, scanner %0d", $realtime, time_b, global_time);
        end
        if (same_ab && (time_a !== time_b || !valid_a || !valid_b)) begin
            time_errors = time_errors + 1;
            if (time_errors < 10)
                $display("%t: ERROR modules differ, A %0d, B %0d", $realtime, time_a, time_b);
        end
    end

    // ========================================================================
    // Register access
    // ========================================================================
    reg [31:0] read_data;
    reg [2:0]  read_status;
    reg        read_ack;

    task access(input integer unit, input write, input [15:0] address, input [31:0] data);
        begin
            @(posedge core_clk); #1;
            rbus_valid[unit] = 1'b1;
            rbus_write       = write;
            rbus_addr        = address;
            rbus_wdata       = data;
            @(posedge core_clk); #1;
            rbus_valid  = 2'b00;
            read_ack    = rbus_ack[unit];
            read_data   = (unit != 0) ? rbus_rdata_b : rbus_rdata_a;
            read_status = (unit != 0) ? rbus_status_b : rbus_status_a;
            // Strobes come three cycles apart, as from reg_port, because a
            // kept setting takes effect two cycles after its strobe.
            @(posedge core_clk);
        end
    endtask

    task write_reg(input integer unit, input [15:0] address, input [31:0] data);
        begin
            access(unit, 1'b1, address, data);
            check(read_ack && read_status == 3'd0, "register write not answered with OK");
        end
    endtask

    task read_reg(input integer unit, input [15:0] address, output [31:0] data);
        begin
            access(unit, 1'b0, address, 32'd0);
            check(read_ack && read_status == 3'd0, "register read not answered with OK");
            data = read_data;
        end
    endtask

    // ---- register addresses ------------------------------------------------
    localparam [15:0] ID = 16'h0000, VERSION = 16'h0001, STATUS = 16'h0002, FLAGS = 16'h0003,
                      RESET_CONTROL = 16'h0005, NEXT_LO = 16'h0010, NEXT_HI = 16'h0011,
                      SYNC_ARM = 16'h0012, LOG2P = 16'h0013, CAL = 16'h0014, BOUND = 16'h0015,
                      TIME_LO = 16'h0016, TIME_HI = 16'h0017, CAL_COUNT = 16'h0018,
                      TIME_BOUND = 16'h0019, LOSS_COUNT = 16'h0020, MISMATCH_COUNT = 16'h0021,
                      IGNORED_COUNT = 16'h0022, MISSING_COUNT = 16'h0023, FRAME_COUNT = 16'h0027,
                      CORE_RESET_COUNT = 16'h0030;

    localparam [1:0] INVALID = 2'd0, VALID = 2'd1, HOLDOVER = 2'd2, RESYNC = 2'd3;

    // ========================================================================
    // Helpers
    // ========================================================================
    reg [31:0] value, value2, flags;
    reg [47:0] target, snapshot;
    reg [1:0]  epoch_before;
    reg [3:0]  flags_before;
    integer    count_before, count2_before, open_drops_before, i;
    reg [31:0] age_max;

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

    // wait for a given scanner time, sampled after the edge
    task wait_time(input [47:0] when);
        begin
            @(negedge master_clk);
            while (global_time != when)
                @(negedge master_clk);
        end
    endtask

    task read_state(input integer unit, output [1:0] state);
        begin
            read_reg(unit, STATUS, value);
            state = value[6:5];
        end
    endtask

    reg [1:0] state;

    task wait_state(input integer unit, input [1:0] wanted, input integer limit_us);
        integer waited;
        begin
            waited = 0;
            read_state(unit, state);
            while (state != wanted && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
                read_state(unit, state);
            end
            check(state == wanted, "time state not reached in time");
        end
    endtask

    task check_time_a(input [8*64-1:0] message);
        begin
            @(negedge master_clk);
            check(valid_a && time_a == global_time, message);
        end
    endtask

    task clear_flags(input integer unit);
        write_reg(unit, FLAGS, 32'h3FF);
    endtask

    // Arm module A for the first pulse at least MARGIN cycles ahead and check
    // the three-cycle latency at that pulse.
    task arm_unit_a(input first);
        begin
            target = ((global_time + 48'd300) | (PERIOD - 48'd1)) + 48'd1;
            write_reg(0, NEXT_LO, target[31:0]);
            write_reg(0, NEXT_HI, {16'd0, target[47:32]});
            write_reg(0, SYNC_ARM, 32'd1);
            read_reg(0, STATUS, value);
            check(value[13], "SYNC_ARM pending not shown");
            wait_time(target + 48'd2);
            if (first)
                check(!valid_a, "time valid before edge E + 3");
            wait_time(target + 48'd3);
            check(valid_a && time_a == target + 48'd3, "arm load not at edge E + 3");
            wait_sys(100);
            read_reg(0, STATUS, value);
            check(!value[13] && value[4] && value[6:5] == VALID && !value[7],
                  "STATUS after the arm load");
        end
    endtask

    task outage(input real length_ns, input real lock_gap_ns);
        begin
            @(negedge master_clk);
            sys_run = 1'b0;
            pll_sys_a = 1'b0;
            #(length_ns);
            @(negedge master_clk);
            sys_run = 1'b1;
            #(lock_gap_ns);
            pll_sys_a = 1'b1;
        end
    endtask

    // ---- core resets seen at each unit -------------------------------------
    // A core reset counts when rst_core_n falls after it has been high with
    // sup out of reset.  A sup reset starts the count again.
    localparam [31:0] SATURATION_START = 32'hFFFF_FFFD;
    reg        [32:0] expected_count;

    integer core_resets_a = 0, core_resets_b = 0;
    reg     core_ran_a = 1'b0, core_ran_b = 1'b0;

    always @(posedge u_a.rst_core_n) core_ran_a = 1'b1;
    always @(posedge u_b.rst_core_n) core_ran_b = 1'b1;
    always @(negedge u_a.rst_core_n) if (core_ran_a && power_a) core_resets_a = core_resets_a + 1;
    always @(negedge u_b.rst_core_n) if (core_ran_b && power_b) core_resets_b = core_resets_b + 1;
    always @(negedge power_a) begin core_resets_a = 0; core_ran_a = 1'b0; end
    always @(negedge power_b) begin core_resets_b = 0; core_ran_b = 1'b0; end

    task check_core_resets(input [8*64-1:0] message);
        begin
            read_reg(0, CORE_RESET_COUNT, value);
            read_reg(1, CORE_RESET_COUNT, value2);
            $display("%t: CORE_RESET_COUNT A %0d (%0d seen), B %0d (%0d seen)", $realtime, value, core_resets_a,
                     value2, core_resets_b);
            check(value == core_resets_a && value2 == core_resets_b, message);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    time reset_low;
    integer sys_resets_before;

    initial begin
        $timeformat(-6, 3, " us", 12);

        // ---- power-up ------------------------------------------------------
        begin_case("power-up and reset order");
        #200 power_a = 1'b1;
        #2000 pll_core = 1'b1;
        #3000 pll_sys_a = 1'b1;
        wait (u_a.rst_core_n === 1'b1);
        check(u_a.rst_sys_n === 1'b1 || u_a.rst_sys_n === 1'b0, "sys reset unknown");
        wait (u_a.rst_sys_n === 1'b1);
        check(u_a.rst_cap_l_n === 1'b0 && u_a.rst_cap_r_n === 1'b0, "capture released before sys");
        wait (u_a.u_supervisor.mask_req === 1'b0);
        #100;
        check(u_a.rst_cap_l_n === 1'b1 && u_a.rst_cap_r_n === 1'b1, "capture not released after sys");
        wait (u_a.rst_host_n === 1'b1);
        check(u_a.rst_link_n === 1'b1, "link not released");
        read_reg(0, ID, value);
        check(value == 32'h5045_5431, "ID");
        read_reg(0, VERSION, value);
        check(value == 32'h0001_0003, "VERSION");
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == 32'd0, "CORE_RESET_COUNT after power-up");
        read_reg(0, LOG2P, value);
        check(value == 32'd24, "SYNC_LOG2P reset value");
        access(0, 1'b1, LOG2P, 32'd7);
        check(read_ack && read_status == 3'd1, "SYNC_LOG2P 7 not refused");
        access(0, 1'b1, 16'h001A, 32'd0);
        check(!read_ack, "unmapped address answered");
        write_reg(0, LOG2P, SYNC_LOG2P);
        write_reg(0, CAL, CAL_LOG2);
        write_reg(0, BOUND, BOUND_LOG2);
        read_reg(0, LOG2P, value);
        check(value == SYNC_LOG2P, "SYNC_LOG2P read back");
        read_state(0, state);
        check(state == INVALID, "state not INVALID after power-up");
        end_case;

        // ---- arm -----------------------------------------------------------
        begin_case("SYNC_ARM load and latency");
        wait_sys(100);
        arm_unit_a(1'b1);
        exact_a = 1'b1;
        read_reg(0, FLAGS, flags);
        check(flags[4], "RESYNC flag not set by the arm load");
        clear_flags(0);
        end_case;

        // ---- every pulse checked -------------------------------------------
        begin_case("pulses checked and calibration");
        record_enable = 1'b1;
        wait_pulses(16);
        read_reg(0, MISMATCH_COUNT, value);
        check(value == 0, "mismatch in steady state");
        read_reg(0, MISSING_COUNT, value);
        check(value == 0, "missing pulse in steady state");
        read_reg(0, CAL_COUNT, value);
        $display("%t: CAL_COUNT %0d", $realtime, value);
        check(value >= 6553 && value <= 6555, "calibration count");
        read_reg(0, TIME_BOUND, value);
        check(value >= 8 && value < 40, "bound in VALID");
        check(u_a.seals_ok > 0 && u_a.seals_dropped == 0, "no clean seal");
        read_reg(0, FLAGS, flags);
        check(flags == 0, "flags in steady state");
        end_case;

        // ---- slip, one edge removed ----------------------------------------
        begin_case("one sys edge removed");
        exact_a = 1'b0;
        wait_time(global_time + PERIOD / 2 - (global_time & (PERIOD - 1)) + PERIOD);
        epoch_before = u_a.drop_epoch;
        flags_before = u_a.flag_epoch[3:0];
        @(negedge master_clk) skip_edge = 1'b1;
        @(negedge master_clk) skip_edge = 1'b0;
        wait_pulses(1);
        wait_sys(200);
        check(!valid_a, "time still valid after the slip");
        read_reg(0, STATUS, value);
        check(value[6:5] == RESYNC, "not RESYNC after the slip");
        read_reg(0, FLAGS, flags);
        check(flags[3], "SYNC_MISMATCH flag");
        check(u_a.drop_epoch != epoch_before, "no drop after the mismatch");
        wait_pulses(1);
        wait_sys(200);
        check_time_a("time not corrected after two pulses");
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID && value[7], "VALID with TIME_UNCERTAIN expected");
        read_reg(0, FLAGS, flags);
        check(flags[4], "RESYNC flag");
        check(u_a.flag_epoch[1:0] != flags_before[1:0], "RESYNC epoch unchanged");
        read_reg(0, MISMATCH_COUNT, value);
        check(value == 1, "MISMATCH_COUNT after the slip");
        exact_a = 1'b1;
        end_case;

        // ---- slip, one edge added ------------------------------------------
        begin_case("one sys edge added");
        arm_unit_a(1'b0);
        clear_flags(0);
        exact_a = 1'b0;
        wait_time(global_time + PERIOD / 2 - (global_time & (PERIOD - 1)) + PERIOD);
        @(negedge master_clk);
        #3 sys_clk_a = 1'b1;
        #1.5 sys_clk_a = 1'b0;
        wait_pulses(1);
        wait_sys(200);
        read_reg(0, STATUS, value);
        check(value[6:5] == RESYNC && !valid_a, "not RESYNC after the added edge");
        wait_pulses(1);
        wait_sys(200);
        check_time_a("time not corrected after two pulses");
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID && value[7], "VALID with TIME_UNCERTAIN expected");
        read_reg(0, MISMATCH_COUNT, value);
        check(value == 2, "MISMATCH_COUNT after the added edge");
        exact_a = 1'b1;
        end_case;

        // ---- spurious pulse ------------------------------------------------
        begin_case("spurious sync pulse");
        arm_unit_a(1'b0);
        clear_flags(0);
        write_reg(0, MISMATCH_COUNT, 0);
        flags_before = u_a.flag_epoch[3:0];
        wait_time(global_time + PERIOD / 3 - (global_time & (PERIOD - 1)) + PERIOD);
        @(posedge master_clk) #0.5 spurious_pulse = 1'b1;
        @(posedge master_clk) #0.5 spurious_pulse = 1'b0;
        count_before = u_a.segments_opened;
        wait_sys(200);
        read_reg(0, STATUS, value);
        check(value[6:5] == RESYNC, "not RESYNC after the spurious pulse");
        read_reg(0, MISMATCH_COUNT, value);
        check(value == 1, "MISMATCH_COUNT after the spurious pulse");
        wait_pulses(1);
        wait_sys(200);
        read_reg(0, STATUS, value);
        check(value[6:5] == RESYNC, "left RESYNC after one pulse");
        wait_pulses(1);
        wait_sys(200);
        check_time_a("time changed by the spurious pulse");
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID && !value[7], "VALID without TIME_UNCERTAIN expected");
        read_reg(0, FLAGS, flags);
        check(flags[3] && !flags[4], "SYNC_MISMATCH without RESYNC expected");
        check(u_a.flag_epoch[1:0] == flags_before[1:0], "RESYNC epoch changed");
        wait (u_a.segments_opened > count_before);
        #1;
        $display("%t: descriptor flags %b", $realtime, u_a.last_flags);
        check(u_a.last_flags[4:3] == 2'b11 && !u_a.last_flags[2],
              "descriptor flags after the spurious pulse");
        end_case;

        // ---- missing pulse -------------------------------------------------
        begin_case("missing sync pulse");
        clear_flags(0);
        wait_pulses(1);
        wait_sys(100);
        suppress_pulse = 1'b1;
        wait_pulses(1);
        wait_sys(100);
        suppress_pulse = 1'b0;
        wait_pulses(2);
        wait_sys(100);
        read_reg(0, MISSING_COUNT, value);
        check(value == 1, "MISSING_PULSE_COUNT");
        read_reg(0, FLAGS, flags);
        check(flags == 32'h80, "only MISSING_PULSE expected");
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID, "not VALID after a missing pulse");
        end_case;

        // ---- short outage in the bound -------------------------------------
        begin_case("sys clock loss inside the bound");
        clear_flags(0);
        flags_before      = u_a.flag_epoch[3:0];
        sys_resets_before = u_a.sys_resets;
        exact_a = 1'b0;
        wait_pulses(1);
        wait_sys(300);
        outage(5.0 * 12.8e3, 2000.0);
        read_reg(0, STATUS, value);
        check(value[6:5] == HOLDOVER, "not HOLDOVER during the outage");
        wait (u_a.u_supervisor.mask_req === 1'b0);
        wait_pulses(1);
        wait_sys(200);
        check_time_a("holdover load wrong");
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID && !value[7], "VALID without TIME_UNCERTAIN expected");
        read_reg(0, FLAGS, flags);
        check(flags[0] && flags[4], "SYS_LOSS and RESYNC flags");
        read_reg(0, LOSS_COUNT, value);
        check(value == 1, "LOSS_COUNT");
        check(u_a.flag_epoch[3:2] != flags_before[3:2], "SYS_LOSS epoch unchanged");
        check(u_a.flag_epoch[1:0] != flags_before[1:0], "RESYNC epoch unchanged");
        check(u_a.sys_resets == sys_resets_before + 1, "no sys reset in the loss");
        exact_a = 1'b1;
        wait (u_a.rec_state == 2'd1);
        check(u_a.last_flags[1:0] == 2'b11, "descriptor without RESYNC and SYS_LOSS");
        end_case;

        // ---- noise pulse after recovery ------------------------------------
        begin_case("noise pulse after recovery");
        clear_flags(0);
        exact_a = 1'b0;
        wait_pulses(1);
        wait_sys(100);
        suppress_pulse = 1'b1;
        outage(2.0 * 12.8e3, 1000.0);
        wait (u_a.u_supervisor.mask_req === 1'b0);
        wait_sys(40);
        while ((global_time & (PERIOD - 1)) != PERIOD / 2)
            @(posedge master_clk);
        #0.5 spurious_pulse = 1'b1;
        @(posedge master_clk) #0.5 spurious_pulse = 1'b0;
        suppress_pulse = 1'b0;
        wait_sys(100);
        read_reg(0, IGNORED_COUNT, value);
        check(value == 1, "IGNORED_PULSE_COUNT");
        read_reg(0, STATUS, value);
        check(value[6:5] == HOLDOVER, "noise pulse left HOLDOVER");
        wait_pulses(1);
        wait_sys(200);
        check_time_a("load after the noise pulse");
        read_reg(0, FLAGS, flags);
        check(flags[6], "IGNORED_PULSE flag");
        exact_a = 1'b1;
        end_case;

        // ---- long outage beyond P / 4 --------------------------------------
        begin_case("sys clock loss beyond P / 4");
        clear_flags(0);
        write_reg(0, BOUND, 4);
        exact_a = 1'b0;
        wait_pulses(1);
        wait_sys(100);
        outage(200.0e3, 2000.0);
        read_reg(0, STATUS, value);
        check(value[6:5] == RESYNC, "not RESYNC after a long outage");
        read_reg(0, TIME_BOUND, value);
        check({16'd0, value} > PERIOD / 4, "bound not beyond P / 4");
        wait (u_a.u_supervisor.mask_req === 1'b0);
        wait_pulses(1);
        wait_sys(200);
        check(!valid_a, "valid after one pulse in RESYNC");
        wait_pulses(1);
        wait_sys(200);
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID && value[7], "VALID with TIME_UNCERTAIN expected");
        check(valid_a && (time_a == global_time || value[7]), "silent time error");
        write_reg(0, BOUND, BOUND_LOG2);
        arm_unit_a(1'b0);
        exact_a = 1'b1;
        end_case;

        // ---- seal ----------------------------------------------------------
        begin_case("seal with a clock failure before the end");
        u_a.verbose = 1'b1;
        clear_flags(0);
        wait_sys(2000);
        check(u_a.seals_ok > 0, "no seals before the seal case");
        wait (u_a.rec_state == 2'd1 && u_a.rec_count == SEGMENT - 80 - 1);
        count_before      = u_a.seals_ok;
        count2_before     = u_a.seals_dropped;
        sys_resets_before = u_a.sys_resets;
        $display("%t: clock failure", $realtime);
        exact_a = 1'b0;
        @(negedge master_clk);
        sys_run = 1'b0;
        #400;
        @(negedge master_clk);
        sys_run = 1'b1;
        wait (u_a.u_supervisor.mask_req === 1'b1);
        wait (u_a.u_supervisor.mask_req === 1'b0);
        check(u_a.seals_ok == count_before, "segment sealed OK across a clock failure");
        check(u_a.seals_dropped == count2_before + 1 || u_a.sys_resets > sys_resets_before,
              "segment with a clock failure neither dropped nor reset");
        wait_pulses(1);
        wait_sys(200);
        check_time_a("time after the clock failure");
        exact_a = 1'b1;
        end_case;

        begin_case("seal with a clock failure and a late mask");
        u_a.mask_delay = 120;
        wait_sys(2000);
        wait (u_a.rec_state == 2'd1 && u_a.rec_count == SEGMENT - 80 - 1);
        count_before  = u_a.seals_ok;
        count2_before = u_a.seals_dropped;
        exact_a = 1'b0;
        @(negedge master_clk);
        sys_run = 1'b0;
        #400;
        @(negedge master_clk);
        sys_run = 1'b1;
        wait (u_a.u_supervisor.mask_req === 1'b1);
        wait (u_a.u_supervisor.mask_req === 1'b0);
        check(u_a.seals_ok == count_before, "segment sealed OK across a clock failure");
        check(u_a.seals_dropped == count2_before + 1, "no SEAL_DROP for the clock failure");
        u_a.mask_delay = 0;
        wait_pulses(1);
        wait_sys(200);
        check_time_a("time after the clock failure");
        exact_a = 1'b1;
        end_case;

        begin_case("seal with a frame-lock loss");
        wait_sys(1500);
        open_drops_before = u_a.opens_dropped;
        count_before  = u_a.seals_ok;
        count2_before = u_a.seals_dropped;
        wait (u_a.rec_state == 2'd2);
        wait_sys(20);
        @(posedge cap_clk) lose_lock_a = 1'b1;
        @(posedge cap_clk) lose_lock_a = 1'b0;
        wait (u_a.rec_state == 2'd3);
        check(u_a.seals_ok == count_before, "SEAL_OK across a frame-lock loss");
        check(u_a.seals_dropped == count2_before + 1 || u_a.opens_dropped > open_drops_before,
              "segment with a frame-lock loss kept");
        wait (u_a.rec_state == 2'd1);
        check(u_a.last_flags[4] && u_a.last_flags[2], "descriptor without FRAME_LOSS and DROPPED");
        read_reg(0, FLAGS, flags);
        check(flags[1], "FRAME_LOSS_A flag");
        read_reg(0, FRAME_COUNT, value);
        check(value == 32'h0000_0001, "FRAME_LOSS_COUNT");
        wait_sys(4000);
        check(u_a.seals_ok > count_before, "no clean seal after the frame loss");
        end_case;

        // ---- retraining timeout --------------------------------------------
        begin_case("retraining after the timeout");
        block_lock_b = 1'b1;
        @(posedge cap_clk) lose_lock_b = 1'b1;
        @(posedge cap_clk) lose_lock_b = 1'b0;
        wait (u_a.rst_cap_r_n === 1'b0);
        wait (u_a.rst_cap_r_n === 1'b1);
        reset_low = $time;
        wait (u_a.rst_cap_r_n === 1'b0);
        $display("%t: retraining restarted after %0d ns", $realtime, $time - reset_low);
        check($time - reset_low > 18000 && $time - reset_low < 22000, "retraining interval");
        block_lock_b = 1'b0;
        wait (u_a.frame_lock_b === 1'b1);
        wait_sys(2000);
        end_case;

        // ---- resets of one domain ------------------------------------------
        begin_case("RESET_CONTROL, one domain at a time");
        for (i = 0; i < 5; i = i + 1) begin
            clear_flags(0);
            exact_a = (i != 2);
            sys_resets_before = u_a.sys_resets;
            write_reg(0, RESET_CONTROL, 32'd1 << i);
            case (i)
                0: wait (u_a.rst_cap_l_n === 1'b0);
                1: wait (u_a.rst_cap_r_n === 1'b0);
                2: wait (u_a.rst_sys_n === 1'b0);
                3: wait (u_a.rst_link_n === 1'b0);
                default: wait (u_a.rst_core_n === 1'b0);
            endcase
            reset_low = $time;
            check((u_a.rst_cap_l_n === 1'b0) == (i == 0 || i == 2), "cap_l reset");
            check((u_a.rst_cap_r_n === 1'b0) == (i == 1 || i == 2), "cap_r reset");
            check((u_a.rst_sys_n === 1'b0) == (i == 2), "sys reset");
            check((u_a.rst_link_n === 1'b0) == (i == 3), "link reset");
            check((u_a.rst_core_n === 1'b0) == (i == 4), "core reset");
            check(u_a.rst_host_n === 1'b1, "host reset");
            case (i)
                0: wait (u_a.rst_cap_l_n === 1'b1);
                1: wait (u_a.rst_cap_r_n === 1'b1);
                2: wait (u_a.rst_sys_n === 1'b1);
                3: wait (u_a.rst_link_n === 1'b1);
                default: wait (u_a.rst_core_n === 1'b1);
            endcase
            $display("%t: reset %0d held %0d ns", $realtime, i, $time - reset_low);
            check($time - reset_low >= 64 * 40 - 100, "forced reset shorter than 64 sup cycles");
            // access in the first core cycle after the reset ends
            @(negedge core_clk);
            rbus_valid[0] = 1'b1; rbus_write = 1'b0; rbus_addr = LOG2P;
            @(posedge core_clk); #1;
            rbus_valid = 2'b00;
            check(rbus_ack[0] && rbus_rdata_a == SYNC_LOG2P, "first access after the reset");
            if (i == 2) begin
                check(u_a.sys_resets == sys_resets_before + 1, "sys reset not counted");
                wait (u_a.u_supervisor.mask_req === 1'b0);
                wait_pulses(1);
                wait_sys(200);
                check_time_a("time after the sys reset");
                read_reg(0, FLAGS, flags);
                check(!flags[0], "SYS_LOSS raised by a forced sys reset");
                exact_a = 1'b1;
            end
            if (i == 0) begin
                read_reg(0, FLAGS, flags);
                check(!flags[1], "FRAME_LOSS_A raised by a forced capture reset");
            end
            wait_sys(3000);
        end
        read_reg(0, STATUS, value);
        check(value[6:5] == VALID, "time state after the resets");
        end_case;

        // ---- two modules ---------------------------------------------------
        begin_case("two modules share the time after SYNC_ARM");
        power_b = 1'b1;
        wait (u_b.u_supervisor.mask_req === 1'b0);
        write_reg(1, LOG2P, SYNC_LOG2P);
        write_reg(1, CAL, CAL_LOG2);
        write_reg(1, BOUND, BOUND_LOG2);
        read_reg(0, TIME_LO, value);
        read_reg(0, TIME_HI, value2);
        snapshot = {value2[15:0], value};
        check(value2[31:16] == 16'd0, "TIME_HI upper bits");
        check(snapshot <= global_time && global_time - snapshot < 100, "TIME snapshot");
        age_max = 0;
        for (i = 0; i < 40; i = i + 1) begin
            access(0, 1'b0, TIME_LO, 32'd0);
            if (global_time[31:0] - read_data > age_max)
                age_max = global_time[31:0] - read_data;
            wait_sys(i % 7);
        end
        $display("%t: oldest TIME snapshot %0d sys cycles", $realtime, age_max);
        check(age_max <= 32, "TIME snapshot older than 32 sys cycles");
        target = ((snapshot + 48'd400) | (PERIOD - 48'd1)) + 48'd1;
        write_reg(1, NEXT_LO, target[31:0]);
        write_reg(1, NEXT_HI, {16'd0, target[47:32]});
        write_reg(1, SYNC_ARM, 32'd1);
        wait_time(target + 48'd3);
        check(valid_b && time_b == target + 48'd3, "module B arm load");
        same_ab = 1'b1;
        exact_b = 1'b1;
        wait_pulses(4);
        read_reg(1, STATUS, value);
        check(value[6:5] == VALID, "module B not VALID");
        end_case;

        // ---- core reset count ----------------------------------------------
        begin_case("CORE_RESET_COUNT through core and sup resets");
        exact_a = 1'b0;
        exact_b = 1'b0;
        same_ab = 1'b0;
        check(core_resets_a >= 1, "no core reset of module A before the case");
        check_core_resets("CORE_RESET_COUNT differs from the core resets seen");

        for (i = 0; i < 2; i = i + 1) begin
            count_before = core_resets_a;
            write_reg(0, RESET_CONTROL, 32'h10);
            wait (u_a.rst_core_n === 1'b0);
            wait (u_a.rst_core_n === 1'b1);
            wait_sys(20);
            check(core_resets_a == count_before + 1, "RESET_CONTROL core reset not seen");
            check_core_resets("CORE_RESET_COUNT after a RESET_CONTROL core reset");
        end

        // PLL_CORE is shared, so both modules take these resets
        for (i = 0; i < 2; i = i + 1) begin
            count_before  = core_resets_a;
            count2_before = core_resets_b;
            @(negedge core_clk);
            pll_core = 1'b0;
            #(i == 0 ? 3000 : 200);
            pll_core = 1'b1;
            #5000;
            wait (u_a.rst_core_n === 1'b1 && u_b.rst_core_n === 1'b1);
            wait_sys(20);
            check(core_resets_a == count_before + 1 && core_resets_b == count2_before + 1,
                  "PLL_CORE unlock gave no single core reset");
            check_core_resets("CORE_RESET_COUNT after a PLL_CORE unlock");
        end

        write_reg(0, CORE_RESET_COUNT, 32'h5A5A_A5A5);
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == 32'd0, "CORE_RESET_COUNT not cleared by a write");
        count_before = core_resets_a;
        write_reg(0, RESET_CONTROL, 32'h10);
        wait (u_a.rst_core_n === 1'b0);
        wait (u_a.rst_core_n === 1'b1);
        wait_sys(20);
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == core_resets_a - count_before && value == 32'd1, "CORE_RESET_COUNT after its clear");

        @(negedge core_clk);
        power_a = 1'b0;
        #1000 power_a = 1'b1;
        wait (u_a.rst_core_n === 1'b1);
        wait (u_a.u_supervisor.mask_req === 1'b0);
        #100;
        check_core_resets("CORE_RESET_COUNT after a sup reset");
        check(value == 32'd0, "CORE_RESET_COUNT not cleared by a sup reset");
        read_reg(0, VERSION, value);
        check(value == 32'h0001_0003, "VERSION");
        end_case;

        // ---- core reset count saturation -----------------------------------
        // Reaching 2^32 - 1 by resets would take years of simulation, so the
        // counter flop is deposited three below its top while the core runs,
        // between core edges, and the RTL takes it from there.
        begin_case("CORE_RESET_COUNT saturation");
        wait_sys(200);
        check(u_a.rst_core_n === 1'b1, "core of module A not running before the deposit");
        @(negedge core_clk);
        u_a.u_supervisor.u_regs.core_reset_count = SATURATION_START;
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == SATURATION_START, "CORE_RESET_COUNT deposit not read back");
        expected_count = {1'b0, SATURATION_START};

        for (i = 0; i < 6; i = i + 1) begin
            if (i == 3) begin
                @(negedge core_clk);
                pll_core = 1'b0;
                #3000;
                pll_core = 1'b1;
                #5000;
                wait (u_a.rst_core_n === 1'b1 && u_b.rst_core_n === 1'b1);
            end else begin
                write_reg(0, RESET_CONTROL, 32'h10);
                wait (u_a.rst_core_n === 1'b0);
                wait (u_a.rst_core_n === 1'b1);
            end
            wait_sys(20);
            if (expected_count < 33'h0_FFFF_FFFF)
                expected_count = expected_count + 33'd1;
            read_reg(0, CORE_RESET_COUNT, value);
            $display("%t: CORE_RESET_COUNT %h after core reset %0d of the case, expected %h", $realtime,
                     value, i + 1, expected_count[31:0]);
            check(value == expected_count[31:0], "CORE_RESET_COUNT wrapped or left its top value");
        end
        check(value == 32'hFFFF_FFFF, "CORE_RESET_COUNT did not reach 2^32 - 1");

        write_reg(0, CORE_RESET_COUNT, 32'd0);
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == 32'd0, "CORE_RESET_COUNT at its top not cleared by a write");
        write_reg(0, RESET_CONTROL, 32'h10);
        wait (u_a.rst_core_n === 1'b0);
        wait (u_a.rst_core_n === 1'b1);
        wait_sys(20);
        read_reg(0, CORE_RESET_COUNT, value);
        check(value == 32'd1, "CORE_RESET_COUNT does not count again after its clear");
        end_case;

        // ---- summary -------------------------------------------------------
        check(u_a.mask_violations == 0 && u_b.mask_violations == 0, "mask handshake violated");
        check(time_errors == 0, "time differs from the scanner time");
        $display("mask checks: %0d sys resets of A, %0d violations", u_a.sys_resets,
                 u_a.mask_violations);
        $display("seals: %0d OK, %0d dropped, %0d open segments dropped",
                 u_a.seals_ok, u_a.seals_dropped, u_a.opens_dropped);
        $display("time errors: %0d", time_errors);
        $display("RESULT: %0d cases, %0d missed, %0d errors", cases, missed_cases, failures);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("RESULT: time-out");
        $finish;
    end

endmodule
