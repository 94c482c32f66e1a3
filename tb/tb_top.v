// ============================================================================
// tb_top.v : top-level testbench at the board pins
// ============================================================================
`timescale 1ns/1fs
module tb_top #(
    parameter [47:0] L_CAP           = 48'd18,
    parameter        STIMULUS_FILE   = "stim.hex",
    parameter        DEPTH           = 1 << 20,
    parameter        COMMAND_TIMEOUT = 8192
);

    // ========================================================================
    // Settings
    // ========================================================================
    reg [8*256-1:0] events_file;
    integer         sync_log2p, timeout_us, drain_us, seed, pattern_min;
    reg [63:0]      sync_start;
    real            sync_delay, osc_ppm, tpd_a, tpd_b, drift_a, drift_b, lane_skew;

    initial begin
        if (!$value$plusargs("events=%s", events_file)) events_file = "";
        if (!$value$plusargs("sync_log2p=%d", sync_log2p)) sync_log2p = 10;
        if (!$value$plusargs("sync_start=%d", sync_start)) sync_start = 0;
        if (!$value$plusargs("sync_delay=%f", sync_delay)) sync_delay = 6.25;
        if (!$value$plusargs("osc_ppm=%f", osc_ppm))       osc_ppm = 0.0;
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000;
        if (!$value$plusargs("drain_us=%d", drain_us))     drain_us = 20;
        if (!$value$plusargs("seed=%d", seed))             seed = 1;
        if (!$value$plusargs("tpd_a=%f", tpd_a))           tpd_a = 3.0;
        if (!$value$plusargs("tpd_b=%f", tpd_b))           tpd_b = 3.0;
        if (!$value$plusargs("drift_a=%f", drift_a))       drift_a = 0.0;
        if (!$value$plusargs("drift_b=%f", drift_b))       drift_b = 0.0;
        if (!$value$plusargs("lane_skew=%f", lane_skew))   lane_skew = 0.2;
        if (!$value$plusargs("pattern_min=%d", pattern_min)) pattern_min = 0;
    end

    // ========================================================================
    // Clocks
    // ========================================================================
    localparam real SYS_PERIOD = 12.5;
    localparam real OSC_PERIOD = 40.0;

    // Clock distribution: the ADCs always see dist_clk, while the FPGA pin
    // can be stopped to model a loss of the system clock at the board.
    reg dist_clk = 1'b0;
    reg sys_stop = 1'b0;
    reg sys_clk_pin = 1'b0;

    always #(SYS_PERIOD / 2.0) dist_clk = !dist_clk;

    always @(dist_clk)
        if (!sys_stop || sys_clk_pin)
            sys_clk_pin <= dist_clk;

    // The oscillator carries a frequency offset in ppm against the
    // distribution, applied as a real half period.  The USB clock comes
    // from the host model.
    reg osc_clk = 1'b0;

    initial begin
        #(3.1);
        forever #(OSC_PERIOD / 2.0 * (1.0 + osc_ppm * 1.0e-6)) osc_clk = !osc_clk;
    end

    // ========================================================================
    // Sample time and sync
    // ========================================================================
    // sample_time is the time of the sample the ADCs take at each rising
    // edge of dist_clk; sync pulses mark the multiples of P from sync_start.
    reg  [63:0] sample_time = 64'd0;
    reg         sync_pin = 1'b0;
    integer     sync_drop = 0;
    reg         sync_noise = 1'b0;
    wire [63:0] period_mask = (64'd1 << sync_log2p) - 64'd1;

    always @(posedge dist_clk)
        sample_time <= sample_time + 64'd1;

    // The pulse is made on sync_clk, a copy of dist_clk whose falling edges
    // come sync_delay after a rising edge of dist_clk.  sample_time is stable
    // between rising edges, so every delay names the same sample.  A delay of
    // exactly one period is refused, because the Verilator run went wrong on
    // a pulse placed on the sys edge and the cause was not found.
    reg  sync_clk = 1'b0;
    real sync_shift;

    always @(posedge dist_clk) begin
        sync_shift = sync_delay - SYS_PERIOD / 2.0;
        if (sync_shift < 0.0) sync_shift = sync_shift + SYS_PERIOD;
        if (sync_shift > 0.0) #(sync_shift);
        sync_clk = 1'b1;
    end

    always @(negedge dist_clk) begin
        if (sync_shift > 0.0) #(sync_shift);
        sync_clk = 1'b0;
    end

    // the pulse changes on the falling edge, centred on the sampling edge
    always @(negedge sync_clk) begin
        if (sync_noise) begin
            sync_pin   <= 1'b1;
            sync_noise <= 1'b0;
        end else if (sample_time >= sync_start && (sample_time & period_mask) == 64'd0) begin
            if (sync_drop > 0) begin
                sync_pin  <= 1'b0;
                sync_drop <= sync_drop - 1;
            end else begin
                sync_pin <= 1'b1;
            end
        end else begin
            sync_pin <= 1'b0;
        end
    end

    // ========================================================================
    // Board events
    // ========================================================================
    // One event per line: host event code, delay in us, name, value.  A line
    // fires when the host script has raised its code, after the delay.
    //   sys_stop   US     stop the system clock pin for US microseconds
    //   sync_drop  N      leave out the next N sync pulses
    //   sync_noise 0      one pulse on a sample that is no multiple of P
    //   osc_ppm    PPM    oscillator offset from now on
    //   frame_error_a N   N bit errors on the frame lane of ADC A (_b for B)
    //   bitclock_stop_a US  bit clock, frame lane and data lanes of ADC A held
    //                     for US microseconds, then sent on (_b for B)
    //   drift_a    NS     output delay drift of ADC A in ns per us (_b for B)
    //   link_reset US     hold the link reset request for US microseconds
    //   fifo_refuse US    the link FIFO refuses writes for US microseconds
    //   reset_cap_l N     reset of one domain for N of its cycles (_cap_r, _sys,
    //                     _core, _link, _host, _sup), in tb_resets
    //   reset_link_record N  link reset for N cycles inside a record frame
    //   core_after_ack 0  core reset from the first core edge after the ACK
    //                     of the next RESET_CONTROL write with the core bit
    //   core_reset US     hold the core reset request for US microseconds
    //   sync_delay NS     sync pulse edges NS after the rising sys_clk edge
    //   sync_single NS    the same for the next pulse only
    //   preload_counters 0, counter_write N, first_access N
    //                     register map events of N attempts, in tb_regmap
    //   core_reset_after_segment US  core reset request held for US
    //                     microseconds from the end of a replay, in tb_regmap
    wire           usb_clk;
    reg [8*32-1:0]  event_name;
    real           event_delay, event_value, sync_restore;
    integer        event_trigger, event_fd, event_fields, events_done, event_char;


    localparam MAX_EVENTS = 64;
    integer        event_count = 0, event_index;
    integer        event_triggers [0:MAX_EVENTS-1];
    real           event_delays   [0:MAX_EVENTS-1];
    real           event_values   [0:MAX_EVENTS-1];
    reg [8*32-1:0] event_names    [0:MAX_EVENTS-1];

    // the whole file is read first, so a bad line stops the run at once
    initial begin
        events_done = 0;
        #(0.001);
        if (events_file != "") begin
            event_fd = $fopen(events_file, "r");
            if (event_fd == 0)
                $fatal(1, "tb: cannot open events file %0s", events_file);
            // Read a character at a time to skip comments, then $fscanf the
            // fields, because $sscanf of a $fgets line differs between the
            // two simulators.
            event_char = $fgetc(event_fd);
            while (event_char != -1) begin
                if (event_char == "#" || event_char == " " || event_char == 9 || event_char == 10 ||
                    event_char == 13) begin
                    if (event_char == "#")
                        while (event_char != 10 && event_char != -1)
                            event_char = $fgetc(event_fd);
                    event_char = $fgetc(event_fd);
                end else begin
                    event_fields = $ungetc(event_char, event_fd);
                    event_fields = $fscanf(event_fd, "%d %f %s %f", event_trigger, event_delay, event_name, event_value);
                    if (event_fields != 4 || event_count == MAX_EVENTS) begin
                        $fatal(1, "tb: unparsed line in %0s near event %0d", events_file, event_count);
                    end else if (event_name != "sys_stop" && event_name != "sync_drop" && event_name != "sync_noise" &&
                                 event_name != "osc_ppm" && event_name != "frame_error_a" &&
                                 event_name != "frame_error_b" && event_name != "drift_a" && event_name != "drift_b" &&
                                 event_name != "bitclock_stop_a" && event_name != "bitclock_stop_b" &&
                                 event_name != "link_reset" && event_name != "fifo_refuse" &&
                                 event_name != "core_reset" && event_name != "sync_delay" &&
                                 event_name != "sync_single" &&
                                 !u_resets.handles(event_name) && !u_regmap.handles(event_name)) begin
                        $fatal(1, "tb: unknown event %0s in %0s", event_name, events_file);
                    end else begin
                        event_triggers[event_count] = event_trigger;
                        event_delays[event_count]   = event_delay;
                        event_names[event_count]    = event_name;
                        event_values[event_count]   = event_value;
                        event_count = event_count + 1;
                    end
                    event_char = $fgetc(event_fd);
                end
            end
            $fclose(event_fd);
            $display("tb: %0d board events from %0s", event_count, events_file);
        end

        for (event_index = 0; event_index < event_count; event_index = event_index + 1) begin
            event_name  = event_names[event_index];
            event_value = event_values[event_index];
            // Polled on the USB clock, because Verilator does not wake a
            // process on a change made in another module's scope.
            while (u_host.event_code != event_triggers[event_index])
                @(posedge usb_clk);
            #(event_delays[event_index] * 1000.0);
            $display("tb: %0.3f us event %0s %0g", $realtime / 1000.0, event_name, event_value);
            if (event_name == "sys_stop") begin
                sys_stop = 1'b1;
                #(event_value * 1000.0);
                sys_stop = 1'b0;
            end else if (event_name == "sync_drop") begin
                sync_drop = $rtoi(event_value);
            end else if (event_name == "sync_noise") begin
                @(posedge dist_clk);
                while ((sample_time & period_mask) <= 64'd1 || (sample_time & period_mask) == period_mask)
                    @(posedge dist_clk);
                sync_noise = 1'b1;
            end else if (event_name == "osc_ppm") begin
                osc_ppm = event_value;
            end else if (event_name == "frame_error_a") begin
                u_adc_a.frame_error_count = $rtoi(event_value);
            end else if (event_name == "frame_error_b") begin
                u_adc_b.frame_error_count = $rtoi(event_value);
            end else if (event_name == "bitclock_stop_a" || event_name == "bitclock_stop_b") begin
                if (event_value <= 0.0)
                    $fatal(1, "tb: bit clock stop of %0g us", event_value);
                if (event_name == "bitclock_stop_a") u_adc_a.lanes_stopped = 1'b1;
                else                                 u_adc_b.lanes_stopped = 1'b1;
                #(event_value * 1000.0);
                if (event_name == "bitclock_stop_a") u_adc_a.lanes_stopped = 1'b0;
                else                                 u_adc_b.lanes_stopped = 1'b0;
            end else if (u_resets.handles(event_name)) begin
                u_resets.apply(event_name, event_value);
            end else if (u_regmap.handles(event_name)) begin
                u_regmap.apply(event_name, event_value);
            end else if (event_name == "drift_a") begin
                u_adc_a.drift_per_us = event_value;
`ifndef NETLIST
            end else if (event_name == "link_reset") begin
                // the request passes the supervisor's flop and reset synchronizer
                force dut.u_pet_chip.u_supervisor.link_rst_req_n = 1'b0;
                #(event_value * 1000.0);
                release dut.u_pet_chip.u_supervisor.link_rst_req_n;
            end else if (event_name == "core_reset") begin
                force dut.u_pet_chip.u_supervisor.core_rst_req_n = 1'b0;
                #(event_value * 1000.0);
                release dut.u_pet_chip.u_supervisor.core_rst_req_n;
            end else if (event_name == "sync_delay" || event_name == "sync_single") begin
                if (event_value <= 0.0 || event_value >= SYS_PERIOD)
                    $fatal(1, "tb: sync delay %0g ns not between 0 and %0g ns", event_value, SYS_PERIOD);
                sync_restore = sync_delay;
                // changed at least two samples from a pulse, so no pulse is cut
                @(posedge dist_clk);
                while (((sample_time + 64'd2) & period_mask) <= 64'd4)
                    @(posedge dist_clk);
                sync_delay = event_value;
                if (event_name == "sync_single") begin
                    @(negedge sync_pin);
                    @(posedge dist_clk);
                    while (((sample_time + 64'd2) & period_mask) <= 64'd4)
                        @(posedge dist_clk);
                    sync_delay = sync_restore;
                end
            end else if (event_name == "fifo_refuse") begin
                // forced at its driver, so the core and the FIFO see the same level
                force dut.u_pet_chip.u_link_tx.u_fifo.wr_ready = 1'b0;
                #(event_value * 1000.0);
                release dut.u_pet_chip.u_link_tx.u_fifo.wr_ready;
`endif
            end else begin
                u_adc_b.drift_per_us = event_value;
            end
            events_done = events_done + 1;
        end
    end

    // ========================================================================
    // Design
    // ========================================================================
    wire [15:0] adc_a_data, adc_b_data;
    wire        adc_a_dclk, adc_a_fclk, adc_b_dclk, adc_b_fclk;
    wire        adc_spi_sclk, adc_spi_mosi, adc_spi_miso;
    wire [1:0]  adc_spi_cs_n, adc_reset_n;
    wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [7:0]  usb_data;
    wire        link_data, link_clk;
    wire [3:0]  status_led;

    // The netlist is synthesized with these parameter values.
`ifdef NETLIST
    pet_proto_top dut (
`else
    pet_proto_top #(
        .L_CAP           (L_CAP),
        .POWER_UP_CYCLES (64),
        .SPI_WAIT        (250),
        .COMMAND_TIMEOUT (COMMAND_TIMEOUT)
    ) dut (
`endif
        .adc_a_data   (adc_a_data),
        .adc_a_dclk   (adc_a_dclk),
        .adc_a_fclk   (adc_a_fclk),
        .adc_b_data   (adc_b_data),
        .adc_b_dclk   (adc_b_dclk),
        .adc_b_fclk   (adc_b_fclk),
        .adc_spi_sclk (adc_spi_sclk),
        .adc_spi_mosi (adc_spi_mosi),
        .adc_spi_miso (adc_spi_miso),
        .adc_spi_cs_n (adc_spi_cs_n),
        .adc_reset_n  (adc_reset_n),
        .sys_clk      (sys_clk_pin),
        .sync_in      (sync_pin),
        .osc_clk      (osc_clk),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n),
        .link_data    (link_data),
        .link_clk     (link_clk),
        .status_led   (status_led)
    );

    // ========================================================================
    // ADCs
    // ========================================================================
    // Both ADCs sample on the distribution clock.  Each side has its own
    // output delay and drift, and every lane a skew of -1, -1/2, 0, 1/2 or 1
    // times lane_skew.  Lanes that share a skew share their time steps, so a
    // run in Verilator takes about 40 % less time than with 2,001 levels.
    adc_model #(
        .FIRST_CHANNEL (0),
        .DEPTH         (DEPTH),
        .STIMULUS_FILE (STIMULUS_FILE),
        .SEED          (11)
    ) u_adc_a (
        .sample_clk (dist_clk),
        .reset_n    (adc_reset_n[0]),
        .spi_sclk   (adc_spi_sclk),
        .spi_mosi   (adc_spi_mosi),
        .spi_cs_n   (adc_spi_cs_n[0]),
        .spi_miso   (adc_spi_miso),
        .data       (adc_a_data),
        .dclk       (adc_a_dclk),
        .fclk       (adc_a_fclk)
    );

    adc_model #(
        .FIRST_CHANNEL (8),
        .DEPTH         (DEPTH),
        .STIMULUS_FILE (STIMULUS_FILE),
        .SEED          (12)
    ) u_adc_b (
        .sample_clk (dist_clk),
        .reset_n    (adc_reset_n[1]),
        .spi_sclk   (adc_spi_sclk),
        .spi_mosi   (adc_spi_mosi),
        .spi_cs_n   (adc_spi_cs_n[1]),
        .spi_miso   (adc_spi_miso),
        .data       (adc_b_data),
        .dclk       (adc_b_dclk),
        .fclk       (adc_b_fclk)
    );

    // The skews come from a linear congruential generator of the testbench,
    // because $random(seed) gives other numbers in Verilator than in Icarus,
    // and the two simulators must run the same waveforms.
    integer    lane;
    reg [31:0] skew_state;

    function real skew_draw;
        input real range;
        begin
            skew_state = skew_state * 32'd1664525 + 32'd1013904223;
            skew_draw  = range * ($signed({1'b0, skew_state[31:16]} % 17'sd5) - 2) / 2.0;
        end
    endfunction

    initial begin
        #(0.001);
        skew_state = seed;
        u_adc_a.output_delay = tpd_a;
        u_adc_b.output_delay = tpd_b;
        u_adc_a.drift_per_us = drift_a;
        u_adc_b.drift_per_us = drift_b;
        for (lane = 0; lane < 17; lane = lane + 1) begin
            u_adc_a.lane_skew[lane] = skew_draw(lane_skew);
            u_adc_b.lane_skew[lane] = skew_draw(lane_skew);
        end
        $display("tb: ADC output delay %0.3f ns (A) and %0.3f ns (B), drift %0g and %0g ns/us",
                 tpd_a, tpd_b, drift_a, drift_b);
        $write("tb: lane skews in ns, A");
        for (lane = 0; lane < 17; lane = lane + 1)
            $write(" %0.2f", u_adc_a.lane_skew[lane]);
        $write(", B");
        for (lane = 0; lane < 17; lane = lane + 1)
            $write(" %0.2f", u_adc_b.lane_skew[lane]);
        $write("\n");
    end

    // ========================================================================
    // Capture stamps
    // ========================================================================
    // Every sample the capture hands to the speed bridge must be the
    // stimulus line named by its stamp, or the test pattern that an ADC sent
    // in its place.  Mismatches in the 256 sys cycles before a frame-lock
    // loss are forgiven, because the capture may pass a bad word before it
    // notices the loss.
    // The netlist keeps too few of these names, so the netlist run leaves the
    // check out and says so.
`ifndef NETLIST
    reg  [191:0] stamp_expected;
    integer      pattern_checks_a = 0, pattern_checks_b = 0;
    reg  [63:0]  stamp_cycle = 64'd0, stamp_first_pending = 64'd0;
    integer      stamp_checks = 0, stamp_errors = 0, stamp_pending = 0, stamp_forgiven = 0;
    integer      stamp_offset, stamp_search;
    reg          stamp_found;
    reg          locks_seen = 1'b0;
    wire         locks = dut.frame_lock_a_sys && dut.frame_lock_b_sys;

    always @(posedge dut.clk_sys) begin
        stamp_cycle <= stamp_cycle + 64'd1;
        locks_seen  <= locks;
        if (locks_seen && !locks && stamp_pending > 0) begin
            stamp_forgiven = stamp_forgiven + stamp_pending;
            stamp_pending  = 0;
        end
        if (stamp_pending > 0 && stamp_cycle - stamp_first_pending >= 64'd256) begin
            stamp_errors  = stamp_errors + stamp_pending;
            stamp_pending = 0;
        end
        if (dut.cap_valid && dut.time_valid && locks && dut.cap_time < DEPTH) begin
            stamp_checks   = stamp_checks + 1;
            stamp_expected = u_adc_a.stimulus[dut.cap_time];
            if (u_adc_a.history_pattern[dut.cap_time % 4096]) begin
                stamp_expected[95:0] = {8{u_adc_a.history_word[dut.cap_time % 4096]}};
                pattern_checks_a     = pattern_checks_a + 1;
            end
            if (u_adc_b.history_pattern[dut.cap_time % 4096]) begin
                stamp_expected[191:96] = {8{u_adc_b.history_word[dut.cap_time % 4096]}};
                pattern_checks_b       = pattern_checks_b + 1;
            end
            if (dut.cap_sample !== stamp_expected) begin
                if (stamp_pending == 0)
                    stamp_first_pending = stamp_cycle;
                stamp_pending = stamp_pending + 1;
                if (stamp_errors + stamp_pending <= 3) begin
                    stamp_found  = 1'b0;
                    stamp_offset = 0;
                    for (stamp_search = -32; stamp_search <= 32; stamp_search = stamp_search + 1)
                        if (u_adc_a.stimulus[(dut.cap_time + stamp_search) % DEPTH] === dut.cap_sample) begin
                            stamp_found  = 1'b1;
                            stamp_offset = stamp_search;
                        end
                    if (stamp_found)
                        $display("tb: %0.3f us capture stamp %0d wrong by %0d samples",
                                 $realtime / 1000.0, dut.cap_time, stamp_offset);
                    else
                        $display("tb: %0.3f us capture stamp %0d wrong, sample not in the stimulus nearby",
                                 $realtime / 1000.0, dut.cap_time);
                end
            end
        end
    end

`endif

    // ========================================================================
    // Bit clock stops
    // ========================================================================
`ifndef NETLIST
    bitclock_monitor #(
        .SIDE ("A")
    ) u_bitclock_a (
        .sample_clk      (dist_clk),
        .stopped         (u_adc_a.lanes_stopped),
        .frame_lock      (dut.frame_lock_a),
        .capture_reset_n (dut.rst_cap_l_n),
        .time_valid      (dut.time_valid),
        .time_now        (dut.time_now),
        .core_clk        (dut.clk_core),
        .core_reset_n    (dut.rst_core_n),
        .seg_valid       (dut.seg_valid),
        .seg_first       (dut.seg_first),
        .seg_time        (dut.seg_time),
        .seg_flags       (dut.seg_flags)
    );

    bitclock_monitor #(
        .SIDE ("B")
    ) u_bitclock_b (
        .sample_clk      (dist_clk),
        .stopped         (u_adc_b.lanes_stopped),
        .frame_lock      (dut.frame_lock_b),
        .capture_reset_n (dut.rst_cap_r_n),
        .time_valid      (dut.time_valid),
        .time_now        (dut.time_now),
        .core_clk        (dut.clk_core),
        .core_reset_n    (dut.rst_core_n),
        .seg_valid       (dut.seg_valid),
        .seg_first       (dut.seg_first),
        .seg_time        (dut.seg_time),
        .seg_flags       (dut.seg_flags)
    );
`endif

    // ========================================================================
    // ADC SPI
    // ========================================================================
    spi_monitor u_spi (
        .spi_sclk    (adc_spi_sclk),
        .spi_mosi    (adc_spi_mosi),
        .spi_miso    (adc_spi_miso),
        .spi_cs_n    (adc_spi_cs_n),
        .adc_reset_n (adc_reset_n),
        .event_code  (u_host.event_code)
    );

    // ========================================================================
    // Host
    // ========================================================================
    usb_host_model #(
        .TIMEOUT_CYCLES (400000)
    ) u_host (
        .usb_clk   (usb_clk),
        .usb_data  (usb_data),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n),
        .status_led(status_led)
    );

    siwu_monitor u_siwu (
        .usb_clk    (usb_clk),
        .usb_siwu_n (usb_siwu_n)
    );

    // ========================================================================
    // Link
    // ========================================================================
    link_receiver u_link (
        .link_clk  (link_clk),
        .link_data (link_data)
    );

    // The netlist has none of the names that the resets and the load
    // monitor force or watch, so its run has neither.
