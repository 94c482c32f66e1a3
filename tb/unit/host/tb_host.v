// ============================================================================
// tb_host.v : host bridge and register port unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_host;

`ifdef TB_COMMAND_TIMEOUT
    localparam WINDOW = `TB_COMMAND_TIMEOUT;
`else
    localparam WINDOW = 1 << 24;
`endif

    // ---- clocks and resets -------------------------------------------------
    reg core_clk = 1'b0;
    always #9.375 core_clk = ~core_clk;

    reg core_rst_n = 1'b0;
    reg host_rst_n = 1'b0;
    reg keep_rst_n = 1'b0;

    // ---- USB bridge model --------------------------------------------------
    wire       usb_clk;
    wire [7:0] usb_data;
    wire       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
    wire [7:0] usb_data_in, usb_data_out;
    wire       usb_data_oe;
    wire       rxf_n_in, txe_n_in, rd_n_out, wr_n_out, oe_n_out;

    usb_host_model #(.SCRIPT("tests/cases/host/host_unit.txt")) model (
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .status_led(4'd0));

    // pins registered in their I/O cells, as on the board
    usb_io pins (
        .clk(usb_clk),
        .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .data_in(usb_data_in), .data_out(usb_data_out), .data_oe(usb_data_oe),
        .rxf_n_in(rxf_n_in), .txe_n_in(txe_n_in),
        .rd_n_out(rd_n_out), .wr_n_out(wr_n_out), .oe_n_out(oe_n_out));

    // ---- DUT ---------------------------------------------------------------
    wire        hreq, hwrite, hack;
    wire [15:0] haddr;
    wire [31:0] hwdata, hrdata;
    wire [2:0]  hstatus;
    wire        alive;

    // TB_COMMAND_TIMEOUT, when defined, overrides the bridge's time-out.
    host_bridge
`ifdef TB_COMMAND_TIMEOUT
        #(.COMMAND_TIMEOUT(`TB_COMMAND_TIMEOUT))
