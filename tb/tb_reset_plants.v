// ============================================================================
// tb_reset_plants.v : planted faults for the reset port monitor
// ============================================================================
`timescale 1ns/1fs
module tb_reset_plants;

    // Each plant forces a signal that tb_reset_ports watches, so that one of
    // its checks can be seen to fail.  None is active without its plusarg.
    integer sys_in_reset = 0, link_in_reset = 0, link_read = 0, link_after_write = 0, link_writes = 0;
    integer link_write_hold = 0;
    integer cap_l_in_reset = 0, cap_r_in_reset = 0;
    reg     sys_value = 1'b0, release_count = 1'b0;

    initial begin
        if (!$value$plusargs("plant_sys_in_reset=%d", sys_in_reset))         sys_in_reset = 0;
        if (!$value$plusargs("plant_link_in_reset=%d", link_in_reset))       link_in_reset = 0;
        if (!$value$plusargs("plant_link_read=%d", link_read))               link_read = 0;
        if (!$value$plusargs("plant_link_after_write=%d", link_after_write)) link_after_write = 0;
        if (!$value$plusargs("plant_link_writes=%d", link_writes))           link_writes = 0;
        if (!$value$plusargs("plant_link_write_hold=%d", link_write_hold))   link_write_hold = 0;
        if (!$value$plusargs("plant_cap_l_in_reset=%d", cap_l_in_reset))     cap_l_in_reset = 0;
        if (!$value$plusargs("plant_cap_r_in_reset=%d", cap_r_in_reset))     cap_r_in_reset = 0;
        sys_value     = $test$plusargs("plant_sys_value");
        release_count = $test$plusargs("plant_release_count");
    end

    // Faults on a flop output are forced at a negedge and released at the
    // next posedge, because the flop keeps the forced value until its next
    // assignment.  Faults on a wire are released at the next negedge.

    // ========================================================================
    // sys
    // ========================================================================
    // +plant_sys_in_reset=N presents CONTROL at sys edge N + 1 of every sys
    // reset.  +plant_sys_value flips bit 0 of the first CONTROL after every
    // sys release.  +plant_release_count adds a release to the monitor's
    // count at the first sys release, because no design fault reaches that
    // check.
    reg        sys_running = 1'b0, sys_armed = 1'b0, sys_release_control = 1'b0, sys_release_data = 1'b0;
    reg        sys_counted = 1'b0;
    integer    sys_reset_edges = 0;
    reg [12:0] sys_planted_data;

    always @(posedge tb_top.dut.clk_sys) begin
        if (sys_release_control) begin
            release tb_top.dut.u_speed_bridge.u_control.dst_valid;
            sys_release_control = 1'b0;
        end
        if (sys_release_data) begin
            release tb_top.dut.u_speed_bridge.u_control.dst_data;
            sys_release_data = 1'b0;
        end

        if (tb_top.dut.rst_sys_n !== 1'b1) begin
            sys_reset_edges = sys_reset_edges + 1;
            sys_running     = 1'b0;
            sys_armed       = 1'b0;
        end else if (!sys_running) begin
            sys_reset_edges = 0;
            sys_running     = 1'b1;
            sys_armed       = sys_value;
            if (release_count && !sys_counted) begin
                sys_counted = 1'b1;
                $display("tb: %0.3f us monitor's sys release count planted one too high", $realtime / 1000.0);
                tb_top.u_reset_ports.sys_releases = tb_top.u_reset_ports.sys_releases + 1;
            end
        end
    end

    always @(negedge tb_top.dut.clk_sys) begin
        if (sys_in_reset > 0 && !sys_running && sys_reset_edges == sys_in_reset) begin
            $display("tb: %0.3f us CONTROL planted valid at sys edge %0d of a sys reset", $realtime / 1000.0,
                     sys_in_reset + 1);
            force tb_top.dut.u_speed_bridge.u_control.dst_valid = 1'b1;
            sys_release_control = 1'b1;
        end
        if (sys_armed && tb_top.dut.u_speed_bridge.u_control.dst_valid === 1'b1) begin
            sys_armed        = 1'b0;
            sys_planted_data = tb_top.dut.u_speed_bridge.u_control.dst_data ^ 13'h0001;
            $display("tb: %0.3f us CONTROL planted as %h in the first transfer after a sys release",
                     $realtime / 1000.0, sys_planted_data);
            force tb_top.dut.u_speed_bridge.u_control.dst_data = sys_planted_data;
            sys_release_data = 1'b1;
        end
    end

    // ========================================================================
    // link
    // ========================================================================
    // The serializer is made to read the crossing for one cycle:
    // +plant_link_in_reset=N at link edge N + 1 of every link reset,
    // +plant_link_read=N at link edge N after every release, and
    // +plant_link_after_write=N at N link edges after core's first write.
    reg     link_running = 1'b0, link_forced = 1'b0;
    integer link_reset_edges = 0, link_edge = 0;

    always @(posedge tb_top.dut.clk_link) begin
        if (tb_top.dut.rst_link_n !== 1'b1) begin
            link_reset_edges = link_reset_edges + 1;
            link_running     = 1'b0;
        end else if (!link_running) begin
            link_reset_edges = 0;
            link_running     = 1'b1;
            link_edge        = 0;
        end
        if (link_running)
            link_edge = link_edge + 1;
    end

    // The monitor's own count of edges and of core's first write picks the
    // moment of the read after a write; it is read between edges.
    always @(negedge tb_top.dut.clk_link) begin
        if (link_forced) begin
            release tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en;
            release tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid;
            link_forced = 1'b0;
        end
        if (link_in_reset > 0 && !link_running && link_reset_edges == link_in_reset) begin
            $display("tb: %0.3f us crossing read planted at link edge %0d of a link reset", $realtime / 1000.0,
                     link_in_reset + 1);
            link_force_read;
        end
        if (link_read > 0 && link_running && link_edge + 1 == link_read) begin
            $display("tb: %0.3f us crossing read planted at link edge %0d after a release", $realtime / 1000.0,
                     link_read);
            link_force_read;
        end
        if (link_after_write > 0 && tb_top.u_reset_ports.link_watching && tb_top.u_reset_ports.link_write_edge != 0 &&
            tb_top.u_reset_ports.link_cycle + 1 == tb_top.u_reset_ports.link_write_edge + link_after_write) begin
            $display("tb: %0.3f us crossing read planted at link edge %0d, %0d after core's first write",
                     $realtime / 1000.0, tb_top.u_reset_ports.link_cycle + 1, link_after_write);
            link_force_read;
        end
    end

    task link_force_read;
        begin
            force tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en    = 1'b1;
            force tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid = 1'b1;
            link_forced = 1'b1;
        end
    endtask

    // +plant_link_writes=N makes the crossing accept a write in the first N
    // core cycles of every link reset.  The flush is hidden from the core
    // side meanwhile, because the monitor takes a ready crossing during the
    // flush as the flush's end and starts its count again.
    reg     link_reset_seen = 1'b0;
    integer link_writes_left = 0;

    always @(negedge tb_top.dut.clk_core) begin
        if (link_writes_left > 0) begin
            link_writes_left = link_writes_left - 1;
            if (link_writes_left == 0) begin
                release tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en;
                release tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready;
                release tb_top.dut.u_pet_chip.u_link_tx.sym_wr_flushing;
            end
        end
        if (tb_top.dut.rst_link_n !== 1'b0) begin
            link_reset_seen = 1'b0;
        end else if (link_writes > 0 && !link_reset_seen) begin
            link_reset_seen = 1'b1;
            $display("tb: %0.3f us %0d crossing writes planted in a link reset, the flush hidden from core",
                     $realtime / 1000.0, link_writes);
            force tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en       = 1'b1;
            force tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready    = 1'b1;
            force tb_top.dut.u_pet_chip.u_link_tx.sym_wr_flushing = 1'b0;
            link_writes_left = link_writes;
        end
    end

    // +plant_link_write_hold=N holds the crossing not ready for N core
    // cycles after the core side's flush ends, so core's first write comes
    // later than the flush allows.
    integer link_hold_left = 0;
    reg     link_flush_before = 1'b0, link_reset_since = 1'b0;

    always @(negedge tb_top.dut.clk_core) begin
        if (link_hold_left > 0) begin
            link_hold_left = link_hold_left - 1;
            if (link_hold_left == 0)
                release tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready;
        end
        if (tb_top.dut.rst_link_n === 1'b0)
            link_reset_since = 1'b1;
        if (link_write_hold > 0 && link_reset_since && link_flush_before &&
            tb_top.dut.u_pet_chip.u_link_tx.sym_wr_flushing === 1'b0) begin
            link_reset_since = 1'b0;
            $display("tb: %0.3f us crossing planted not ready for %0d core cycles after the flush",
                     $realtime / 1000.0, link_write_hold);
            force tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready = 1'b0;
            link_hold_left = link_write_hold;
        end
        link_flush_before = tb_top.dut.u_pet_chip.u_link_tx.sym_wr_flushing === 1'b1;
    end

    // ========================================================================
    // Capture
    // ========================================================================
    // +plant_cap_l_in_reset=N and +plant_cap_r_in_reset=N write the alignment
    // FIFO at edge N + 1 of every capture reset.
    reg     cap_l_forced = 1'b0, cap_r_forced = 1'b0;
    integer cap_l_reset_edges = 0, cap_r_reset_edges = 0;

    always @(posedge tb_top.dut.clk_cap_l)
        if (tb_top.dut.rst_cap_l_n !== 1'b1) cap_l_reset_edges = cap_l_reset_edges + 1;
        else                                 cap_l_reset_edges = 0;

    always @(posedge tb_top.dut.clk_cap_r)
        if (tb_top.dut.rst_cap_r_n !== 1'b1) cap_r_reset_edges = cap_r_reset_edges + 1;
        else                                 cap_r_reset_edges = 0;

    always @(negedge tb_top.dut.clk_cap_l) begin
        if (cap_l_forced) begin
            release tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid;
            cap_l_forced = 1'b0;
        end
        if (cap_l_in_reset > 0 && cap_l_reset_edges == cap_l_in_reset) begin
            $display("tb: %0.3f us capture A write planted at edge %0d of its reset", $realtime / 1000.0,
                     cap_l_in_reset + 1);
            force tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid = 1'b1;
            cap_l_forced = 1'b1;
        end
    end

    always @(negedge tb_top.dut.clk_cap_r) begin
        if (cap_r_forced) begin
            release tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid;
            cap_r_forced = 1'b0;
        end
        if (cap_r_in_reset > 0 && cap_r_reset_edges == cap_r_in_reset) begin
            $display("tb: %0.3f us capture B write planted at edge %0d of its reset", $realtime / 1000.0,
                     cap_r_in_reset + 1);
            force tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid = 1'b1;
            cap_r_forced = 1'b1;
        end
    end

    // ========================================================================
    // Register queues
    // ========================================================================
    // The plants below force a queue port or the register bus strobe at edge
    // N + 1 of every reset of the side's domain:
    //   +plant_req_in_host_reset=N   request queue write (req_valid, req_ready)
    //   +plant_ans_in_host_reset=N   answer queue take (ans_valid, ans_take)
    //   +plant_req_in_core_reset=N   request queue read (rd_en, rd_valid)
    //   +plant_ans_in_core_reset=N   answer queue write (wr_en, wr_ready)
    //   +plant_bus_in_core_reset=N   rbus_valid
    integer req_in_host_reset = 0, ans_in_host_reset = 0, req_in_core_reset = 0, ans_in_core_reset = 0;
    integer bus_in_core_reset = 0;

    initial begin
        if (!$value$plusargs("plant_req_in_host_reset=%d", req_in_host_reset)) req_in_host_reset = 0;
        if (!$value$plusargs("plant_ans_in_host_reset=%d", ans_in_host_reset)) ans_in_host_reset = 0;
        if (!$value$plusargs("plant_req_in_core_reset=%d", req_in_core_reset)) req_in_core_reset = 0;
        if (!$value$plusargs("plant_ans_in_core_reset=%d", ans_in_core_reset)) ans_in_core_reset = 0;
        if (!$value$plusargs("plant_bus_in_core_reset=%d", bus_in_core_reset)) bus_in_core_reset = 0;
    end

    reg     host_forced = 1'b0, core_forced = 1'b0, bus_forced = 1'b0;
    integer host_reset_edges = 0, core_reset_edges = 0;

    always @(posedge tb_top.dut.clk_host)
        if (tb_top.dut.rst_host_n !== 1'b1) host_reset_edges = host_reset_edges + 1;
        else                                host_reset_edges = 0;

    always @(posedge tb_top.dut.clk_core)
        if (tb_top.dut.rst_core_n !== 1'b1) core_reset_edges = core_reset_edges + 1;
        else                                core_reset_edges = 0;

    // Every flop behind the queue ports is assigned at each edge of a
    // reset, so the wire rule holds for them.  rbus_valid is a flop.
    always @(negedge tb_top.dut.clk_host) begin
        if (host_forced) begin
            release tb_top.dut.u_pet_chip.u_reg_port.req_valid;
            release tb_top.dut.u_pet_chip.u_reg_port.req_ready;
            release tb_top.dut.u_pet_chip.u_reg_port.ans_valid;
            release tb_top.dut.u_pet_chip.u_reg_port.ans_take;
            host_forced = 1'b0;
        end
        if (req_in_host_reset > 0 && host_reset_edges == req_in_host_reset) begin
            $display("tb: %0.3f us request queue write planted at host edge %0d of a host reset",
                     $realtime / 1000.0, req_in_host_reset + 1);
            force tb_top.dut.u_pet_chip.u_reg_port.req_valid = 1'b1;
            force tb_top.dut.u_pet_chip.u_reg_port.req_ready = 1'b1;
            host_forced = 1'b1;
        end
        if (ans_in_host_reset > 0 && host_reset_edges == ans_in_host_reset) begin
            $display("tb: %0.3f us answer queue take planted at host edge %0d of a host reset",
                     $realtime / 1000.0, ans_in_host_reset + 1);
            force tb_top.dut.u_pet_chip.u_reg_port.ans_valid = 1'b1;
            force tb_top.dut.u_pet_chip.u_reg_port.ans_take  = 1'b1;
            host_forced = 1'b1;
        end
    end

    always @(negedge tb_top.dut.clk_core) begin
        if (core_forced) begin
            release tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_en;
            release tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_valid;
            release tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_en;
            release tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_ready;
            core_forced = 1'b0;
        end
        if (req_in_core_reset > 0 && core_reset_edges == req_in_core_reset) begin
            $display("tb: %0.3f us request queue read planted at core edge %0d of a core reset",
                     $realtime / 1000.0, req_in_core_reset + 1);
            force tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_en    = 1'b1;
            force tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_valid = 1'b1;
            core_forced = 1'b1;
        end
        if (ans_in_core_reset > 0 && core_reset_edges == ans_in_core_reset) begin
            $display("tb: %0.3f us answer queue write planted at core edge %0d of a core reset",
                     $realtime / 1000.0, ans_in_core_reset + 1);
            force tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_en    = 1'b1;
            force tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_ready = 1'b1;
            core_forced = 1'b1;
        end
        if (bus_in_core_reset > 0 && core_reset_edges == bus_in_core_reset) begin
            $display("tb: %0.3f us register bus strobe planted at core edge %0d of a core reset",
                     $realtime / 1000.0, bus_in_core_reset + 1);
            force tb_top.dut.u_pet_chip.u_reg_port.rbus_valid = 1'b1;
            bus_forced = 1'b1;
        end
    end

    always @(posedge tb_top.dut.clk_core)
        if (bus_forced) begin
            release tb_top.dut.u_pet_chip.u_reg_port.rbus_valid;
            bus_forced = 1'b0;
        end

    // The plants below change the monitor's own copy of one signal at the
    // N-th transfer of its kind, because the same fault in the design
    // would also stall or derail the host script:
    //   +plant_request_pushed=N   bit 0 of the N-th request pushed, inverted
    //   +plant_answer_word=N      bit 0 of the N-th answer taken, inverted
    //   +plant_answer_unseen=N    the N-th answer taken is not seen
    //   +plant_answer_hidden=N    the N-th answer given is not seen
    //   +plant_answer_extra=N     an answer seen in the core cycle after the N-th
    //   +plant_answer_given=N     bit 0 of the N-th answer given, inverted
    //   +plant_request_word=N     bit 0 of the N-th request taken, inverted
    //   +plant_request_dead=N     a core reset seen for one core cycle after the
    //                             N-th request pushed, before it is taken
    integer request_pushed = 0, answer_word = 0, answer_unseen = 0, answer_hidden = 0, answer_extra = 0;
    integer answer_given = 0, request_word = 0, request_dead = 0;

    initial begin
        if (!$value$plusargs("plant_request_pushed=%d", request_pushed)) request_pushed = 0;
        if (!$value$plusargs("plant_answer_word=%d", answer_word))     answer_word = 0;
        if (!$value$plusargs("plant_answer_unseen=%d", answer_unseen)) answer_unseen = 0;
        if (!$value$plusargs("plant_answer_hidden=%d", answer_hidden)) answer_hidden = 0;
        if (!$value$plusargs("plant_answer_extra=%d", answer_extra))   answer_extra = 0;
        if (!$value$plusargs("plant_answer_given=%d", answer_given))   answer_given = 0;
        if (!$value$plusargs("plant_request_word=%d", request_word))   request_word = 0;
        if (!$value$plusargs("plant_request_dead=%d", request_dead))   request_dead = 0;
    end

    // transfers counted at the edge that makes them, on the design's signals
    wire    design_push  = tb_top.dut.u_pet_chip.u_reg_port.req_valid === 1'b1 &&
                           tb_top.dut.u_pet_chip.u_reg_port.req_ready === 1'b1 && tb_top.dut.rst_host_n === 1'b1;
    wire    design_take  = tb_top.dut.u_pet_chip.u_reg_port.ans_valid === 1'b1 &&
                           tb_top.dut.u_pet_chip.u_reg_port.ans_take === 1'b1 && tb_top.dut.rst_host_n === 1'b1;
    wire    design_offer = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_en === 1'b1 &&
                           tb_top.dut.rst_core_n === 1'b1;
    wire    design_pop   = tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_en === 1'b1 &&
                           tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_valid === 1'b1 &&
                           tb_top.dut.rst_core_n === 1'b1;
    integer pushes = 0, takes = 0, offers = 0, pops = 0;
    reg  [34:0] planted_answer, planted_given;
    reg  [49:0] planted_request, planted_pushed;
    reg     view_host_forced = 1'b0, view_core_forced = 1'b0, dead_armed = 1'b0, extra_armed = 1'b0;

    always @(posedge tb_top.dut.clk_host) begin
        if (design_push) pushes = pushes + 1;
        if (design_take) takes  = takes + 1;
    end

    always @(posedge tb_top.dut.clk_core) begin
        if (design_offer) offers = offers + 1;
        if (design_pop)   pops   = pops + 1;
    end

    always @(negedge tb_top.dut.clk_host) begin
        if (view_host_forced) begin
            release tb_top.u_reset_ports.req_word;
            release tb_top.u_reset_ports.ans_word;
            release tb_top.u_reset_ports.ans_take;
            view_host_forced = 1'b0;
        end
        if (design_push && pushes + 1 == request_pushed) begin
            $display("tb: %0.3f us request %0d planted with bit 0 inverted in the monitor's log", $realtime / 1000.0,
                     request_pushed);
            planted_pushed = {tb_top.dut.u_pet_chip.u_reg_port.req_tag, tb_top.dut.u_pet_chip.u_reg_port.req_write,
                              tb_top.dut.u_pet_chip.u_reg_port.req_addr,
                              tb_top.dut.u_pet_chip.u_reg_port.req_wdata} ^ 50'd1;
            force tb_top.u_reset_ports.req_word = planted_pushed;
            view_host_forced = 1'b1;
        end
        if (design_take && takes + 1 == answer_word) begin
            $display("tb: %0.3f us answer %0d planted with bit 0 inverted in the monitor", $realtime / 1000.0,
                     answer_word);
            planted_answer = {tb_top.dut.u_pet_chip.u_reg_port.ans_status,
                              tb_top.dut.u_pet_chip.u_reg_port.ans_rdata} ^ 35'd1;
            force tb_top.u_reset_ports.ans_word = planted_answer;
            view_host_forced = 1'b1;
        end
        if (design_take && takes + 1 == answer_unseen) begin
            $display("tb: %0.3f us answer %0d planted unseen by the monitor", $realtime / 1000.0, answer_unseen);
            force tb_top.u_reset_ports.ans_take = 1'b0;
            view_host_forced = 1'b1;
        end
        if (design_push && pushes + 1 == request_dead)
            dead_armed = 1'b1;
    end

    always @(negedge tb_top.dut.clk_core) begin
        if (view_core_forced) begin
            release tb_top.u_reset_ports.answer_offered;
            release tb_top.u_reset_ports.ans_pushed;
            release tb_top.u_reset_ports.req_popped;
            release tb_top.u_reset_ports.core_reset_on;
            view_core_forced = 1'b0;
        end
        if (extra_armed) begin
            $display("tb: %0.3f us answer planted in the monitor after answer %0d", $realtime / 1000.0, answer_extra);
            force tb_top.u_reset_ports.answer_offered = 1'b1;
            view_core_forced = 1'b1;
            extra_armed      = 1'b0;
        end
        if (design_offer && offers + 1 == answer_extra)
            extra_armed = 1'b1;
        if (design_offer && offers + 1 == answer_hidden) begin
            $display("tb: %0.3f us answer %0d planted unseen by the monitor", $realtime / 1000.0, answer_hidden);
            force tb_top.u_reset_ports.answer_offered = 1'b0;
            view_core_forced = 1'b1;
        end
        if (design_offer && offers + 1 == answer_given) begin
            $display("tb: %0.3f us answer %0d planted with bit 0 inverted in the monitor's log", $realtime / 1000.0,
                     answer_given);
            planted_given = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_data ^ 35'd1;
            force tb_top.u_reset_ports.ans_pushed = planted_given;
            view_core_forced = 1'b1;
        end
        if (design_pop && pops + 1 == request_word) begin
            $display("tb: %0.3f us request %0d planted with bit 0 inverted in the monitor", $realtime / 1000.0,
                     request_word);
            planted_request = tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_data ^ 50'd1;
            force tb_top.u_reset_ports.req_popped = planted_request;
            view_core_forced = 1'b1;
        end
        if (dead_armed && pushes >= request_dead) begin
            $display("tb: %0.3f us core reset planted in the monitor after request %0d", $realtime / 1000.0,
                     request_dead);
            force tb_top.u_reset_ports.core_reset_on = 1'b1;
            view_core_forced = 1'b1;
            dead_armed       = 1'b0;
        end
    end

endmodule
