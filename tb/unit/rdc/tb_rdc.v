// ============================================================================
// tb_rdc.v : core resets around answer pushes and kept writes
// ============================================================================
`timescale 1ns/1ps
module tb_rdc;

    localparam real CORE_PERIOD = 18.75;
    localparam real HOST_HALF   = 8.3333;
    localparam      WORDS       = 8;
    localparam      LOW         = -4;
    localparam      HIGH        = 9;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg core_clk   = 1'b0;
    reg host_clk   = 1'b0;
    reg rst_n      = 1'b0;
    reg keep_rst_n = 1'b0;
    reg host_rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
    initial begin #3.1; forever #(HOST_HALF) host_clk = !host_clk; end

    // ========================================================================
    // Units under test
    // ========================================================================
    wire        req_valid, req_ready, req_tag, req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        ans_valid, ans_take;
    wire [2:0]  ans_status;
    wire [31:0] ans_rdata;

    wire        rbus_valid, rbus_write;
    wire [15:0] rbus_addr;
    wire [31:0] rbus_wdata;
    wire        sup_ack, core_ack;
    wire [31:0] sup_rdata, core_rdata;
    wire [2:0]  sup_status, core_status;

    reg_port u_port (
        .clk(core_clk), .rst_n(rst_n), .keep_rst_n(keep_rst_n), .host_clk(host_clk), .host_rst_n(host_rst_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_tag(req_tag),
        .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ans_valid(ans_valid), .ans_take(ans_take), .ans_status(ans_status),
        .ans_rdata(ans_rdata),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .rbus_ack(sup_ack | core_ack), .rbus_rdata(sup_rdata | core_rdata),
        .rbus_status(sup_status | core_status));

    wire        arm_request, reset_request, any_flag;
    wire [47:0] arm_time;
    wire [16:0] settings;
    wire [4:0]  reset_bits;

    sup_regs u_sup (
        .clk(core_clk), .rst_n(rst_n), .keep_rst_n(keep_rst_n),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .rbus_ack(sup_ack), .rbus_rdata(sup_rdata), .rbus_status(sup_status),
        .recording(1'b0), .commit_pending(1'b0), .trace_armed(1'b0), .trace_done(1'b0),
        .segment_dropped_event(1'b0), .busy_reject_event(1'b0), .records_aborted_event(1'b0),
        .status_valid(1'b0), .status_data(100'd0), .time_update(1'b0), .time_data(48'd0), .armed(1'b0),
        .arm_request(arm_request), .arm_time(arm_time), .arm_ready(1'b1), .settings(settings),
        .reset_request(reset_request), .reset_bits(reset_bits), .reset_ready(1'b1),
        .any_flag(any_flag));

    wire        seg_ready, lfifo_wr_en, commit_pending, busy_reject_event;
    wire [71:0] lfifo_wr_data;
    wire [15:0] trace_request_mask, trace_reject_mask;
    wire [3:0]  trace_engine_busy;
    wire [5:0]  trace_backlog;

    chip_core u_core (
        .clk(core_clk), .rst_n(rst_n), .keep_rst_n(keep_rst_n),
        .seg_valid(1'b0), .seg_sample(192'd0), .seg_first(1'b0), .seg_time(48'd0), .seg_restart(1'b0),
        .seg_update(1'b0), .seg_flags(8'd0), .seg_last(1'b0), .seg_ready(seg_ready),
        .lfifo_wr_en(lfifo_wr_en), .lfifo_wr_data(lfifo_wr_data), .lfifo_wr_ready(1'b1),
        .commit_pending(commit_pending), .busy_reject_event(busy_reject_event),
        .trace_request_mask(trace_request_mask), .trace_reject_mask(trace_reject_mask),
        .trace_engine_busy(trace_engine_busy), .trace_backlog(trace_backlog),
        .rbus_valid(rbus_valid), .rbus_write(rbus_write), .rbus_addr(rbus_addr), .rbus_wdata(rbus_wdata),
        .core_rbus_ack(core_ack), .core_rbus_rdata(core_rdata), .core_rbus_status(core_status));

    // ========================================================================
    // Checks
    // ========================================================================
    // +plant=N plants a fault that one group of checks must report:
    //   1  the data of one read answer changed in the host side's hands
    //   2  a register bus write of CAL_LOG2 that no request asked for
    //   3  the host side sees the core reset through one flop instead of
    //      three, fewer than its view of the answer queue's write pointer
    //   4  a second core reset of three cycles after one trial's reset
    integer failures = 0, trial_failures = 0, plant = 0;
    integer serial = 0, trials = 0, drift = 0, skipped = 0;
    reg     planted = 1'b0;

    initial if (!$value$plusargs("plant=%d", plant)) plant = 0;

    task check(input condition, input [8*96-1:0] message);
        if (!condition) begin
            failures = failures + 1;
            if (failures <= 60) $display("%t: ERROR %0s", $realtime, message);
        end
    endtask

    // ========================================================================
    // Host side of the queues
    // ========================================================================
    // The rules of host_bridge: words go out as fast as req_ready takes them,
    // answers are taken in order, the core reset is seen through two
    // synchronizer flops and one more register, and while it is seen with
    // words outstanding nothing is pushed and every outstanding word without
    // a queued answer is answered RESET.  The first non-OK answer ends the
    // command.  Read answers are taken at the pace of the response bytes
    // (one word in four host cycles) when pace is 4.
    localparam [2:0] OK = 3'd0, RESET = 3'd2, NONE = 3'd7;

    reg        word_write [0:WORDS-1];
    reg [15:0] word_addr  [0:WORDS-1];
    reg [31:0] word_data  [0:WORDS-1];
    reg [2:0]  word_status [0:WORDS-1];
    reg [2:0]  command_status [0:WORDS-1];
    reg [31:0] word_rdata [0:WORDS-1];

    reg        active = 1'b0, failed = 1'b0, lost_seen = 1'b0;
    integer    words = 0, next = 0, outstanding = 0, oldest = 0, pace = 1, wait_left = 0;
    reg        tag = 1'b0, tag_fresh = 1'b0;
    reg        view1 = 1'b0, view2 = 1'b0, core_run = 1'b0, reset_seen = 1'b0;
    integer    stray_answers = 0, late_answers = 0;

    always @(posedge host_clk or negedge host_rst_n)
        if (!host_rst_n)     {view1, view2, core_run} <= 3'b000;
        else if (plant == 3) {view1, view2, core_run} <= {rst_n, view1, rst_n};
        else                 {view1, view2, core_run} <= {rst_n, view1, view2};

    wire core_reset   = !core_run || (reset_seen && outstanding != 0);
    wire stopped      = failed || core_reset;
    wire due          = active && next < words;
    assign req_valid  = due && !stopped;
    assign req_tag    = tag_fresh ? !tag : tag;
    assign req_write  = word_write[next % WORDS];
    assign req_addr   = word_addr[next % WORDS];
    assign req_wdata  = word_data[next % WORDS];
    wire pushed       = req_valid && req_ready;
    wire reset_word   = core_reset && outstanding == 0 && !failed && due;
    wire answer_ours  = ans_valid && outstanding != 0;
    wire paced        = !answer_ours || failed || ans_status != OK || word_write[oldest % WORDS] || wait_left == 0;
    assign ans_take   = ans_valid && paced;
    wire answer_done  = answer_ours && ans_take;
    wire lost_word    = core_reset && !ans_valid && outstanding != 0;

    // The state moves 0.1 ns after the edge, from the values before it, so
    // that reg_port's flops take the queue signals of the cycle that ends.
    reg        at_push, at_answer, at_lost, at_reset_word, at_stray, at_run;
    reg [2:0]  at_status;
    reg [31:0] at_rdata;

    always @(posedge host_clk) begin
        at_push       = pushed;
        at_answer     = answer_done;
        at_lost       = lost_word;
        at_reset_word = reset_word;
        at_stray      = ans_valid === 1'b1 && ans_take && outstanding == 0;
        at_status     = ans_status;
        at_rdata      = ans_rdata;
        if (plant == 1 && trials == 20 && answer_done && ans_status == OK && !word_write[oldest] && !planted) begin
            $display("%t: plant: answer data %h taken as %h", $realtime, ans_rdata, ans_rdata ^ 32'd1);
            at_rdata = ans_rdata ^ 32'd1;
            planted  = 1'b1;
        end
        at_run        = core_run;
        #0.1;
        if (at_stray) begin
            stray_answers = stray_answers + 1;
            check(1'b0, "an answer came with no word outstanding");
        end
        if (at_answer) begin
            if (lost_seen) begin
                late_answers = late_answers + 1;
                check(1'b0, "an answer came after an outstanding word was answered RESET for want of one");
            end
            if (!failed) begin
                word_status[oldest] = at_status;
                word_rdata[oldest]  = at_rdata;
                if (at_status != OK) failed = 1'b1;
            end
            if (!failed && at_status == OK && !word_write[oldest] && pace > 1) wait_left = pace - 1;
            oldest = oldest + 1;
        end else if (wait_left > 0) begin
            wait_left = wait_left - 1;
        end
        if (at_lost) begin
            if (!failed) word_status[oldest] = RESET;
            failed    = 1'b1;
            lost_seen = 1'b1;
            oldest    = oldest + 1;
        end
        if (at_reset_word) begin
            word_status[next] = RESET;
            failed = 1'b1;
            next   = next + 1;
        end
        if (at_push) begin
            next = next + 1;
            if (tag_fresh) tag = !tag;
            tag_fresh = 1'b0;
        end
        outstanding = outstanding + (at_push ? 1 : 0) - ((at_answer || at_lost) ? 1 : 0);
        if (!at_run)                          reset_seen = 1'b1;
        else if (!active || outstanding == 0) reset_seen = 1'b0;
        if (active && outstanding == 0 && (next == words || failed))
            active = 1'b0;
    end

    task start_command(input integer count);
        integer n;
        begin
            @(negedge host_clk);
            for (n = 0; n < WORDS; n = n + 1) begin
                word_status[n] = NONE;
                word_rdata[n]  = 32'd0;
            end
            words = count; next = 0; oldest = 0; failed = 1'b0; lost_seen = 1'b0;
            tag_fresh = 1'b1; wait_left = 0;
            active = 1'b1;
        end
    endtask

    task finish_command;
        begin
            while (active) @(negedge host_clk);
        end
    endtask

    task set_word(input integer n, input write, input [15:0] address, input [31:0] data);
        begin
            word_write[n] = write;
            word_addr[n]  = address;
            word_data[n]  = data;
        end
    endtask

    // ========================================================================
    // Register bus watch
    // ========================================================================
    // Strobes are counted from the first one after the program is armed.
    // The reset starts at edge assert_edge after the edge of that strobe,
    // as a flop output (kind 0), in the time step of the edge (kind 1), or
    // offset_ns after it, and ends just after edge release_edge.
    reg      armed = 1'b0, counting = 1'b0, program_done = 1'b0;
    integer  edge_count = 0, strobe_count = 0, assert_edge = 0, release_edge = 0, kind = 0;
    integer  target_word = 0, target_edge = -1;
    real     offset_ns = 0.0;
    integer  bus_in_reset = 0;
    event    late_reset;

    always @(late_reset) begin
        #(offset_ns);
        rst_n = 1'b0;
    end

    always @(posedge core_clk) begin
        if (rbus_valid === 1'b1 && rst_n !== 1'b1) begin
            bus_in_reset = bus_in_reset + 1;
            check(1'b0, "register bus strobe while core is in reset");
        end
        if (armed && !counting && rbus_valid === 1'b1) begin
            counting     = 1'b1;
            edge_count   = 0;
            strobe_count = 0;
            target_edge  = -1;
        end
        if (counting) begin
            edge_count = edge_count + 1;
            if (rbus_valid === 1'b1) begin
                if (strobe_count == target_word) target_edge = edge_count - 1;
                strobe_count = strobe_count + 1;
            end
            if (edge_count == assert_edge) begin
                if (kind == 0)      rst_n <= 1'b0;
                else if (kind == 1) rst_n = 1'b0;
                else                -> late_reset;
            end
            if (edge_count == release_edge) begin
                rst_n <= 1'b1;
                armed    = 1'b0;
                counting = 1'b0;
                program_done = 1'b1;
            end
        end
    end

    // ========================================================================
    // Library memories
    // ========================================================================
    // The library is write-only on the register bus, so its copies are read
    // here from the memory cells: the four engines and the write mirror.
    reg [35:0] library_model [0:7][0:511];
    reg [35:0] mirror_model  [0:7][0:511];
    reg [35:0] copy_word;

    genvar gb;
    generate
        for (gb = 0; gb < 8; gb = gb + 1) begin : preload
            integer a;

            // after the memory cells' own fill with unknown words at time 0
            initial begin
                #0.5;
                for (a = 0; a < 512; a = a + 1) begin
                    u_core.library_write.mirror[gb].memory.mem[a] = 36'd0;
                    u_core.engine[0].unit.bank[gb].memory.mem[a] = 36'd0;
                    u_core.engine[1].unit.bank[gb].memory.mem[a] = 36'd0;
                    u_core.engine[2].unit.bank[gb].memory.mem[a] = 36'd0;
                    u_core.engine[3].unit.bank[gb].memory.mem[a] = 36'd0;
                    library_model[gb][a] = 36'd0;
                    mirror_model[gb][a]  = 36'd0;
                end
            end
        end
    endgenerate

    function [35:0] copy_of;
        input integer copy, bank, address;
        begin
            copy_of = 36'hx;
            case (bank)
                0: case (copy)
                       0: copy_of = u_core.library_write.mirror[0].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[0].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[0].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[0].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[0].memory.mem[address];
                   endcase
                1: case (copy)
                       0: copy_of = u_core.library_write.mirror[1].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[1].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[1].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[1].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[1].memory.mem[address];
                   endcase
                2: case (copy)
                       0: copy_of = u_core.library_write.mirror[2].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[2].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[2].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[2].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[2].memory.mem[address];
                   endcase
                3: case (copy)
                       0: copy_of = u_core.library_write.mirror[3].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[3].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[3].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[3].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[3].memory.mem[address];
                   endcase
                4: case (copy)
                       0: copy_of = u_core.library_write.mirror[4].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[4].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[4].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[4].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[4].memory.mem[address];
                   endcase
                5: case (copy)
                       0: copy_of = u_core.library_write.mirror[5].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[5].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[5].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[5].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[5].memory.mem[address];
                   endcase
                6: case (copy)
                       0: copy_of = u_core.library_write.mirror[6].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[6].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[6].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[6].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[6].memory.mem[address];
                   endcase
                default: case (copy)
                       0: copy_of = u_core.library_write.mirror[7].memory.mem[address];
                       1: copy_of = u_core.engine[0].unit.bank[7].memory.mem[address];
                       2: copy_of = u_core.engine[1].unit.bank[7].memory.mem[address];
                       3: copy_of = u_core.engine[2].unit.bank[7].memory.mem[address];
                       4: copy_of = u_core.engine[3].unit.bank[7].memory.mem[address];
                   endcase
            endcase
        end
    endfunction

    // Every copy must equal its model except the written coefficient, which
    // must hold its old or new value in every engine, and the mirror must
    // hold the same word as the engines there.  The models then take the
    // copies, so a difference is reported once.
    integer target_errors, copy_differences, other_changes;

    task check_library(input integer bank, input integer address, input upper, input [17:0] old_value,
                       input [17:0] new_value, input new_required, input old_required);
        integer copy, b, a;
        reg [17:0] kept, found;
        reg [35:0] model_word;
        begin
            target_errors = 0; copy_differences = 0; other_changes = 0;
            for (copy = 0; copy < 5; copy = copy + 1)
                for (b = 0; b < 8; b = b + 1)
                    for (a = 0; a < 512; a = a + 1) begin
                        copy_word  = copy_of(copy, b, a);
                        model_word = (copy == 0) ? mirror_model[b][a] : library_model[b][a];
                        if (b == bank && a == address) begin
                            found = upper ? copy_word[35:18] : copy_word[17:0];
                            kept  = upper ? copy_word[17:0] : copy_word[35:18];
                            if (kept !== (upper ? model_word[17:0] : model_word[35:18]))
                                other_changes = other_changes + 1;
                            if (copy_word !== copy_of(1, b, a))
                                copy_differences = copy_differences + 1;
                            if (copy != 0 && !((found === new_value && !old_required) ||
                                               (found === old_value && !new_required)))
                                target_errors = target_errors + 1;
                        end else if (copy_word !== model_word) begin
                            other_changes = other_changes + 1;
                        end
                    end
            if (target_errors != 0 || copy_differences != 0 || other_changes != 0)
                $display("%t: library word %0d of bank %0d, %0s half: mirror %h, engines %h %h %h %h, old %h, new %h",
                         $realtime, address, bank, upper ? "upper" : "lower", copy_of(0, bank, address),
                         copy_of(1, bank, address), copy_of(2, bank, address), copy_of(3, bank, address),
                         copy_of(4, bank, address), old_value, new_value);
            check(target_errors == 0, new_required ? "library write answered OK is not in the engines"
                                                   : "library coefficient neither old nor new, or new for a write not done");
            check(copy_differences == 0, "library mirror and engines differ at the written word");
            check(other_changes == 0, "library changed outside the written coefficient");
            for (b = 0; b < 8; b = b + 1)
                for (a = 0; a < 512; a = a + 1) begin
                    library_model[b][a] = copy_of(1, b, a);
                    mirror_model[b][a]  = copy_of(0, b, a);
                end
        end
    endtask

    // ========================================================================
    // Register model
    // ========================================================================
    localparam [15:0] ID = 16'h0000, VERSION = 16'h0001, NEXT_LO = 16'h0010, NEXT_HI = 16'h0011,
                      LOG2P = 16'h0013, CAL = 16'h0014, BOUND = 16'h0015, COUNT = 16'h0030;
    localparam [31:0] ID_VALUE = 32'h5045_5431;

    reg [15:0] setting_addr [0:4];
    reg [31:0] setting      [0:4];
    reg [31:0] version_value, count_value;

    function [31:0] expected_read;
        input [15:0] address;
        integer n;
        begin
            expected_read = 32'hxxxx_xxxx;
            if (address == ID)      expected_read = ID_VALUE;
            if (address == VERSION) expected_read = version_value;
            if (address == COUNT)   expected_read = count_value;
            for (n = 0; n < 5; n = n + 1)
                if (address == setting_addr[n]) expected_read = setting[n];
        end
    endfunction

    // Values in range of every setting, none repeated.
    function [31:0] fresh_value;
        input integer which;
        input integer number;
        begin
            case (which)
                0:       fresh_value = 32'hC000_0000 | number;
                1:       fresh_value = {17'd1, number[14:0]};
                2:       fresh_value = 8 + number % 25;
                3:       fresh_value = 8 + number % 25;
                default: fresh_value = 4 + number % 28;
            endcase
        end
    endfunction

    // ---- readback of every kept setting and the count -----------------------
    reg [31:0] readback [0:6];

    task read_back;
        integer n;
        begin
            while (!core_run || !program_done) @(negedge host_clk);
            start_command(7);
            for (n = 0; n < 5; n = n + 1) set_word(n, 1'b0, setting_addr[n], 32'd0);
            set_word(5, 1'b0, COUNT, 32'd0);
            set_word(6, 1'b0, ID, 32'd0);
            finish_command;
            for (n = 0; n < 7; n = n + 1) begin
                check(word_status[n] == OK, "readback not answered OK");
                readback[n] = word_rdata[n];
            end
            check(readback[6] == ID_VALUE, "ID read back wrong");
        end
    endtask

    // ========================================================================
    // One trial
    // ========================================================================
    // Target 0 reads seven registers and places the reset around the strobe
    // of word 3, so around the answer pushes of words 2 to 5.  Targets 1 to
    // 5 write the kept setting of that index, target 6 clears
    // CORE_RESET_COUNT and target 7 writes a library coefficient, each as
    // word 2 after two reads and before a read of the same register.
    localparam TARGETS = 8;

    integer    spacing [0:TARGETS-1];
    integer    outcome_ok [0:TARGETS-1], outcome_reset [0:TARGETS-1];
    reg [31:0] new_value, count_before;
    reg [17:0] library_old, library_new;
    integer    library_bank, library_address, n, index, first_reset, product;
    reg        library_upper, write_ok, write_first_reset;

    task load_command(input integer target);
        begin
            if (target == 0) begin
                start_command(7);
                set_word(0, 1'b0, ID, 32'd0);
                set_word(1, 1'b0, VERSION, 32'd0);
                for (n = 0; n < 5; n = n + 1) set_word(2 + n, 1'b0, setting_addr[n], 32'd0);
            end else begin
                start_command(5);
                set_word(0, 1'b0, ID, 32'd0);
                set_word(1, 1'b0, VERSION, 32'd0);
                if (target <= 5) begin
                    new_value = fresh_value(target - 1, serial);
                    if (new_value == setting[target - 1]) new_value = fresh_value(target - 1, serial + 1);
                    set_word(2, 1'b1, setting_addr[target - 1], new_value);
                    set_word(3, 1'b0, setting_addr[target - 1], 32'd0);
                end else if (target == 6) begin
                    new_value = {16'h5A5A, serial[15:0]};
                    set_word(2, 1'b1, COUNT, new_value);
                    set_word(3, 1'b0, COUNT, 32'd0);
                end else begin
                    // slot 2 to 7, any phase and coefficient; slots 0 and 1 are in use
                    product         = serial * 7919;
                    library_new     = {serial[7:0], 10'h2A5} ^ product[17:0];
                    library_bank    = (serial / 3) % 8;
                    library_upper   = serial[0];
                    library_address = 128 + (serial * 37) % 384;
                    library_old     = library_upper ? library_model[library_bank][library_address][35:18]
                                                    : library_model[library_bank][library_address][17:0];
                    if (library_new == library_old) library_new = library_new ^ 18'h1;
                    new_value = {14'd0, library_new};
                    set_word(2, 1'b1, {3'b100, library_address[8:0], library_bank[2:0], library_upper}, new_value);
                    set_word(3, 1'b0, ID, 32'd0);
                end
                set_word(4, 1'b0, ID, 32'd0);
            end
        end
    endtask

    task trial(input integer target, input integer reset_kind, input real reset_offset, input integer offset,
               input integer length);
        begin
            trial_failures = failures;
            serial = serial + 1;
            if (spacing[target] + offset < 1) begin
                $display("target %0d offset %0d: the reset would come before word 0, trial left out", target, offset);
                skipped = skipped + 1;
            end else begin
            count_before = count_value;

            target_word  = (target == 0) ? 3 : 2;
            kind         = reset_kind;
            offset_ns    = reset_offset;
            assert_edge  = spacing[target] + offset;
            release_edge = assert_edge + length;
            program_done = 1'b0;
            armed        = 1'b1;
            pace         = serial[0] ? 4 : 1;

            load_command(target);
            finish_command;
            while (!program_done) @(negedge core_clk);
            if (target_edge >= 0 && target_edge + offset != assert_edge) drift = drift + 1;
            if (plant == 2 && trials == 20) begin
                $display("%t: plant: CAL_LOG2 written without a request", $realtime);
                repeat (4) @(negedge core_clk);
                force rbus_valid = 1'b1; force rbus_write = 1'b1;
                force rbus_addr = CAL;   force rbus_wdata = (setting[3] == 32'd9) ? 32'd10 : 32'd9;
                @(negedge core_clk);
                release rbus_valid; release rbus_write; release rbus_addr; release rbus_wdata;
            end
            if (plant == 4 && trials == 20) begin
                $display("%t: plant: a second core reset", $realtime);
                repeat (4) @(posedge core_clk);
                #0.2 rst_n = 1'b0;
                repeat (3) @(posedge core_clk);
                #0.2 rst_n = 1'b1;
            end

            // answers of the command, in order, each with its own data
            first_reset = -1;
            for (n = 0; n < words; n = n + 1) begin
                if (word_status[n] == RESET && first_reset < 0) first_reset = n;
                check(word_status[n] == OK || word_status[n] == RESET || word_status[n] == NONE,
                      "answer with a status other than OK or RESET");
                check(first_reset < 0 || n == first_reset || word_status[n] != OK,
                      "word answered OK after a word answered RESET");
                if (word_status[n] == OK && !word_write[n])
                    check(word_rdata[n] == ((target == 6 && n == 3) ? 32'd0 : expected_read(word_addr[n])),
                          "read answered OK with data of another register");
                if (word_status[n] == OK && word_write[n])
                    check(word_rdata[n] == 32'd0, "write answered OK with read data");
                // a word after the written one reads the new value
                if (target >= 1 && target <= 5 && n == 2 && word_status[n] == OK)
                    setting[target - 1] = new_value;
            end
            for (n = 0; n < WORDS; n = n + 1) command_status[n] = word_status[n];
            write_ok          = (target != 0) && word_status[2] == OK;
            write_first_reset = (target != 0) && first_reset == 2;
            if (target != 0) begin
                if (write_ok) outcome_ok[target] = outcome_ok[target] + 1;
                if (word_status[2] == RESET) outcome_reset[target] = outcome_reset[target] + 1;
            end

            // kept state after the reset
            read_back;
            for (index = 0; index < 5; index = index + 1) begin
                if (target == index + 1 && write_first_reset && readback[index] == new_value)
                    setting[index] = new_value;
                check(readback[index] == setting[index],
                      target == index + 1 ? (write_ok ? "setting written OK not kept" : "setting changed by a write not done")
                                          : "setting changed by a write of another");
                setting[index] = readback[index];
            end
            if (target == 6) begin
                check(readback[5] == (write_ok ? 32'd1 : write_first_reset && readback[5] == 32'd1 ? 32'd1
                                                                                                : count_before + 1),
                      "CORE_RESET_COUNT after a clearing write and a reset");
            end else begin
                check(readback[5] == count_before + 1, "core reset not counted exactly once");
            end
            count_value = readback[5];
            if (target == 7)
                check_library(library_bank, library_address, library_upper, library_old, library_new, write_ok,
                              !write_ok && !write_first_reset);

            if (failures != trial_failures)
                $display("%t: FAIL target %0d kind %0d offset %0d length %0d, statuses %0d %0d %0d %0d %0d %0d %0d",
                         $realtime, target, reset_kind, offset, length, command_status[0], command_status[1],
                         command_status[2], command_status[3], command_status[4], command_status[5], command_status[6]);
            trials = trials + 1;
            end
        end
    endtask

    // ---- strobe spacing of each command, without a reset -------------------
    task measure(input integer target);
        begin
            target_word  = (target == 0) ? 3 : 2;
            assert_edge  = -1;
            release_edge = 40;
            program_done = 1'b0;
            armed        = 1'b1;
            pace         = 1;
            load_command(target);
            finish_command;
            while (!program_done) @(negedge core_clk);
            spacing[target] = target_edge;
            for (n = 0; n < words; n = n + 1) check(word_status[n] == OK, "command without a reset not answered OK");
            if (target >= 1 && target <= 5) setting[target - 1] = new_value;
            if (target == 6) count_value = 32'd0;
            if (target == 7) begin
                check_library(library_bank, library_address, library_upper, library_old, library_new, 1'b1, 1'b0);
            end
            $display("target %0d: word %0d strobed %0d core edges after word 0", target, target_word, spacing[target]);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    // +targets=MASK selects targets (bit per target) and +kinds=MASK the
    // reset kinds, so the run can be split across processes.
    localparam KINDS = 5;

    integer target, kind_index, offset, target_mask, kind_mask;
    real    offsets [0:KINDS-1];

    initial begin
        $timeformat(-9, 3, " ns", 14);
        if (!$value$plusargs("targets=%d", target_mask)) target_mask = 255;
        if (!$value$plusargs("kinds=%d", kind_mask))     kind_mask   = 31;
        offsets[0] = 0.0;
        offsets[1] = 0.0;
        offsets[2] = CORE_PERIOD / 4.0;
        offsets[3] = CORE_PERIOD / 2.0;
        offsets[4] = 3.0 * CORE_PERIOD / 4.0;
        setting_addr[0] = NEXT_LO; setting_addr[1] = NEXT_HI; setting_addr[2] = LOG2P;
        setting_addr[3] = CAL;     setting_addr[4] = BOUND;
        setting[0] = 32'd0; setting[1] = 32'd0; setting[2] = 32'd24; setting[3] = 32'd22; setting[4] = 32'd17;
        version_value = 32'hxxxx_xxxx;
        count_value   = 32'd0;
        for (target = 0; target < TARGETS; target = target + 1) begin
            outcome_ok[target]    = 0;
            outcome_reset[target] = 0;
        end

        #40 keep_rst_n = 1'b1;
        @(posedge host_clk); #0.2 host_rst_n = 1'b1;
        @(posedge core_clk); #0.2 rst_n = 1'b1;
        program_done = 1'b1;
        repeat (40) @(posedge host_clk);

        // ---- power-up values, then every command once without a reset ----
        read_back;
        for (index = 0; index < 5; index = index + 1)
            check(readback[index] == setting[index], "kept setting not at its reset value");
        check(readback[5] == 32'd0, "CORE_RESET_COUNT not zero after power-up");
        start_command(1);
        set_word(0, 1'b0, VERSION, 32'd0);
        finish_command;
        version_value = word_rdata[0];
        for (target = 0; target < TARGETS; target = target + 1)
            measure(target);

        // ---- resets around the target of each command ---------------------
        for (target = 0; target < TARGETS; target = target + 1)
            if (target_mask[target])
                for (kind_index = 0; kind_index < KINDS; kind_index = kind_index + 1)
                    if (kind_mask[kind_index])
                        for (offset = LOW; offset <= HIGH; offset = offset + 1)
                            trial(target, kind_index, offsets[kind_index], offset,
                                  (offset % 3 == 0) ? 6 : (offset % 3 == 1) ? 40 : 17);

        for (target = 1; target < TARGETS; target = target + 1)
            if (target_mask[target])
                $display("target %0d: written word answered OK %0d times, RESET %0d times", target, outcome_ok[target],
                         outcome_reset[target]);
        $display("strobes in a core reset %0d, answers with no word outstanding %0d, answers after a RESET for want of one %0d",
                 bus_in_reset, stray_answers, late_answers);
        $display("RESULT: rdc, %0d trials, %0d left out, %0d with the target strobed off its planned edge, %0d errors",
                 trials, skipped, drift, failures);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("RESULT: time-out");
        $finish;
    end

endmodule
