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

    localparam real CORE_HALF = 9.375;
    localparam      LOG_SIZE  = 65536;

    // ---- clocks and resets -------------------------------------------------
    reg core_clk   = 1'b0;
    reg core_clock = 1'b1;
    always #(CORE_HALF) core_clk = core_clock ? ~core_clk : 1'b0;

    reg core_rst_n = 1'b0;
    reg host_rst_n = 1'b0;
    reg keep_rst_n = 1'b0;

    integer failures = 0;
    integer seed     = 7;
    integer i, j, hits;

    // host clock edges, the edge of the last byte to the FPGA, and a wait
    // for the first command byte after a host reset
    integer pin_edge = 0, rx_last_edge = -1;
    reg     first_pending = 1'b0;

    // ---- USB bridge model --------------------------------------------------
    wire       usb_clk;
    wire [7:0] usb_data;
    wire       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
    wire [7:0] usb_data_in, usb_data_out;
    wire       usb_data_oe;
    wire       rxf_n_in, txe_n_in, txe_n_now, rd_n_out, wr_n_out, oe_n_out;

    usb_host_model #(.SCRIPT("tests/cases/host/host_unit.txt")) model (
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .status_led(4'd0));

    // pins registered in their I/O cells, as on the board
    usb_io pins (
        .clk(usb_clk),
        .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .data_in(usb_data_in), .data_out(usb_data_out), .data_oe(usb_data_oe),
        .rxf_n_in(rxf_n_in), .txe_n_in(txe_n_in), .txe_n_now(txe_n_now),
        .rd_n_out(rd_n_out), .wr_n_out(wr_n_out), .oe_n_out(oe_n_out));

    // ---- DUT ---------------------------------------------------------------
    wire        req_valid, req_ready, req_tag, req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        ans_valid, ans_take;
    wire [2:0]  ans_status;
    wire [31:0] ans_rdata;
    wire        alive;

    // TB_COMMAND_TIMEOUT, when defined, overrides the bridge's time-out.
    host_bridge
`ifdef TB_COMMAND_TIMEOUT
        #(.COMMAND_TIMEOUT(`TB_COMMAND_TIMEOUT))