`endif
        bridge (
        .clk(usb_clk), .rst_n(host_rst_n),
        .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_rxf_n(rxf_n_in), .usb_txe_n(txe_n_in), .usb_rd_n(rd_n_out), .usb_wr_n(wr_n_out),
        .usb_oe_n(oe_n_out),
        .hreq(hreq), .haddr(haddr), .hwrite(hwrite), .hwdata(hwdata),
        .hack(hack), .hrdata(hrdata), .hstatus(hstatus), .core_rst_n(core_rst_n),
        .host_clk_alive(alive));

    wire        rbus_valid, rbus_write;
    wire [15:0] rbus_addr;
    wire [31:0] rbus_wdata;
    reg         rbus_ack;
    reg  [31:0] rbus_rdata;
    reg  [2:0]  rbus_status;

    reg_port port (
        .clk(core_clk), .rst_n(core_rst_n), .keep_rst_n(keep_rst_n),
        .hreq(hreq), .haddr(haddr), .hwrite(hwrite), .hwdata(hwdata),
        .hack(hack), .hrdata(hrdata), .hstatus(hstatus),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata),
        .rbus_status(rbus_status));

    // ---- dummy slaves ------------------------------------------------------
    // 0x0000-0x000F RW (0x0002 reads the status bits), 0x0010-0x001F read a
    // pattern and refuse writes, 0x8000-0x8FFF RW memory.
    reg [31:0] regs   [0:15];
    reg [31:0] memory [0:4095];
    reg [31:0] status_bits = 32'd0;
    integer    failures = 0;
    integer    log_count = 0;
    reg [15:0] log_addr [0:8191];
    reg [31:0] log_data [0:8191];
    realtime   log_time [0:8191];
    integer    k;
    realtime   last_valid;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
            for (k = 0; k < 16; k = k + 1) regs[k] <= 32'd0;
        end else begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
            if (rbus_valid) begin
                if (last_valid > $realtime - 30.0) begin
                    $display("FAIL: register bus accesses closer than two cycles at %0t", $realtime);
                    failures = failures + 1;
                end
                last_valid = $realtime;
                if (rbus_addr < 16'h0010) begin
                    rbus_ack <= 1'b1;
                    if (rbus_write) begin
                        regs[rbus_addr[3:0]] <= rbus_wdata;
                        log_addr[log_count % 8192] = rbus_addr;
                        log_data[log_count % 8192] = rbus_wdata;
                        log_time[log_count % 8192] = $realtime;
                        log_count = log_count + 1;
                    end else begin
                        rbus_rdata <= (rbus_addr == 16'h0002) ? status_bits : regs[rbus_addr[3:0]];
                    end
                end else if (rbus_addr < 16'h0020) begin
                    rbus_ack <= 1'b1;
                    if (rbus_write) rbus_status <= 3'd1;
                    else            rbus_rdata  <= {16'hBEEF, rbus_addr};
                end else if (rbus_addr >= 16'h8000 && rbus_addr < 16'h9000) begin
                    rbus_ack <= 1'b1;
                    if (rbus_write) memory[rbus_addr[11:0]] <= rbus_wdata;
                    else            rbus_rdata <= memory[rbus_addr[11:0]];
                end
            end
        end
    end

    initial last_valid = -100.0;

    // ---- resets driven by script events -----------------------------------
    reg        reset_after_ack = 1'b0;
    integer    resets_after_ack = 0;
    integer    seed = 7;
    integer    seen_events = 0;
    integer    core_delay = -1;
    integer    host_delay = -1;
    reg        hreq_q = 1'b0;
    realtime   hold;

    task core_reset_now;
        input real hold_ns;
        begin
            #({$random(seed)} % 18750 / 1000.0);
            core_rst_n = 1'b0;
            #(hold_ns);
            @(posedge core_clk);
            #0.2 core_rst_n = 1'b1;
        end
    endtask

    always @(posedge core_clk) hreq_q <= hreq;

    always @(model.event_count) begin
        if (model.event_count > seen_events) begin
            seen_events = model.event_count;
            case (model.event_code)
                20: begin #({$random(seed)} % 18750 / 1000.0); core_rst_n = 1'b0; end
                21: begin @(posedge core_clk); #0.2 core_rst_n = 1'b1; end
                22: begin #({$random(seed)} % 400000 / 1000.0); @(posedge core_clk); #0.2 core_rst_n = 1'b1; end
                30: begin #({$random(seed)} % 16667 / 1000.0); host_rst_n = 1'b0; #200; @(posedge usb_clk); #0.2 host_rst_n = 1'b1; end
                23: reset_after_ack = 1'b1;
                40: begin #3000; status_bits[5] = 1'b1; end
                default: begin
                    if (model.event_code >= 100 && model.event_code < 200) core_delay = model.event_code - 100;
                    if (model.event_code >= 200 && model.event_code < 300) host_delay = model.event_code - 200;
                end
            endcase
        end
    end

    // a request rising in core arms the reset a number of cycles later
    integer wait_cycles;
    always @(posedge hreq) begin
        if (core_delay >= 0) begin
            wait_cycles = core_delay;
            core_delay  = -1;
            repeat (wait_cycles) @(posedge core_clk);
            hold = 100 + {$random(seed)} % 500;
            core_reset_now(hold);
        end else if (host_delay >= 0) begin
            wait_cycles = host_delay;
            host_delay  = -1;
            repeat (wait_cycles) @(posedge usb_clk);
            #({$random(seed)} % 16667 / 1000.0);
            host_rst_n = 1'b0;
            #(150);
            @(posedge usb_clk);
            #0.2 host_rst_n = 1'b1;
        end
    end

    // ---- core reset in the first core cycle after ACK rises ----------------
    always @(posedge hack) begin
        if (reset_after_ack) begin
            reset_after_ack = 1'b0;
            #({$random(seed)} % 18500 / 1000.0 + 0.1);
            core_rst_n = 1'b0;
            resets_after_ack = resets_after_ack + 1;
            #(200);
            @(posedge core_clk);
            #0.2 core_rst_n = 1'b1;
        end
    end

    // ---- refusal sweep -----------------------------------------------------
    // Between events 50 and 51 the testbench refuses TXE# and RXF# itself for
    // 1, 2 or 3 edges in every 11, so refusals fall at every phase of the
    // byte streams, and it counts the refused strobes by their phase at the
    // pins.  Every response of that part of the script is a whole number of
    // words, so the bytes taken so far give the position in the word.
    reg     sweep = 1'b0;
    integer sweep_edge = 0;
    integer tx_taken_count = 0;
    integer tx_refused [0:7];
    integer tx_run_hit [1:3];
    integer rx_refused [0:2];
    integer rx_after_refusal = 0, tx_after_refusal = 0;
    integer tx_run = 0, tx_run_strobes = 0;
    reg     tx_last_refused = 1'b0, rx_last_refused = 1'b0, rx_last_strobe = 1'b0, rx_last_moved = 1'b0;
    integer phase;

    initial begin
        for (phase = 0; phase < 8; phase = phase + 1) tx_refused[phase] = 0;
        for (phase = 1; phase < 4; phase = phase + 1) tx_run_hit[phase] = 0;
        for (phase = 0; phase < 3; phase = phase + 1) rx_refused[phase] = 0;
    end

    always @(model.event_count) begin
        if (model.event_code == 50) sweep = 1'b1;
        if (model.event_code == 51) sweep = 1'b0;
    end

    always @(posedge usb_clk) begin
        #1;
        sweep_edge = sweep_edge + 1;
        model.tb_refuse_tx = sweep && (sweep_edge % 11) < 1 + (sweep_edge / 11) % 3;
        model.tb_refuse_rx = sweep && ((sweep_edge + 5) % 11) < 1 + (sweep_edge / 11) % 3;
    end

    // classes counted at the edge, from the flags the model shows at it
    always @(posedge usb_clk) begin
        if (sweep) begin
            if (!usb_wr_n && usb_txe_n && model.tb_refuse_tx) begin
                tx_refused[4 * tx_last_refused + tx_taken_count % 4] =
                    tx_refused[4 * tx_last_refused + tx_taken_count % 4] + 1;
                tx_run_strobes = tx_run_strobes + 1;
            end
            if (!usb_wr_n && !usb_txe_n && tx_last_refused) tx_after_refusal = tx_after_refusal + 1;
            if (model.tb_refuse_tx) begin
                tx_run = tx_run + 1;
            end else begin
                if (tx_run >= 1 && tx_run <= 3 && tx_run_strobes > 0)
                    tx_run_hit[tx_run] = tx_run_hit[tx_run] + 1;
                tx_run = 0;
                tx_run_strobes = 0;
            end

            if (!usb_rd_n && usb_rxf_n && model.tb_refuse_rx && model.to_head != model.to_tail)
                if (rx_last_refused)      rx_refused[1] = rx_refused[1] + 1;
                else if (rx_last_moved)   rx_refused[0] = rx_refused[0] + 1;
                else if (!rx_last_strobe) rx_refused[2] = rx_refused[2] + 1;
            if (!usb_rd_n && !usb_rxf_n && rx_last_refused) rx_after_refusal = rx_after_refusal + 1;
        end
        if (!usb_wr_n && !usb_txe_n) tx_taken_count = tx_taken_count + 1;
        if (!usb_wr_n) tx_last_refused = usb_txe_n;
        rx_last_refused = !usb_rd_n && usb_rxf_n && model.tb_refuse_rx;
        rx_last_moved   = !usb_rd_n && !usb_rxf_n;
        rx_last_strobe  = !usb_rd_n;
    end

    task sweep_report;
        begin
            $display("tb_host: refused response bytes by position, first offer %0d %0d %0d %0d, again %0d %0d %0d %0d",
                     tx_refused[0], tx_refused[1], tx_refused[2], tx_refused[3],
                     tx_refused[4], tx_refused[5], tx_refused[6], tx_refused[7]);
            $display("tb_host: refusals of 1, 2 and 3 edges on response strobes %0d %0d %0d, taken after a refusal %0d",
                     tx_run_hit[1], tx_run_hit[2], tx_run_hit[3], tx_after_refusal);
            $display("tb_host: refused command bytes after a moved byte %0d, a refused one %0d, RD# high %0d",
                     rx_refused[0], rx_refused[1], rx_refused[2]);
            $display("tb_host: command bytes taken after a refusal %0d", rx_after_refusal);
            for (phase = 0; phase < 8; phase = phase + 1)
                if (tx_refused[phase] == 0) begin
                    $display("FAIL: no refused response byte at position %0d%0s", phase % 4,
                             phase >= 4 ? " offered again" : "");
                    failures = failures + 1;
                end
            for (phase = 1; phase < 4; phase = phase + 1)
                if (tx_run_hit[phase] == 0) begin
                    $display("FAIL: no refusal of %0d edges on a response strobe", phase);
                    failures = failures + 1;
                end
            for (phase = 0; phase < 3; phase = phase + 1)
                if (rx_refused[phase] == 0) begin
                    $display("FAIL: no refused command byte of class %0d", phase);
                    failures = failures + 1;
                end
            if (tx_after_refusal == 0 || rx_after_refusal == 0) begin
                $display("FAIL: no byte taken right after a refusal");
                failures = failures + 1;
            end
        end
    endtask

    // ---- command time-out at the pins --------------------------------------
    // Every trailer with TIMED_OUT must start between WINDOW and WINDOW + 8
    // edges after the last byte that moved to the FPGA.  The time-out scripts
    // send nothing while a trailer is due and hold no data word with A5 05,
    // so the byte pair finds every such trailer.
    integer  pin_edge = 0, rx_last_edge = -1;
    integer  tx_gap = 0, tx_prev_gap = 0;
    reg [7:0] tx_prev_byte = 8'h00;
    integer  timed_out_trailers = 0, window_misses = 0;
    integer  gap_low = -1, gap_high = -1;
    integer  near_gap = -1, near_gaps = 0;
    integer  expected_timeouts, expected_near_gaps;

    always @(posedge usb_clk) begin
        pin_edge = pin_edge + 1;
        if (!usb_rd_n && !usb_rxf_n) begin
            if (rx_last_edge >= 0 && pin_edge - rx_last_edge < WINDOW) begin
                if (pin_edge - rx_last_edge > near_gap) near_gap = pin_edge - rx_last_edge;
                if (pin_edge - rx_last_edge >= WINDOW - 16) near_gaps = near_gaps + 1;
            end
            rx_last_edge = pin_edge;
        end
        if (!usb_wr_n && !usb_txe_n) begin
            tx_gap = pin_edge - rx_last_edge;
            if (tx_prev_byte == 8'hA5 && usb_data == 8'h05) begin
                timed_out_trailers = timed_out_trailers + 1;
                if (gap_low < 0 || tx_prev_gap < gap_low) gap_low = tx_prev_gap;
                if (tx_prev_gap > gap_high) gap_high = tx_prev_gap;
                if (tx_prev_gap < WINDOW || tx_prev_gap > WINDOW + 8) begin
                    window_misses = window_misses + 1;
                    $display("FAIL: TIMED_OUT trailer %0d edges after the last command byte, window %0d to %0d",
                             tx_prev_gap, WINDOW, WINDOW + 8);
                end
            end
            tx_prev_byte = usb_data;
            tx_prev_gap  = tx_gap;
        end
    end

    // ---- checks ------------------------------------------------------------
    reg [31:0] library_words [0:1023];
    integer    i, j, hits;
    integer    reset_done = 0, reset_not_done = 0;
    realtime   match_time;

    initial begin
        #50 keep_rst_n = 1'b1;
        #250;
        host_rst_n = 1'b1;
        #100;
        @(posedge core_clk); #0.2 core_rst_n = 1'b1;

        wait (model.done);
        #1000;

        // every single write agrees with what the slave performed
        for (i = 0; i < model.write_count; i = i + 1) begin
            hits = 0;
            for (j = 0; j < log_count; j = j + 1) begin
                if (log_addr[j] == model.write_addr[i] && log_data[j] == model.write_data[i]) begin
                    hits = hits + 1;
                    match_time = log_time[j];
                end
            end
            case (model.write_status[i])
                3'd0: if (hits != 1 || match_time > model.write_time[i]) begin
                        $display("FAIL: write %h to %h answered OK, performed %0d times", model.write_data[i],
                                 model.write_addr[i], hits);
                        failures = failures + 1;
                      end
                3'd2: begin
                      if (hits == 1) reset_done = reset_done + 1;
                      else              reset_not_done = reset_not_done + 1;
                      if (hits > 1 || (hits == 1 && match_time > model.write_time[i])) begin
                        $display("FAIL: write %h to %h answered RESET, performed %0d times", model.write_data[i],
                                 model.write_addr[i], hits);
                        failures = failures + 1;
                      end
                      end
                default: if (hits != 0) begin
                        $display("FAIL: write %h to %h answered %0d, performed %0d times", model.write_data[i],
                                 model.write_addr[i], model.write_status[i], hits);
                        failures = failures + 1;
                      end
            endcase
        end

        // writes sent raw before a host reset are done at most once
        for (i = 0; i < 12; i = i + 1) begin
            hits = 0;
            for (j = 0; j < log_count; j = j + 1)
                if (log_data[j] == (32'hC5000500 | i)) hits = hits + 1;
            if (hits > 1) begin
                $display("FAIL: write c50005%02x under a host reset performed %0d times", i, hits);
                failures = failures + 1;
            end
        end

        // library burst landed in slot 0, the refusal sweep was run, or the
        // time-out cases were
        if ($test$plusargs("sweep")) begin
            sweep_report;
        end else if ($value$plusargs("timed_out=%d", expected_timeouts)) begin
            timeout_report;
        end else begin
            $readmemh("tests/cases/host/library_slot.hex", library_words);
            for (i = 0; i < 1024; i = i + 1)
                if (memory[i] !== library_words[i]) begin
                    if (failures < 40)
                        $display("FAIL: library word %0d is %h, expected %h", i, memory[i], library_words[i]);
                    failures = failures + 1;
                end
        end

        $display("tb_host: %0d single writes tracked, %0d performed writes, %0d answered OK",
                 model.write_count, log_count, count_status(3'd0));
        $display("tb_host: RESET answers, %0d not done and %0d done before the reset",
                 reset_not_done, reset_done);
        $display("tb_host: %0d core resets in the first core cycle after ACK", resets_after_ack);
        if (failures == 0 && model.failures == 0)
            $display("tb_host: passed");
        else
            $display("tb_host: FAILED, %0d testbench and %0d model failures", failures, model.failures);
        $finish;
    end

    // Register writes of the time-out scripts carry distinct values, so a
    // value logged twice is a word done twice.
    task timeout_report;
        begin
            $display("tb_host: %0d TIMED_OUT trailers, %0d to %0d edges after the last command byte, window %0d to %0d",
                     timed_out_trailers, gap_low, gap_high, WINDOW, WINDOW + 8);
            $display("tb_host: %0d gaps of %0d to %0d edges between command bytes, longest gap below the window %0d",
                     near_gaps, WINDOW - 16, WINDOW - 1, near_gap);
            if (timed_out_trailers != expected_timeouts || window_misses != 0) begin
                $display("FAIL: %0d TIMED_OUT trailers, %0d expected, %0d outside the window",
                         timed_out_trailers, expected_timeouts, window_misses);
                failures = failures + 1;
            end
            if (!$value$plusargs("near_gaps=%d", expected_near_gaps)) expected_near_gaps = 0;
            if (near_gaps < expected_near_gaps) begin
                $display("FAIL: %0d gaps of %0d to %0d edges between command bytes, %0d expected", near_gaps,
                         WINDOW - 16, WINDOW - 1, expected_near_gaps);
                failures = failures + 1;
            end
            for (i = 0; i < log_count; i = i + 1)
                for (j = i + 1; j < log_count; j = j + 1)
                    if (log_data[i] == log_data[j]) begin
                        $display("FAIL: write of %h to %h done twice", log_data[i], log_addr[i]);
                        failures = failures + 1;
                    end
        end
    endtask

    function integer count_status;
        input [2:0] wanted;
        integer n, total;
        begin
            total = 0;
            for (n = 0; n < model.write_count; n = n + 1)
                if (model.write_status[n] == wanted) total = total + 1;
            count_status = total;
        end
    endfunction

    initial begin
        if ($test$plusargs("timed_out")) #(3.0 * WINDOW * 16.667);
        #50_000_000;
        $display("tb_host: FAILED, time-out");
        $finish;
    end

endmodule
