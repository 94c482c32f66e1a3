// ============================================================================
// tb_host_plants.v : planted faults for the host unit testbench checks
// ============================================================================
`timescale 1ns/1ps
module tb_host_plants;

    // Each plant forces a net of tb_host for a cycle, so that one of its
    // checks can be seen to fail.  None is active without its plusarg.
    //   +plant_bus_gap=N        a read strobe repeated in the cycle after the
    //                           Nth read strobe
    //   +plant_bus_in_reset=N   a read strobe at core edge N + 1 of the first
    //                           core reset after power-up
    //   +plant_cut_order        word 2 of the first cut write reaching the
    //                           bus carries the index of word 3
    //   +plant_h5_stale         after every host reset, the first answer
    //                           taken carries the read data of the last bus
    //                           answer before the reset
    integer bus_gap = 0, bus_in_reset = 0;
    reg     cut_order = 1'b0, h5_stale = 1'b0;

    initial begin
        if (!$value$plusargs("plant_bus_gap=%d", bus_gap))           bus_gap = 0;
        if (!$value$plusargs("plant_bus_in_reset=%d", bus_in_reset)) bus_in_reset = 0;
        cut_order = $test$plusargs("plant_cut_order");
        h5_stale  = $test$plusargs("plant_h5_stale");
    end

    // A force on a flop output is placed at a negedge and released at the
    // negedge after the posedge it must reach.

    // ========================================================================
    // Register bus strobes
    // ========================================================================
    integer reads = 0, reset_edges = 0;
    reg     gap_due = 1'b0, gap_done = 1'b0, reset_done = 1'b0, reset_seen = 1'b0, core_ran = 1'b0;
    reg     valid_forced = 1'b0, data_forced = 1'b0, cut_done = 1'b0;
    reg [31:0] cut_value;

    always @(posedge tb_host.core_clk) begin
        if (tb_host.rbus_valid === 1'b1 && tb_host.rbus_write === 1'b0 && !valid_forced) begin
            reads = reads + 1;
            if (bus_gap > 0 && reads == bus_gap) gap_due = 1'b1;
        end
        if (tb_host.core_rst_n !== 1'b1) begin
            if (core_ran) reset_edges = reset_edges + 1;
            reset_seen = core_ran;
        end else begin
            reset_edges = 0;
            core_ran    = 1'b1;
            if (reset_seen) reset_done = 1'b1;
        end
    end

    always @(negedge tb_host.core_clk) begin
        if (valid_forced) begin
            release tb_host.rbus_valid;
            valid_forced = 1'b0;
        end
        if (data_forced) begin
            release tb_host.rbus_wdata;
            data_forced = 1'b0;
        end

        if (gap_due && !gap_done) begin
            $display("tb_host_plants: read strobe repeated after read strobe %0d at %0t", bus_gap, $realtime);
            force tb_host.rbus_valid = 1'b1;
            valid_forced = 1'b1;
            gap_done     = 1'b1;
        end
        if (bus_in_reset > 0 && !reset_done && reset_edges == bus_in_reset) begin
            $display("tb_host_plants: read strobe at core edge %0d of a core reset at %0t", bus_in_reset + 1,
                     $realtime);
            force tb_host.rbus_valid = 1'b1;
            valid_forced = 1'b1;
            reset_done   = 1'b1;
        end
        if (cut_order && !cut_done && tb_host.rbus_valid === 1'b1 && tb_host.rbus_write === 1'b1 &&
                tb_host.rbus_addr == 16'h0009 && tb_host.rbus_wdata[31:24] == 8'h6C &&
                tb_host.rbus_wdata[11:0] == 12'd2) begin
            $display("tb_host_plants: cut write word %h written as word 3 at %0t", tb_host.rbus_wdata, $realtime);
            cut_value = tb_host.rbus_wdata + 32'd1;
            force tb_host.rbus_wdata = cut_value;
            data_forced = 1'b1;
            cut_done    = 1'b1;
        end
    end

    // ========================================================================
    // Stale answer after a host reset
    // ========================================================================
    reg        answer_cycle = 1'b0, stale_due = 1'b0, stale_forced = 1'b0;
    reg [31:0] last_rdata = 32'd0, stale = 32'd0;
    integer    stale_answers = 0;

    always @(posedge tb_host.core_clk) begin
        if (answer_cycle && tb_host.rbus_ack === 1'b1) last_rdata = tb_host.rbus_rdata;
        answer_cycle = (tb_host.rbus_valid === 1'b1);
    end

    always @(negedge tb_host.host_rst_n) begin
        stale     = last_rdata;
        stale_due = h5_stale && tb_host.host_releases > 0;
    end

    always @(negedge tb_host.usb_clk) begin
        if (stale_forced) begin
            release tb_host.ans_rdata;
            stale_forced = 1'b0;
        end
        if (stale_due && tb_host.host_rst_n === 1'b1 && tb_host.ans_valid === 1'b1 &&
                tb_host.ans_take === 1'b1 && tb_host.bridge.answer_ours === 1'b1) begin
            stale_answers = stale_answers + 1;
            $display("tb_host_plants: answer %h taken as %h after a host reset at %0t", tb_host.ans_rdata, stale,
                     $realtime);
            force tb_host.ans_rdata = stale;
            stale_forced = 1'b1;
            stale_due    = 1'b0;
        end
    end

endmodule