`endif
        bridge (
        .clk(usb_clk), .rst_n(host_rst_n),
        .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_rxf_n(rxf_n_in), .usb_txe_n(txe_n_in), .usb_txe_n_now(txe_n_now),
        .usb_rd_n(rd_n_out), .usb_wr_n(wr_n_out), .usb_oe_n(oe_n_out),
        .req_valid(req_valid), .req_ready(req_ready), .req_tag(req_tag),
        .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ans_valid(ans_valid), .ans_take(ans_take), .ans_status(ans_status),
        .ans_rdata(ans_rdata),
        .core_rst_n(core_rst_n), .host_clk_alive(alive));

    wire        rbus_valid, rbus_write;
    wire [15:0] rbus_addr;
    wire [31:0] rbus_wdata;
    reg         rbus_ack;
    reg  [31:0] rbus_rdata;
    reg  [2:0]  rbus_status;

    reg_port port (
        .clk(core_clk), .rst_n(core_rst_n), .keep_rst_n(keep_rst_n),
        .host_clk(usb_clk), .host_rst_n(host_rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_tag(req_tag),
        .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ans_valid(ans_valid), .ans_take(ans_take), .ans_status(ans_status),
        .ans_rdata(ans_rdata),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr),
        .rbus_wdata(rbus_wdata), .rbus_ack(rbus_ack), .rbus_rdata(rbus_rdata),
        .rbus_status(rbus_status));

    // ========================================================================
    // Register bus stub
    // ========================================================================
    // 0x0000-0x000F RW (0x0002 reads the status bits), 0x0010-0x001F read a
    // pattern and refuse writes, 0x8000-0x8FFF RW memory, the rest unmapped.
    // The fault table makes chosen addresses answer REFUSED or UNMAPPED.
    // With stub_keep set the stub leaves the core reset out, so a write
    // strobed just before a reset is logged and kept.
    reg [31:0] regs   [0:15];
    reg [31:0] memory [0:4095];
    reg [31:0] status_bits = 32'd0;
    reg        stub_keep   = 1'b0;
    wire       stub_rst_n  = core_rst_n | stub_keep;

    localparam FAULTS = 8;
    reg [15:0] fault_addr   [0:FAULTS-1];
    reg [2:0]  fault_status [0:FAULTS-1];
    reg        fault_used   [0:FAULTS-1];
    integer    fault_index;
    reg [2:0]  fault_now;

    integer    log_count = 0;
    reg [15:0] log_addr [0:LOG_SIZE-1];
    reg [31:0] log_data [0:LOG_SIZE-1];
    realtime   log_time [0:LOG_SIZE-1];
    integer    k;

    initial begin
        for (fault_index = 0; fault_index < FAULTS; fault_index = fault_index + 1)
            fault_used[fault_index] = 1'b0;
        if ($test$plusargs("stub_keep")) stub_keep = 1'b1;
    end

    function [2:0] fault_of;
        input [15:0] addr;
        integer n;
        begin
            fault_of = 3'd0;
            for (n = 0; n < FAULTS; n = n + 1)
                if (fault_used[n] && fault_addr[n] == addr) fault_of = fault_status[n];
        end
    endfunction

    always @(posedge core_clk or negedge stub_rst_n) begin
        if (!stub_rst_n) begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
            for (k = 0; k < 16; k = k + 1) regs[k] <= 32'd0;
        end else begin
            rbus_ack    <= 1'b0;
            rbus_rdata  <= 32'd0;
            rbus_status <= 3'd0;
            fault_now = fault_of(rbus_addr);
            if (rbus_valid && fault_now == 3'd1) begin
                rbus_ack    <= 1'b1;
                rbus_status <= 3'd1;
            end else if (rbus_valid && fault_now == 3'd0) begin
                if (rbus_write && (rbus_addr < 16'h0010 || (rbus_addr >= 16'h8000 && rbus_addr < 16'h9000))) begin
                    log_addr[log_count % LOG_SIZE] = rbus_addr;
                    log_data[log_count % LOG_SIZE] = rbus_wdata;
                    log_time[log_count % LOG_SIZE] = $realtime;
                    log_count = log_count + 1;
                end
                if (rbus_addr < 16'h0010) begin
                    rbus_ack <= 1'b1;
                    if (rbus_write) regs[rbus_addr[3:0]] <= rbus_wdata;
                    else            rbus_rdata <= (rbus_addr == 16'h0002) ? status_bits : regs[rbus_addr[3:0]];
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

    // ---- register bus rules ------------------------------------------------
    integer strobe_gap = 100;
    integer strobes    = 0;

    always @(posedge core_clk) begin
        strobe_gap = strobe_gap + 1;
        if (rbus_valid === 1'b1) begin
            strobes = strobes + 1;
            if (strobe_gap < 3) begin
                $display("FAIL: register bus accesses %0d core cycles apart at %0t", strobe_gap, $realtime);
                failures = failures + 1;
            end
            strobe_gap = 0;
            if (core_rst_n !== 1'b1) begin
                $display("FAIL: register bus %0s at %h while core is in reset at %0t",
                         rbus_write ? "write" : "read", rbus_addr, $realtime);
                failures = failures + 1;
            end
        end
    end

    // ========================================================================
    // Resets and refusals driven by script events
    // ========================================================================
    // Event codes:
    //   20 / 21 / 22      core reset starts / ends / ends 0-400 ns later
    //   24                core reset now, 100-600 ns
    //   30                host reset now, 200 ns
    //   40                status bit 5 set 3 us later
    //   50 / 51           refusal sweep on / off
    //   70 / 71           H3 reset armed / checked
    //   80                the next TIMED_OUT trailer waits for the core
    //   81 / 82           core clock stopped / restarted
    //   85                TXE# refused around every time-out trailer
    //   90 / 91           stub kept out of / back on the core reset
    //   100+d             core reset d core cycles after the next push
    //   200+d             host reset d host cycles after the next push
    //   300+n             core reset n core edges after the next strobe
    //   400+k             host reset k host edges after the next strobe
    //   450+n             host resets of event 400+k last n host cycles
    //   500+n             the reset of event 100000+n comes n core edges
    //                     after the strobe
    //   600+k             host reset inside the edge of the k-th push after
    //                     this event, the request pointer taking the push
    //   1000+n            RXF# held after n more bytes to the FPGA, until
    //                     the end of the next reset
    //   1500+d            the hold ends d host edges after that reset
    //   100000+n          core reset after n more bus strobes
    //   200000+n          host reset after n more bytes to the FPGA
    //   300000+n          host reset after n more bytes from the FPGA
    //   9999999           fault table cleared
    //   1s0aaaaa          address aaaaa (decimal) answers status s
    integer seen_events = 0;
    integer core_delay  = -1, host_delay = -1;
    integer core_after_strobe = -1, host_after_strobe = -1;
    integer strobe_reset = -1, to_reset = -1, from_reset = -1, strobe_reset_delay = 0;
    integer strobe_host_length = 2;
    integer push_reset_left = -1;
    integer rx_hold_after = -1, gate_delay = 0, rx_release_at = -1;
    reg     rx_hold = 1'b0;
    reg     sweep = 1'b0, trailer_refusals = 1'b0;
    integer wait_cycles;
    realtime hold;

    // Every reset is asserted at a random phase and released just after an
    // edge of its own clock.  A hold of RXF# set by event 1000+n ends
    // gate_delay host edges after the release.
    task core_release;
        begin
            @(posedge core_clk);
            #0.2 core_rst_n = 1'b1;
            if (rx_hold && rx_hold_after < 0) rx_release_at = pin_edge + 1 + gate_delay;
        end
    endtask

    task core_reset_now;
        input real hold_ns;
        begin
            #({$random(seed)} % 18500 / 1000.0 + 0.1);
            core_rst_n = 1'b0;
            #(hold_ns);
            core_release;
        end
    endtask

    task host_reset_now;
        input integer cycles;
        begin
            #({$random(seed)} % 16000 / 1000.0 + 0.3);
            host_rst_n = 1'b0;
            repeat (cycles) @(posedge usb_clk);
            #0.2 host_rst_n = 1'b1;
            if (rx_hold && rx_hold_after < 0) begin
                rx_release_at = pin_edge + gate_delay;
                first_pending = gate_delay == 0;
            end
        end
    endtask

    // H3: core reset once the answer queue is full and the bus idle; the
    // answers waiting are the strobes less the answers taken
    localparam ANSWER_DEPTH = 15;
    reg     h3_armed = 1'b0;
    integer h3_strobes = 0, h3_idle = 0, h3_checks = 0, h3_taken = 0, h3_waiting = -1;

    // core clock stop under a time-out
    reg     timeout_waits = 1'b0;
    integer stopped_from_tail = 0;
    integer waited_trailers = 0;
    realtime clock_restart = 0.0;

    // ---- event dispatch ----------------------------------------------------
    // Several events can come in one time step, so the codes are taken from
    // the model's event log, and actions that take time run in their own
    // processes.
    event   core_assert, core_late_release, core_pulse, host_pulse, status_set;
    integer host_pulse_cycles = 12;
    integer code;

    always @(model.event_count) begin
        while (seen_events < model.event_count) begin
            code = model.event_log[seen_events % model.EVENT_LOG];
            seen_events = seen_events + 1;
            dispatch(code);
        end
    end

    always @(core_assert) begin #({$random(seed)} % 18750 / 1000.0); core_rst_n = 1'b0; end
    always @(core_late_release) begin #({$random(seed)} % 400000 / 1000.0); core_release; end
    always @(core_pulse) core_reset_now(100 + {$random(seed)} % 500);
    always @(host_pulse) host_reset_now(host_pulse_cycles);
    always @(status_set) begin #3000; status_bits[5] = 1'b1; end

    task dispatch;
        input integer value;
        begin
            case (value)
                20: -> core_assert;
                21: -> core_late_release;
                22: -> core_late_release;
                24: -> core_pulse;
                30: begin host_pulse_cycles = 12; -> host_pulse; end
                40: -> status_set;
                50: sweep = 1'b1;
                51: sweep = 1'b0;
                70: begin h3_armed = 1'b1; h3_strobes = 0; h3_idle = 0; h3_taken = 0; h3_waiting = -1; end
                71: begin
                    h3_checks = h3_checks + 1;
                    $display("tb_host: H3 %0d answers given before the core reset, %0d of them waiting in the answer queue, trailer status %0d with %0d done",
                             h3_strobes, h3_waiting, model.last_status, model.last_done);
                    if (h3_waiting != ANSWER_DEPTH) begin
                        $display("FAIL: H3 core reset with %0d answers waiting, the answer queue holds %0d", h3_waiting,
                                 ANSWER_DEPTH);
                        failures = failures + 1;
                    end
                    if (h3_armed || model.last_status != 3'd2 || model.last_done != h3_strobes) begin
                        $display("FAIL: H3 trailer status %0d with %0d done, RESET with %0d expected%0s",
                                 model.last_status, model.last_done, h3_strobes,
                                 h3_armed ? ", and the reset never fired" : "");
                        failures = failures + 1;
                    end
                end
                80: timeout_waits = 1'b1;
                81: begin
                    stopped_from_tail = model.from_tail;
                    core_clock = 1'b0;
                end
                82: begin
                    if (model.from_tail != stopped_from_tail) begin
                        $display("FAIL: %0d bytes sent while requests of the command had no answer",
                                 (model.from_tail - stopped_from_tail + model.QUEUE) % model.QUEUE);
                        failures = failures + 1;
                    end
                    clock_restart = $realtime;
                    core_clock = 1'b1;
                end
                85: trailer_refusals = 1'b1;
                90: stub_keep = 1'b1;
                91: stub_keep = 1'b0;
                9999999: for (fault_index = 0; fault_index < FAULTS; fault_index = fault_index + 1)
                             fault_used[fault_index] = 1'b0;
                default: begin
                    if (value >= 100 && value < 200) core_delay = value - 100;
                    if (value >= 200 && value < 300) host_delay = value - 200;
                    if (value >= 300 && value < 400) core_after_strobe = value - 300;
                    if (value >= 400 && value < 450) host_after_strobe = value - 400;
                    if (value >= 450 && value < 500) strobe_host_length = value - 450;
                    if (value >= 500 && value < 550) strobe_reset_delay = value - 500;
                    if (value >= 600 && value < 650) push_reset_left = value - 600;
                    if (value >= 1000 && value < 1500) begin
                        rx_hold_after = value - 1000;
                        if (rx_hold_after == 0) begin
                            rx_hold = 1'b1;
                            model.tb_refuse_rx = 1'b1;
                            rx_hold_after = -1;
                        end
                    end
                    if (value >= 1500 && value < 2000) gate_delay = value - 1500;
                    if (value >= 100000 && value < 200000) strobe_reset = value - 100000;
                    if (value >= 200000 && value < 300000) to_reset = value - 200000;
                    if (value >= 300000 && value < 400000) from_reset = value - 300000;
                    if (value >= 10000000 && value < 20000000) begin
                        fault_index = 0;
                        while (fault_index < FAULTS && fault_used[fault_index]) fault_index = fault_index + 1;
                        if (fault_index == FAULTS || (value % 1000000) > 65535) begin
                            $display("FAIL: fault table full or event %0d out of range", value);
                            failures = failures + 1;
                        end else begin
                            fault_addr[fault_index]   = value % 1000000;
                            fault_status[fault_index] = (value / 1000000) % 10;
                            fault_used[fault_index]   = 1'b1;
                        end
                    end
                    if (value < 20 || (value > 91 && value < 100) || (value >= 550 && value < 600) ||
                        (value >= 650 && value < 1000) ||
                        (value >= 2000 && value < 100000) || (value >= 400000 && value < 10000000 && value != 9999999) ||
                        value >= 20000000) begin
                        $display("FAIL: unknown event %0d", value);
                        failures = failures + 1;
                    end
                end
            endcase
        end
    endtask

    // ---- triggers from request pushes --------------------------------------
    event request_pushed, bus_strobed;

    always @(posedge usb_clk)
        if (req_valid === 1'b1 && req_ready === 1'b1) -> request_pushed;

    always @(posedge core_clk)
        if (rbus_valid === 1'b1) -> bus_strobed;

    always @(request_pushed) begin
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
            host_reset_now(9);
        end
    end

    // ---- triggers from bus strobes -----------------------------------------
    integer strobe_wait, host_wait;
    integer h5_resets = 0;

    always @(bus_strobed) begin
        if (strobe_reset > 0) strobe_reset = strobe_reset - 1;
        if (strobe_reset == 0) begin
            strobe_reset = -1;
            strobe_wait  = strobe_reset_delay;
            strobe_reset_delay = 0;
            repeat (strobe_wait) @(posedge core_clk);
            core_reset_now(100 + {$random(seed)} % 500);
        end else if (core_after_strobe >= 0) begin
            strobe_wait = core_after_strobe;
            core_after_strobe = -1;
            repeat (strobe_wait) @(posedge core_clk);
            core_reset_now(100 + {$random(seed)} % 500);
        end
    end

    // H5: the host reset is placed k host edges after the strobe
    always @(bus_strobed) begin
        if (host_after_strobe >= 0) begin
            host_wait = host_after_strobe;
            host_after_strobe = -1;
            repeat (host_wait) @(posedge usb_clk);
            h5_resets = h5_resets + 1;
            host_reset_now(strobe_host_length);
        end
    end

    // ---- host reset inside a push edge -------------------------------------
    // A host reset that starts inside the edge of a push can step the request
    // pointer while the registers on the host reset already show their reset
    // values, each flop resolving on its own.  The reset is asserted 0.1 ns
    // ahead of the push edge, so the queue writes whatever the host side
    // presents under the reset, and the pointer is forced to take the push.
    // Until 40 core cycles after that reset ends, every register bus strobe
    // must carry a word of the command the model is sending: a write, to its
    // address, of one of its data words.
    integer    push_resets = 0, push_words_done = 0, push_strobes = 0;
    reg        push_watch = 1'b0;
    reg [49:0] push_reset_word;
    integer    push_index;
    reg        push_sent;

    always @(negedge usb_clk) begin
        if (push_reset_left > 0 && req_valid === 1'b1 && req_ready === 1'b1) begin
            push_reset_left = push_reset_left - 1;
            if (push_reset_left == 0) begin
                push_reset_left = -1;
                #(model.HALF_PERIOD - 0.1);
                host_rst_n = 1'b0;
                force port.u_request_queue.wr_en    = 1'b1;
                force port.u_request_queue.wr_ready = 1'b1;
                @(posedge usb_clk);
                push_reset_word = port.u_request_queue.wr_data;
                push_watch      = 1'b1;
                push_resets     = push_resets + 1;
                #0.1;
                release port.u_request_queue.wr_en;
                release port.u_request_queue.wr_ready;
                repeat (11) @(posedge usb_clk);
                #0.2 host_rst_n = 1'b1;
                repeat (40) @(posedge core_clk);
                push_watch = 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (push_watch && rbus_valid === 1'b1) begin
            push_strobes = push_strobes + 1;
            push_sent    = 1'b0;
            if (rbus_write === 1'b1 && rbus_addr === model.addr[15:0])
                for (push_index = 0; push_index < model.tokens - 2; push_index = push_index + 1)
                    if (rbus_wdata === model.words[push_index]) push_sent = 1'b1;
            if (!push_sent) begin
                $display("FAIL: register bus %0s of %h at %h after a host reset inside a push edge, not a word the host sent, at %0t",
                         rbus_write ? "write" : "read", rbus_wdata, rbus_addr, $realtime);
                failures = failures + 1;
            end
            if ({rbus_write, rbus_addr, rbus_wdata} === push_reset_word[48:0])
                push_words_done = push_words_done + 1;
        end
    end

    // ---- H3 trigger --------------------------------------------------------
    always @(posedge usb_clk)
        if (h3_armed && ans_valid === 1'b1 && ans_take === 1'b1) h3_taken = h3_taken + 1;

    always @(posedge core_clk) begin
        if (h3_armed) begin
            if (rbus_valid === 1'b1) begin
                h3_strobes = h3_strobes + 1;
                h3_idle    = 0;
            end else begin
                h3_idle = h3_idle + 1;
            end
            if (h3_strobes > 0 && h3_idle >= 40) begin
                h3_armed   = 1'b0;
                h3_waiting = h3_strobes - h3_taken;
                core_reset_now(100 + {$random(seed)} % 500);
            end
        end
    end

    // ========================================================================
    // Pins: bytes, reset edges, refusals
    // ========================================================================
    reg     to_moved, from_moved;

    always @(posedge usb_clk) begin
        pin_edge   = pin_edge + 1;
        timeout_edge;
        to_moved   = !usb_rd_n && !usb_rxf_n;
        from_moved = !usb_wr_n && !usb_txe_n;
        if (to_moved) begin
            if (rx_hold_after > 0) begin
                rx_hold_after = rx_hold_after - 1;
                if (rx_hold_after == 0) begin
                    rx_hold = 1'b1;
                    rx_hold_after = -1;
                end
            end
            if (to_reset > 0) begin
                to_reset = to_reset - 1;
                if (to_reset == 0) begin
                    to_reset = -1;
                    host_pulse_cycles = 3;
                    -> host_pulse;
                end
            end
        end
        if (from_moved && from_reset > 0) begin
            from_reset = from_reset - 1;
            if (from_reset == 0) begin
                from_reset = -1;
                host_pulse_cycles = 3;
                -> host_pulse;
            end
        end
    end

    // ---- reset releases ----------------------------------------------------
    // The model's queue positions are stored at the end of a host reset for
    // its cut rule, and marks 3 and 5 step at each core and host release.
    reg      run_core = 1'b0, run_host = 1'b0;
    integer  host_edges = 1000, core_releases = 0, host_releases = 0;
    reg      host_reset_edge = 1'b0, byte_moved;
    integer  first_low = 1000, first_high = -1, first_count = 0;
    integer  offer_low = 1000, push_low = 1000;
    reg      offer_waiting = 1'b0, push_waiting = 1'b0;

    always @(posedge core_clk) begin
        run_core <= core_rst_n;
        if (core_rst_n && !run_core) begin
            core_releases = core_releases + 1;
            model.marks[3] = model.marks[3] + 1;
        end
    end

    always @(posedge usb_clk) begin
        run_host <= host_rst_n;
        if (host_rst_n && !run_host) begin
            host_releases = host_releases + 1;
            model.release_to_head   = model.to_head;
            model.release_from_tail = model.from_tail;
            model.marks[5] = model.marks[5] + 1;
        end
    end

    // A strobe may still be low at the first edge of a host reset, because
    // RD# and WR# are registered without a reset.  A byte at any later edge
    // of the reset or in the first three host cycles after it is an error.
    // With RXF# held over the reset, the first command byte shows the first
    // edge at which the bridge takes one.
    always @(posedge usb_clk) begin
        byte_moved = (!usb_rd_n && !usb_rxf_n) || (!usb_wr_n && !usb_txe_n);
        if (host_rst_n === 1'b0) begin
            if (byte_moved && host_reset_edge) begin
                $display("FAIL: USB byte moved in a host reset after its first edge at %0t", $realtime);
                failures = failures + 1;
            end
            host_reset_edge = 1'b1;
            host_edges = 0;
            offer_waiting = 1'b1;
            push_waiting  = 1'b1;
        end else begin
            host_reset_edge = 1'b0;
            if (host_edges < 1000) host_edges = host_edges + 1;
            if (byte_moved && host_edges < 4) begin
                $display("FAIL: USB byte moved %0d host cycles after a host reset at %0t", host_edges, $realtime);
                failures = failures + 1;
            end
            if (offer_waiting && req_valid === 1'b1) begin
                offer_waiting = 1'b0;
                if (host_edges < offer_low) offer_low = host_edges;
            end
            if (push_waiting && req_valid === 1'b1 && req_ready === 1'b1) begin
                push_waiting = 1'b0;
                if (host_edges < push_low) push_low = host_edges;
            end
            if (first_pending && !usb_rd_n && !usb_rxf_n) begin
                first_pending = 1'b0;
                first_count   = first_count + 1;
                if (host_edges < first_low)  first_low  = host_edges;
                if (host_edges > first_high) first_high = host_edges;
            end
        end
    end

    // ---- refusals set by the testbench -------------------------------------
    // Between events 50 and 51 the testbench refuses TXE# and RXF# itself for
    // 1, 2 or 3 edges in every 11, so refusals fall at every phase of the
    // byte streams.  Flags set here, 1 ns after an edge, are shown by the
    // model for the next edge.
    integer sweep_edge = 0;
    integer trailer_offset = -2, trailer_length = 1;
    integer next_gap;
    reg     trailer_refuse;

    always @(posedge usb_clk) begin
        #1;
        sweep_edge = sweep_edge + 1;
        if (rx_hold && rx_release_at >= 0 && pin_edge >= rx_release_at) begin
            rx_hold       = 1'b0;
            rx_release_at = -1;
            gate_delay    = 0;
        end
        next_gap = pin_edge + 1 - rx_last_edge;
        trailer_refuse = trailer_refusals && rx_last_edge >= 0 && next_gap >= WINDOW + trailer_offset &&
                         next_gap < WINDOW + trailer_offset + trailer_length;
        model.tb_refuse_tx = (sweep && (sweep_edge % 11) < 1 + (sweep_edge / 11) % 3) || trailer_refuse;
        model.tb_refuse_rx = (sweep && ((sweep_edge + 5) % 11) < 1 + (sweep_edge / 11) % 3) || rx_hold;
    end

    // ---- refusal sweep classes ---------------------------------------------
    // Every response of the sweep is a whole number of words, so the bytes
    // taken so far give the position in the word.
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

    // Refused edges under a pending byte, and TXE# high edges, over the run:
    // at full rate every TXE# low edge with WR# low moves a byte, and WR# is
    // low at every edge while a response byte is pending.
    integer tx_refused_edges = 0, tx_moved_edges = 0;

    always @(posedge usb_clk) begin
        if (!usb_wr_n && usb_txe_n)  tx_refused_edges = tx_refused_edges + 1;
        if (!usb_wr_n && !usb_txe_n) tx_moved_edges   = tx_moved_edges + 1;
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

    // ========================================================================
    // Command time-out at the pins
    // ========================================================================
    // The first WR# low of every trailer with TIMED_OUT must fall between
    // WINDOW and WINDOW + 8 edges after the last byte that moved to the
    // FPGA, and its first byte must move at the first edge from there with
    // TXE# low.  The time-out scripts send nothing while a trailer is due
    // and hold no data word with A5 05, so the byte pair finds every such
    // trailer.  With event 85 TXE# is refused around the expected first
    // strobe, from 2 edges before the window to 9 edges into it, for 1 to
    // 4 edges, a different placement at each trailer.
    integer  strobe_start = -1, strobe_refusals = 0;
    integer  a5_strobe_gap = 0, a5_moved_gap = 0, a5_refusals = 0;
    reg [7:0] tx_prev_byte = 8'h00;
    integer  timed_out_trailers = 0, window_misses = 0;
    integer  strobe_low = -1, strobe_high = -1, moved_low = -1, moved_high = -1;
    integer  met_refusal = 0, delay_low = -1, delay_high = -1;
    integer  near_gap = -1, near_gaps = 0;
    integer  expected_timeouts, expected_near_gaps;
    reg      timeout_run = 1'b0;

    initial timeout_run = $test$plusargs("timed_out");

    // called from the edge counter, so every edge number here is current
    task timeout_edge;
        begin
        if (!usb_rd_n && !usb_rxf_n) begin
            if (rx_last_edge >= 0 && pin_edge - rx_last_edge < WINDOW) begin
                if (pin_edge - rx_last_edge > near_gap) near_gap = pin_edge - rx_last_edge;
                if (pin_edge - rx_last_edge >= WINDOW - 16) near_gaps = near_gaps + 1;
            end
            rx_last_edge = pin_edge;
        end
        if (!usb_wr_n && strobe_start < 0) begin
            strobe_start    = pin_edge;
            strobe_refusals = 0;
        end
        if (!usb_wr_n && usb_txe_n) strobe_refusals = strobe_refusals + 1;
        if (!usb_wr_n && !usb_txe_n) begin
            if (usb_data == 8'hA5) begin
                a5_strobe_gap = strobe_start - rx_last_edge;
                a5_moved_gap  = pin_edge - rx_last_edge;
                a5_refusals   = strobe_refusals;
            end
            if (timeout_run && tx_prev_byte == 8'hA5 && usb_data == 8'h05) timed_out_trailer;
            tx_prev_byte = usb_data;
            strobe_start = -1;
        end
        end
    endtask

    task timed_out_trailer;
        begin
            timed_out_trailers = timed_out_trailers + 1;
            if (timeout_waits) begin
                // trailer held for the answers of a stopped core
                timeout_waits   = 1'b0;
                waited_trailers = waited_trailers + 1;
                if ($realtime < clock_restart) begin
                    $display("FAIL: TIMED_OUT trailer before the core clock ran again");
                    failures = failures + 1;
                end
            end else begin
                if (strobe_low < 0 || a5_strobe_gap < strobe_low) strobe_low = a5_strobe_gap;
                if (a5_strobe_gap > strobe_high) strobe_high = a5_strobe_gap;
                if (moved_low < 0 || a5_moved_gap < moved_low) moved_low = a5_moved_gap;
                if (a5_moved_gap > moved_high) moved_high = a5_moved_gap;
                if (a5_refusals > 0) begin
                    met_refusal = met_refusal + 1;
                    if (delay_low < 0 || a5_refusals < delay_low) delay_low = a5_refusals;
                    if (a5_refusals > delay_high) delay_high = a5_refusals;
                end
                if (a5_strobe_gap < WINDOW || a5_strobe_gap > WINDOW + 8) begin
                    window_misses = window_misses + 1;
                    $display("FAIL: TIMED_OUT trailer first strobed %0d edges after the last command byte, window %0d to %0d",
                             a5_strobe_gap, WINDOW, WINDOW + 8);
                end
                if (a5_moved_gap != a5_strobe_gap + a5_refusals) begin
                    window_misses = window_misses + 1;
                    $display("FAIL: TIMED_OUT trailer moved %0d edges after the last command byte, first strobe at %0d and %0d refused edges",
                             a5_moved_gap, a5_strobe_gap, a5_refusals);
                end
            end
            if (trailer_refusals) begin
                trailer_offset = trailer_offset + 1;
                if (trailer_offset > 9) begin
                    trailer_offset = -2;
                    trailer_length = trailer_length % 4 + 1;
                end
            end
        end
    endtask

    // Register writes of the time-out scripts carry distinct values, so a
    // value logged twice is a word done twice.
    task timeout_report;
        begin
            $display("tb_host: %0d TIMED_OUT trailers, %0d held for a stopped core, first WR# low %0d to %0d edges after the last command byte, window %0d to %0d",
                     timed_out_trailers, waited_trailers, strobe_low, strobe_high, WINDOW, WINDOW + 8);
            $display("tb_host: TIMED_OUT first byte moved %0d to %0d edges after the last command byte; %0d trailers met TXE# refusals at their first strobe, moved %0d to %0d edges after it",
                     moved_low, moved_high, met_refusal, delay_low, delay_high);
            $display("tb_host: %0d gaps of %0d to %0d edges between command bytes, longest gap below the window %0d",
                     near_gaps, WINDOW - 16, WINDOW - 1, near_gap);
            if (timed_out_trailers != expected_timeouts || window_misses != 0) begin
                $display("FAIL: %0d TIMED_OUT trailers, %0d expected, %0d outside the window",
                         timed_out_trailers, expected_timeouts, window_misses);
                failures = failures + 1;
            end
            if (trailer_refusals && met_refusal == 0) begin
                $display("FAIL: no TIMED_OUT trailer met a TXE# refusal");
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

    // ========================================================================
    // Write log against the register bus
    // ========================================================================
    // Every word of a write command before its words done must be written
    // exactly once, in order, before the trailer came.  The word at the
    // words done may have been written once if the trailer says RESET (done
    // and then reset).  No other word of the command may be written, also
    // not after its trailer.  Writes of one command and its neighbours carry
    // distinct address and data pairs.
    localparam real LATE_WRITE = 2000.0;

    integer    command, first, words, done_count, position, scan, last_index, base_entry;
    reg [2:0]  command_status;
    reg        fixed, matched;
    integer    word_hits  [0:4095];
    integer    word_index [0:4095];
    integer    reset_done = 0, reset_not_done = 0, words_checked = 0, log_start = 0;
    integer    word_failures = 0;

    task word_fail;
        input [8*80-1:0] message;
        begin
            if (word_failures < 20)
                $display("FAIL: write command at script line %0d, word %0d (%h to %h): %0s",
                         model.write_log_line[command % model.WRITE_LOG], position,
                         model.word_log_data[(first + position) % model.WORD_LOG],
                         model.word_log_addr[(first + position) % model.WORD_LOG], message);
            word_failures = word_failures + 1;
            failures = failures + 1;
        end
    endtask

    task check_write_log;
        begin
            log_start = 0;
            for (command = 0; command < model.write_log_count && command < model.WRITE_LOG; command = command + 1) begin
                first          = model.write_log_first[command];
                words          = model.write_log_words[command];
                done_count     = model.write_log_done[command];
                command_status = model.write_log_status[command];
                fixed = words > 1 && model.word_log_addr[(first + 1) % model.WORD_LOG] == model.word_log_addr[first % model.WORD_LOG];
                for (position = 0; position < words; position = position + 1) begin
                    word_hits[position]  = 0;
                    word_index[position] = -1;
                end

                while (log_start < log_count && log_time[log_start] < model.write_log_start[command])
                    log_start = log_start + 1;
                for (scan = log_start; scan < log_count && log_time[scan] <= model.write_log_end[command] + LATE_WRITE;
                     scan = scan + 1) begin
                    matched = 1'b0;
                    if (fixed || words <= 1) begin
                        for (position = 0; position < words; position = position + 1)
                            if (log_addr[scan] == model.word_log_addr[(first + position) % model.WORD_LOG] &&
                                log_data[scan] == model.word_log_data[(first + position) % model.WORD_LOG])
                                count_hit;
                    end else begin
                        position = (log_addr[scan] - model.word_log_addr[first % model.WORD_LOG]) & 16'hFFFF;
                        if (position < words && log_data[scan] == model.word_log_data[(first + position) % model.WORD_LOG])
                            count_hit;
                    end
                    // no other write while the command runs
                    if (!matched && log_time[scan] <= model.write_log_end[command]) begin
                        position = 0;
                        if (word_failures < 20)
                            $display("FAIL: write of %h to %h while the write command at script line %0d ran, not one of its words",
                                     log_data[scan], log_addr[scan], model.write_log_line[command % model.WRITE_LOG]);
                        word_failures = word_failures + 1;
                        failures = failures + 1;
                    end
                end

                hits = 0;
                for (position = 0; position < words; position = position + 1) hits = hits + word_hits[position];
                if (command_status != 3'd0 && words > 1)
                    $display("tb_host: write of %0d words at script line %0d, trailer status %0d with %0d done, %0d words written",
                             words, model.write_log_line[command % model.WRITE_LOG], command_status, done_count, hits);

                last_index = -1;
                for (position = 0; position < words; position = position + 1) begin
                    words_checked = words_checked + 1;
                    if (done_count < 0) begin
                        if (position == 0) word_fail("no trailer");
                    end else if (position < done_count) begin
                        if (word_hits[position] != 1) word_fail("counted done, written a different number of times");
                        else if (log_time[word_index[position]] > model.write_log_end[command])
                            word_fail("written after its trailer");
                        else if (word_index[position] < last_index) word_fail("written out of order");
                        if (word_index[position] > last_index) last_index = word_index[position];
                    end else if (position == done_count && command_status == 3'd2) begin
                        if (word_hits[position] == 1) reset_done = reset_done + 1;
                        else                          reset_not_done = reset_not_done + 1;
                        if (word_hits[position] > 1) word_fail("answered RESET, written more than once");
                        else if (word_hits[position] == 1 && log_time[word_index[position]] > model.write_log_end[command])
                            word_fail("answered RESET, written after its trailer");
                    end else if (word_hits[position] != 0) begin
                        word_fail("after the words done, written");
                    end
                end
            end
            $display("tb_host: write log, %0d words of %0d write commands checked against %0d bus writes",
                     words_checked, model.write_log_count, log_count);
        end
    endtask

    task count_hit;
        begin
            matched = 1'b1;
            word_hits[position] = word_hits[position] + 1;
            if (word_index[position] < 0) word_index[position] = scan;
        end
    endtask

    // ========================================================================
    // End of run
    // ========================================================================
    reg [31:0]       library_words [0:1023];
    reg [8*1024-1:0] library_file;
    integer          library_slot;

    initial begin
        #50 keep_rst_n = 1'b1;
        #250;
        host_rst_n = 1'b1;
        #100;
        @(posedge core_clk); #0.2 core_rst_n = 1'b1;

        wait (model.done);
        #1000;

        check_write_log;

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

        // cut writes (6Cnnnxxx to 0009, word xxx of cut nnn) are done for a
        // leading part, and raw writes 6D0000nn to 0005 at most once
        check_cut_writes;
        for (i = 0; i < 256; i = i + 1) begin
            hits = 0;
            for (j = 0; j < log_count; j = j + 1)
                if (log_addr[j] == 16'h0005 && log_data[j] == (32'h6D000000 | i)) hits = hits + 1;
            if (hits > 1) begin
                $display("FAIL: write 6d0000%02x before a host reset performed %0d times", i, hits);
                failures = failures + 1;
            end
        end

        // the last library slot loaded holds its file
        if (model.load_count > 0) begin
            library_slot = model.load_slot[(model.load_count - 1) % model.LOADS];
            library_file = model.load_file[(model.load_count - 1) % model.LOADS];
            $readmemh(library_file, library_words);
            for (i = 0; i < 1024; i = i + 1)
                if (memory[library_slot * 1024 + i] !== library_words[i]) begin
                    if (failures < 40)
                        $display("FAIL: library word %0d is %h, expected %h", i, memory[library_slot * 1024 + i],
                                 library_words[i]);
                    failures = failures + 1;
                end
        end

        if ($test$plusargs("sweep")) sweep_report;
        if ($value$plusargs("timed_out=%d", expected_timeouts)) timeout_report;

        $display("tb_host: %0d register bus strobes, %0d performed writes, %0d core and %0d host resets",
                 strobes, log_count, core_releases, host_releases);
        $display("tb_host: RESET answers, %0d not done and %0d done before the reset", reset_not_done, reset_done);
        if (first_count > 0)
            $display("tb_host: first command byte after a host reset at edge %0d to %0d after the release, %0d resets",
                     first_low, first_high, first_count);
        if (push_low < 1000)
            $display("tb_host: first request after a host reset offered at edge %0d and pushed at edge %0d after the release at the earliest",
                     offer_low, push_low);
        if (h5_resets > 0)
            $display("tb_host: %0d host resets placed after a bus strobe", h5_resets);
        if (push_resets > 0) begin
            $display("tb_host: %0d host resets inside a push edge, %0d bus strobes checked after them, %0d of them the word pushed at the reset",
                     push_resets, push_strobes, push_words_done);
            if (push_words_done == 0) begin
                $display("FAIL: no word pushed at a host reset reached the register bus");
                failures = failures + 1;
            end
        end
        if (push_reset_left > 0) begin
            $display("FAIL: %0d more pushes awaited for a host reset inside a push edge", push_reset_left);
            failures = failures + 1;
        end
        $display("tb_host: %0d response bytes moved, %0d strobes refused", tx_moved_edges, tx_refused_edges);
        if (failures == 0 && model.failures == 0)
            $display("tb_host: passed");
        else
            $display("tb_host: FAILED, %0d testbench and %0d model failures", failures, model.failures);
        $finish;
    end

    integer cut_id, cut_next [0:255];

    task check_cut_writes;
        begin
            for (cut_id = 0; cut_id < 256; cut_id = cut_id + 1) cut_next[cut_id] = 0;
            for (j = 0; j < log_count; j = j + 1)
                if (log_addr[j] == 16'h0009 && log_data[j][31:24] == 8'h6C) begin
                    cut_id = log_data[j][19:12];
                    if (log_data[j][11:0] != cut_next[cut_id]) begin
                        $display("FAIL: cut write %0d word %0d written after %0d words", cut_id, log_data[j][11:0],
                                 cut_next[cut_id]);
                        failures = failures + 1;
                    end
                    cut_next[cut_id] = log_data[j][11:0] + 1;
                end
        end
    endtask

    initial begin
        if ($test$plusargs("timed_out")) #(3.0 * WINDOW * 16.667);
        #50_000_000;
        $display("tb_host: FAILED, time-out");
        $finish;
    end

endmodule
