// ============================================================================
// usb_host_model.v : USB bridge FIFO pins driven from a command script
// ============================================================================
// Script language, one command per line; '#' starts a comment.  ADDR, DATA,
// EXPECT, MASK, CODE and BYTE are hexadecimal (an 0x prefix is allowed);
// SLOT, N, BIT, VALUE, TIMEOUT and DONE are decimal.
//
//   write ADDR DATA               single write, 0x57
//   read ADDR EXPECT [MASK]       single read, 0x52, data compared under MASK
//   write_burst ADDR DATA...      incrementing write, 0x57
//   write_fixed ADDR DATA...      fixed-address write, 0x77
//   read_burst ADDR EXPECT...     incrementing read, 0x52
//   read_fixed ADDR EXPECT...     fixed-address read, 0x72
//   show ADDR N                   incrementing read of N words, printed and not
//                                 compared, then its trailer as "show
//                                 trailer STATUS DONE"
//   library SLOT FILE             1,024 words of FILE ($readmemh) written to
//                                 0x8000 + 1,024 SLOT in one 0x57 command;
//                                 logged by the testbench when answered OK
//   send BYTE...                  raw bytes to the FPGA
//   receive BYTE...               the next bytes from the FPGA must be these
//   discard                       drops every byte received so far
//   wait_cycles N                 N cycles of usb_clk
//   wait_status BIT VALUE TIMEOUT read STATUS (0x0002) until bit BIT is
//                                 VALUE, at most TIMEOUT usb_clk cycles
//   wait_bit ADDR BIT VALUE TIMEOUT
//                                 the same for the register at ADDR
//   wait_led N VALUE TIMEOUT      waits until status_led[N] is VALUE, at most
//                                 TIMEOUT usb_clk cycles
//   expect_status CODE [DONE]     trailer of the next command must carry CODE
//                                 (and DONE words); CODE "any" skips the check,
//                                 and CODE/CODE takes either of two codes
//   event N                       sets event_code to N and counts event_count
//   report NAME ADDR N            reads N words from ADDR upward and prints
//                                 their sum as "report NAME VALUE"
//   wait_mark N [COUNT]           waits until the testbench steps marks[N],
//                                 or until it has reached COUNT
//   write_word ADDR N             single write of the testbench's tb_words[N]
//   read_if_done ADDR DONE NOT [MASK]
//                                 single read that must give DONE if the
//                                 last single write ended OK, NOT if RESET
//   write_held ADDR DATA N [COUNT]
//                                 single write whose last byte waits until
//                                 marks[N] reaches COUNT, or steps once
//                                 more without COUNT; holding is set while
//                                 it waits
//   read_word ADDR N [MASK]       single read compared with tb_words[N] as it
//                                 stands when the answer has arrived
//   cut_write ADDR DATA...        fixed-address write, 0x77, that a host
//                                 reset cuts; checked by the cut rule below
//   cut_read ADDR N               incrementing read of N words, 0x52, that a
//                                 host reset cuts
//   log TEXT                      prints TEXT
//   trace_dump LABEL              appends LABEL, TRACE_CONDITION to
//                                 TRACE_STATUS and every written trace
//                                 entry to +trace_file (trace.txt)
//   pipe IN OUT                   hands the port to a host program, which
//                                 sends lines on the named pipe IN and is
//                                 answered on OUT, until it sends "end":
//                                   send HEX      bytes to the FPGA
//                                   receive N     answered "data HEX" with
//                                                 the next N bytes from the
//                                                 FPGA, or "timeout HEX"
//                                                 with those that came
//                                   wait N        N cycles of usb_clk
//                                   drain N       N cycles of usb_clk, then
//                                                 answered "data HEX" with
//                                                 every byte from the FPGA
//                                                 not yet received, which is
//                                                 discarded
//                                   report NAME VALUE
//                                                 printed as by report
//                                   log TEXT      printed as by log
//   stall_tx N [AFTER]            holds TXE# high for N cycles once AFTER
//                                 more bytes (0 by default) have moved to
//                                 the host; the script goes on at once
//   rate start                    opens a rate window
//   rate NAME TO FROM             prints the bytes per host cycle moved in
//                                 each direction since the window opened,
//                                 each over its first to last moving edge,
//                                 and fails below TO or FROM (thousandths)
//   rate_accepted NAME TO FROM    as rate, but each direction's bytes are
//                                 divided by the edges of its span at which
//                                 the bridge's flag (RXF# or TXE#) was low
//   holdoff PERCENT [RUN]         sets the hold-off of +usb_holdoff and
//                                 +usb_holdoff_run from here on
//   write_series ADDR N SEED      incrementing write of N words of the
//                                 series SEED (below), 0x57
//   read_series ADDR N SEED [MASK]
//                                 incrementing read of N words, 0x52,
//                                 compared with the series SEED under MASK
//   write_queued ADDR DATA CODE...
//                                 single writes, 0x57, all sent before the
//                                 first trailer is awaited; the trailer of
//                                 each must carry its CODE ("any" skips
//                                 the check), at most 64 writes
//   window_write FILE N           samples 0 to N - 1 of every channel of a
//                                 segment file ($readmemh) written to the
//                                 sample window, one incrementing 0x57 of
//                                 N / 2 words per channel at 0xC000 + 1,024 c
//   window_read FILE N [CHANNEL]  the same words read, 0x52, and compared
//                                 with the file, for every channel or one
//
// Word i of series SEED is a fixed mix of SEED * 65,536 + i, so words of
// distinct seeds and positions never repeat.  A command carries up to
// 16,384 words, the whole sample window.  Every word of a write command
// is kept in the write word log (word_log_*, by command in write_log_*) for
// the testbench to compare with the register bus.
//
// Every command with a trailer expects status OK and all words done unless
// expect_status says otherwise.  Data words after the words done must be
// zero.  Failures are printed and counted in failures.  A written value
// outside its register's range needs an expect_status that fails exactly
// that word (REFUSED, RESET or UNMAPPED, and in a burst DONE naming the
// words before it), or flow/scenario_check.py rejects the script.
//
// Cut rule (Interface Specification, Host reset): the bytes of a cut
// command that moved before the host reset ended are lost, and so is the
// rest of its response.  Each byte still queued at the end of the reset is
// decoded as a new command, so a byte that is no command code gives one
// BAD_COMMAND trailer.  The testbench stores the queue positions at the end
// of the reset in release_to_head and release_from_tail.
`timescale 1ns/1ps
module usb_host_model #(
    parameter SCRIPT          = "usb_script.txt",
    parameter HOLDOFF_PERCENT = 0,
    parameter SEED            = 1,
    parameter TIMEOUT_CYCLES  = 200000
) (
    output reg        usb_clk,
    inout  wire [7:0] usb_data,
    output reg        usb_rxf_n,
    output reg        usb_txe_n,
    input  wire       usb_rd_n,
    input  wire       usb_wr_n,
    input  wire       usb_oe_n,
    input  wire [3:0] status_led
);

    localparam real HALF_PERIOD  = 8.3333;
    localparam real OUTPUT_DELAY = 3.0;
    localparam      QUEUE        = 131072;
    localparam      LINE_BYTES   = 4096;
    localparam      MAX_WORDS    = 16384;

    // ---- results read by the testbench -------------------------------------
    integer failures     = 0;
    integer commands     = 0;
    integer event_code   = 0;
    integer event_count  = 0;

    // +stop_at_failure ends the simulation at the first failure, for a
    // planted-fault run, which needs one
    reg stop_at_failure = 1'b0;
    initial stop_at_failure = $test$plusargs("stop_at_failure");
    always @(failures)
        if (stop_at_failure && failures > 0) begin
            $display("usb_host_model: stopped at the first failure (+stop_at_failure)");
            $finish;
        end

    // codes of the last events, so a testbench can take several that come
    // in one time step
    localparam EVENT_LOG = 64;
    integer event_log [0:EVENT_LOG-1];
    reg     done         = 1'b0;

    // marks and words set by the testbench
    integer    marks    [0:15];
    reg [31:0] tb_words [0:3];
    integer    mark_index;
    reg        holding = 1'b0;
    initial for (mark_index = 0; mark_index < 16; mark_index = mark_index + 1) begin
        marks[mark_index] = 0;
        if (mark_index < 4) tb_words[mark_index] = 32'd0;
    end

    // queue positions at the end of the last host reset, set by the testbench
    integer release_to_head = 0, release_from_tail = 0;

    // library commands answered OK, in script order, for the testbench's load log
    localparam       LOADS = 64;
    integer          load_count = 0;
    integer          load_slot [0:LOADS-1];
    reg [8*1024-1:0] load_file [0:LOADS-1];

    // single-word writes: address, data, trailer status and answer time
    integer    write_count = 0;
    reg [15:0] write_addr   [0:4095];
    reg [31:0] write_data   [0:4095];
    reg [2:0]  write_status [0:4095];
    realtime   write_time   [0:4095];

    // every word of a write command, and each command's trailer
    localparam WORD_LOG  = 65536;
    localparam WRITE_LOG = 4096;
    integer    word_log_count = 0;
    reg [15:0] word_log_addr     [0:WORD_LOG-1];
    reg [31:0] word_log_data     [0:WORD_LOG-1];
    integer    word_log_command  [0:WORD_LOG-1];
    integer    word_log_position [0:WORD_LOG-1];
    integer    write_log_count = 0;
    integer    write_log_first  [0:WRITE_LOG-1];
    integer    write_log_words  [0:WRITE_LOG-1];
    reg [2:0]  write_log_status [0:WRITE_LOG-1];
    integer    write_log_done   [0:WRITE_LOG-1];
    realtime   write_log_start  [0:WRITE_LOG-1];
    realtime   write_log_end    [0:WRITE_LOG-1];
    integer    write_log_line   [0:WRITE_LOG-1];

    // ---- clock -------------------------------------------------------------
    initial usb_clk = 1'b0;
    always #(HALF_PERIOD) usb_clk = ~usb_clk;

    // ---- byte queues -------------------------------------------------------
    reg [7:0] to_fpga   [0:QUEUE-1];
    reg [7:0] from_fpga [0:QUEUE-1];
    integer   to_head = 0, to_tail = 0;
    integer   from_head = 0, from_tail = 0;
    integer   cycle = 0;

    // bytes moved and their first and last edges since the rate window opened
    integer rate_to = 0, rate_from = 0;
    integer rate_to_first = -1, rate_to_last = -1, rate_from_first = -1, rate_from_last = -1;

    // edges with RXF# and TXE# low since time zero, at the first and last
    // moving edge of the window
    integer open_to = 0, open_from = 0;
    integer open_to_first = 0, open_to_last = 0, open_from_first = 0, open_from_last = 0;

    integer holdoff;
    integer holdoff_run;
    integer seed;
    reg [8*1024-1:0] script_path;
    initial begin
        if (!$value$plusargs("usb_holdoff=%d", holdoff)) holdoff = HOLDOFF_PERCENT;
        if (!$value$plusargs("usb_holdoff_run=%d", holdoff_run)) holdoff_run = 1;
        if (!$value$plusargs("usb_seed=%d", seed))       seed    = SEED;
        if (!$value$plusargs("usb_script=%s", script_path)) script_path = SCRIPT;
    end

    // Bridge timing corner: flags and data are unknown from tco_min to
    // tco_max after the edge, and RD#, WR#, OE# and data must be stable from
    // setup before to hold after it.  The defaults give the ideal bridge.
    real tco_min, tco_max, setup_time, hold_time;
    initial begin
        if (!$value$plusargs("usb_tco_min=%f", tco_min))  tco_min    = OUTPUT_DELAY;
        if (!$value$plusargs("usb_tco_max=%f", tco_max))  tco_max    = OUTPUT_DELAY;
        if (!$value$plusargs("usb_setup=%f", setup_time)) setup_time = 0.0;
        if (!$value$plusargs("usb_hold=%f", hold_time))   hold_time  = 0.0;
        if (tco_min > tco_max || tco_max >= 2.0 * HALF_PERIOD || setup_time >= 2.0 * HALF_PERIOD) begin
            $display("usb_host_model: FAIL timing corner out of range");
            failures = failures + 1;
        end
    end

    reg       rd_n_early, wr_n_early, oe_n_early;
    reg [7:0] data_early;
    always @(posedge usb_clk) begin
        if (setup_time > 0.0) begin
            #(2.0 * HALF_PERIOD - setup_time);
            {rd_n_early, wr_n_early, oe_n_early, data_early} = {usb_rd_n, usb_wr_n, usb_oe_n, usb_data};
        end
    end

    always @(posedge usb_clk) begin
        if (setup_time > 0.0 && cycle > 1) begin
            if ({rd_n_early, wr_n_early, oe_n_early} !== {usb_rd_n, usb_wr_n, usb_oe_n} ||
                (!usb_wr_n && data_early !== usb_data)) begin
                $display("usb_host_model: FAIL strobe or data changed within the setup time at %0t", $realtime);
                failures = failures + 1;
            end
        end
    end

    reg       rd_n_edge, wr_n_edge, oe_n_edge;
    reg [7:0] data_edge;
    always @(posedge usb_clk) begin
        if (hold_time > 0.0) begin
            {rd_n_edge, wr_n_edge, oe_n_edge, data_edge} = {usb_rd_n, usb_wr_n, usb_oe_n, usb_data};
            #(hold_time);
            if ({rd_n_edge, wr_n_edge, oe_n_edge} !== {usb_rd_n, usb_wr_n, usb_oe_n} ||
                (!wr_n_edge && data_edge !== usb_data)) begin
                $display("usb_host_model: FAIL strobe or data changed within the hold time at %0t", $realtime);
                failures = failures + 1;
            end
        end
    end

    // Hold-off: a refusal starts at an edge with probability holdoff percent
    // and, with +usb_holdoff_run above 1, lasts 1 to holdoff_run edges.  The
    // testbench can add refusals of its own through tb_refuse_rx and _tx.
    reg     tb_refuse_rx = 1'b0, tb_refuse_tx = 1'b0;
    integer run_rx = 0, run_tx = 0;
    reg     refuse_rx, refuse_tx;
    always @(posedge usb_clk) begin
        if (run_rx > 0)                         run_rx = run_rx - 1;
        else if ({$random(seed)} % 100 < holdoff) run_rx = (holdoff_run > 1) ? {$random(seed)} % holdoff_run : 0;
        else                                    run_rx = -1;
        if (run_tx > 0)                         run_tx = run_tx - 1;
        else if ({$random(seed)} % 100 < holdoff) run_tx = (holdoff_run > 1) ? {$random(seed)} % holdoff_run : 0;
        else                                    run_tx = -1;
        refuse_rx = run_rx >= 0;
        refuse_tx = run_tx >= 0;
    end

    // response stall of the stall_tx command
    integer stall_after = -1, stall_left = 0;
    reg     stall_tx = 1'b0;

    // ---- bridge pins -------------------------------------------------------
    reg [7:0] drive;
    initial begin
        usb_rxf_n = 1'b1;
        usb_txe_n = 1'b1;
        drive     = 8'h00;
    end
    assign usb_data = usb_oe_n ? 8'bz : drive;

    // RD#, WR# and data are sampled on the rising edge; flags and data change
    // OUTPUT_DELAY after it.
    always @(posedge usb_clk) begin
        cycle = cycle + 1;
        if (!usb_rxf_n) open_to = open_to + 1;
        if (!usb_txe_n) open_from = open_from + 1;
        if (!usb_rd_n && !usb_rxf_n) begin
            if (usb_oe_n) begin
                $display("usb_host_model: FAIL RD# low with OE# high at %0t", $realtime);
                failures = failures + 1;
            end
            to_head = (to_head + 1) % QUEUE;
            rate_to = rate_to + 1;
            if (rate_to_first < 0) begin
                rate_to_first = cycle;
                open_to_first = open_to;
            end
            rate_to_last = cycle;
            open_to_last = open_to;
        end
        if (!usb_wr_n && !usb_txe_n) begin
            if (!usb_oe_n) begin
                $display("usb_host_model: FAIL WR# low with OE# low at %0t", $realtime);
                failures = failures + 1;
            end
            if (^usb_data === 1'bx) begin
                $display("usb_host_model: FAIL undriven data written at %0t", $realtime);
                failures = failures + 1;
            end
            from_fpga[from_tail] = usb_data;
            from_tail = (from_tail + 1) % QUEUE;
            if (stall_after > 0) stall_after = stall_after - 1;
            rate_from = rate_from + 1;
            if (rate_from_first < 0) begin
                rate_from_first = cycle;
                open_from_first = open_from;
            end
            rate_from_last = cycle;
            open_from_last = open_from;
        end
        if (tco_max > tco_min) begin
            #(tco_min);
            usb_rxf_n = 1'bx;
            usb_txe_n = 1'bx;
            drive     = 8'hxx;
            #(tco_max - tco_min);
        end else begin
            #(tco_max);
        end
        usb_rxf_n = (to_head == to_tail) || refuse_rx || tb_refuse_rx;
        stall_tx = stall_after == 0 && stall_left > 0;
        if (stall_tx) begin
            stall_left = stall_left - 1;
            if (stall_left == 0) stall_after = -1;
        end
        usb_txe_n = refuse_tx || tb_refuse_tx || stall_tx;
        drive     = to_fpga[to_head];
    end



    // the FPGA must not drive while the bridge does
    always @(negedge usb_clk) begin
        if (!usb_oe_n && usb_data !== drive) begin
            $display("usb_host_model: FAIL data bus contention at %0t", $realtime);
            failures = failures + 1;
        end
    end

    // ---- byte transfer tasks -----------------------------------------------
    task send_byte;
        input [7:0] value;
        begin
            to_fpga[to_tail] = value;
            to_tail = (to_tail + 1) % QUEUE;
        end
    endtask

    reg     got_ok;
    integer wait_start;
    task receive_byte;
        output [7:0] value;
        begin
            wait_start = cycle;
            while (from_head == from_tail && cycle - wait_start < TIMEOUT_CYCLES)
                @(posedge usb_clk);
            if (from_head == from_tail) begin
                got_ok = 1'b0;
                value  = 8'h00;
            end else begin
                got_ok = 1'b1;
                value  = from_fpga[from_head];
                from_head = (from_head + 1) % QUEUE;
            end
        end
    endtask

    // ---- line and token parsing --------------------------------------------
    reg [7:0]  text [0:LINE_BYTES-1];
    integer    text_length;
    integer    token_start [0:MAX_WORDS+7];
    integer    token_length [0:MAX_WORDS+7];
    integer    tokens;
    integer    line_number = 0;
    reg        parse_ok;

    reg [8*LINE_BYTES-1:0] line;

    task split_line;
        integer i, first;
        reg     in_token;
        begin
            first = -1;
            for (i = LINE_BYTES - 1; i >= 0; i = i - 1)
                if (first < 0 && line[8*i +: 8] != 8'd0) first = i;
            text_length = 0;
            for (i = first; i >= 0; i = i - 1) begin
                if (line[8*i +: 8] != 8'd0) begin
                    text[text_length] = line[8*i +: 8];
                    text_length = text_length + 1;
                end
            end
            tokens   = 0;
            in_token = 1'b0;
            for (i = 0; i < text_length; i = i + 1) begin
                if (text[i] == "#") i = text_length;
                else if (text[i] == " " || text[i] == 8'h09 || text[i] == 8'h0A || text[i] == 8'h0D) in_token = 1'b0;
                else begin
                    if (!in_token && tokens < MAX_WORDS + 8) begin
                        token_start[tokens]  = i;
                        token_length[tokens] = 0;
                        tokens = tokens + 1;
                    end
                    in_token = 1'b1;
                    token_length[tokens-1] = token_length[tokens-1] + 1;
                end
            end
        end
    endtask

    function [8*64-1:0] token_word;
        input integer n;
        integer i;
        begin
            token_word = 0;
            for (i = 0; i < token_length[n] && i < 64; i = i + 1)
                token_word = {token_word[8*63-1:0], text[token_start[n] + i]};
        end
    endfunction

    function [31:0] token_hex;
        input integer n;
        integer i, first;
        reg [7:0] c;
        begin
            token_hex = 0;
            first = 0;
            if (token_length[n] > 2 && text[token_start[n]] == "0" &&
                (text[token_start[n]+1] == "x" || text[token_start[n]+1] == "X")) first = 2;
            if (token_length[n] - first > 8 || token_length[n] - first < 1) parse_ok = 1'b0;
            for (i = first; i < token_length[n]; i = i + 1) begin
                c = text[token_start[n] + i];
                if (c >= "0" && c <= "9")      token_hex = {token_hex[27:0], c[3:0]};
                else if (c >= "a" && c <= "f") token_hex = {token_hex[27:0], c[3:0] + 4'd9};
                else if (c >= "A" && c <= "F") token_hex = {token_hex[27:0], c[3:0] + 4'd9};
                else parse_ok = 1'b0;
            end
        end
    endfunction

    function integer token_decimal;
        input integer n;
        integer i;
        reg [7:0] c;
        begin
            token_decimal = 0;
            if (token_length[n] < 1 || token_length[n] > 9) parse_ok = 1'b0;
            for (i = 0; i < token_length[n]; i = i + 1) begin
                c = text[token_start[n] + i];
                if (c >= "0" && c <= "9") token_decimal = token_decimal * 10 + (c - "0");
                else parse_ok = 1'b0;
            end
        end
    endfunction

    task fail_line;
        input [8*96-1:0] message;
        begin
            $display("usb_host_model: FAIL line %0d: %0s", line_number, message);
            failures = failures + 1;
        end
    endtask

    // ---- commands ----------------------------------------------------------
    reg [31:0] words   [0:MAX_WORDS-1];
    reg [31:0] expects [0:MAX_WORDS-1];
    reg [31:0] library_words [0:1023];

    // Samples of a segment file.  The four bits above the samples start set
    // and $readmemh clears them, so a short file shows in two-state
    // simulators too.
    localparam SEGMENT_MAX = 2048;
    reg [195:0] segment_lines [0:SEGMENT_MAX-1];
    reg [31:0] mask;
    integer    count;
    integer    expect_code;
    integer    expect_other;
    integer    expect_done;
    reg [2:0]  last_status;
    integer    last_done;

    task send_header;
        input [7:0]  code;
        input [15:0] addr;
        input [15:0] number;
        begin
            send_byte(code);
            send_byte(addr[15:8]);
            send_byte(addr[7:0]);
            send_byte(number[15:8]);
            send_byte(number[7:0]);
        end
    endtask

    task send_word;
        input [31:0] value;
        begin
            send_byte(value[31:24]);
            send_byte(value[23:16]);
            send_byte(value[15:8]);
            send_byte(value[7:0]);
        end
    endtask

    reg [7:0] b0, b1, b2, b3;
    task receive_trailer;
        input integer number;
        begin
            receive_byte(b0);
            receive_byte(b1);
            receive_byte(b2);
            receive_byte(b3);
            last_status = b1[2:0];
            last_done   = {b2, b3};
            if (!got_ok)
                fail_line("no trailer from the FPGA");
            else if (b0 != 8'hA5)
                fail_line("trailer does not start with A5");
            else if (expect_code >= 0 && b1 != expect_code && b1 != expect_other)
                fail_line("unexpected trailer status");
            else if (expect_code == 0 && {b2, b3} != number)
                fail_line("trailer words done differ from the count");
            else if (expect_done >= 0 && {b2, b3} != expect_done)
                fail_line("trailer words done differ from expect_status");
            if (got_ok && (b0 != 8'hA5 || (expect_code >= 0 && b1 != expect_code && b1 != expect_other)))
                $display("usb_host_model:   trailer %h %h %h %h", b0, b1, b2, b3);
        end
    endtask

    // read response: count words, then the trailer
    reg [31:0] received [0:MAX_WORDS-1];
    task receive_read;
        input integer number;
        input [31:0]  compare_mask;
        integer i;
        begin
            for (i = 0; i < number; i = i + 1) begin
                receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
                received[i] = {b0, b1, b2, b3};
            end
            if (!got_ok) fail_line("read data missing");
            receive_trailer(number);
            for (i = 0; i < number; i = i + 1) begin
                if (i < last_done) begin
                    if ((received[i] & compare_mask) !== (expects[i] & compare_mask)) begin
                        fail_line("read data differ");
                        $display("usb_host_model:   word %0d read %h expected %h mask %h",
                                 i, received[i], expects[i], compare_mask);
                    end
                end else if (received[i] !== 32'd0) begin
                    fail_line("word after the words done is not zero");
                end
            end
        end
    endtask

    integer write_entry;

    task write_command;
        input [7:0]  code;
        input [15:0] addr;
        input integer number;
        integer i;
        begin
            write_entry = write_log_count % WRITE_LOG;
            write_log_first[write_entry] = word_log_count;
            write_log_words[write_entry] = number;
            write_log_start[write_entry] = $realtime;
            write_log_line[write_entry]  = line_number;
            for (i = 0; i < number; i = i + 1) begin
                word_log_addr[(word_log_count + i) % WORD_LOG]     = (code == 8'h77) ? addr : addr + i[15:0];
                word_log_data[(word_log_count + i) % WORD_LOG]     = words[i];
                word_log_command[(word_log_count + i) % WORD_LOG]  = write_log_count;
                word_log_position[(word_log_count + i) % WORD_LOG] = i;
            end
            word_log_count = word_log_count + number;

            send_header(code, addr, number[15:0]);
            for (i = 0; i < number; i = i + 1) send_word(words[i]);
            receive_trailer(number);

            write_log_status[write_entry] = got_ok ? last_status : 3'd7;
            write_log_done[write_entry]   = got_ok ? last_done : -1;
            write_log_end[write_entry]    = $realtime;
            write_log_count = write_log_count + 1;
        end
    endtask

    // word i of series SEED
    function [31:0] series_word;
        input integer series_seed;
        input integer index;
        reg [31:0] mix;
        begin
            mix = (series_seed << 16) + index;
            mix = mix * 32'h9E3779B1;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h85EBCA77;
            mix = mix ^ (mix >> 13);
            series_word = mix;
        end
    endfunction

    task read_command;
        input [7:0]  code;
        input [15:0] addr;
        input integer number;
        input [31:0] compare_mask;
        begin
            send_header(code, addr, number[15:0]);
            receive_read(number, compare_mask);
        end
    endtask

    // ---- commands cut by a host reset --------------------------------------
    integer cut_marks, cut_first, cut_end, cut_taken, cut_left, cut_dropped, cut_index;
    reg [7:0] cut_byte;

    task cut_command;
        input [7:0]  code;
        input [15:0] addr;
        input integer number;
        integer i;
        begin
            cut_marks = marks[5];
            cut_first = to_tail;
            send_header(code, addr, number[15:0]);
            if (code == 8'h77)
                for (i = 0; i < number; i = i + 1) send_word(words[i]);
            cut_end = to_tail;
            wait_start = cycle;
            while (marks[5] == cut_marks && cycle - wait_start < TIMEOUT_CYCLES)
                @(posedge usb_clk);
            if (marks[5] == cut_marks) begin
                fail_line("no host reset ended during the command");
            end else begin
                cut_taken   = (release_to_head - cut_first + QUEUE) % QUEUE;
                cut_left    = (cut_end - release_to_head + QUEUE) % QUEUE;
                cut_dropped = (release_from_tail - from_head + QUEUE) % QUEUE;
                $display("usb_host_model: line %0d: cut after %0d of %0d bytes, %0d response bytes dropped",
                         line_number, cut_taken, cut_taken + cut_left, cut_dropped);
                if (cut_taken == 0 || cut_taken + cut_left != (cut_end - cut_first + QUEUE) % QUEUE ||
                    cut_dropped >= (code == 8'h77 ? 4 : 4 * number + 4))
                    fail_line("the host reset did not fall inside the command");
                from_head = release_from_tail;
                for (cut_index = 0; cut_index < cut_left; cut_index = cut_index + 1) begin
                    cut_byte = to_fpga[(release_to_head + cut_index) % QUEUE];
                    if (cut_byte == 8'h57 || cut_byte == 8'h77 || cut_byte == 8'h52 || cut_byte == 8'h72)
                        fail_line("a byte left of the cut command is a command code");
                    expect_code  = 4;
                    expect_other = -1;
                    expect_done  = 0;
                    receive_trailer(0);
                end
                repeat (100) @(posedge usb_clk);
                if (from_head != from_tail)
                    fail_line("bytes arrived after the cut that the cut rule does not give");
            end
        end
    endtask

    // ---- queued writes -----------------------------------------------------
    localparam QUEUED_MAX = 64;
    integer    queued_entry [0:QUEUED_MAX-1];
    integer    queued_code  [0:QUEUED_MAX-1];
    reg [2:0]  queued_status [0:QUEUED_MAX-1];

    task queue_write;
        input [15:0] addr;
        input [31:0] value;
        input integer position;
        begin
            write_entry = write_log_count % WRITE_LOG;
            queued_entry[position]       = write_entry;
            write_log_first[write_entry] = word_log_count;
            write_log_words[write_entry] = 1;
            write_log_start[write_entry] = $realtime;
            write_log_line[write_entry]  = line_number;
            word_log_addr[word_log_count % WORD_LOG]     = addr;
            word_log_data[word_log_count % WORD_LOG]     = value;
            word_log_command[word_log_count % WORD_LOG]  = write_log_count;
            word_log_position[word_log_count % WORD_LOG] = 0;
            word_log_count  = word_log_count + 1;
            write_log_count = write_log_count + 1;
            send_header(8'h57, addr, 16'd1);
            send_word(value);
        end
    endtask

    task queued_trailers;
        input integer number;
        integer n;
        begin
            for (n = 0; n < number; n = n + 1) begin
                expect_code  = queued_code[n];
                expect_other = -1;
                expect_done  = -1;
                receive_trailer(1);
                queued_status[n] = got_ok ? last_status : 3'd7;
                write_log_status[queued_entry[n]] = got_ok ? last_status : 3'd7;
                write_log_done[queued_entry[n]]   = got_ok ? last_done : -1;
                write_log_end[queued_entry[n]]    = $realtime;
            end
            $write("usb_host_model: line %0d: queued write statuses", line_number);
            for (n = 0; n < number; n = n + 1) $write(" %0d", queued_status[n]);
            $write("\n");
        end
    endtask

    // ---- sample window -----------------------------------------------------
    integer window_channel, window_sample;
    reg     segment_ok;

    task segment_load;
        input [8*1024-1:0] path;
        input integer length;
        integer n;
        begin
            for (n = 0; n < SEGMENT_MAX; n = n + 1) segment_lines[n] = {4'hF, 192'd0};
            $readmemh(path, segment_lines);
            segment_ok = 1'b1;
            for (n = 0; n < length; n = n + 1)
                if (segment_lines[n][195:192] !== 4'h0) segment_ok = 1'b0;
            if (!segment_ok) fail_line("segment file missing or shorter than the length");
        end
    endtask

    // word k of a channel: sample 2k in bits 11:0, sample 2k + 1 in bits 27:16
    function [31:0] window_word;
        input integer channel;
        input integer word;
        begin
            window_word = {4'd0, segment_lines[2 * word + 1][12 * channel +: 12],
                           4'd0, segment_lines[2 * word][12 * channel +: 12]};
        end
    endfunction

    // ---- trace read-back ---------------------------------------------------
    localparam TRACE_BATCH = 256;

    integer          trace_fd = 0;
    reg [8*1024-1:0] trace_path;
    reg [31:0]       trace_words [0:3];
    reg [31:0]       trace_status;
    integer          trace_count, trace_entry, trace_batch;
    reg              trace_ok;

    // one read command already sent: count words into trace_words, then the trailer
    task trace_receive;
        input integer number;
        integer j;
        begin
            for (j = 0; j < number; j = j + 1) begin
                receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
                trace_words[j] = {b0, b1, b2, b3};
            end
            receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
            if (!got_ok || b0 != 8'hA5 || b1 != 8'h00 || {b2, b3} != number) begin
                if (trace_ok) begin
                    fail_line("trace read not answered OK");
                    $display("usb_host_model:   trailer %h %h %h %h", b0, b1, b2, b3);
                end
                trace_ok = 1'b0;
            end
        end
    endtask

    // Headers go out a batch at a time ahead of the answers, as a host
    // driver queues them, so the dump is not slowed by the script loop.
    task trace_dump;
        input [8*64-1:0] label;
        begin
            trace_ok = 1'b1;
            if (trace_fd == 0) begin
                if (!$value$plusargs("trace_file=%s", trace_path)) trace_path = "trace.txt";
                trace_fd = $fopen(trace_path, "w");
                if (trace_fd == 0) begin
                    fail_line("cannot open the trace file");
                    trace_ok = 1'b0;
                end
            end
            if (trace_ok) begin
                send_header(8'h52, 16'h0201, 16'd4);
                trace_receive(4);
                trace_status = trace_words[3];
                $fdisplay(trace_fd, "dump %0s", label);
                $fdisplay(trace_fd, "settings %h %h %h", trace_words[0], trace_words[1], trace_words[2]);
                $fdisplay(trace_fd, "status %h", trace_status);
            end
            if (trace_ok) begin
                trace_count = trace_status[3] ? 4096 : trace_status[15:4];
                for (trace_batch = 0; trace_batch < trace_count && trace_ok; trace_batch = trace_batch + TRACE_BATCH) begin
                    for (trace_entry = trace_batch; trace_entry < trace_count && trace_entry < trace_batch + TRACE_BATCH;
                         trace_entry = trace_entry + 1)
                        send_header(8'h52, 16'h4000 + 4 * trace_entry, 16'd3);
                    for (trace_entry = trace_batch; trace_entry < trace_count && trace_entry < trace_batch + TRACE_BATCH;
                         trace_entry = trace_entry + 1) begin
                        trace_receive(3);
                        if (trace_ok)
                            $fdisplay(trace_fd, "entry %0d %h %h %h", trace_entry, trace_words[2], trace_words[1],
                                      trace_words[0]);
                    end
                end
            end
            if (trace_ok) begin
                $fdisplay(trace_fd, "end");
                $fflush(trace_fd);
            end
        end
    endtask

    // ---- host program on the port ------------------------------------------
    // The simulation stops while the program holds the pipe, so a program
    // that polls sends "wait" to let time pass.
    integer    pipe_in, pipe_out, pipe_count, pipe_index, pipe_start;
    reg        pipe_open;
    reg [7:0]  pipe_byte;
    reg [8*64-1:0] pipe_command;
    reg [8*1024-1:0] pipe_in_name, pipe_out_name;

    function [3:0] hex_digit;
        input [7:0] c;
        begin
            hex_digit = 4'd0;
            if (c >= "0" && c <= "9")      hex_digit = c[3:0];
            else if (c >= "a" && c <= "f") hex_digit = c[3:0] + 4'd9;
            else if (c >= "A" && c <= "F") hex_digit = c[3:0] + 4'd9;
            else parse_ok = 1'b0;
        end
    endfunction

    task pipe_name;
        input  integer n;
        output [8*1024-1:0] path;
        integer j;
        begin
            path = 0;
            for (j = 0; j < token_length[n]; j = j + 1)
                path = {path[8*1023-1:0], text[token_start[n] + j]};
        end
    endtask

    task pipe_session;
        begin
            pipe_name(1, pipe_in_name);
            pipe_name(2, pipe_out_name);
            pipe_in  = $fopen(pipe_in_name, "r");
            pipe_out = 0;
            if (pipe_in != 0) pipe_out = $fopen(pipe_out_name, "w");
            if (pipe_in == 0 || pipe_out == 0) fail_line("cannot open the program pipes");
            pipe_open = (pipe_in != 0 && pipe_out != 0);
            while (pipe_open) begin
                line = 0;
                if ($fgets(line, pipe_in) == 0) begin
                    fail_line("the program closed its pipe without end");
                    pipe_open = 1'b0;
                end else begin
                    split_line;
                    parse_ok = 1'b1;
                    pipe_command = (tokens > 0) ? token_word(0) : 0;
                    if (pipe_command == "send" && tokens == 2 && token_length[1] % 2 == 0) begin
                        for (pipe_index = 0; pipe_index < token_length[1]; pipe_index = pipe_index + 2) begin
                            pipe_byte = {hex_digit(text[token_start[1] + pipe_index]),
                                         hex_digit(text[token_start[1] + pipe_index + 1])};
                            if (parse_ok) send_byte(pipe_byte);
                        end
                    end else if (pipe_command == "receive" && tokens == 2) begin
                        pipe_count = token_decimal(1);
                        if (pipe_count < 1 || pipe_count > 32768) parse_ok = 1'b0;
                        if (parse_ok) begin
                            pipe_start = cycle;
                            while ((from_tail - from_head + QUEUE) % QUEUE < pipe_count &&
                                   cycle - pipe_start < TIMEOUT_CYCLES)
                                @(posedge usb_clk);
                            if ((from_tail - from_head + QUEUE) % QUEUE < pipe_count) begin
                                pipe_count = (from_tail - from_head + QUEUE) % QUEUE;
                                $fwrite(pipe_out, "timeout ");
                            end else begin
                                $fwrite(pipe_out, "data ");
                            end
                            for (pipe_index = 0; pipe_index < pipe_count; pipe_index = pipe_index + 1) begin
                                $fwrite(pipe_out, "%h", from_fpga[from_head]);
                                from_head = (from_head + 1) % QUEUE;
                            end
                            $fwrite(pipe_out, "\n");
                            $fflush(pipe_out);
                        end
                    end else if (pipe_command == "wait" && tokens == 2) begin
                        pipe_count = token_decimal(1);
                        if (parse_ok) repeat (pipe_count) @(posedge usb_clk);
                    end else if (pipe_command == "drain" && tokens == 2) begin
                        pipe_count = token_decimal(1);
                        if (parse_ok) begin
                            repeat (pipe_count) @(posedge usb_clk);
                            $display("usb_host_model: drain of %0d cycles, %0d bytes discarded", pipe_count,
                                     (from_tail - from_head + QUEUE) % QUEUE);
                            $fwrite(pipe_out, "data ");
                            while (from_head != from_tail) begin
                                $fwrite(pipe_out, "%h", from_fpga[from_head]);
                                from_head = (from_head + 1) % QUEUE;
                            end
                            $fwrite(pipe_out, "\n");
                            $fflush(pipe_out);
                        end
                    end else if (pipe_command == "report" && tokens == 3) begin
                        for (pipe_index = 0; pipe_index < token_length[2]; pipe_index = pipe_index + 1)
                            if (text[token_start[2] + pipe_index] < "0" || text[token_start[2] + pipe_index] > "9")
                                parse_ok = 1'b0;
                        if (parse_ok) begin
                            $write("usb_host_model: report ");
                            for (pipe_index = 0; pipe_index < token_length[1]; pipe_index = pipe_index + 1)
                                $write("%c", text[token_start[1] + pipe_index]);
                            $write(" ");
                            for (pipe_index = 0; pipe_index < token_length[2]; pipe_index = pipe_index + 1)
                                $write("%c", text[token_start[2] + pipe_index]);
                            $write("\n");
                        end
                    end else if (pipe_command == "log" && tokens > 1) begin
                        $write("usb_host_model: log:");
                        for (pipe_index = token_length[0] + token_start[0]; pipe_index < text_length;
                             pipe_index = pipe_index + 1)
                            if (text[pipe_index] != 8'h0A && text[pipe_index] != 8'h0D) $write("%c", text[pipe_index]);
                        $write("\n");
                    end else if (pipe_command == "end" && tokens == 1) begin
                        pipe_open = 1'b0;
                    end else begin
                        parse_ok = 1'b0;
                    end
                    if (!parse_ok) begin
                        fail_line("unparsed line from the program");
                        $write("usb_host_model:   ");
                        for (pipe_index = 0; pipe_index < text_length && pipe_index < 80; pipe_index = pipe_index + 1)
                            if (text[pipe_index] != 8'h0A && text[pipe_index] != 8'h0D) $write("%c", text[pipe_index]);
                        $write("\n");
                        pipe_open = 1'b0;
                    end
                end
            end
            if (pipe_in != 0)  $fclose(pipe_in);
            if (pipe_out != 0) $fclose(pipe_out);
            parse_ok = 1'b1;
        end
    endtask

    // ---- rate windows ------------------------------------------------------
    integer floor_to, floor_from, milli_to, milli_from;
    integer span_to, span_from, accepted_to, accepted_from;

    // The accepted edges of a span count its first edge, whose flag was low
    // because a byte moved there.
    task rate_check;
        input integer minimum_to;
        input integer minimum_from;
        input         accepted;
        integer n;
        begin
            span_to       = (rate_to > 0) ? rate_to_last - rate_to_first + 1 : 0;
            span_from     = (rate_from > 0) ? rate_from_last - rate_from_first + 1 : 0;
            accepted_to   = (rate_to > 0) ? open_to_last - open_to_first + 1 : 0;
            accepted_from = (rate_from > 0) ? open_from_last - open_from_first + 1 : 0;
            if (accepted) begin
                milli_to   = (rate_to > 0) ? rate_to * 1000 / accepted_to : 0;
                milli_from = (rate_from > 0) ? rate_from * 1000 / accepted_from : 0;
            end else begin
                milli_to   = (rate_to > 0) ? rate_to * 1000 / span_to : 0;
                milli_from = (rate_from > 0) ? rate_from * 1000 / span_from : 0;
            end
            $write("usb_host_model: rate ");
            for (n = 0; n < token_length[1]; n = n + 1) $write("%c", text[token_start[1] + n]);
            $write(" to FPGA %0d bytes in %0d cycles (%0d accepted), %0d.%03d per %0s (floor %0d.%03d)",
                   rate_to, span_to, accepted_to, milli_to / 1000, milli_to % 1000,
                   accepted ? "accepted edge" : "cycle", minimum_to / 1000, minimum_to % 1000);
            $write(", from FPGA %0d bytes in %0d cycles (%0d accepted), %0d.%03d per %0s (floor %0d.%03d)\n",
                   rate_from, span_from, accepted_from, milli_from / 1000, milli_from % 1000,
                   accepted ? "accepted edge" : "cycle", minimum_from / 1000, minimum_from % 1000);
            if (milli_to < minimum_to || milli_from < minimum_from)
                fail_line("byte rate below its floor");
        end
    endtask

    // ---- script runner -----------------------------------------------------
    integer    fd, i, bit_number, value, timeout, start, status_word;
    reg [63:0] report_sum;
    integer    mark_start;
    reg [31:0] if_done, if_not;
    reg [31:0] addr;
    reg [8*64-1:0] name;
    reg [8*1024-1:0] file_name;
    reg [7:0] expected_byte;
    reg polled;

    initial begin
        expect_code  = 0;
        expect_other = -1;
        expect_done  = -1;
        #1;
        fd = $fopen(script_path, "r");
        if (fd == 0) begin
            $display("usb_host_model: FAIL cannot open script %0s", script_path);
            failures = failures + 1;
            done = 1'b1;
        end else begin
            repeat (20) @(posedge usb_clk);
            while (!$feof(fd)) begin
                line = 0;
                if ($fgets(line, fd) != 0) begin
                    line_number = line_number + 1;
                    split_line;
                    if (tokens > 0) begin
                        parse_ok = 1'b1;
                        name = token_word(0);
                        commands = commands + 1;
                        if (name == "write" && tokens == 3) begin
                            addr = token_hex(1);
                            words[0] = token_hex(2);
                            if (parse_ok) begin
                                write_command(8'h57, addr[15:0], 1);
                                write_addr[write_count % 4096]   = addr[15:0];
                                write_data[write_count % 4096]   = words[0];
                                write_status[write_count % 4096] = last_status;
                                write_time[write_count % 4096]   = $realtime;
                                write_count = write_count + 1;
                            end
                        end else if (name == "read" && (tokens == 3 || tokens == 4)) begin
                            addr = token_hex(1);
                            expects[0] = token_hex(2);
                            mask = (tokens == 4) ? token_hex(3) : 32'hFFFFFFFF;
                            if (parse_ok) read_command(8'h52, addr[15:0], 1, mask);
                        end else if ((name == "write_burst" || name == "write_fixed") && tokens >= 3) begin
                            addr = token_hex(1);
                            for (i = 2; i < tokens; i = i + 1) words[i-2] = token_hex(i);
                            if (parse_ok)
                                write_command(name == "write_burst" ? 8'h57 : 8'h77, addr[15:0], tokens - 2);
                        end else if ((name == "read_burst" || name == "read_fixed") && tokens >= 3) begin
                            addr = token_hex(1);
                            for (i = 2; i < tokens; i = i + 1) expects[i-2] = token_hex(i);
                            if (parse_ok)
                                read_command(name == "read_burst" ? 8'h52 : 8'h72, addr[15:0], tokens - 2,
                                             32'hFFFFFFFF);
                        end else if ((name == "write_series" && tokens == 4) ||
                                     (name == "read_series" && (tokens == 4 || tokens == 5))) begin
                            addr  = token_hex(1);
                            value = token_decimal(2);
                            start = token_decimal(3);
                            mask  = (tokens == 5) ? token_hex(4) : 32'hFFFFFFFF;
                            if (value < 1 || value > MAX_WORDS) parse_ok = 1'b0;
                            if (parse_ok && name == "write_series") begin
                                for (i = 0; i < value; i = i + 1) words[i] = series_word(start, i);
                                write_command(8'h57, addr[15:0], value);
                            end else if (parse_ok) begin
                                for (i = 0; i < value; i = i + 1) expects[i] = series_word(start, i);
                                read_command(8'h52, addr[15:0], value, mask);
                            end
                        end else if (name == "holdoff" && (tokens == 2 || tokens == 3)) begin
                            value = token_decimal(1);
                            start = (tokens == 3) ? token_decimal(2) : 1;
                            if (value > 100 || start < 1) parse_ok = 1'b0;
                            if (parse_ok) begin
                                holdoff     = value;
                                holdoff_run = start;
                            end
                        end else if (name == "show" && tokens == 3) begin
                            addr  = token_hex(1);
                            value = token_decimal(2);
                            if (value < 1 || value > MAX_WORDS) parse_ok = 1'b0;
                            if (parse_ok) begin
                                read_command(8'h52, addr[15:0], value, 32'd0);
                                $write("usb_host_model: show %h", addr[15:0]);
                                for (i = 0; i < value; i = i + 1) $write(" %h", received[i]);
                                $write("\n");
                                $display("usb_host_model: show trailer %0d %0d", last_status, last_done);
                            end
                        end else if (name == "library" && tokens == 3) begin
                            value = token_decimal(1);
                            file_name = 0;
                            for (i = 0; i < token_length[2]; i = i + 1)
                                file_name = {file_name[8*1023-1:0], text[token_start[2] + i]};
                            for (i = 0; i < 1024; i = i + 1) library_words[i] = 32'hxxxxxxxx;
                            $readmemh(file_name, library_words);
                            for (i = 0; i < 1024; i = i + 1) begin
                                if (^library_words[i] === 1'bx) parse_ok = 1'b0;
                                words[i] = library_words[i];
                            end
                            if (!parse_ok || value > 7)
                                fail_line("library file missing, short or unreadable, or slot above 7");
                            else begin
                                write_command(8'h57, 16'h8000 + value * 1024, 1024);
                                if (got_ok && b0 == 8'hA5 && last_status == 3'd0 && last_done == 1024) begin
                                    load_slot[load_count % LOADS] = value;
                                    load_file[load_count % LOADS] = file_name;
                                    load_count = load_count + 1;
                                end
                            end
                        end else if (name == "send" && tokens >= 2) begin
                            for (i = 1; i < tokens; i = i + 1) words[i-1] = token_hex(i);
                            if (parse_ok)
                                for (i = 1; i < tokens; i = i + 1) send_byte(words[i-1][7:0]);
                        end else if (name == "receive" && tokens >= 2) begin
                            for (i = 1; i < tokens && parse_ok; i = i + 1) begin
                                expected_byte = token_hex(i);
                                receive_byte(b0);
                                if (!got_ok) fail_line("no byte from the FPGA");
                                else if (b0 != expected_byte) begin
                                    fail_line("received byte differs");
                                    $display("usb_host_model:   byte %0d is %h, expected %h", i - 1, b0, expected_byte);
                                end
                            end
                        end else if (name == "discard" && tokens == 1) begin
                            from_head = from_tail;
                        end else if (name == "wait_cycles" && tokens == 2) begin
                            value = token_decimal(1);
                            if (parse_ok) repeat (value) @(posedge usb_clk);
                        end else if (name == "wait_status" && tokens == 4) begin
                            bit_number = token_decimal(1);
                            value      = token_decimal(2);
                            timeout    = token_decimal(3);
                            if (parse_ok) begin
                                start  = cycle;
                                polled = 1'b0;
                                while (!polled && cycle - start <= timeout) begin
                                    send_header(8'h52, 16'h0002, 16'd1);
                                    receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
                                    status_word = {b0, b1, b2, b3};
                                    expect_code = -1;
                                    receive_trailer(1);
                                    if (last_status == 3'd0 && status_word[bit_number] == value[0]) polled = 1'b1;
                                end
                                if (!polled) fail_line("wait_status timed out");
                            end
                        end else if (name == "wait_bit" && tokens == 5) begin
                            addr       = token_hex(1);
                            bit_number = token_decimal(2);
                            value      = token_decimal(3);
                            timeout    = token_decimal(4);
                            if (bit_number > 31 || value > 1) parse_ok = 1'b0;
                            if (parse_ok) begin
                                start  = cycle;
                                polled = 1'b0;
                                while (!polled && cycle - start <= timeout) begin
                                    send_header(8'h52, addr[15:0], 16'd1);
                                    receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
                                    status_word = {b0, b1, b2, b3};
                                    expect_code = -1;
                                    receive_trailer(1);
                                    if (last_status == 3'd0 && status_word[bit_number] == value[0]) polled = 1'b1;
                                end
                                if (!polled) fail_line("wait_bit timed out");
                            end
                        end else if (name == "write_queued" && tokens >= 4 && (tokens - 1) % 3 == 0 &&
                                     (tokens - 1) / 3 <= QUEUED_MAX) begin
                            for (i = 1; i < tokens; i = i + 3) begin
                                words[(i - 1) / 3]       = token_hex(i + 1);
                                if (token_word(i + 2) == "any") queued_code[(i - 1) / 3] = -1;
                                else                            queued_code[(i - 1) / 3] = token_hex(i + 2);
                            end
                            if (parse_ok) begin
                                for (i = 1; i < tokens; i = i + 3) begin
                                    addr = token_hex(i);
                                    queue_write(addr[15:0], words[(i - 1) / 3], (i - 1) / 3);
                                end
                                queued_trailers((tokens - 1) / 3);
                            end
                        end else if ((name == "window_write" && tokens == 3) ||
                                     (name == "window_read" && (tokens == 3 || tokens == 4))) begin
                            pipe_name(1, file_name);
                            value = token_decimal(2);
                            start = (tokens == 4) ? token_decimal(3) : -1;
                            if (value < 2 || value > SEGMENT_MAX || value % 2 != 0 || start > 15) parse_ok = 1'b0;
                            if (parse_ok) segment_load(file_name, value);
                            if (parse_ok && segment_ok) begin
                                for (window_channel = 0; window_channel < 16; window_channel = window_channel + 1) begin
                                    if (start < 0 || start == window_channel) begin
                                        for (window_sample = 0; window_sample < value / 2; window_sample = window_sample + 1) begin
                                            words[window_sample]   = window_word(window_channel, window_sample);
                                            expects[window_sample] = words[window_sample];
                                        end
                                        if (name == "window_write")
                                            write_command(8'h57, 16'hC000 + 16'd1024 * window_channel, value / 2);
                                        else
                                            read_command(8'h52, 16'hC000 + 16'd1024 * window_channel, value / 2,
                                                         32'hFFFFFFFF);
                                    end
                                end
                            end
                        end else if (name == "wait_led" && tokens == 4) begin
                            bit_number = token_decimal(1);
                            value      = token_decimal(2);
                            timeout    = token_decimal(3);
                            if (parse_ok) begin
                                start = cycle;
                                while (status_led[bit_number] !== value[0] && cycle - start <= timeout)
                                    @(posedge usb_clk);
                                if (status_led[bit_number] !== value[0]) fail_line("wait_led timed out");
                            end
                        end else if (name == "expect_status" && (tokens == 2 || tokens == 3)) begin
                            expect_other = -1;
                            if (token_word(1) == "any") begin
                                expect_code = -1;
                            end else if (token_length[1] == 5 && text[token_start[1] + 2] == "/") begin
                                expect_code  = {hex_digit(text[token_start[1]]), hex_digit(text[token_start[1] + 1])};
                                expect_other = {hex_digit(text[token_start[1] + 3]), hex_digit(text[token_start[1] + 4])};
                            end else begin
                                expect_code = token_hex(1);
                            end
                            expect_done = (tokens == 3) ? token_decimal(2) : -1;
                        end else if (name == "event" && tokens == 2) begin
                            value = token_decimal(1);
                            if (parse_ok) begin
                                event_log[event_count % EVENT_LOG] = value;
                                event_code  = value;
                                event_count = event_count + 1;
                            end
                        end else if (name == "report" && tokens == 4) begin
                            addr  = token_hex(2);
                            value = token_decimal(3);
                            if (parse_ok && value >= 1 && value <= MAX_WORDS) begin
                                send_header(8'h52, addr[15:0], value[15:0]);
                                for (i = 0; i < value; i = i + 1) begin
                                    receive_byte(b0); receive_byte(b1); receive_byte(b2); receive_byte(b3);
                                    received[i] = {b0, b1, b2, b3};
                                end
                                receive_trailer(value);
                                report_sum = 0;
                                for (i = 0; i < value; i = i + 1) report_sum = report_sum + received[i];
                                $write("usb_host_model: report ");
                                for (i = 0; i < token_length[1]; i = i + 1) $write("%c", text[token_start[1] + i]);
                                $write(" %0d\n", report_sum);
                            end else begin
                                parse_ok = 1'b0;
                            end
                        end else if (name == "trace_dump" && tokens == 2) begin
                            trace_dump(token_word(1));
                        end else if (name == "pipe" && tokens == 3) begin
                            pipe_session;
                        end else if (name == "stall_tx" && (tokens == 2 || tokens == 3)) begin
                            value = token_decimal(1);
                            start = (tokens == 3) ? token_decimal(2) : 0;
                            if (value < 1 || stall_after >= 0) parse_ok = 1'b0;
                            if (parse_ok) begin
                                stall_left  = value;
                                stall_after = start;
                            end
                        end else if (name == "rate" && tokens == 2 && token_word(1) == "start") begin
                            rate_to         = 0;
                            rate_from       = 0;
                            rate_to_first   = -1;
                            rate_from_first = -1;
                        end else if ((name == "rate" || name == "rate_accepted") && tokens == 4) begin
                            floor_to   = token_decimal(2);
                            floor_from = token_decimal(3);
                            if (parse_ok) rate_check(floor_to, floor_from, name == "rate_accepted");
                        end else if (name == "wait_mark" && (tokens == 2 || tokens == 3)) begin
                            value = token_decimal(1);
                            if (parse_ok && value < 16) begin
                                mark_start = (tokens == 3) ? token_decimal(2) : marks[value] + 1;
                                start      = cycle;
                                while (marks[value] < mark_start && cycle - start < TIMEOUT_CYCLES)
                                    @(posedge usb_clk);
                                if (marks[value] < mark_start) fail_line("wait_mark timed out");
                            end else begin
                                parse_ok = 1'b0;
                            end
                        end else if (name == "write_word" && tokens == 3) begin
                            addr  = token_hex(1);
                            value = token_decimal(2);
                            if (value > 3) parse_ok = 1'b0;
                            if (parse_ok) begin
                                words[0] = tb_words[value];
                                write_command(8'h57, addr[15:0], 1);
                            end
                        end else if (name == "write_held" && (tokens == 4 || tokens == 5)) begin
                            addr       = token_hex(1);
                            words[0]   = token_hex(2);
                            value      = token_decimal(3);
                            if (parse_ok && value < 16)
                                mark_start = (tokens == 5) ? token_decimal(4) : marks[value] + 1;
                            if (parse_ok && value < 16) begin
                                send_header(8'h57, addr[15:0], 16'd1);
                                send_byte(words[0][31:24]);
                                send_byte(words[0][23:16]);
                                send_byte(words[0][15:8]);
                                holding = 1'b1;
                                start   = cycle;
                                while (marks[value] < mark_start && cycle - start < TIMEOUT_CYCLES)
                                    @(posedge usb_clk);
                                holding = 1'b0;
                                if (marks[value] < mark_start) fail_line("write_held timed out");
                                send_byte(words[0][7:0]);
                                receive_trailer(1);
                                write_addr[write_count % 4096]   = addr[15:0];
                                write_data[write_count % 4096]   = words[0];
                                write_status[write_count % 4096] = last_status;
                                write_time[write_count % 4096]   = $realtime;
                                write_count = write_count + 1;
                            end else begin
                                parse_ok = 1'b0;
                            end
                        end else if (name == "read_word" && (tokens == 3 || tokens == 4)) begin
                            addr  = token_hex(1);
                            value = token_decimal(2);
                            mask  = (tokens == 4) ? token_hex(3) : 32'hFFFFFFFF;
                            if (value > 3) parse_ok = 1'b0;
                            if (parse_ok) begin
                                // the word is taken once the answer is in, so the
                                // testbench can set it when the register is read
                                send_header(8'h52, addr[15:0], 16'd1);
                                start = cycle;
                                while ((from_tail - from_head + QUEUE) % QUEUE < 8 && cycle - start < TIMEOUT_CYCLES)
                                    @(posedge usb_clk);
                                expects[0] = tb_words[value];
                                receive_read(1, mask);
                            end
                        end else if (name == "read_if_done" && (tokens == 4 || tokens == 5)) begin
                            addr    = token_hex(1);
                            if_done = token_hex(2);
                            if_not  = token_hex(3);
                            mask    = (tokens == 5) ? token_hex(4) : 32'hFFFFFFFF;
                            if (parse_ok && write_count == 0) begin
                                fail_line("read_if_done without an earlier single write");
                            end else if (parse_ok) begin
                                if (write_status[(write_count - 1) % 4096] == 3'd0)      expects[0] = if_done;
                                else if (write_status[(write_count - 1) % 4096] == 3'd2) expects[0] = if_not;
                                else fail_line("last single write ended neither OK nor RESET");
                                $display("usb_host_model: line %0d: last write status %0d", line_number,
                                         write_status[(write_count - 1) % 4096]);
                                read_command(8'h52, addr[15:0], 1, mask);
                            end
                        end else if (name == "cut_write" && tokens >= 3) begin
                            addr = token_hex(1);
                            for (i = 2; i < tokens; i = i + 1) words[i-2] = token_hex(i);
                            if (parse_ok) cut_command(8'h77, addr[15:0], tokens - 2);
                        end else if (name == "cut_read" && tokens == 3) begin
                            addr  = token_hex(1);
                            value = token_decimal(2);
                            if (value < 1 || value > MAX_WORDS) parse_ok = 1'b0;
                            if (parse_ok) cut_command(8'h52, addr[15:0], value);
                        end else if (name == "log") begin
                            $write("usb_host_model: log:");
                            for (i = token_length[0] + token_start[0]; i < text_length; i = i + 1)
                                if (text[i] != 8'h0A && text[i] != 8'h0D) $write("%c", text[i]);
                            $write("\n");
                        end else begin
                            parse_ok = 1'b0;
                        end
                        if (!parse_ok) fail_line("unparsed line");
                        if (name != "expect_status" && name != "event" && name != "log") begin
                            expect_code  = 0;
                            expect_other = -1;
                            expect_done  = -1;
                        end
                    end
                end
            end
            $fclose(fd);
            repeat (50) @(posedge usb_clk);
            if (stall_after >= 0) begin
                $display("usb_host_model: FAIL a response stall never started or never ended");
                failures = failures + 1;
            end
            if (from_head != from_tail) begin
                $display("usb_host_model: FAIL %0d bytes from the FPGA were never expected",
                         (from_tail - from_head + QUEUE) % QUEUE);
                failures = failures + 1;
            end
            $display("usb_host_model: script %0s done, %0d commands, %0d failures",
                     script_path, commands, failures);
            done = 1'b1;
        end
    end

endmodule