`ifdef NETLIST
    tb_resets_none u_resets ();
`else
    tb_resets u_resets ();
    tb_reset_ports u_reset_ports ();
    tb_reset_plants u_reset_plants ();
`endif

    tb_regmap u_regmap ();

    // ========================================================================
    // Load monitor
    // ========================================================================
`ifndef NETLIST
    load_monitor u_load (
        .core_clk    (dut.u_pet_chip.u_chip_core.clk),
        .seg_valid   (dut.u_pet_chip.u_chip_core.seg_valid),
        .seg_first   (dut.u_pet_chip.u_chip_core.seg_first),
        .engine_busy (dut.u_pet_chip.u_chip_core.engine_busy),
        .link_clk    (link_clk),
        .link_data   (link_data)
    );
`endif

    // ========================================================================
    // Library loads
    // ========================================================================
    // A library command answered OK holds from the first marker sample that
    // reaches the core after its trailer.  Loads before the first marker of
    // the run are printed for the configuration file's library lines, and
    // later ones go to +library_log as TIME SLOT FILE for petmodel check.
`ifndef NETLIST
    reg [8*256-1:0] library_log_name;
    integer         library_log = 0, loads_taken = 0, loads_before = 0, loads_logged = 0, load_markers = 0;

    initial begin
        #(0.001);
        if ($value$plusargs("library_log=%s", library_log_name)) begin
            library_log = $fopen(library_log_name, "w");
            if (library_log == 0)
                $fatal(1, "tb: cannot write the library load log %0s", library_log_name);
        end
    end

    always @(posedge dut.clk_core) begin
        if (dut.rst_core_n && dut.seg_valid && dut.seg_first && dut.seg_update) begin
            while (loads_taken < u_host.load_count) begin
                if (load_markers == 0) begin
                    $display("tb: library before the first marker, slot %0d file %0s",
                             u_host.load_slot[loads_taken % u_host.LOADS], u_host.load_file[loads_taken % u_host.LOADS]);
                    loads_before = loads_before + 1;
                end else begin
                    if (library_log != 0)
                        $fdisplay(library_log, "%0d %0d %0s", dut.seg_time,
                                  u_host.load_slot[loads_taken % u_host.LOADS],
                                  u_host.load_file[loads_taken % u_host.LOADS]);
                    $display("tb: %0.3f us library slot %0d from the marker at %0d", $realtime / 1000.0,
                             u_host.load_slot[loads_taken % u_host.LOADS], dut.seg_time);
                    loads_logged = loads_logged + 1;
                end
                loads_taken = loads_taken + 1;
            end
            load_markers = load_markers + 1;
        end
    end

    task library_report;
        begin
            if (library_log != 0)
                $fclose(library_log);
            while (load_markers == 0 && loads_taken < u_host.load_count) begin
                $display("tb: library before the first marker, slot %0d file %0s",
                         u_host.load_slot[loads_taken % u_host.LOADS], u_host.load_file[loads_taken % u_host.LOADS]);
                loads_before = loads_before + 1;
                loads_taken  = loads_taken + 1;
            end
            $display("tb: library loads %0d, before the first marker %0d, logged %0d, after the last marker %0d",
                     u_host.load_count, loads_before, loads_logged, u_host.load_count - loads_taken);
        end
    endtask
