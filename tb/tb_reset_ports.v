// ============================================================================
// tb_reset_ports.v : transfers at the ports behind each domain reset
// ============================================================================
`timescale 1ns/1fs
module tb_reset_ports;

    // Cycle n after a release is the cycle that starts at the n-th edge
    // after the edge at which the domain's reset output rose.  Every check
    // samples the values before its edge.
    task fail(input [8*96-1:0] message);
        begin
            $display("tb: %0.3f us %0s", $realtime / 1000.0, message);
            tb_top.u_host.failures = tb_top.u_host.failures + 1;
        end
    endtask

    // ========================================================================
    // sys: CONTROL and SEG_LENGTH into the recorder
    // ========================================================================
    // The request view of the bus runs through the sys reset, so a transfer
    // waiting at the release must be taken at the first edge after it.
    localparam SYS_FIRST = 1;

    reg     sys_in_reset = 1'b0, sys_waiting = 1'b0, sys_taken = 1'b0;
    integer sys_cycle = 0;

    always @(posedge tb_top.dut.clk_sys) begin
        if (tb_top.dut.rst_sys_n !== 1'b1) begin
            if (tb_top.dut.u_speed_bridge.u_control.dst_valid === 1'b1)
                fail("sys port presented CONTROL in a sys reset");
            sys_in_reset = 1'b1;
            sys_cycle    = 0;
            sys_taken    = 1'b0;
        end else if (sys_in_reset) begin
            if (sys_cycle == 0) begin
                sys_waiting = tb_top.dut.u_speed_bridge.u_control.take === 1'b1;
            end else if (!sys_taken && tb_top.dut.u_speed_bridge.u_control.dst_valid === 1'b1) begin
                sys_taken = 1'b1;
                $display("tb: %0.3f us sys port took CONTROL %h at edge %0d after the release, %0s",
                         $realtime / 1000.0, tb_top.dut.u_speed_bridge.u_control.dst_data, sys_cycle,
                         sys_waiting ? "waiting at the release" : "none waiting at the release");
                if (sys_waiting && sys_cycle != SYS_FIRST)
                    fail("sys port took the transfer waiting at the release late");
                if (tb_top.dut.u_speed_bridge.u_control.dst_data !==
                    {tb_top.dut.u_speed_bridge.record_enable_core, tb_top.dut.u_speed_bridge.seg_length_core})
                    fail("sys port took a CONTROL value that differs from the register");
            end
            sys_cycle = sys_cycle + 1;
            if (sys_taken || sys_cycle > 4096) sys_in_reset = 1'b0;
        end
    end

    // ========================================================================
    // link: symbol crossing from the framer
    // ========================================================================
    // The core side keeps accepting symbols until it sees the link side's
    // flush request through three flops, so at most three are taken after
    // the reset starts and are then flushed.  After the release the link
    // side reads only when both flush levels have fallen through the same
    // synchronizers, so a read in the first link cycle is impossible and the
    // first read is reported with the end of the flush.
    localparam LINK_LATE_WRITES = 3;

    reg     link_in_reset = 1'b0, link_taken = 1'b0;
    integer link_cycle = 0, link_flush_end = 0, link_writes = 0;

    always @(posedge tb_top.dut.clk_link) begin
        if (tb_top.dut.rst_link_n !== 1'b1) begin
            if (tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en === 1'b1 &&
                tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid === 1'b1)
                fail("link port read a symbol in a link reset");
            link_in_reset  = 1'b1;
            link_cycle     = 0;
            link_flush_end = 0;
            link_taken     = 1'b0;
        end else if (link_in_reset) begin
            link_cycle = link_cycle + 1;
            if (link_flush_end == 0 && tb_top.dut.u_pet_chip.u_link_tx.sym_rd_flushing === 1'b0)
                link_flush_end = link_cycle;
            if (!link_taken && tb_top.dut.u_pet_chip.u_link_tx.sym_rd_en === 1'b1 &&
                tb_top.dut.u_pet_chip.u_link_tx.sym_rd_valid === 1'b1) begin
                link_taken = 1'b1;
                $display("tb: %0.3f us link port reads its first symbol at edge %0d after the release, flush ended at edge %0d, %0d symbols written after the reset started",
                         $realtime / 1000.0, link_cycle, link_flush_end, link_writes);
            end
            if (link_taken || link_cycle > 4096) link_in_reset = 1'b0;
        end
    end

    // writes the core side accepted while the link reset was on
    reg link_reset_core = 1'b0;

    always @(posedge tb_top.dut.clk_core) begin
        if (tb_top.dut.rst_link_n === 1'b0 && !link_reset_core)
            link_writes = 0;
        link_reset_core = tb_top.dut.rst_link_n === 1'b0;
        if (tb_top.dut.rst_link_n === 1'b0 && tb_top.dut.u_pet_chip.u_link_tx.sym_wr_en === 1'b1 &&
            tb_top.dut.u_pet_chip.u_link_tx.sym_wr_ready === 1'b1) begin
            link_writes = link_writes + 1;
            if (link_writes > LINK_LATE_WRITES)
                fail("link crossing accepted a symbol after the core side saw the flush");
        end
    end

    // ========================================================================
    // Capture: alignment FIFO writes
    // ========================================================================
    // The gearbox writes nothing in a capture reset.  The first write after
    // it waits for the frame search of the retraining, so it is reported.
    reg     cap_l_in_reset = 1'b0, cap_r_in_reset = 1'b0;
    integer cap_l_cycle = 0, cap_r_cycle = 0;

    always @(posedge tb_top.dut.clk_cap_l) begin
        if (tb_top.dut.rst_cap_l_n !== 1'b1) begin
            if (tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid === 1'b1)
                fail("capture A wrote the alignment FIFO in its reset");
            cap_l_in_reset = 1'b1;
            cap_l_cycle    = 0;
        end else if (cap_l_in_reset) begin
            cap_l_cycle = cap_l_cycle + 1;
            if (tb_top.dut.u_io_ring.u_capture_a.u_core.u_fifo.entry_valid === 1'b1) begin
                $display("tb: %0.3f us capture A writes its first entry at edge %0d after the release",
                         $realtime / 1000.0, cap_l_cycle);
                cap_l_in_reset = 1'b0;
            end
        end
    end

    always @(posedge tb_top.dut.clk_cap_r) begin
        if (tb_top.dut.rst_cap_r_n !== 1'b1) begin
            if (tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid === 1'b1)
                fail("capture B wrote the alignment FIFO in its reset");
            cap_r_in_reset = 1'b1;
            cap_r_cycle    = 0;
        end else if (cap_r_in_reset) begin
            cap_r_cycle = cap_r_cycle + 1;
            if (tb_top.dut.u_io_ring.u_capture_b.u_core.u_fifo.entry_valid === 1'b1) begin
                $display("tb: %0.3f us capture B writes its first entry at edge %0d after the release",
                         $realtime / 1000.0, cap_r_cycle);
                cap_r_in_reset = 1'b0;
            end
        end
    end

endmodule
