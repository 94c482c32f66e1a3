// ============================================================================
// tb_regmap.v : register accesses timed against design events
// ============================================================================
`timescale 1ns/1fs
module tb_regmap;

`ifdef NETLIST
    // The netlist keeps none of the names used here.
    function handles(input [8*32-1:0] name);
        handles = 1'b0;
    endfunction

    task apply(input [8*32-1:0] name, input real value);
        begin end
    endtask

    task report;
        begin end
    endtask
`else

    // ========================================================================
    // Settings and results
    // ========================================================================
    integer checks_expected;
    integer checks_done = 0;
    integer failures    = 0;
    integer core_cycle  = 0;

    initial begin
        if (!$value$plusargs("regmap_checks=%d", checks_expected)) checks_expected = 0;
    end

    wire        clk_core   = tb_top.dut.clk_core;
    wire        clk_host   = tb_top.dut.clk_host;
    wire        clk_sys    = tb_top.dut.clk_sys;
    wire        rst_core_n = tb_top.dut.rst_core_n;
    wire        rbus_valid = tb_top.dut.u_pet_chip.u_reg_port.rbus_valid;
    wire        rbus_write = tb_top.dut.u_pet_chip.u_reg_port.rbus_write;
    wire [15:0] rbus_addr  = tb_top.dut.u_pet_chip.u_reg_port.rbus_addr;

    always @(posedge clk_core)
        core_cycle <= core_cycle + 1;

    task fail(input [8*96-1:0] message);
        begin
            $display("tb: FAIL %0.3f us %0s", $realtime / 1000.0, message);
            failures = failures + 1;
        end
    endtask

    task step_mark(input integer number, input integer count);
        begin
            @(negedge tb_top.usb_clk);
            tb_top.u_host.marks[number] = count;
        end
    endtask

    task wait_holding;
        begin
            @(negedge tb_top.usb_clk);
            while (tb_top.u_host.holding !== 1'b1)
                @(negedge tb_top.usb_clk);
        end
    endtask

    // ========================================================================
    // Saturation
    // ========================================================================
    // Four counters, one per register block, are preloaded.  SEGMENTS_RECORDED
    // and RECORDS_SENT go to one below their maximum, so two real increments
    // must leave them at the maximum.  REQUEST_COUNT[7] and FRAME_LOSS_COUNT A
    // go to their maximum, because a channel sees about one request in the
    // few segments recorded here and a frame loss costs a retraining of about
    // 170 us.  Each counter needs one increment more than its distance to the
    // maximum.  The preload is a force released at once, which the flops keep
    // until their next clock edge.
    localparam COUNTERS = 4;
    localparam [31:0] RECORDED_PRELOAD = 32'hFFFF_FFFE;
    localparam [31:0] REQUEST_PRELOAD  = 32'hFFFF_FFFF;
    localparam [31:0] SENT_PRELOAD     = 32'hFFFF_FFFE;
    localparam [15:0] FRAME_PRELOAD    = 16'hFFFF;

    reg          preloaded = 1'b0;
    integer      steps      [0:COUNTERS-1];
    integer      steps_read [0:COUNTERS-1];
    integer      steps_needed [0:COUNTERS-1];
    reg   [15:0] counter_addr [0:COUNTERS-1];
    integer      counter, short_counters;

    initial begin
        counter_addr[0] = 16'h0024;
        counter_addr[1] = 16'h0077;
        counter_addr[2] = 16'h0028;
        counter_addr[3] = 16'h0027;
        steps_needed[0] = 32'hFFFF_FFFF - RECORDED_PRELOAD + 1;
        steps_needed[1] = 32'hFFFF_FFFF - REQUEST_PRELOAD + 1;
        steps_needed[2] = 32'hFFFF_FFFF - SENT_PRELOAD + 1;
        steps_needed[3] = 16'hFFFF - FRAME_PRELOAD + 1;
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            steps[counter]      = 0;
            steps_read[counter] = 0;
        end
    end

    wire       recorded_step = tb_top.dut.u_speed_bridge.u_registers.recorded_event;
    wire       request_step  = tb_top.dut.u_pet_chip.u_chip_core.registers.request_increment[7];
    wire [3:0] sent_step     = tb_top.dut.u_pet_chip.u_link_tx.sent_records;
    wire [3:0] frame_step    = tb_top.dut.u_pet_chip.u_supervisor.u_regs.delta_frame_a;

    always @(posedge clk_core) begin
        if (preloaded && rst_core_n) begin
            steps[0] = steps[0] + recorded_step;
            steps[1] = steps[1] + request_step;
            steps[2] = steps[2] + sent_step;
            steps[3] = steps[3] + frame_step;
        end
        for (counter = 0; counter < COUNTERS; counter = counter + 1)
            if (preloaded && rbus_valid && !rbus_write && rbus_addr == counter_addr[counter])
                steps_read[counter] = steps[counter];
    end

    task preload;
        begin
            @(negedge clk_core);
            force tb_top.dut.u_speed_bridge.u_registers.recorded                = RECORDED_PRELOAD;
            force tb_top.dut.u_pet_chip.u_chip_core.registers.counter[55].value = REQUEST_PRELOAD;
            force tb_top.dut.u_pet_chip.u_link_tx.records_sent                  = SENT_PRELOAD;
            force tb_top.dut.u_pet_chip.u_supervisor.u_regs.frame_count_a       = FRAME_PRELOAD;
            #(1.0);
            release tb_top.dut.u_speed_bridge.u_registers.recorded;
            release tb_top.dut.u_pet_chip.u_chip_core.registers.counter[55].value;
            release tb_top.dut.u_pet_chip.u_link_tx.records_sent;
            release tb_top.dut.u_pet_chip.u_supervisor.u_regs.frame_count_a;
            preloaded = 1'b1;
            $display("tb: %0.3f us SEGMENTS_RECORDED, REQUEST_COUNT[7], RECORDS_SENT and FRAME_LOSS_COUNT A preloaded",
                     $realtime / 1000.0);
            step_mark(10, tb_top.u_host.marks[10] + 1);
        end
    endtask

    // ========================================================================
    // Counter write in the cycle of an increment
    // ========================================================================
    // The bridge rule: a write clears SEGMENTS_REPLAYED in its register-bus
    // cycle and only later increments count.  tb_words[3] carries the
    // value expected at each read to the host script.
    wire        replayed_step = tb_top.dut.u_speed_bridge.u_registers.replayed_event;
    wire [1:0]  replay_state  = tb_top.dut.u_speed_bridge.u_replayer.state;
    wire [10:0] replay_index  = tb_top.dut.u_speed_bridge.u_replayer.index;
    wire [11:0] replay_length = tb_top.dut.u_speed_bridge.u_replayer.length;

    integer replayed_after = 0;
    integer last_write_cycle = -1, last_step_cycle = -1000;

    always @(posedge clk_core) begin
        if (rst_core_n && rbus_valid && !rbus_write && rbus_addr == 16'h0026)
            tb_top.u_host.tb_words[3] = replayed_after;
        if (!rst_core_n)
            replayed_after = 0;
        else if (rbus_valid && rbus_write && rbus_addr == 16'h0026) begin
            replayed_after   = 0;
            last_write_cycle = core_cycle;
        end else if (replayed_step)
            replayed_after = replayed_after + 1;
        if (rst_core_n && replayed_step)
            last_step_cycle = core_cycle;
    end

    integer attempt, lead, target, offset, write_cycle, next_step, wait_cycles;
    integer write_hits = 0;

    function integer write_target(input integer number);
        case (number % 4)
            1:       write_target = 0;
            2:       write_target = -1;
            3:       write_target = 1;
            default: write_target = 0;
        endcase
    endfunction

    task counter_write(input integer attempts);
        begin
            lead = 7;
            for (attempt = 1; attempt <= attempts; attempt = attempt + 1) begin
                target = write_target(attempt);
                wait_holding;
                @(posedge clk_core);
                while (!(replay_state == 2'd2 && replay_length > lead + 1 &&
                         {1'b0, replay_index} == replay_length - 12'd1 - lead[11:0]))
                    @(posedge clk_core);
                step_mark(9, attempt);

                // the write, then the nearest increment on either side
                wait_cycles = 0;
                while (!(rbus_valid && rbus_write && rbus_addr == 16'h0026) && wait_cycles < 200) begin
                    @(posedge clk_core);
                    wait_cycles = wait_cycles + 1;
                end
                // The step tracker of this edge has run after the delay.  Steps
                // come once a segment, so last_step_cycle is the step nearest
                // the write when the window below ends.
                write_cycle = core_cycle;
                #(1.0);
                next_step   = -1;
                repeat (8) begin
                    @(posedge clk_core);
                    if (next_step < 0 && replayed_step)
                        next_step = core_cycle;
                end
                if (wait_cycles >= 200) begin
                    fail("held counter write not seen on the register bus");
                    offset = 1000;
                end else if (next_step >= 0 && write_cycle - last_step_cycle > next_step - write_cycle)
                    offset = write_cycle - next_step;
                else
                    offset = write_cycle - last_step_cycle;
                if (last_step_cycle == write_cycle)
                    offset = 0;
                if (offset == 0)
                    write_hits = write_hits + 1;
                $display("tb: %0.3f us SEGMENTS_REPLAYED write %0d, aimed %0d, %0d cycles from the increment",
                         $realtime / 1000.0, attempt, target, offset);
                if (offset > -20 && offset < 20)
                    lead = lead + offset - write_target(attempt + 1);
            end
            if (write_hits == 0)
                fail("no counter write met an increment in its cycle");
            else
                checks_done = checks_done + 1;
        end
    endtask

    // ========================================================================
    // Segment lengths
    // ========================================================================
    // Each segment replayed is matched by its first sample time with its
    // open in sys, and its length must be a SEG_LENGTH that core sent within
    // SETTLE of sending time before the open, or the value it held at the
    // start of that window.  Core sends nothing while it is in reset and for
    // SOURCE_HOLD core cycles after the release, in which the bus source
    // holds its request low, so sys keeps the value sent before the reset.
    // That quiet time is left out of the window, which decides the length of
    // a segment opened in a core reset.  With +length_checks,
    // +regmap_checks or +segment_log a segment whose open was not seen fails
    // the run, and with +segment_log every checked segment is logged as
    // TIME LENGTH for petmodel check.  +quiet_segments=N asks for at least N
    // checked segments opened in or near a core reset.  The plants
    // +plant_open_miss=N (open N is not recorded) and +plant_reset_length
    // (the recorder takes SEG_LENGTH 2048 at a core reset) must fail the run.
    // Segments are taken at the bridge's port, so played ones are left out.
    localparam real SETTLE      = 400.0;
    localparam      SOURCE_HOLD = 31;
    localparam      OPENS       = 4096;
    localparam      QUIETS      = 64;

    reg  [8*256-1:0] log_name;
    integer          log_file = 0;
    reg              length_checks = 1'b0;
    integer          quiet_needed = 0, plant_open = -1;
    reg              plant_length = 1'b0;

    initial begin
        #(0.001);
        if ($value$plusargs("segment_log=%s", log_name)) begin
            log_file = $fopen(log_name, "w");
            if (log_file == 0)
                $fatal(1, "tb: cannot write the segment log %0s", log_name);
        end
        length_checks = checks_expected > 0 || log_file != 0 || $test$plusargs("length_checks");
        if (!$value$plusargs("quiet_segments=%d", quiet_needed)) quiet_needed = 0;
        if (!$value$plusargs("plant_open_miss=%d", plant_open)) plant_open = -1;
        plant_length = $test$plusargs("plant_reset_length");
    end

    reg  [47:0] open_time   [0:OPENS-1];
    real        open_moment [0:OPENS-1];
    integer     opens = 0;

    wire        open_now     = tb_top.dut.u_speed_bridge.u_recorder.open_now;
    wire [47:0] open_stamp   = tb_top.dut.u_speed_bridge.u_recorder.cap_time;
    wire [11:0] length_core  = tb_top.dut.u_speed_bridge.u_registers.seg_length;
    wire [31:0] rbus_wdata   = tb_top.dut.u_pet_chip.u_reg_port.rbus_wdata;

    always @(posedge clk_sys) begin
        if (tb_top.dut.rst_sys_n && open_now && opens == plant_open) begin
            $display("tb: %0.3f us planted open miss, open %0d not recorded", $realtime / 1000.0, opens);
            opens = opens + 1;
        end else if (tb_top.dut.rst_sys_n && open_now) begin
            open_time[opens % OPENS]   = open_stamp;
            open_moment[opens % OPENS] = $realtime;
            opens = opens + 1;
        end
    end

    // value written, by the rule of the interface specification
    reg  [11:0] length_written = 12'd2048;
    reg         register_differs = 1'b0;

    always @(negedge clk_core) begin
        if (!rst_core_n)
            length_written = 12'd2048;
        else begin
            if (length_checks && length_core !== length_written && !register_differs) begin
                fail("SEG_LENGTH register differs from the value written");
                register_differs = 1'b1;
            end
            if (rbus_valid && rbus_write && rbus_addr == 16'h0006 && rbus_wdata[3:0] == 4'd0 &&
                rbus_wdata >= 32'd64 && rbus_wdata <= 32'd2048)
                length_written = rbus_wdata[11:0];
        end
    end

    // quiet intervals, from the start of a core reset to the end of the hold
    reg      quiet = 1'b1;
    integer  quiets = 1, since_release = 0;
    real     quiet_start [0:QUIETS-1];
    real     quiet_end   [0:QUIETS-1];

    initial begin
        quiet_start[0] = 0.0;
        quiet_end[0]   = 0.0;
    end

    always @(negedge rst_core_n)
        if (!quiet) begin
            quiet                        = 1'b1;
            quiet_start[quiets % QUIETS] = $realtime;
            quiets                       = quiets + 1;
        end

    always @(negedge rst_core_n)
        if (plant_length && $realtime > 0.0) begin
            force tb_top.dut.u_speed_bridge.u_recorder.seg_length = 12'd2048;
            $display("tb: %0.3f us planted SEG_LENGTH 2048 in the recorder for the core reset", $realtime / 1000.0);
        end

    always @(posedge rst_core_n)
        if (plant_length)
            release tb_top.dut.u_speed_bridge.u_recorder.seg_length;

    // history of the value sent, kept only while core sends
    localparam CHANGES = 64;
    reg  [11:0] length_value  [0:CHANGES-1];
    real        length_moment [0:CHANGES-1];
    integer     changes = 0;
    reg  [11:0] length_now = 12'd2048;

    initial begin
        length_value[0]  = 12'd2048;
        length_moment[0] = 0.0;
        changes          = 1;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n)
            since_release = 0;
        else if (since_release < SOURCE_HOLD)
            since_release = since_release + 1;
        if (quiet && rst_core_n && since_release >= SOURCE_HOLD) begin
            quiet                          = 1'b0;
            quiet_end[(quiets - 1) % QUIETS] = $realtime;
        end
        if (!quiet && length_written !== length_now) begin
            length_value[changes % CHANGES]  = length_written;
            length_moment[changes % CHANGES] = $realtime;
            changes    = changes + 1;
            length_now = length_written;
        end
    end

    function [11:0] length_at(input real moment);
        integer index;
        begin
            length_at = length_value[0];
            for (index = (changes > CHANGES ? changes - CHANGES : 0); index < changes; index = index + 1)
                if (length_moment[index % CHANGES] <= moment)
                    length_at = length_value[index % CHANGES];
        end
    endfunction

    // start of the SETTLE of sending time that ends at a moment
    function real sending_start(input real moment);
        integer index;
        real    cursor, remaining, interval_end;
        reg     done;
        begin
            cursor    = moment;
            remaining = SETTLE;
            done      = 1'b0;
            for (index = quiets - 1; index >= 0 && index >= quiets - QUIETS && !done; index = index - 1) begin
                interval_end = (quiet && index == quiets - 1) ? moment : quiet_end[index % QUIETS];
                if (quiet_start[index % QUIETS] < cursor) begin
                    if (interval_end < cursor && cursor - interval_end >= remaining) begin
                        done = 1'b1;
                    end else begin
                        if (interval_end < cursor)
                            remaining = remaining - (cursor - interval_end);
                        cursor = quiet_start[index % QUIETS];
                    end
                end
            end
            sending_start = cursor - remaining;
        end
    endfunction

    // whether a length was sent in the window or held at its start
    function length_allowed(input integer samples, input real from, input real moment);
        integer index;
        begin
            length_allowed = samples == length_at(from);
            for (index = (changes > CHANGES ? changes - CHANGES : 0); index < changes; index = index + 1)
                if (length_moment[index % CHANGES] > from && length_moment[index % CHANGES] <= moment &&
                    samples == length_value[index % CHANGES])
                    length_allowed = 1'b1;
        end
    endfunction

    function opened_quiet(input real from, input real moment);
        integer index;
        begin
            opened_quiet = 1'b0;
            for (index = quiets - 1; index >= 0 && index >= quiets - QUIETS; index = index - 1)
                if (quiet_start[index % QUIETS] <= moment && quiet_start[index % QUIETS] > 0.0 &&
                    ((quiet && index == quiets - 1) || quiet_end[index % QUIETS] > from))
                    opened_quiet = 1'b1;
        end
    endfunction

    integer     segment_samples = 0, segments_checked = 0, segments_logged = 0, segments_undecided = 0;
    integer     segments_quiet = 0, search;
    real        segment_open, segment_from;
    reg         segment_known = 1'b0;
    reg  [47:0] segment_time;

    always @(posedge clk_core) begin
        if (rst_core_n && tb_top.dut.bridge_seg_valid) begin
            if (tb_top.dut.bridge_seg_first) begin
                segment_samples = 0;
                segment_known   = 1'b0;
                segment_time    = tb_top.dut.bridge_seg_time;
                for (search = opens - 1; search >= 0 && search >= opens - OPENS && !segment_known;
                     search = search - 1)
                    if (open_time[search % OPENS] == tb_top.dut.bridge_seg_time) begin
                        segment_known = 1'b1;
                        segment_open  = open_moment[search % OPENS];
                    end
            end
            segment_samples = segment_samples + 1;
            if (tb_top.dut.bridge_seg_last && length_checks) begin
                if (!segment_known) begin
                    segments_undecided = segments_undecided + 1;
                    fail("replayed segment without an open seen in sys, its length is undecided");
                    $display("tb:   %0d samples from time %0d, %0d opens seen", segment_samples, segment_time, opens);
                end else begin
                    segment_from     = sending_start(segment_open);
                    segments_checked = segments_checked + 1;
                    if (opened_quiet(segment_from, segment_open))
                        segments_quiet = segments_quiet + 1;
                    if (!length_allowed(segment_samples, segment_from, segment_open)) begin
                        fail("segment length is not a SEG_LENGTH sent before its open");
                        $display("tb:   %0d samples, SEG_LENGTH %0d at %0.3f us to %0d at the open at %0.3f us",
                                 segment_samples, length_at(segment_from), segment_from / 1000.0,
                                 length_at(segment_open), segment_open / 1000.0);
                    end else if (log_file != 0) begin
                        $fdisplay(log_file, "%0d %0d", segment_time, segment_samples);
                        segments_logged = segments_logged + 1;
                    end
                end
                segment_known = 1'b0;
            end
        end
    end

    // ========================================================================
    // Access in the first host cycle after a core reset
    // ========================================================================
    // The core reset is held while the host waits with the last byte of a
    // write.  The reset chain only moves on core edges, which fall 9/8 of a
    // host period apart, so the release is aimed from the observed phase of
    // both clocks: the byte is let go in the host cycle for which a core edge
    // lies inside the host period that the aim asks for, at least
    // EDGE_MARGIN away from host edges.  Both latencies are measured at every
    // attempt and used for the next.  An access started while core is still
    // seen in reset must be answered RESET and never reach the register bus,
    // one started later must reach it.
    localparam real EDGE_MARGIN = 1.5;

    wire core_run_host = tb_top.dut.u_host_bridge.core_run;
    wire access_start  = tb_top.dut.u_host_bridge.access_start;

    integer first_hits = 0, first_before = 0, first_after = 0;
    integer host_edges = 0, run_edge = -1, access_edge = -1, rise_edge = -1;
    integer release_cycle, access_cycle = -1;
    integer byte_latency = 5, run_latency = 4, byte_edge, aim_edge, core_steps;
    real    host_time = 0.0, host_period = 16.6666, core_time = 0.0, core_period = 18.75;
    real    window_start, rise_time, release_time, rise_seen;
    reg     watching = 1'b0, performed = 1'b0, planned;
    reg  [15:0] held_addr;

    always @(posedge clk_host) begin
        host_edges = host_edges + 1;
        if (host_time > 0.0)
            host_period = $realtime - host_time;
        host_time = $realtime;
        if (watching && run_edge < 0 && core_run_host === 1'b1)
            run_edge = host_edges;
        if (watching && access_edge < 0 && access_start === 1'b1)
            access_edge = host_edges;
    end

    always @(posedge clk_core) begin
        if (core_time > 0.0)
            core_period = $realtime - core_time;
        core_time = $realtime;
        if (watching && !performed && rbus_valid && rbus_write && rbus_addr == held_addr) begin
            performed    = 1'b1;
            access_cycle = core_cycle;
        end
    end

    always @(posedge rst_core_n)
        if (watching && rise_edge < 0) begin
            rise_edge = host_edges;
            rise_seen = $realtime;
        end

    function integer first_target(input integer number);
        case (number % 4)
            2:       first_target = -1;
            3:       first_target = 1;
            default: first_target = 0;
        endcase
    endfunction

    task first_access(input integer attempts);
        begin
            for (attempt = 1; attempt <= attempts; attempt = attempt + 1) begin
                target = first_target(attempt);
                wait_holding;
                held_addr = tb_top.u_host.addr[15:0];

                force tb_top.dut.u_pet_chip.u_supervisor.u_core_reset.chain = 2'b00;
                repeat (40) @(posedge clk_core);
                if (core_run_host !== 1'b0)
                    fail("host side still sees core running 40 cycles into the reset");
                run_edge    = -1;
                access_edge = -1;
                rise_edge   = -1;
                performed   = 1'b0;
                watching    = 1'b1;

                // host cycle of the byte and core edge of the release
                @(negedge tb_top.usb_clk);
                byte_edge = host_edges;
                planned   = 1'b0;
                while (!planned) begin
                    byte_edge    = byte_edge + 1;
                    aim_edge     = byte_edge + byte_latency - target - run_latency;
                    window_start = host_time + (aim_edge - host_edges) * host_period;
                    core_steps   = $rtoi((window_start + EDGE_MARGIN - core_time) / core_period) + 1;
                    rise_time    = core_time + core_steps * core_period;
                    if (rise_time - core_period >= window_start + EDGE_MARGIN)
                        rise_time = rise_time - core_period;
                    release_time = rise_time - 1.5 * core_period;
                    planned = rise_time <= window_start + host_period - EDGE_MARGIN &&
                              release_time > $realtime + 1.0;
                end

                fork
                    begin
                        #(release_time - $realtime);
                        release tb_top.dut.u_pet_chip.u_supervisor.u_core_reset.chain;
                        release_cycle = core_cycle;
                    end
                    begin
                        while (host_edges < byte_edge)
                            @(negedge tb_top.usb_clk);
                        tb_top.u_host.marks[11] = attempt;
                    end
                join

                // host edges at which core is first seen running and the access starts
                wait_cycles = 0;
                while ((run_edge < 0 || access_edge < 0) && wait_cycles < 400) begin
                    @(posedge clk_host);
                    wait_cycles = wait_cycles + 1;
                end
                if (run_edge < 0 || access_edge < 0 || rise_edge < 0) begin
                    fail("held write or core release not seen by the host bridge");
                    offset = 1000;
                end else begin
                    offset       = access_edge - run_edge;
                    byte_latency = access_edge - byte_edge;
                    run_latency  = run_edge - rise_edge;
                end

                // the register bus must carry the write exactly when it started with core running
                repeat (60) @(posedge clk_core);
                watching = 1'b0;
                if (performed != (offset >= 0 && offset < 1000))
                    fail("access after the core release performed against the host bridge's view");
                if (offset == 0)
                    first_hits = first_hits + 1;
                if (offset == -1)
                    first_before = first_before + 1;
                if (offset == 1)
                    first_after = first_after + 1;
                $display("tb: %0.3f us write to %h %0d host cycles after core is seen running (aimed %0d), %0s",
                         $realtime / 1000.0, held_addr, offset, target,
                         performed ? "performed" : "not performed");
                $display("tb:   core reset ends %0.3f ns after a host edge, byte %0d and core run %0d host cycles to the bridge",
                         rise_seen - (host_time - (host_edges - rise_edge) * host_period), byte_latency, run_latency);
                if (performed)
                    $display("tb:   on the register bus %0d core cycles after the release of the reset chain",
                             access_cycle - release_cycle);
            end
            if (first_hits == 0 || first_before == 0 || first_after == 0)
                fail("no access started in the first host cycle after the core reset, or none one cycle either side");
            else
                checks_done = checks_done + 1;
        end
    endtask

    // ========================================================================
    // Core reset between two replays
    // ========================================================================
    // The reset request is held from just after the last sample of a
    // replayed segment, so the reset cuts no replay whose marker was sent.
    // The buffer just replayed returns in the reset, and the recorder opens a
    // segment in it with the SEG_LENGTH sent before the reset.
    task reset_after_segment(input real hold_us);
        begin
            @(posedge clk_core);
            while (!(rst_core_n && tb_top.dut.seg_valid && tb_top.dut.seg_last))
                @(posedge clk_core);
            #(1.0);
            force tb_top.dut.u_pet_chip.u_supervisor.core_rst_req_n = 1'b0;
            $display("tb: %0.3f us core reset after the end of a replayed segment, held for %0g us",
                     $realtime / 1000.0, hold_us);
            #(hold_us * 1000.0);
            release tb_top.dut.u_pet_chip.u_supervisor.core_rst_req_n;
        end
    endtask

    // ========================================================================
    // Events and report
    // ========================================================================
    function handles(input [8*32-1:0] name);
        handles = name == "preload_counters" || name == "counter_write" || name == "first_access" ||
                  name == "core_reset_after_segment";
    endfunction

    task apply(input [8*32-1:0] name, input real value);
        begin
            if (name == "preload_counters")
                preload;
            else if (name == "counter_write")
                counter_write($rtoi(value));
            else if (name == "core_reset_after_segment")
                reset_after_segment(value);
            else
                first_access($rtoi(value));
        end
    endtask

    task report;
        begin
            if (preloaded) begin
                short_counters = 0;
                for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
                    $display("tb: counter %h preloaded, %0d increments before its last read, %0d needed",
                             counter_addr[counter], steps_read[counter], steps_needed[counter]);
                    if (steps_read[counter] < steps_needed[counter])
                        short_counters = short_counters + 1;
                end
                if (short_counters != 0)
                    fail("a preloaded counter saw too few increments to reach and hold its maximum");
                else
                    checks_done = checks_done + 1;
            end
            $display("tb: segments checked against SEG_LENGTH %0d, of them opened near a core reset %0d, undecided %0d",
                     segments_checked, segments_quiet, segments_undecided);
            if (segments_quiet < quiet_needed)
                fail("too few checked segments opened near a core reset");
            if (length_checks && segments_checked == 0)
                fail("no replayed segment was checked against SEG_LENGTH");
            if (log_file != 0) begin
                $fclose(log_file);
                $display("tb: segments logged with their length %0d", segments_logged);
            end
            $display("tb: counter writes in the cycle of an increment %0d, accesses in the first cycle %0d, one before %0d, one after %0d",
                     write_hits, first_hits, first_before, first_after);
            if (checks_done != checks_expected)
                fail("register map checks done differ from +regmap_checks");
            $display("tb: register map checks %0d of %0d, failures %0d", checks_done, checks_expected, failures);
            tb_top.u_host.failures = tb_top.u_host.failures + failures;
        end
    endtask
`endif

endmodule