`endif

    // ========================================================================
    // Sample window
    // ========================================================================
`ifndef NETLIST
    window_monitor u_window ();
`endif

    // ========================================================================
    // Trace capture inputs
    // ========================================================================
`ifndef NETLIST
    trace_probe u_trace_probe (
        .clk          (dut.u_pet_chip.u_trace_capture.clk),
        .rst_n        (dut.u_pet_chip.u_trace_capture.rst_n),
        .request_mask (dut.u_pet_chip.u_trace_capture.trace_request_mask),
        .reject_mask  (dut.u_pet_chip.u_trace_capture.trace_reject_mask),
        .engine_busy  (dut.u_pet_chip.u_trace_capture.trace_engine_busy),
        .backlog      (dut.u_pet_chip.u_trace_capture.trace_backlog),
        .event_write  (dut.u_pet_chip.u_trace_capture.lfifo_wr_en),
        .event_data   (dut.u_pet_chip.u_trace_capture.lfifo_wr_data),
        .armed        (dut.u_pet_chip.u_trace_capture.trace_armed),
        .rbus_valid   (dut.u_pet_chip.u_trace_capture.rbus_valid),
        .rbus_write   (dut.u_pet_chip.u_trace_capture.rbus_write),
        .rbus_addr    (dut.u_pet_chip.u_trace_capture.rbus_addr),
        .rbus_wdata   (dut.u_pet_chip.u_trace_capture.rbus_wdata)
    );
