// ============================================================================
// tb_reset_ports.v : transfers at the ports behind each domain reset
// ============================================================================
`timescale 1ns/1fs
module tb_reset_ports;

    // Cycle n after a release is the cycle that starts at the n-th edge
    // after the edge at which the domain's reset output rose.  Every check
    // samples the values before its edge.
    task fail(input [8*112-1:0] message);
        begin
            $display("tb: %0.3f us %0s", $realtime / 1000.0, message);
            tb_top.u_host.failures = tb_top.u_host.failures + 1;
        end
    endtask

    // sys and link ports are watched for WINDOW cycles after each release,
    // capture until its next reset or the end of the run
    localparam WINDOW = 4096;

    // planted faults
    // +plant_sys_hold=N holds CONTROL off the recorder and +plant_link_hold=N
    // hides the crossing's valid from the serializer for N cycles after each
    // release, so that the checks below can be seen to fail.  The plants of
    // the other checks are in tb_reset_plants.
    integer sys_hold = 0, link_hold = 0, sys_hold_left = 0, link_hold_left = 0;

    initial begin
        if (!$value$plusargs("plant_sys_hold=%d", sys_hold))   sys_hold = 0;
        if (!$value$plusargs("plant_link_hold=%d", link_hold)) link_hold = 0;
    end

    always @(posedge tb_top.dut.clk_sys)
        if (sys_hold_left > 0) begin
            sys_hold_left = sys_hold_left - 1;
            if (sys_hold_left == 0)
                release tb_top.dut.u_speed_bridge.u_control.dst_valid;
        end

    always @(posedge tb_top.dut.clk_link)
        if (link_hold_left > 0) begin
            link_hold_left = link_hold_left - 1;
            if (link_hold_left == 0)
                release tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid;
        end

    // ========================================================================
    // sys: CONTROL and SEG_LENGTH into the recorder
    // ========================================================================
    // The request view of the bus runs through the sys reset, so a transfer
    // waiting at the release must be taken at the first edge after it.
    // CONTROL is sent continuously while core runs, so a release without a
    // transfer in the window fails unless core was in reset in it.
    localparam SYS_FIRST = 1;

    reg     sys_in_reset = 1'b0, sys_watching = 1'b0, sys_waiting = 1'b0, sys_core_reset = 1'b0;
    integer sys_cycle = 0, sys_releases = 0, sys_transfers = 0, sys_missed = 0, sys_again = 0;

    always @(posedge tb_top.dut.clk_sys) begin
        if (tb_top.dut.rst_sys_n !== 1'b1) begin
            if (tb_top.dut.u_speed_bridge.u_control.dst_valid === 1'b1)
                fail("sys port presented CONTROL in a sys reset");
            if (sys_watching) begin
                sys_again = sys_again + 1;
                $display("tb: %0.3f us sys port reset again %0d cycles after a release, before a transfer",
                         $realtime / 1000.0, sys_cycle);
            end
            sys_in_reset = 1'b1;
            sys_watching = 1'b0;
        end else if (sys_in_reset) begin
            sys_in_reset   = 1'b0;
            sys_watching   = 1'b1;
            sys_releases   = sys_releases + 1;
            sys_cycle      = 1;
            sys_core_reset = tb_top.dut.rst_core_n !== 1'b1;
            sys_waiting    = tb_top.dut.u_speed_bridge.u_control.take === 1'b1;
            if (sys_hold > 0) begin
                $display("tb: %0.3f us CONTROL planted off the recorder for %0d sys cycles", $realtime / 1000.0,
                         sys_hold);
                force tb_top.dut.u_speed_bridge.u_control.dst_valid = 1'b0;
                sys_hold_left = sys_hold;
            end
        end else if (sys_watching) begin
            if (tb_top.dut.rst_core_n !== 1'b1)
                sys_core_reset = 1'b1;
            if (tb_top.dut.u_speed_bridge.u_control.dst_valid === 1'b1) begin
                sys_watching  = 1'b0;
                sys_transfers = sys_transfers + 1;
                $display("tb: %0.3f us sys port took CONTROL %h at edge %0d after the release, %0s",
                         $realtime / 1000.0, tb_top.dut.u_speed_bridge.u_control.dst_data, sys_cycle,
                         sys_waiting ? "waiting at the release" : "none waiting at the release");
                if (sys_waiting && sys_cycle != SYS_FIRST)
                    fail("sys port took the transfer waiting at the release late");
                if (tb_top.dut.u_speed_bridge.u_control.dst_data !==
                    {tb_top.dut.u_speed_bridge.record_enable_core, tb_top.dut.u_speed_bridge.seg_length_core})
                    fail("sys port took a CONTROL value that differs from the register");
            end else if (sys_cycle == WINDOW) begin
                sys_watching = 1'b0;
                sys_missed   = sys_missed + 1;
                if (sys_core_reset)
                    $display("tb: %0.3f us sys port took no transfer in %0d cycles after a release, %0s",
                             $realtime / 1000.0, WINDOW, "core was in reset");
                else
                    fail("sys port took no transfer in 4096 cycles after a release with core running");
            end
            sys_cycle = sys_cycle + 1;
        end
    end

    // ========================================================================
    // link: symbol crossing from the framer
    // ========================================================================
    // The core side keeps accepting symbols until it sees the link side's
    // flush request through three flops, so at most three are taken after
    // the reset starts and are then flushed.  After the release the link
    // side reads only when both flush levels have fallen through the same
    // synchronizers, and the first symbol written after the flush is the /S/
    // of a frame, which the serializer reads only after its start delay.
    // With a frame waiting in core as the flush ends, the first read falls
    // on edge 23 to 33 for any reset length and clock phase (Specification,
    // Section 10.2).  When core writes later, the read falls 7 to 9 edges
    // after the first link edge that follows the write.  A release after
    // which core writes nothing is reported and not failed.
    localparam LINK_LATE_WRITES  = 3;
    localparam LINK_EARLIEST     = 23;
    localparam LINK_LATEST       = 33;
    localparam LINK_AFTER_WRITE  = 7;
    localparam LINK_WRITE_SPREAD = 2;

    reg     link_in_reset = 1'b0, link_watching = 1'b0;
    integer link_cycle = 0, link_flush_end = 0, link_writes = 0, link_write_edge = 0;
    integer link_releases = 0, link_transfers = 0, link_missed = 0, link_idle = 0, link_again = 0;
    integer link_bound_checks = 0, link_write_checks = 0, link_unchecked = 0;

    // core side of the last link reset: 1 waiting for the flush, 2 in the
    // flush, 3 out of it, 4 written.  Each side counts the link edges in
    // reset, so core's view is current when both counts agree.
    reg      link_core_reset = 1'b0, link_frame_waiting = 1'b0;
    integer  link_core_step = 0, link_reset_edges = 0, link_reset_edges_core = 0;
    realtime link_write_time = 0.0;

    always @(posedge tb_top.dut.clk_link) begin
        if (tb_top.dut.rst_link_n !== 1'b1) begin
            if (tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en === 1'b1 &&
                tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid === 1'b1)
                fail("link port read a symbol in a link reset");
            if (link_watching) begin
                link_again = link_again + 1;
                $display("tb: %0.3f us link port reset again %0d cycles after a release, before a read",
                         $realtime / 1000.0, link_cycle);
            end
            link_reset_edges = link_reset_edges + 1;
            link_in_reset    = 1'b1;
            link_watching    = 1'b0;
        end else if (link_in_reset) begin
            link_in_reset   = 1'b0;
            link_watching   = 1'b1;
            link_releases   = link_releases + 1;
            link_cycle      = 0;
            link_flush_end  = 0;
            link_write_edge = 0;
            if (link_hold > 0) begin
                $display("tb: %0.3f us link crossing valid planted low for %0d link cycles", $realtime / 1000.0,
                         link_hold);
                force tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid = 1'b0;
                link_hold_left = link_hold;
            end
        end
        if (link_watching) begin
            link_cycle = link_cycle + 1;
            if (link_flush_end == 0 && tb_top.dut.u_pet_chip.u_link_tx.sym_rd_flushing === 1'b0)
                link_flush_end = link_cycle;
            if (link_write_edge == 0 && link_reset_edges_core == link_reset_edges && link_core_step == 4 &&
                $realtime > link_write_time)
                link_write_edge = link_cycle;
            if (tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en === 1'b1 &&
                tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid === 1'b1) begin
                link_watching  = 1'b0;
                link_transfers = link_transfers + 1;
                $display("tb: %0.3f us link port reads its first symbol at edge %0d after the release, flush ended at edge %0d, %0d symbols written after the reset started",
                         $realtime / 1000.0, link_cycle, link_flush_end, link_writes);
                link_first_read;
            end else if (link_cycle == WINDOW) begin
                link_watching = 1'b0;
                link_missed   = link_missed + 1;
                if (link_reset_edges_core == link_reset_edges && link_core_step == 4)
                    fail("link port read nothing in 4096 cycles after a release, core wrote after the flush");
                else begin
                    link_idle = link_idle + 1;
                    $display("tb: %0.3f us link port read nothing in %0d cycles after a release, %0s",
                             $realtime / 1000.0, WINDOW, "core wrote nothing after the flush");
                end
            end
        end
    end

    // the first read against the bounds
    task link_first_read;
        begin
            if (link_cycle < LINK_EARLIEST)
                fail("link port read its first symbol before edge 23 after the release");
            if (link_core_reset || link_reset_edges_core != link_reset_edges || link_core_step != 4 ||
                link_write_edge == 0) begin
                link_unchecked = link_unchecked + 1;
                $display("tb: %0.3f us   not compared with core's first write: %0s", $realtime / 1000.0,
                         link_core_reset ? "core was reset in the link release" : "no write after the flush seen");
                if (!link_core_reset)
                    fail("link port read a symbol that core did not write after the flush");
            end else begin
                link_write_checks = link_write_checks + 1;
                $display("tb: %0.3f us   core wrote first at link edge %0d, %0s",
                         $realtime / 1000.0, link_write_edge,
                         link_frame_waiting ? "a frame waiting as the flush ended" : "after the flush ended");
                if (link_cycle < link_write_edge + LINK_AFTER_WRITE ||
                    link_cycle > link_write_edge + LINK_AFTER_WRITE + LINK_WRITE_SPREAD)
                    fail("link port read its first symbol outside edges 7 to 9 after core's first write");
                if (link_frame_waiting) begin
                    link_bound_checks = link_bound_checks + 1;
                    if (link_cycle > LINK_LATEST)
                        fail("link port read its first symbol after edge 33 with a frame waiting");
                end
            end
        end
    endtask

    // Writes the core side accepted while the link reset was on, and the
    // core side's first write after the flush.  The reset is taken from the
    // link side, because a reset of two link cycles can fall between two
    // core edges.  A reset that starts just before a core edge is seen here
    // before any link edge in it, so its count starts at that core edge.
    reg link_low_core = 1'b0;

    always @(posedge tb_top.dut.clk_core) begin
        if (tb_top.dut.rst_link_n === 1'b0 && !link_low_core && (link_core_step == 0 || link_core_step >= 3)) begin
            link_writes     = 0;
            link_core_step  = 1;
            link_core_reset = 1'b0;
        end
        link_low_core = tb_top.dut.rst_link_n === 1'b0;
        if (link_reset_edges_core != link_reset_edges) begin
            link_reset_edges_core = link_reset_edges;
            if (link_core_step == 0 || link_core_step >= 3) begin
                link_writes     = 0;
                link_core_step  = 1;
                link_core_reset = 1'b0;
            end
        end
        if (tb_top.dut.rst_link_n === 1'b0 && tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en === 1'b1 &&
            tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready === 1'b1) begin
            link_writes = link_writes + 1;
            if (link_writes > LINK_LATE_WRITES)
                fail("link crossing accepted a symbol after the core side saw the flush");
        end
        if (link_core_step != 0 && link_core_step != 4 && tb_top.dut.rst_core_n !== 1'b1)
            link_core_reset = 1'b1;
        if (link_core_step == 1 && tb_top.dut.u_pet_chip.u_link_tx.sym_wr_flushing === 1'b1)
            link_core_step = 2;
        else if (link_core_step == 2 && tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready === 1'b1) begin
            link_core_step     = 3;
            link_frame_waiting = tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en === 1'b1;
        end
        if (link_core_step == 3 && tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en === 1'b1 &&
            tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready === 1'b1) begin
            link_core_step  = 4;
            link_write_time = $realtime;
        end
    end

    // ========================================================================
    // Capture: alignment FIFO writes
    // ========================================================================
    // The gearbox writes nothing in a capture reset.  The first write after
    // it waits for the frame search of the retraining, which may take up to
    // the training time-out, so the side is watched until its next reset or
    // the end of the run and the first write is reported.
    reg     cap_l_in_reset = 1'b0, cap_l_watching = 1'b0, cap_r_in_reset = 1'b0, cap_r_watching = 1'b0;
    integer cap_l_cycle = 0, cap_l_releases = 0, cap_l_transfers = 0, cap_l_again = 0;
    integer cap_r_cycle = 0, cap_r_releases = 0, cap_r_transfers = 0, cap_r_again = 0;

    always @(posedge tb_top.dut.clk_cap_l) begin
        if (tb_top.dut.rst_cap_l_n !== 1'b1) begin
            if (tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid === 1'b1)
                fail("capture A wrote the alignment FIFO in its reset");
            if (cap_l_watching) begin
                cap_l_again = cap_l_again + 1;
                $display("tb: %0.3f us capture A reset again %0d cycles after a release, before a write",
                         $realtime / 1000.0, cap_l_cycle);
            end
            cap_l_in_reset = 1'b1;
            cap_l_watching = 1'b0;
        end else if (cap_l_in_reset) begin
            cap_l_in_reset = 1'b0;
            cap_l_watching = 1'b1;
            cap_l_releases = cap_l_releases + 1;
            cap_l_cycle    = 0;
        end
        if (cap_l_watching) begin
            cap_l_cycle = cap_l_cycle + 1;
            if (tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid === 1'b1) begin
                cap_l_watching  = 1'b0;
                cap_l_transfers = cap_l_transfers + 1;
                $display("tb: %0.3f us capture A writes its first entry at edge %0d after the release",
                         $realtime / 1000.0, cap_l_cycle);
            end
        end
    end

    always @(posedge tb_top.dut.clk_cap_r) begin
        if (tb_top.dut.rst_cap_r_n !== 1'b1) begin
            if (tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid === 1'b1)
                fail("capture B wrote the alignment FIFO in its reset");
            if (cap_r_watching) begin
                cap_r_again = cap_r_again + 1;
                $display("tb: %0.3f us capture B reset again %0d cycles after a release, before a write",
                         $realtime / 1000.0, cap_r_cycle);
            end
            cap_r_in_reset = 1'b1;
            cap_r_watching = 1'b0;
        end else if (cap_r_in_reset) begin
            cap_r_in_reset = 1'b0;
            cap_r_watching = 1'b1;
            cap_r_releases = cap_r_releases + 1;
            cap_r_cycle    = 0;
        end
        if (cap_r_watching) begin
            cap_r_cycle = cap_r_cycle + 1;
            if (tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid === 1'b1) begin
                cap_r_watching  = 1'b0;
                cap_r_transfers = cap_r_transfers + 1;
                $display("tb: %0.3f us capture B writes its first entry at edge %0d after the release",
                         $realtime / 1000.0, cap_r_cycle);
            end
        end
    end

    // ========================================================================
    // Register queues
    // ========================================================================
    // Every request is followed from its push on the host side to its pop in
    // reg_port, and every answer from its push in reg_port to its take on
    // the host side.  A word may go missing only in a flush: a request
    // pushed before the request queue's write side last flushed, an answer
    // pushed before the answer queue's read side last flushed.  A request
    // still queued when a core reset starts must never be taken, and an
    // answer given before a core reset must still arrive unless a host reset
    // flushed it.  Each check reads its own copy of a signal, so that a plant
    // in tb_reset_plants can fail one check without disturbing the others.
    localparam QUEUE_LOG = 4096;

    wire        req_push       = tb_top.dut.u_pet_chip.u_reg_port.req_valid === 1'b1 &&
                                 tb_top.dut.u_pet_chip.u_reg_port.req_ready === 1'b1;
    wire [49:0] req_word       = {tb_top.dut.u_pet_chip.u_reg_port.req_tag, tb_top.dut.u_pet_chip.u_reg_port.req_write,
                                  tb_top.dut.u_pet_chip.u_reg_port.req_addr, tb_top.dut.u_pet_chip.u_reg_port.req_wdata};
    wire        req_flushing   = tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.wr_flushing === 1'b1;
    wire        req_pop        = tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_en === 1'b1 &&
                                 tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_valid === 1'b1;
    wire [49:0] req_popped     = tb_top.dut.u_pet_chip.u_reg_port.u_request_queue.rd_data;
    wire        answer_offered = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_en === 1'b1;
    wire        ans_push       = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_en === 1'b1 &&
                                 tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_ready === 1'b1;
    wire [34:0] ans_pushed     = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.wr_data;
    wire        ans_flushing   = tb_top.dut.u_pet_chip.u_reg_port.u_answer_queue.rd_flushing === 1'b1;
    wire        ans_take       = tb_top.dut.u_pet_chip.u_reg_port.ans_valid === 1'b1 &&
                                 tb_top.dut.u_pet_chip.u_reg_port.ans_take === 1'b1;
    wire [34:0] ans_word       = {tb_top.dut.u_pet_chip.u_reg_port.ans_status, tb_top.dut.u_pet_chip.u_reg_port.ans_rdata};
    wire        bus_strobe     = tb_top.dut.u_pet_chip.u_reg_port.rbus_valid === 1'b1;
    wire        core_reset_on  = tb_top.dut.rst_core_n !== 1'b1;

    reg  [49:0] req_log      [0:QUEUE_LOG-1];
    realtime    req_log_time [0:QUEUE_LOG-1];
    reg  [34:0] ans_log      [0:QUEUE_LOG-1];
    realtime    ans_log_time [0:QUEUE_LOG-1];

    integer  req_pushed = 0, req_taken = 0, req_next = 0, req_dead_end = 0, req_flushed = 0;
    integer  ans_given = 0, ans_taken = 0, ans_next = 0, ans_flushed = 0, ans_dropped = 0;
    integer  queue_core_resets = 0, queue_host_resets = 0;
    realtime req_flush_time = -1.0, ans_flush_time = -1.0, core_reset_time = -1.0;
    reg      core_low = 1'b0, host_low = 1'b0, answer_due = 1'b0;
    integer  search, found;

    // host side: request pushes, answer takes and flushes
    always @(posedge tb_top.dut.clk_host) begin
        if (tb_top.dut.rst_host_n !== 1'b1) begin
            if (req_push)
                fail("request queue took a word in a host reset");
            if (ans_take)
                fail("answer queue gave a word in a host reset");
            if (!host_low)
                queue_host_resets = queue_host_resets + 1;
            host_low = 1'b1;
        end else begin
            host_low = 1'b0;
        end
        if (req_flushing)
            req_flush_time = $realtime;
        if (ans_flushing)
            ans_flush_time = $realtime;

        if (req_push && tb_top.dut.rst_host_n === 1'b1) begin
            req_log[req_pushed % QUEUE_LOG]      = req_word;
            req_log_time[req_pushed % QUEUE_LOG] = $realtime;
            req_pushed = req_pushed + 1;
        end

        if (ans_take && tb_top.dut.rst_host_n === 1'b1)
            answer_arrived;
    end

    // An answer taken on the host side is the oldest one given that no
    // flush removed, and answers skipped on the way must have been flushed.
    // One that matches none is taken to be the oldest.
    task answer_arrived;
        begin
            ans_taken = ans_taken + 1;
            found     = -1;
            for (search = ans_next; search < ans_given && found < 0; search = search + 1)
                if (ans_log[search % QUEUE_LOG] === ans_word)
                    found = search;
            if (found < 0) begin
                fail("host side took an answer that reg_port did not give");
                if (ans_next < ans_given)
                    ans_next = ans_next + 1;
            end else begin
                answers_skipped(found);
                ans_next = found + 1;
            end
        end
    endtask

    task answers_skipped(input integer limit);
        begin
            for (search = ans_next; search < limit; search = search + 1) begin
                if (ans_log_time[search % QUEUE_LOG] < ans_flush_time)
                    ans_flushed = ans_flushed + 1;
                else if (ans_log_time[search % QUEUE_LOG] < core_reset_time)
                    fail("an answer given before a core reset was not delivered");
                else
                    fail("answer queue lost or reordered an answer");
            end
        end
    endtask

    // core side: request pops, answers, bus strobes and the core reset
    always @(posedge tb_top.dut.clk_core) begin
        if (tb_top.dut.rst_core_n !== 1'b1) begin
            if (req_pop)
                fail("request queue gave a word in a core reset");
            if (ans_push)
                fail("answer queue took a word in a core reset");
            if (bus_strobe)
                fail("reg_port strobed the register bus in a core reset");
            answer_due = 1'b0;
        end
        if (core_reset_on && !core_low) begin
            queue_core_resets = queue_core_resets + 1;
            core_reset_time   = $realtime;
            req_dead_end      = req_pushed;
        end
        core_low = core_reset_on;

        if (ans_push && tb_top.dut.rst_core_n === 1'b1) begin
            ans_log[ans_given % QUEUE_LOG]      = ans_pushed;
            ans_log_time[ans_given % QUEUE_LOG] = $realtime;
            ans_given = ans_given + 1;
        end

        // an answer in the same cycle as the next pop belongs to the earlier request
        if (answer_offered && tb_top.dut.rst_core_n === 1'b1) begin
            if (!answer_due)
                fail("reg_port gave an answer without a request");
            if (!ans_push)
                ans_dropped = ans_dropped + 1;
            answer_due = 1'b0;
        end

        if (req_pop && tb_top.dut.rst_core_n === 1'b1) begin
            if (answer_due)
                fail("reg_port took a request before answering the one it holds");
            answer_due = 1'b1;
            request_taken;
        end
    end

    // A request popped by reg_port is the oldest one pushed that no flush
    // removed, and one queued before the last core reset started is dead.
    // One that matches none is taken to be the oldest.
    task request_taken;
        begin
            req_taken = req_taken + 1;
            found     = -1;
            for (search = (req_next > req_dead_end ? req_next : req_dead_end); search < req_pushed && found < 0;
                 search = search + 1)
                if (req_log[search % QUEUE_LOG] === req_popped)
                    found = search;
            if (found < 0) begin
                for (search = req_next; search < req_dead_end && found < 0; search = search + 1)
                    if (req_log[search % QUEUE_LOG] === req_popped)
                        found = search;
                if (found >= 0) begin
                    fail("reg_port took a request queued before its core reset started");
                end else begin
                    fail("reg_port took a request that the host side did not push next");
                    if (req_next < req_pushed)
                        found = req_next;
                end
            end
            if (found >= 0) begin
                for (search = req_next; search < found; search = search + 1)
                    if (search < req_dead_end || req_log_time[search % QUEUE_LOG] < req_flush_time)
                        req_flushed = req_flushed + 1;
                    else
                        fail("reg_port took a request that the host side did not push next");
                req_next = found + 1;
            end
        end
    endtask

    // ========================================================================
    // Summary
    // ========================================================================
    // A release still watched at the end of the run is reported.  A link
    // release fails there once core has written and the read is overdue.
    task summary(input [8*16-1:0] port, input integer releases, input integer transfers,
                 input integer missed, input integer again, input watching, input integer cycle);
        begin
            if (watching)
                $display("tb: %0s port still watched at the end of the run, %0d cycles after its last release",
                         port, cycle);
            $display("tb: port monitor %0s releases %0d, first transfers %0d, none in the window %0d, %0s %0d, %0s %0d",
                     port, releases, transfers, missed, "reset again first", again, "run ended first",
                     watching ? 1 : 0);
            if (releases != transfers + missed + again + (watching ? 1 : 0))
                fail("port monitor lost count of its releases");
        end
    endtask

    task finish;
        begin
            if (link_watching && link_reset_edges_core == link_reset_edges && link_core_step == 4 &&
                link_write_edge != 0 && link_cycle > link_write_edge + LINK_AFTER_WRITE + LINK_WRITE_SPREAD)
                fail("link port read nothing after core's first write by the end of the run");
            summary("sys", sys_releases, sys_transfers, sys_missed, sys_again, sys_watching, sys_cycle);
            summary("link", link_releases, link_transfers, link_missed, link_again, link_watching, link_cycle);
            summary("capture A", cap_l_releases, cap_l_transfers, 0, cap_l_again, cap_l_watching, cap_l_cycle);
            summary("capture B", cap_r_releases, cap_r_transfers, 0, cap_r_again, cap_r_watching, cap_r_cycle);
            answers_skipped(ans_given);
            ans_next = ans_given;
            $display("tb: register queues, requests pushed %0d, taken %0d, flushed %0d, %0s %0d, %0s %0d, %0s %0d",
                     req_pushed, req_taken, req_flushed, "answers given", ans_given, "taken", ans_taken,
                     "flushed", ans_flushed);
            $display("tb: register queues, answers dropped at a full or flushing queue %0d, %0s %0d, %0s %0d",
                     ans_dropped, "core resets", queue_core_resets, "host resets", queue_host_resets);
            $display("tb: link first reads against core's first write %0d, %0s %0d, not compared %0d, %0s %0d",
                     link_write_checks, "against edge 33 with a frame waiting", link_bound_checks, link_unchecked,
                     "releases without a write", link_idle);
        end
    endtask

endmodule
