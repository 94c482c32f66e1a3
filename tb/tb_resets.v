// ============================================================================
// tb_resets.v : domain resets at the pins and segment bookkeeping
// ============================================================================
`timescale 1ns/1fs
module tb_resets;

    // ========================================================================
    // Reset of one domain
    // ========================================================================
    // Each domain reset is forced at its reset synchronizer, which holds the
    // domain exactly as a low asynchronous input would.  The chain is forced
    // rather than the input, because Verilator does not restore a port
    // expression on release.  The sup reset is the power-on reset of the
    // shell, so the counter behind it is forced to zero and counts again.
    integer resets = 0;

    task assert_domain(input [8*32-1:0] name);
        begin
            if      (name == "reset_cap_l") force tb_top.dut.u_pet_chip.u_supervisor.u_cap_l_reset.chain = 2'b00;
            else if (name == "reset_cap_r") force tb_top.dut.u_pet_chip.u_supervisor.u_cap_r_reset.chain = 2'b00;
            else if (name == "reset_sys")   force tb_top.dut.u_pet_chip.u_supervisor.u_sys_reset.chain   = 2'b00;
            else if (name == "reset_link")  force tb_top.dut.u_pet_chip.u_supervisor.u_link_reset.chain  = 2'b00;
            else if (name == "reset_host")  force tb_top.dut.u_pet_chip.u_supervisor.u_host_reset.chain  = 2'b00;
            else if (name == "reset_sup")   force tb_top.dut.power_on_count = 4'd0;
            else                            force tb_top.dut.u_pet_chip.u_supervisor.u_core_reset.chain  = 2'b00;
        end
    endtask

    task release_domain(input [8*32-1:0] name);
        begin
            if      (name == "reset_cap_l") release tb_top.dut.u_pet_chip.u_supervisor.u_cap_l_reset.chain;
            else if (name == "reset_cap_r") release tb_top.dut.u_pet_chip.u_supervisor.u_cap_r_reset.chain;
            else if (name == "reset_sys")   release tb_top.dut.u_pet_chip.u_supervisor.u_sys_reset.chain;
            else if (name == "reset_link")  release tb_top.dut.u_pet_chip.u_supervisor.u_link_reset.chain;
            else if (name == "reset_host")  release tb_top.dut.u_pet_chip.u_supervisor.u_host_reset.chain;
            else if (name == "reset_sup")   release tb_top.dut.power_on_count;
            else                            release tb_top.dut.u_pet_chip.u_supervisor.u_core_reset.chain;
        end
    endtask

    task domain_edge(input [8*32-1:0] name);
        begin
            if      (name == "reset_cap_l") @(posedge tb_top.dut.clk_cap_l);
            else if (name == "reset_cap_r") @(posedge tb_top.dut.clk_cap_r);
            else if (name == "reset_sys")   @(posedge tb_top.dut.clk_sys);
            else if (name == "reset_link")  @(posedge tb_top.dut.clk_link);
            else if (name == "reset_host")  @(posedge tb_top.dut.clk_host);
            else if (name == "reset_sup")   @(posedge tb_top.dut.clk_sup);
            else                            @(posedge tb_top.dut.clk_core);
        end
    endtask

    function domain_running(input [8*32-1:0] name);
        begin
            if      (name == "reset_cap_l") domain_running = tb_top.dut.rst_cap_l_n;
            else if (name == "reset_cap_r") domain_running = tb_top.dut.rst_cap_r_n;
            else if (name == "reset_sys")   domain_running = tb_top.dut.rst_sys_n;
            else if (name == "reset_link")  domain_running = tb_top.dut.rst_link_n;
            else if (name == "reset_host")  domain_running = tb_top.dut.rst_host_n;
            else if (name == "reset_sup")   domain_running = tb_top.dut.u_pet_chip.u_supervisor.power_rst_n;
            else                            domain_running = tb_top.dut.rst_core_n;
        end
    endfunction

    function handles(input [8*32-1:0] name);
        handles = name == "reset_cap_l" || name == "reset_cap_r" || name == "reset_sys" ||
                  name == "reset_link" || name == "reset_host" || name == "reset_sup" ||
                  name == "reset_core" || name == "core_after_ack" || name == "reset_link_record" ||
                  name == "host_in_header" || name == "host_in_data" || name == "host_in_response" ||
                  name == "host_in_access" || name == "host_at_request" || name == "sys_arm_release";
    endfunction

    // Host marks, polled by the host model on its own clock: marks 0 to 6
    // step in the first cycle of cap_l, cap_r, sys, core, link, host and
    // sup after each release of that domain's reset, mark 7 at every sync
    // pulse, mark 8 when a reset forced here is asserted and mark 12 when a
    // sys reset waits for the host's arm.
    task step_mark(input integer number);
        tb_top.u_host.marks[number] = tb_top.u_host.marks[number] + 1;
    endtask

    reg run_cap_l = 1'b0, run_cap_r = 1'b0, run_sys = 1'b0, run_core = 1'b0;
    reg run_link = 1'b0, run_host = 1'b0, run_sup = 1'b0;
    realtime core_release_time = -1.0e9;

    always @(posedge tb_top.dut.clk_cap_l) begin
        run_cap_l <= tb_top.dut.rst_cap_l_n;
        if (tb_top.dut.rst_cap_l_n && !run_cap_l) step_mark(0);
    end

    always @(posedge tb_top.dut.clk_cap_r) begin
        run_cap_r <= tb_top.dut.rst_cap_r_n;
        if (tb_top.dut.rst_cap_r_n && !run_cap_r) step_mark(1);
    end

    always @(posedge tb_top.dut.clk_sys) begin
        run_sys <= tb_top.dut.rst_sys_n;
        if (tb_top.dut.rst_sys_n && !run_sys) step_mark(2);
    end

    always @(posedge tb_top.dut.clk_core) begin
        run_core <= tb_top.dut.rst_core_n;
        if (tb_top.dut.rst_core_n && !run_core) begin
            step_mark(3);
            core_release_time = $realtime;
        end
    end

    // Register accesses that the host bridge starts close to a core release
    // are logged with their distance from it and the answer they got.
    reg      access_logged = 1'b0;

    always @(posedge tb_top.dut.clk_host) begin
        if (tb_top.dut.u_host_bridge.access_start && !access_logged &&
            $realtime - core_release_time < 400.0)
            $display("tb: %0.3f us access starts %0.1f ns after the core release, core %0s on the host side",
                     $realtime / 1000.0, $realtime - core_release_time,
                     tb_top.dut.u_host_bridge.core_run ? "running" : "in reset");
        access_logged <= tb_top.dut.u_host_bridge.access_start;
    end

    always @(posedge tb_top.dut.clk_link) begin
        run_link <= tb_top.dut.rst_link_n;
        if (tb_top.dut.rst_link_n && !run_link) step_mark(4);
    end

    // The host model's queue positions are stored at the end of a host
    // reset for its cut rule.  No byte moves in the first three cycles after
    // the release, so the order against the model's own edge does not matter.
    integer strobes_in_reset = 0;

    always @(posedge tb_top.dut.clk_host) begin
        run_host <= tb_top.dut.rst_host_n;
        if (tb_top.dut.rst_host_n && !run_host) begin
            tb_top.u_host.release_to_head   = tb_top.u_host.to_head;
            tb_top.u_host.release_from_tail = tb_top.u_host.from_tail;
            if (strobes_in_reset > 0)
                $display("tb: %0.3f us %0d USB bytes moved in the host reset",
                         $realtime / 1000.0, strobes_in_reset);
            strobes_in_reset = 0;
            step_mark(5);
        end
    end

    // Strobes at the pins around a host reset.  The I/O registers of RD# and
    // WR# have no reset, so a strobe may still be low at the first edge of
    // the reset; at any later edge of the reset, or in the first three host
    // cycles after it, a byte that moves is an error.
    reg     host_reset_seen = 1'b0, byte_moved;
    integer host_edges = 4;

    always @(posedge tb_top.usb_clk) begin
        byte_moved = (!tb_top.usb_rd_n && !tb_top.usb_rxf_n) || (!tb_top.usb_wr_n && !tb_top.usb_txe_n);
        if (tb_top.dut.rst_host_n === 1'b0) begin
            host_edges = 0;
            if (byte_moved) begin
                strobes_in_reset = strobes_in_reset + 1;
                if (host_reset_seen) begin
                    $display("tb: %0.3f us USB byte moved in a host reset after its first edge", $realtime / 1000.0);
                    tb_top.u_host.failures = tb_top.u_host.failures + 1;
                end
            end
        end else if (host_edges < 4) begin
            host_edges = host_edges + 1;
            if (byte_moved && host_edges < 4) begin
                $display("tb: %0.3f us USB byte moved %0d host cycles after a host reset", $realtime / 1000.0,
                         host_edges);
                tb_top.u_host.failures = tb_top.u_host.failures + 1;
            end
        end
        host_reset_seen <= tb_top.dut.rst_host_n === 1'b0;
    end

    always @(posedge tb_top.dut.clk_sup) begin
        run_sup <= tb_top.dut.u_pet_chip.u_supervisor.sup_rst_n;
        if (tb_top.dut.u_pet_chip.u_supervisor.sup_rst_n && !run_sup) step_mark(6);
    end

    // The reset is asserted at once and held for CYCLES edges of the
    // domain clock; the release then passes the synchronizer as usual.
    task pulse(input [8*32-1:0] name, input integer cycles);
        begin
            assert_domain(name);
            resets = resets + 1;
            $display("tb: %0.3f us %0s asserted for %0d cycles", $realtime / 1000.0, name, cycles);
            step_mark(8);
            repeat (cycles) domain_edge(name);
            #(0.1);
            release_domain(name);
            domain_edge(name);
            while (domain_running(name) !== 1'b1)
                domain_edge(name);
            $display("tb: %0.3f us %0s released", $realtime / 1000.0, name);
        end
    endtask

    // ========================================================================
    // Core reset right after a write's answer
    // ========================================================================
    // The next write to RESET_CONTROL with the core bit is followed by a
    // core reset from the first core edge after reg_port pushes its answer.
    // It is held for the 64 sup cycles of a reset forced by the register.
    reg ack_seen;

    task core_after_ack;
        begin
            // The push is sampled between edges, so both simulators agree on
            // the edge at which the answer entered the queue.
            ack_seen = 1'b0;
            while (!ack_seen) begin
                @(negedge tb_top.dut.clk_core);
                ack_seen = tb_top.dut.u_pet_chip.u_reg_port.answer_push &&
                           tb_top.dut.u_pet_chip.u_reg_port.rbus_write &&
                           tb_top.dut.u_pet_chip.u_reg_port.rbus_addr == 16'h0005 &&
                           tb_top.dut.u_pet_chip.u_reg_port.rbus_wdata[4];
            end
            @(posedge tb_top.dut.clk_core);
            #(0.1);
            assert_domain("reset_core");
            resets = resets + 1;
            $display("tb: %0.3f us core reset one core cycle after the answer", $realtime / 1000.0);
            step_mark(8);
            repeat (64) @(posedge tb_top.dut.clk_sup);
            #(0.1);
            release_domain("reset_core");
            @(posedge tb_top.dut.clk_core);
            while (tb_top.dut.rst_core_n !== 1'b1)
                @(posedge tb_top.dut.clk_core);
            $display("tb: %0.3f us core released", $realtime / 1000.0);
        end
    endtask

    // ========================================================================
    // Link reset inside a record frame
    // ========================================================================
    // The reset waits for the framer to start a record frame and for its
    // first bytes to reach the pins, so it cuts the frame on the wire.
    task link_in_record;
        input integer cycles;
        begin
            @(posedge tb_top.dut.clk_core);
            while (!(tb_top.dut.u_pet_chip.u_link_tx.u_framer.state != 3'd0 &&
                     !tb_top.dut.u_pet_chip.u_link_tx.u_framer.is_marker))
                @(posedge tb_top.dut.clk_core);
            #(200.0);
            pulse("reset_link", cycles);
        end
    endtask

    // ========================================================================
    // SYNC_ARM at the end of a sys reset
    // ========================================================================
    // The next sys reset, entered by RESET_CONTROL, is held at its
    // synchronizer past the supervisor's release until the arm request
    // rises in core; mark 12 tells the host to arm.  The chain is then set so
    // that the reset ends at the next sys edge (edge 0), the first edge at
    // which the bus synchronizer can see the request.  A RESET_DROPS bus must
    // see its request low once after the reset, so the arm is taken at edge
    // 2 and no earlier; the timebase shows it from then on.
    localparam ARM_EDGE = 2;

    reg     arm_seen;
    integer arm_edge;

    task sys_arm_release;
        begin
            while (tb_top.dut.rst_sys_n !== 1'b0)
                @(posedge tb_top.dut.clk_sup);
            arm_seen = 1'b0;
            while (!arm_seen) begin
                @(posedge tb_top.dut.clk_sup);
                #(0.1);
                arm_seen = tb_top.dut.u_pet_chip.u_supervisor.reset_request_n[5] === 1'b1;
            end
            force tb_top.dut.u_pet_chip.u_supervisor.u_sys_reset.chain = 2'b00;
            if (tb_top.dut.rst_sys_n !== 1'b0 || run_sys) begin
                $display("tb: %0.3f us FAIL sys reset ended before it was held", $realtime / 1000.0);
                tb_top.u_host.failures = tb_top.u_host.failures + 1;
            end
            $display("tb: %0.3f us sys reset held past the supervisor's release", $realtime / 1000.0);
            step_mark(12);
            arm_seen = 1'b0;
            while (!arm_seen) begin
                @(posedge tb_top.dut.clk_core);
                #(0.1);
                arm_seen = tb_top.dut.u_pet_chip.u_supervisor.u_arm_to_sys.req === 1'b1;
            end
            force tb_top.dut.u_pet_chip.u_supervisor.u_sys_reset.chain = 2'b01;
            release tb_top.dut.u_pet_chip.u_supervisor.u_sys_reset.chain;
            resets = resets + 1;
            @(posedge tb_top.dut.clk_sys);
            #(0.1);
            if (tb_top.dut.rst_sys_n !== 1'b1) begin
                $display("tb: %0.3f us FAIL sys reset did not end at the edge after the arm", $realtime / 1000.0);
                tb_top.u_host.failures = tb_top.u_host.failures + 1;
            end
            $display("tb: %0.3f us sys reset released with the arm request at the synchronizer", $realtime / 1000.0);
            arm_edge = 0;
            while (tb_top.dut.u_pet_chip.u_supervisor.u_arm_to_sys.dst_valid !== 1'b1 && arm_edge < 16) begin
                @(posedge tb_top.dut.clk_sys);
                #(0.1);
                arm_edge = arm_edge + 1;
            end
            $display("tb: %0.3f us sys port took SYNC_ARM at edge %0d after the release", $realtime / 1000.0, arm_edge);
            if (arm_edge != ARM_EDGE || tb_top.dut.rst_sys_n !== 1'b1) begin
                $display("tb: FAIL SYNC_ARM taken at edge %0d, expected %0d", arm_edge, ARM_EDGE);
                tb_top.u_host.failures = tb_top.u_host.failures + 1;
            end
        end
    endtask

    // ========================================================================
    // Host reset inside a command
    // ========================================================================
    // The reset waits for a point of the next command: three of its five
    // command bytes taken, the data of a write's third word, the third word of a read
    // response, the core cycle in which reg_port starts a write to
    // TRACE_VALUE (0x0202), or the host cycle in which such a write is
    // pushed into the request queue.
    reg cut_seen;

    task host_cut(input [8*32-1:0] name, input integer cycles);
        begin
            cut_seen = 1'b0;
            while (!cut_seen) begin
                if (name == "host_in_access") begin
                    @(posedge tb_top.dut.clk_core);
                    #(0.1);
                    cut_seen = tb_top.dut.u_pet_chip.u_reg_port.rbus_valid &&
                               tb_top.dut.u_pet_chip.u_reg_port.rbus_write &&
                               tb_top.dut.u_pet_chip.u_reg_port.rbus_addr == 16'h0202;
                end else begin
                    @(posedge tb_top.dut.clk_host);
                    #(0.1);
                    if (name == "host_in_header")
                        cut_seen = tb_top.dut.u_host_bridge.state == 3'd1 && tb_top.dut.u_host_bridge.index == 2'd2;
                    else if (name == "host_in_data")
                        cut_seen = tb_top.dut.u_host_bridge.state == 3'd2 &&
                                   tb_top.dut.u_host_bridge.words_started == 16'd2;
                    else if (name == "host_in_response")
                        cut_seen = tb_top.dut.u_host_bridge.state == 3'd3 &&
                                   tb_top.dut.u_host_bridge.words_out == 16'd3;
                    else
                        cut_seen = tb_top.dut.req_valid && tb_top.dut.req_ready &&
                                   tb_top.dut.req_write && tb_top.dut.req_addr == 16'h0202;
                end
            end
            $display("tb: %0.3f us %0s reached", $realtime / 1000.0, name);
            pulse("reset_host", cycles);
        end
    endtask

    task apply(input [8*32-1:0] name, input real value);
        begin
            if (name == "core_after_ack")
                core_after_ack;
            else if (name == "reset_link_record")
                link_in_record($rtoi(value));
            else if (name == "host_in_header" || name == "host_in_data" || name == "host_in_response" ||
                     name == "host_in_access" || name == "host_at_request")
                host_cut(name, $rtoi(value));
            else if (name == "sys_arm_release")
                sys_arm_release;
            else
                pulse(name, $rtoi(value));
        end
    endtask

    // ========================================================================
    // Sync time for the host
    // ========================================================================
    // Word 0 holds the time of the next sync pulse, kept from the pulse just
    // seen, so a script that arms right after mark 7 loads the right value.
    reg sync_seen = 1'b0;

    always @(posedge tb_top.dist_clk) begin
        sync_seen <= tb_top.sync_pin;
        if (tb_top.sync_pin && !sync_seen) begin
            tb_top.u_host.tb_words[0] = tb_top.sample_time[31:0] + (32'd1 << tb_top.sync_log2p);
            tb_top.u_host.tb_words[1] = 32'd0;
            step_mark(7);
        end
    end

    // ========================================================================
    // Segments
    // ========================================================================
    // Every segment the recorder opens is later replayed to its last sample
    // or counted dropped, once, in the core epoch in which core sees its end.
    // Replays are counted at the bridge's port, so segments played from the
    // sample window are left out.
    // A core reset clears the counters, so each epoch starts with the
    // buffers still pending in sys (Write to Offered) at the core release.
    integer opened = 0, replayed = 0, pending_at_release = 0, core_releases = 0;
    reg     core_running = 1'b0;
    wire [5:0] recorder_states = tb_top.dut.u_speed_bridge.u_recorder.states;

    function integer pending_buffers(input [5:0] states);
        begin
            pending_buffers = 0;
            if (states[2:0] >= 3'd1 && states[2:0] <= 3'd5) pending_buffers = pending_buffers + 1;
            if (states[5:3] >= 3'd1 && states[5:3] <= 3'd5) pending_buffers = pending_buffers + 1;
        end
    endfunction

    always @(posedge tb_top.dut.clk_sys)
        if (tb_top.dut.rst_sys_n && tb_top.dut.u_speed_bridge.u_recorder.open_now)
            opened = opened + 1;

    always @(posedge tb_top.dut.clk_core) begin
        core_running <= tb_top.dut.rst_core_n;
        if (tb_top.dut.rst_core_n && !core_running) begin
            pending_at_release = pending_buffers(recorder_states);
            opened        = 0;
            replayed      = 0;
            core_releases = core_releases + 1;
        end
        if (tb_top.dut.rst_core_n && tb_top.dut.bridge_seg_valid && tb_top.dut.bridge_seg_last)
            replayed = replayed + 1;
    end

    task report;
        begin
            $display("tb: expect SEGMENTS_REPLAYED %0d", replayed);
            $display("tb: expect SEGMENTS_DROPPED %0d", pending_at_release + opened - replayed);
            $display("tb: resets forced %0d, core releases %0d, segments opened %0d in the last core epoch",
                     resets, core_releases, opened);
        end
    endtask

endmodule