`endif

    // ========================================================================
    // Sync latency
    // ========================================================================
`ifndef NETLIST
    sync_monitor #(
        .PERIOD_PS (SYS_PERIOD * 1000.0)
    ) u_sync_monitor (
        .clk                 (dut.u_pet_chip.u_timebase.clk),
        .rst_n               (dut.u_pet_chip.u_timebase.rst_n),
        .sys_clock           (dist_clk),
        .sync_pin            (sync_pin),
        .register_violations (dut.u_io_ring.u_sync_reg.violations),
        .sync_log2p          (dut.u_pet_chip.u_timebase.sync_log2p),
        .time_now            (dut.u_pet_chip.u_timebase.time_now),
        .time_valid          (dut.u_pet_chip.u_timebase.time_valid),
        .load_valid          (dut.u_pet_chip.u_timebase.load_valid),
        .arm_time            (dut.u_pet_chip.u_timebase.arm_time)
    );

    // The monitor places the pulse against dist_clk, which the sys_clk pin
    // follows except in a sys_clk stop, when PLL_SYS keeps its phase.  The
    // sync input register is held to the monitor's window.
    // +sync_register_unchecked leaves it unchecked, so that the monitor can
    // be shown to fail on a pulse outside the window that nothing flagged.
    initial begin
        #(0.001);
        if (!$test$plusargs("sync_register_unchecked")) begin
            dut.u_io_ring.u_sync_reg.setup_ps = u_sync_monitor.setup_ps;
            dut.u_io_ring.u_sync_reg.hold_ps  = u_sync_monitor.hold_ps;
        end
    end
