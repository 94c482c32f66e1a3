// ============================================================================
// tb_link.v : link_tx unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_link;

    // ---- clocks and resets -------------------------------------------------
    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    always #9.375 core_clk = ~core_clk;
    always #4.1667 link_clk = ~link_clk;

    reg core_rst_n = 1'b0;
    reg link_rst_n = 1'b0;

    // ---- DUT ---------------------------------------------------------------
    reg         wr_en   = 1'b0;
    reg  [71:0] wr_data = 72'd0;
    wire        wr_ready;
    wire [3:0]  link_bits;
    wire        aborted_event;
    wire        sending;
    reg         rbus_valid = 1'b0;
    reg         rbus_write = 1'b0;
    reg  [15:0] rbus_addr  = 16'd0;
    reg  [31:0] rbus_wdata = 32'd0;
    wire        rbus_ack;
    wire [31:0] rbus_rdata;
    wire [2:0]  rbus_status;

    link_tx dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .link_clk(link_clk), .link_rst_n(link_rst_n),
        .lfifo_wr_en(wr_en), .lfifo_wr_data(wr_data), .lfifo_wr_ready(wr_ready),
        .link_bits(link_bits),
        .records_aborted_event(aborted_event), .link_sending(sending),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata),
        .rbus_status(rbus_status));

    tb_link_latency u_latency (.clk(core_clk));

    // ---- files -------------------------------------------------------------
    integer seed;
    integer bits_file, log_file;
    integer failures = 0;
    integer bit_count = 0;
    integer line_fill = 0;
    reg     capture = 1'b0;
    reg [8*256-1:0] bits_path, entries_path;

    // Output cell: link_bits is taken at every link edge into a word
    // register that the link reset clears, and the word is sent, D0 first,
    // in the next cycle.  A word taken at the edge just before a link reset
    // is lost, and nothing is sent while the reset lasts, as at the pins of
    // the shell's ODDRX2F (Specification, Section 7).
    integer   b;
    reg [3:0] cell_word  = 4'd0;
    reg       cell_valid = 1'b0;
    always @(negedge link_rst_n) cell_valid = 1'b0;
    always @(posedge link_clk) begin
        if (capture && cell_valid) begin
            for (b = 0; b < 4; b = b + 1) begin
                $fwrite(bits_file, "%0d", cell_word[b]);
                line_fill = line_fill + 1;
                if (line_fill == 64) begin
                    $fwrite(bits_file, "\n");
                    line_fill = 0;
                end
            end
            bit_count = bit_count + 4;
        end
        cell_word  = link_bits;
        cell_valid = link_rst_n;
    end

    // ---- line after a link reset ------------------------------------------
    // The shell's output cells leave reset with link, so the pattern must
    // last one more cycle for every reset to show on the pins.
    integer link_cycles = 0;
    always @(posedge link_clk)
        link_cycles = link_rst_n ? link_cycles + 1 : 0;

    always @(negedge link_clk) begin
        if (link_rst_n && link_cycles == 1 && link_bits !== 4'b1010) begin
            $display("FAIL: link_bits %b in the first cycle after a link reset, expected 1010", link_bits);
            failures = failures + 1;
        end
        if (link_rst_n && link_cycles == 2 && link_bits !== 4'b1100) begin
            $display("FAIL: link_bits %b in the second cycle after a link reset, expected K28.5 bits 1100", link_bits);
            failures = failures + 1;
        end
    end

    // ---- entry source ------------------------------------------------------
    reg [23:0] serial = 24'd1;
    reg        allow_other = 1'b0;
    integer    aborted_pulses = 0;

    always @(posedge core_clk)
        if (aborted_event) aborted_pulses = aborted_pulses + 1;

    // Entries are logged when the link FIFO takes them.
    task push;
        input [7:0] kind;
        reg   [39:0] noise;
        begin
            noise = {$random(seed), $random(seed)};
            @(negedge core_clk);
            wr_en   = 1'b1;
            wr_data = {kind, serial, noise};
            @(posedge core_clk);
            while (!wr_ready) @(posedge core_clk);
            #0.1;
            if (kind == 8'h01)      $fdisplay(log_file, "R %016x", wr_data[63:0]);
            else if (kind == 8'h02) $fdisplay(log_file, "M %016x", wr_data[63:0]);
            else                    $fdisplay(log_file, "X %016x", wr_data[63:0]);
            serial = serial + 1'b1;
            @(negedge core_clk);
            wr_en = 1'b0;
        end
    endtask

    task push_random;
        input integer percent_marker;
        integer pick;
        begin
            pick = {$random(seed)} % 100;
            if (pick < percent_marker)          push(8'h02);
            else if (pick == 99 && allow_other) push(8'h07);
            else                                push(8'h01);
        end
    endtask

    task gap;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1) @(posedge core_clk);
        end
    endtask

    // ---- register bus ------------------------------------------------------
    task bus;
        input         write;
        input  [15:0] addr;
        input  [31:0] wdata;
        output        ack;
        output [31:0] rdata;
        begin
            @(negedge core_clk);
            rbus_valid = 1'b1; rbus_write = write; rbus_addr = addr; rbus_wdata = wdata;
            @(negedge core_clk);
            rbus_valid = 1'b0;
            ack   = rbus_ack;
            rdata = rbus_rdata;
            if (rbus_status != 3'd0 && rbus_ack) begin
                $display("FAIL: status %0d from link_tx at %h", rbus_status, addr);
                failures = failures + 1;
            end
        end
    endtask

    reg        ack;
    reg [31:0] rdata;
    reg [31:0] sent, markers, aborted, high;

    task read_counters;
        input [8*16-1:0] phase;
        begin
            bus(1'b0, 16'h0028, 32'd0, ack, sent);
            bus(1'b0, 16'h0029, 32'd0, ack, markers);
            bus(1'b0, 16'h002A, 32'd0, ack, aborted);
            bus(1'b0, 16'h002B, 32'd0, ack, high);
            $fdisplay(log_file, "S %0s %0d %0d %0d %0d", phase, sent, markers, aborted, high);
            bus(1'b1, 16'h0028, 32'd5, ack, rdata);
            bus(1'b1, 16'h0029, 32'd0, ack, rdata);
            bus(1'b1, 16'h002A, 32'd0, ack, rdata);
            bus(1'b1, 16'h002B, 32'd0, ack, rdata);
        end
    endtask

    // A link that never goes quiet is a failure, so the wait is bounded.
    task wait_quiet;
        integer quiet, waited;
        begin
            quiet  = 0;
            waited = 0;
            while (quiet < 200) begin
                @(posedge core_clk);
                waited = waited + 1;
                if (sending || dut.head_valid || dut.level != 0) quiet = 0;
                else quiet = quiet + 1;
                if (waited > 200000) begin
                    $display("FAIL: link not quiet after %0d core cycles", waited);
                    $finish;
                end
            end
        end
    endtask

    task mark;
        input [8*24-1:0] text;
        begin
            $fdisplay(log_file, "E %0s %0d", text, bit_count);
        end
    endtask

    // ---- reset helpers -----------------------------------------------------
    task link_reset_pulse;
        input integer hold_ns;
        begin
            #({$random(seed)} % 8333 / 1000.0);
            mark("link_reset_start");
            link_rst_n = 1'b0;
            #(hold_ns);
            @(posedge link_clk);
            #0.2 link_rst_n = 1'b1;
            mark("link_reset_end");
        end
    endtask

    task core_reset_pulse;
        input integer hold_ns;
        begin
            #({$random(seed)} % 18750 / 1000.0);
            mark("core_reset_start");
            core_rst_n = 1'b0;
            #(hold_ns);
            @(posedge core_clk);
            #0.2 core_rst_n = 1'b1;
            mark("core_reset_end");
        end
    endtask

    // ---- traffic batches run beside the resets -----------------------------
    reg batch_done;
    task batch;
        input integer count;
        input integer max_gap;
        integer i;
        begin
            batch_done = 1'b0;
            for (i = 0; i < count; i = i + 1) begin
                push_random(12);
                if (max_gap > 0) gap({$random(seed)} % (max_gap + 1));
            end
            batch_done = 1'b1;
        end
    endtask

    // ---- marker traffic for link resets aimed at marker frames --------------
    // Records, a marker, at times a second marker right behind it, records.
    task marker_batch;
        integer n;
        begin
            batch_done = 1'b0;
            for (n = {$random(seed)} % 12; n > 0; n = n - 1) push(8'h01);
            push(8'h02);
            if ({$random(seed)} % 2) begin
                push(8'h02);
            end else begin
                for (n = {$random(seed)} % 4; n > 0; n = n - 1) push(8'h01);
                push(8'h02);
            end
            for (n = {$random(seed)} % 12; n > 0; n = n - 1) push(8'h01);
            batch_done = 1'b1;
        end
    endtask

    // Framer state at the start of each flush: a marker frame in progress,
    // and a marker frame whose /T/ awaits confirmation.
    reg     aim_markers = 1'b0;
    integer hit_frame = 0, hit_pending = 0, hit_both = 0;
    reg     marker_in_frame, marker_pending;
    always @(posedge core_clk) begin
        if (aim_markers && dut.u_framer.sym_flushing && !dut.u_framer.flushing_seen) begin
            marker_in_frame = dut.u_framer.state != 3'd0 && dut.u_framer.is_marker;
            marker_pending  = dut.u_framer.pending && dut.u_framer.pending_marker && !dut.u_framer.confirm;
            if (marker_in_frame)                   hit_frame   = hit_frame + 1;
            if (marker_pending)                    hit_pending = hit_pending + 1;
            if (marker_in_frame && marker_pending) hit_both    = hit_both + 1;
        end
    end

    // ---- sequence ----------------------------------------------------------
    integer i, round, delay, waited;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("bits=%s", bits_path)) bits_path = "bits.txt";
        if (!$value$plusargs("entries=%s", entries_path)) entries_path = "entries.txt";
        bits_file = $fopen(bits_path, "w");
        log_file  = $fopen(entries_path, "w");
        if (bits_file == 0 || log_file == 0) begin
            $display("FAIL: cannot open %0s or %0s", bits_path, entries_path);
            $finish;
        end

        #200;
        @(posedge core_clk); #0.2 core_rst_n = 1'b1;

        // phase A: entries queue while link is in reset, so every frame is
        // formed from a full FIFO
        $fdisplay(log_file, "P A");
        for (i = 0; i < 19; i = i + 1) push(8'h01);
        push(8'h02);
        for (i = 0; i < 3; i = i + 1) push(8'h01);
        push(8'h02);
        push(8'h02);
        push(8'h07);
        for (i = 0; i < 9; i = i + 1) push(8'h01);
        push(8'h02);
        push(8'h01);
        for (i = 0; i < 40; i = i + 1) push_random(10);
        allow_other = 1'b1;
        gap(50);
        @(posedge link_clk); #0.2 link_rst_n = 1'b1;
        capture = 1'b1;
        wait_quiet;
        read_counters("A");

        // phase B: sparse random traffic
        $fdisplay(log_file, "P B");
        for (i = 0; i < 600; i = i + 1) begin
            push_random(10);
            gap({$random(seed)} % 60);
        end
        wait_quiet;
        read_counters("B");

        // phase C: overload, the FIFO fills and back-pressures
        $fdisplay(log_file, "P C");
        for (i = 0; i < 1400; i = i + 1) push_random(3);
        wait_quiet;
        read_counters("C");

        // phase D: link reset alone in mid-frame
        $fdisplay(log_file, "P D");
        for (round = 0; round < 30; round = round + 1) begin
            mark("round");
            fork
                batch(8 + {$random(seed)} % 24, round % 3);
                begin
                    wait (sending);
                    delay = {$random(seed)} % 900;
                    #(delay);
                    link_reset_pulse(40 + {$random(seed)} % 300);
                end
            join
            wait_quiet;
        end
        read_counters("D");

        // phase E: core reset alone in mid-frame
        $fdisplay(log_file, "P E");
        for (round = 0; round < 16; round = round + 1) begin
            mark("round");
            fork
                batch(8 + {$random(seed)} % 24, round % 3);
                begin
                    wait (sending);
                    delay = {$random(seed)} % 900;
                    #(delay);
                    core_reset_pulse(60 + {$random(seed)} % 300);
                end
            join
            wait_quiet;
        end
        read_counters("E");

        // phase F: register behavior
        $fdisplay(log_file, "P F");
        bus(1'b0, 16'h0027, 32'd0, ack, rdata);
        if (ack) begin $display("FAIL: link_tx answered 0x0027"); failures = failures + 1; end
        bus(1'b0, 16'h002C, 32'd0, ack, rdata);
        if (ack) begin $display("FAIL: link_tx answered 0x002C"); failures = failures + 1; end
        for (i = 0; i < 5; i = i + 1) push(8'h01);
        wait_quiet;
        bus(1'b0, 16'h0028, 32'd0, ack, rdata);
        if (!ack || rdata != 32'd5) begin
            $display("FAIL: RECORDS_SENT %0d ack %0d, expected 5", rdata, ack); failures = failures + 1;
        end
        bus(1'b1, 16'h0028, 32'hFFFFFFFF, ack, rdata);
        if (!ack || rdata != 32'd0) begin
            $display("FAIL: write of RECORDS_SENT ack %0d rdata %h", ack, rdata); failures = failures + 1;
        end
        bus(1'b0, 16'h0028, 32'd0, ack, rdata);
        if (rdata != 32'd0) begin $display("FAIL: RECORDS_SENT not cleared"); failures = failures + 1; end
        bus(1'b0, 16'h002B, 32'd0, ack, rdata);
        if (rdata == 32'd0 || rdata > 32'd5) begin $display("FAIL: high water %0d after 5 entries", rdata); failures = failures + 1; end
        bus(1'b1, 16'h002B, 32'd0, ack, rdata);
        bus(1'b0, 16'h002B, 32'd0, ack, rdata);
        if (rdata != 32'd0) begin $display("FAIL: high water %0d, expected 0 when idle and cleared", rdata); failures = failures + 1; end
        read_counters("F");

        // phase G: link reset alone, aimed at a marker frame in progress and
        // at one awaiting confirmation
        $fdisplay(log_file, "P G");
        aim_markers = 1'b1;
        for (round = 0; round < 48; round = round + 1) begin
            mark("round");
            fork
                marker_batch;
                begin
                    waited = 0;
                    @(posedge core_clk);
                    while (!(dut.u_framer.state != 3'd0 && dut.u_framer.is_marker)) begin
                        @(posedge core_clk);
                        waited = waited + 1;
                        if (waited > 20000) begin
                            $display("FAIL: no marker frame in phase G round %0d", round);
                            $finish;
                        end
                    end
                    gap(round % 24);
                    link_reset_pulse(40 + {$random(seed)} % 300);
                    // every fourth round resets again in the first marker
                    // frame after the reset, a marker sent again; with no
                    // marker frame in 2,000 cycles the checker finds the loss
                    if (round % 4 == 3) begin
                        waited = 0;
                        @(posedge core_clk);
                        while (!(dut.u_framer.state != 3'd0 && dut.u_framer.is_marker) && waited < 2000) begin
                            @(posedge core_clk);
                            waited = waited + 1;
                        end
                        if (waited < 2000) begin
                            gap({$random(seed)} % 16);
                            link_reset_pulse(40 + {$random(seed)} % 300);
                        end
                    end
                end
            join
            wait_quiet;
        end
        aim_markers = 1'b0;
        read_counters("G");
        $display("tb_link: phase G flushes with a marker frame in progress %0d, awaiting confirmation %0d, both %0d",
                 hit_frame, hit_pending, hit_both);
        if (hit_frame < 4 || hit_pending < 4 || hit_both < 1) begin
            $display("FAIL: phase G resets missed marker frames (in progress %0d, awaiting confirmation %0d, both %0d)",
                     hit_frame, hit_pending, hit_both);
            failures = failures + 1;
        end

        gap(100);
        u_latency.report;
        failures = failures + u_latency.failures;
        $fdisplay(log_file, "A %0d", aborted_pulses);
        if (line_fill != 0) $fwrite(bits_file, "\n");
        $fclose(bits_file);
        $fclose(log_file);
        if (failures == 0) $display("tb_link: testbench checks passed");
        else               $display("tb_link: %0d testbench failures", failures);
        $finish;
    end

endmodule
