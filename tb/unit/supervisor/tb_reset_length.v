// ============================================================================
// tb_reset_length.v : shortest domain resets from supervision
// ============================================================================
`timescale 1ns/1ps
module tb_reset_length;

    // The link reset leaves its cell after 4 or 5 edges of the fast link
    // clock, so it can end one sup cycle before the core reset that it
    // starts with.  15 sup cycles are still 32 core edges, against the 4
    // peer edges that the gray FIFO needs between two resets of one side.
    localparam MIN_EDGES = 15;

    // ========================================================================
    // Clocks
    // ========================================================================
    reg osc_clk  = 1'b0;
    reg sys_clk  = 1'b0;
    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg host_clk = 1'b0;
    reg cap_clk  = 1'b0;
    reg sys_run  = 1'b1;
    reg host_run = 1'b1;

    real osc_half = 20.0 / (1.0 + 35.0e-6);

    initial begin #7.3; forever #(osc_half) osc_clk = !osc_clk; end
    always #6.25   sys_clk  = sys_run ? !sys_clk : 1'b0;
    always #9.375  core_clk = !core_clk;
    always #4.1667 link_clk = !link_clk;
    always #8.3333 host_clk = host_run ? !host_clk : 1'b0;
    always #4.1667 cap_clk  = !cap_clk;

    // ========================================================================
    // Unit under test
    // ========================================================================
    reg        power_on = 1'b0, pll_sys = 1'b0, pll_core = 1'b0;
    reg        lose_lock_a = 1'b0, lose_lock_b = 1'b0, block_lock_b = 1'b0;
    reg        rbus_valid = 1'b0, rbus_write = 1'b0;
    reg [15:0] rbus_addr  = 16'd0;
    reg [31:0] rbus_wdata = 32'd0;
    wire        rbus_ack;
    wire [31:0] rbus_rdata;
    wire [2:0]  rbus_status;
    wire [47:0] time_now;
    wire        time_valid;

    sup_dut dut (
        .osc_clk(osc_clk), .power_on_rst_n(power_on), .sys_clk(sys_clk), .core_clk(core_clk),
        .link_clk(link_clk), .host_clk(host_clk), .cap_clk(cap_clk), .sync_pin(1'b0),
        .pll_sys_locked(pll_sys), .pll_core_locked(pll_core),
        .lose_lock_a(lose_lock_a), .lose_lock_b(lose_lock_b), .block_lock_b(block_lock_b),
        .record_enable(1'b0),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata), .rbus_status(rbus_status),
        .time_now(time_now), .time_valid(time_valid));

    // ========================================================================
    // Reset spans
    // ========================================================================
    // Sup edges are counted while a reset is low or unknown.  The edge at
    // which a reset falls is not counted, because the reset still reads high
    // when that edge is sampled.
    localparam SYS = 0, CAP_L = 1, CAP_R = 2, CORE = 3, LINK = 4, HOST = 5, DOMAINS = 6;

    wire [DOMAINS-1:0] resets = {dut.rst_host_n, dut.rst_link_n, dut.rst_core_n, dut.rst_cap_r_n,
                                 dut.rst_cap_l_n, dut.rst_sys_n};

    integer  edges [0:DOMAINS-1], spans [0:DOMAINS-1], shortest [0:DOMAINS-1], short_spans [0:DOMAINS-1];
    realtime fall_time [0:DOMAINS-1], shortest_ns [0:DOMAINS-1];
    reg      [DOMAINS-1:0] low = {DOMAINS{1'b1}};
    integer  domain, counted, changed;

    function [8*8-1:0] domain_name(input integer index);
        case (index)
            SYS:     domain_name = "sys";
            CAP_L:   domain_name = "cap_l";
            CAP_R:   domain_name = "cap_r";
            CORE:    domain_name = "core";
            LINK:    domain_name = "link";
            default: domain_name = "host";
        endcase
    endfunction

    initial
        for (domain = 0; domain < DOMAINS; domain = domain + 1) begin
            edges[domain]       = 0;
            spans[domain]       = 0;
            shortest[domain]    = -1;
            short_spans[domain] = 0;
            fall_time[domain]   = 0.0;
            shortest_ns[domain] = -1.0;
        end

    always @(posedge osc_clk)
        for (counted = 0; counted < DOMAINS; counted = counted + 1)
            if (resets[counted] !== 1'b1) edges[counted] = edges[counted] + 1;

    always @(resets)
        for (changed = 0; changed < DOMAINS; changed = changed + 1) begin
            if (resets[changed] === 1'b1 && low[changed]) begin
                low[changed]   = 1'b0;
                spans[changed] = spans[changed] + 1;
                if (shortest[changed] < 0 || edges[changed] < shortest[changed])
                    shortest[changed] = edges[changed];
                if (shortest_ns[changed] < 0.0 || $realtime - fall_time[changed] < shortest_ns[changed])
                    shortest_ns[changed] = $realtime - fall_time[changed];
                if (edges[changed] < MIN_EDGES) begin
                    short_spans[changed] = short_spans[changed] + 1;
                    $display("%t: FAIL %0s reset held for %0d sup edges (%0.1f ns), %0d needed", $realtime,
                             domain_name(changed), edges[changed], $realtime - fall_time[changed], MIN_EDGES);
                end
            end else if (resets[changed] !== 1'b1 && !low[changed]) begin
                low[changed]       = 1'b1;
                edges[changed]     = 0;
                fall_time[changed] = $realtime;
            end
        end

    // ========================================================================
    // Helpers
    // ========================================================================
    integer errors = 0, i, phase, length;
    integer need_sys = 0, need_cap_l = 0, need_cap_r = 0, need_core = 0, need_link = 0, need_host = 0;

    task check(input condition, input [8*80-1:0] message);
        if (!condition) begin
            errors = errors + 1;
            $display("%t: FAIL %0s", $realtime, message);
        end
    endtask

    task access(input [15:0] address, input [31:0] data);
        begin
            @(posedge core_clk); #1;
            rbus_valid = 1'b1;
            rbus_write = 1'b1;
            rbus_addr  = address;
            rbus_wdata = data;
            @(posedge core_clk); #1;
            rbus_valid = 1'b0;
            check(rbus_ack === 1'b1 && rbus_status === 3'd0, "RESET_CONTROL write not answered OK");
            @(posedge core_clk);
        end
    endtask

    task wait_all_running;
        begin
            wait (dut.rst_sys_n === 1'b1 && dut.rst_cap_l_n === 1'b1 && dut.rst_cap_r_n === 1'b1 &&
                  dut.rst_core_n === 1'b1 && dut.rst_link_n === 1'b1 && dut.rst_host_n === 1'b1 &&
                  dut.frame_lock_a === 1'b1 && dut.frame_lock_b === 1'b1);
            #2000;
        end
    endtask

    // a drop of PLL_CORE lock of width ns, offset ns after a sup edge
    task core_drop(input integer offset, input integer width);
        begin
            @(posedge osc_clk);
            #(offset);
            pll_core = 1'b0;
            #(width);
            pll_core = 1'b1;
            wait (dut.rst_core_n === 1'b1 && dut.rst_link_n === 1'b1);
            #1000;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer core_before, cap_r_before, total;

    // every reset from power-up, or from a sup reset, on
    task need_all;
        begin
            need_sys   = need_sys + 1;
            need_cap_l = need_cap_l + 1;
            need_cap_r = need_cap_r + 1;
            need_core  = need_core + 1;
            need_link  = need_link + 1;
            need_host  = need_host + 1;
        end
    endtask

    initial begin
        $timeformat(-6, 3, " us", 12);

        // ---- power-up ------------------------------------------------------
        #200 power_on = 1'b1;
        #500 pll_core = 1'b1;
        #500 pll_sys  = 1'b1;
        wait_all_running;
        need_all;
        $display("%t: power-up done", $realtime);

        // ---- PLL_CORE lock drops -------------------------------------------
        // Drops of 40 ns or more always reach the lock synchronizer; shorter
        // ones may be missed, which is fine, but any core reset they start
        // must be as long as the others.
        for (length = 2; length <= 120; length = length + 13)
            for (phase = 0; phase < 40; phase = phase + 7) begin
                core_before = spans[CORE];
                core_drop(phase, length);
                if (length >= 40) begin
                    check(spans[CORE] == core_before + 1, "PLL_CORE lock drop gave no core reset");
                    need_core = need_core + 1;
                    need_link = need_link + 1;
                end
            end
        $display("%t: PLL_CORE drops done, %0d core resets", $realtime, spans[CORE]);

        // ---- forced resets -------------------------------------------------
        for (i = 0; i < 5; i = i + 1) begin
            access(16'h0005, 32'd1 << i);
            case (i)
                0: wait (dut.rst_cap_l_n === 1'b0);
                1: wait (dut.rst_cap_r_n === 1'b0);
                2: wait (dut.rst_sys_n === 1'b0);
                3: wait (dut.rst_link_n === 1'b0);
                default: wait (dut.rst_core_n === 1'b0);
            endcase
            wait_all_running;
        end
        need_cap_l = need_cap_l + 2;
        need_cap_r = need_cap_r + 2;
        need_sys   = need_sys + 1;
        need_link  = need_link + 1;
        need_core  = need_core + 1;
        $display("%t: forced resets done", $realtime);

        // ---- PLL_SYS lock drop and sys clock stop --------------------------
        for (phase = 0; phase < 40; phase = phase + 13) begin
            @(posedge osc_clk);
            #(phase);
            pll_sys = 1'b0;
            #41 pll_sys = 1'b1;
            wait (dut.rst_sys_n === 1'b0);
            wait_all_running;
            need_sys   = need_sys + 1;
            need_cap_l = need_cap_l + 1;
            need_cap_r = need_cap_r + 1;
        end
        @(negedge sys_clk) sys_run = 1'b0;
        #2000;
        sys_run = 1'b1;
        wait (dut.rst_sys_n === 1'b0);
        wait_all_running;
        need_sys   = need_sys + 1;
        need_cap_l = need_cap_l + 1;
        need_cap_r = need_cap_r + 1;
        $display("%t: sys losses done", $realtime);

        // ---- frame-lock losses and a training time-out ---------------------
        for (phase = 0; phase < 4; phase = phase + 1) begin
            repeat (phase + 1) @(posedge cap_clk);
            lose_lock_a = 1'b1;
            @(posedge cap_clk) lose_lock_a = 1'b0;
            wait (dut.rst_cap_l_n === 1'b0);
            wait_all_running;
            repeat (phase + 3) @(posedge cap_clk);
            lose_lock_b = 1'b1;
            @(posedge cap_clk) lose_lock_b = 1'b0;
            wait (dut.rst_cap_r_n === 1'b0);
            wait_all_running;
            need_cap_l = need_cap_l + 1;
            need_cap_r = need_cap_r + 1;
        end
        cap_r_before = spans[CAP_R];
        block_lock_b = 1'b1;
        @(posedge cap_clk) lose_lock_b = 1'b1;
        @(posedge cap_clk) lose_lock_b = 1'b0;
        wait (spans[CAP_R] >= cap_r_before + 3);
        block_lock_b = 1'b0;
        wait_all_running;
        need_cap_r = need_cap_r + 3;
        $display("%t: frame-lock losses done", $realtime);

        // ---- host clock stop -----------------------------------------------
        @(negedge host_clk) host_run = 1'b0;
        #5000;
        host_run = 1'b1;
        #5000;
        wait_all_running;

        // ---- sup reset -----------------------------------------------------
        power_on = 1'b0;
        #5 power_on = 1'b1;
        wait (dut.rst_core_n === 1'b0);
        wait_all_running;
        need_all;
        $display("%t: sup reset done", $realtime);

        // ---- spans ---------------------------------------------------------
        // Each stimulus above must have given the resets it causes.
        check(spans[SYS] >= need_sys, "fewer sys resets than causes");
        check(spans[CAP_L] >= need_cap_l, "fewer capture A resets than causes");
        check(spans[CAP_R] >= need_cap_r, "fewer capture B resets than causes");
        check(spans[CORE] >= need_core, "fewer core resets than causes");
        check(spans[LINK] >= need_link, "fewer link resets than causes");
        check(spans[HOST] >= need_host, "fewer host resets than causes");
        total = 0;
        for (domain = 0; domain < DOMAINS; domain = domain + 1) begin
            $display("%0s: %0d resets, shortest %0d sup edges (%0.1f ns), %0d shorter than %0d", domain_name(domain),
                     spans[domain], shortest[domain], shortest_ns[domain], short_spans[domain], MIN_EDGES);
            total  = total + spans[domain];
            errors = errors + short_spans[domain];
        end
        $display("RESULT: reset lengths, %0d spans, %0d errors", total, errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("RESULT: time-out");
        $finish;
    end

endmodule