`endif

    // ========================================================================
    // Run control
    // ========================================================================
    initial begin
        #(timeout_us * 1000.0);
        $fatal(1, "tb: time-out after %0d us", timeout_us);
    end

    initial begin
        #(0.001);
        // not wait (), which Verilator evaluates again in every time step
        while (u_host.done !== 1'b1) @(u_host.done);
        $display("tb: %0.3f us host script done", $realtime / 1000.0);
        #(drain_us * 1000.0);
        u_link.finish;
`ifndef NETLIST
        u_load.finish;
        u_trace_probe.finish;
        u_window.finish;
        u_bitclock_a.finish;
        u_bitclock_b.finish;
`endif
        $display("tb: link bits %0d, undefined %0d", u_link.bits, u_link.undefined_bits);
`ifdef NETLIST
        $display("tb: capture stamps not checked in the netlist run");
`else
        stamp_errors = stamp_errors + stamp_pending;
        $display("tb: capture stamps checked %0d, wrong %0d, forgiven at lock loss %0d",
                 stamp_checks, stamp_errors, stamp_forgiven);
        $display("tb: capture pattern samples %0d (A) %0d (B), at least %0d required",
                 pattern_checks_a, pattern_checks_b, pattern_min);
        if (pattern_checks_a < pattern_min || pattern_checks_b < pattern_min)
            $fatal(1, "tb: too few capture samples with a test pattern");
`endif
        u_spi.finish;
        u_siwu.finish;
        u_resets.report;
`ifndef NETLIST
        u_reset_ports.finish;
`endif
        u_regmap.report;
`ifdef NETLIST
        $display("tb: library loads not logged in the netlist run");
`else
        u_sync_monitor.finish;
        library_report;
`endif
        $display("tb: host script failures %0d", u_host.failures);
        $display("tb: run complete at %0.3f us", $realtime / 1000.0);
        $finish;
    end

endmodule
