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

endmodule
