// ============================================================================
// capture_train.v : lane training, word alignment and frame lock
// ============================================================================
module capture_train #(
    parameter DWELL          = 64,
    parameter SETTLE         = 8,
    parameter MIN_RUN        = 16,
    parameter RETRY_CYCLES   = 120000,
    parameter TIMEOUT_CYCLES = 1200000
) (
    input  wire         clk,
    input  wire         rst_n,

    // lane observation from the gearbox
    input  wire [3:0]   frame_start,
    input  wire         frame_periodic,
    input  wire [15:0]  data_native,
    input  wire [15:0]  data_inverse,
    input  wire         entry_valid,
    input  wire         frame_ok,
    input  wire [63:0]  custom_match,

    // write phase from sys, not yet synchronized
    input  wire [1:0]   phase_class,
    input  wire [2:0]   phase_bin,
    input  wire         phase_fault,

    // DELAYF control, lane 16 is the frame lane
    output reg          delay_loadn,
    output reg  [16:0]  delay_move,
    output reg          delay_down,

    // word alignment
    output reg          align_word,
    output wire         group_load,
    output reg          group_run,
    output reg  [31:0]  lane_offset,
    output reg          frame_late,

    // pattern selection, four-phase with adc_spi
    output reg  [1:0]   pattern_request,
    output reg          pattern_valid,
    input  wire         pattern_done,

    output reg          frame_lock,
    output wire [15:0]  status
);

    localparam [1:0] PATTERN_NORMAL = 2'd0;
    localparam [1:0] PATTERN_DESKEW = 2'd1;
    localparam [1:0] PATTERN_CUSTOM = 2'd2;

    localparam [1:0] CLASS_ARC    = 2'd0;
    localparam [1:0] CLASS_PARITY = 2'd1;

    localparam [3:0] S_START    = 4'd0,
                     S_REQUEST  = 4'd1,
                     S_RELEASE  = 4'd2,
                     S_LOAD     = 4'd3,
                     S_SETTLE   = 4'd4,
                     S_DWELL    = 4'd5,
                     S_STEP     = 4'd6,
                     S_CENTRE   = 4'd7,
                     S_ALIGN    = 4'd8,
                     S_PARITY   = 4'd9,
                     S_SLIP     = 4'd10,
                     S_CUSTOM   = 4'd11,
                     S_ENTER    = 4'd12,
                     S_LOCKED   = 4'd13,
                     S_FAIL     = 4'd14;

    // ---- synchronizers -----------------------------------------------------
    wire [1:0] class_sync;
    wire [2:0] bin_sync;
    wire       fault_sync;
    wire       done_sync;

    cdc_sync2 #(.WIDTH(2), .RESET_VALUE(2)) u_class_sync (
        .clk(clk), .rst_n(rst_n), .d(phase_class), .q(class_sync));
    cdc_sync2 #(.WIDTH(3)) u_bin_sync (
        .clk(clk), .rst_n(rst_n), .d(phase_bin), .q(bin_sync));
    cdc_sync2 u_fault_sync (
        .clk(clk), .rst_n(rst_n), .d(phase_fault), .q(fault_sync));
    cdc_sync2 u_done_sync (
        .clk(clk), .rst_n(rst_n), .d(pattern_done), .q(done_sync));

    // Class and bin are levels that change once per 25 ns at most; a value
    // is used only after it has held for eight cycles.
    reg [1:0] class_last;
    reg [2:0] bin_last;
    reg [3:0] class_age;
    reg [3:0] bin_age;
    reg [1:0] class_stable;
    reg       class_known;
    reg [2:0] bin_stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_last   <= 2'd2;
            bin_last     <= 3'd0;
            class_age    <= 4'd0;
            bin_age      <= 4'd0;
            class_stable <= 2'd2;
            class_known  <= 1'b0;
            bin_stable   <= 3'd0;
        end else begin
            class_last <= class_sync;
            bin_last   <= bin_sync;
            class_age  <= (class_sync != class_last) ? 4'd0 : (class_age == 4'd15 ? class_age : class_age + 4'd1);
            bin_age    <= (bin_sync != bin_last) ? 4'd0 : (bin_age == 4'd15 ? bin_age : bin_age + 4'd1);
            class_known <= (class_age >= 4'd8);
            if (class_age >= 4'd8)
                class_stable <= class_last;
            if (bin_age >= 4'd8)
                bin_stable <= bin_last;
        end
    end

    // ---- state -------------------------------------------------------------
    reg [3:0]  state;
    reg [3:0]  after_pattern;
    reg [3:0]  step;
    reg [20:0] timer;
    reg        timer_high;
    reg [20:0] watchdog;
    reg [6:0]  sweep_code;
    reg [1:0]  move_phase;
    reg [1:0]  slips;
    reg [2:0]  checks;
    reg        frame_even;
    reg        frame_odd;
    reg        frame_steady;
    reg [15:0] dwell_native;
    reg [15:0] dwell_inverse;
    reg [16:0] run_ok;
    reg [16:0] run_kind;
    reg        started;

    wire even_start = frame_start[0] || frame_start[2];
    wire odd_start  = frame_start[1] || frame_start[3];

    // Short limits are compared on the low byte and a flag that mirrors
    // timer[20:8], to keep the 21-bit carry chains out of the state logic.
    // The low byte is compared bit by bit, which maps to LUTs; a >= on it
    // became a carry chain at the head of the longest cap paths.
    function reached;
        input [20:0] count;
        input        high;
        input [20:0] limit;
        reg          at_least;
        integer      position;
        begin
            at_least = 1'b1;
            for (position = 0; position < 8; position = position + 1)
                at_least = limit[position] ? (count[position] && at_least) : (count[position] || at_least);
            reached = (limit > 21'd255) ? (count >= limit) : (high || at_least);
        end
    endfunction

    wire settled = reached(timer, timer_high, SETTLE);

    assign group_load = (state == S_ALIGN) && frame_start[0] && settled;

    // ---- delay codes and stable runs ---------------------------------------
    // The verdict of a code is taken from the dwell registers in every
    // cycle.  They hold from the end of the dwell, so sweep_record, one
    // cycle after S_STEP starts, sees the verdict of the code just dwelt on.
    always @(posedge clk) begin
        run_ok   <= {frame_steady && (frame_even != frame_odd), dwell_native | dwell_inverse};
        run_kind <= {frame_odd, dwell_inverse};
    end

    // The code mirrors follow the DELAYF cells and, like them, are outside
    // the capture reset.  The strobes are registered one cycle after the
    // state that asks for them, which every step of the sweep allows.
    reg sweep_clear;
    reg sweep_record;
    reg sweep_up;
    reg centre_compute;
    reg centre_step;
    reg centre_ready;

    // code half a run back from the run's last code
    function [6:0] run_centre;
        input [6:0] end_code;
        input [7:0] length;
        reg   [7:0] back;
        begin
            back       = (length - 8'd1) >> 1;
            run_centre = end_code - back[6:0];
        end
    endfunction

    reg [118:0] delay_code = 119'd0;
    reg [118:0] centre;
    reg [135:0] run_length;
    reg [135:0] best_length;
    reg [118:0] best_end;
    reg [16:0]  current_kind;
    reg [16:0]  best_kind;
    reg [7:0]   run_before;
    integer lane, test_lane, offset_lane;

    // A code of the other eye starts a new run even without an unstable
    // code between them, so a run never spans the bit edge.  The >= keeps
    // the last of equal runs.
    always @(posedge clk) begin
        for (lane = 0; lane < 17; lane = lane + 1) begin
            if (sweep_clear) begin
                delay_code[7*lane +: 7]  <= 7'd0;
                run_length[8*lane +: 8]  <= 8'd0;
                best_length[8*lane +: 8] <= 8'd0;
                best_end[7*lane +: 7]    <= 7'd0;
                best_kind[lane]          <= 1'b0;
            end
            if (sweep_record) begin
                run_before = (run_kind[lane] == current_kind[lane]) ? run_length[8*lane +: 8] : 8'd0;
                current_kind[lane] <= run_kind[lane];
                if (run_ok[lane]) begin
                    run_length[8*lane +: 8] <= run_before + 8'd1;
                    if (run_before >= best_length[8*lane +: 8]) begin
                        best_length[8*lane +: 8] <= run_before + 8'd1;
                        best_end[7*lane +: 7]    <= sweep_code;
                        best_kind[lane]          <= run_kind[lane];
                    end
                end else begin
                    run_length[8*lane +: 8] <= 8'd0;
                end
            end
            if (sweep_up)
                delay_code[7*lane +: 7] <= delay_code[7*lane +: 7] + 7'd1;
            if (centre_compute)
                centre[7*lane +: 7] <= run_centre(best_end[7*lane +: 7], best_length[8*lane +: 8]);
            if (centre_step && delay_code[7*lane +: 7] > centre[7*lane +: 7])
                delay_code[7*lane +: 7] <= delay_code[7*lane +: 7] - 7'd1;
        end
    end

    reg [16:0] above_centre;
    reg        runs_long_now;
    reg        runs_long;
    always @(*) begin
        runs_long_now = 1'b1;
        for (test_lane = 0; test_lane < 17; test_lane = test_lane + 1) begin
            above_centre[test_lane] = delay_code[7*test_lane +: 7] > centre[7*test_lane +: 7];
            if (best_length[8*test_lane +: 8] < MIN_RUN)
                runs_long_now = 1'b0;
        end
    end

    always @(posedge clk)
        runs_long <= runs_long_now;

    // ---- lane offsets ------------------------------------------------------
    // One offset code per lane from the custom pattern.  No unique match, or
    // an odd offset on a lane trained in the 1 0 1 0 eye (an even one in the
    // 0 1 0 1 eye), fails training.
    reg [31:0] offset_found;
    reg        offsets_valid;
    always @(*) begin
        offsets_valid = 1'b1;
        for (offset_lane = 0; offset_lane < 16; offset_lane = offset_lane + 1) begin
            case (custom_match[4*offset_lane +: 4])
                4'b0001: offset_found[2*offset_lane +: 2] = 2'd0;
                4'b0010: offset_found[2*offset_lane +: 2] = 2'd1;
                4'b0100: offset_found[2*offset_lane +: 2] = 2'd2;
                4'b1000: offset_found[2*offset_lane +: 2] = 2'd3;
                default: begin
                    offset_found[2*offset_lane +: 2] = 2'd1;
                    offsets_valid                    = 1'b0;
                end
            endcase
            if (offset_found[2*offset_lane] == best_kind[offset_lane])
                offsets_valid = 1'b0;
        end
    end

    // The verdict is registered in two stages; entries come every third
    // cycle, so custom_event still sees the offsets of its own entry.
    reg [31:0] offset_held;
    reg        offsets_held_valid;
    reg        offsets_same;
    reg [1:0]  custom_delay;
    wire       custom_event = custom_delay[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_held        <= {16{2'd1}};
            offsets_held_valid <= 1'b0;
            offsets_same       <= 1'b0;
            custom_delay       <= 2'b00;
        end else begin
            custom_delay       <= {custom_delay[0], entry_valid};
            offset_held        <= offset_found;
            offsets_held_valid <= offsets_valid;
            offsets_same       <= (offset_held == lane_offset);
        end
    end

    // ---- long timers -------------------------------------------------------
    // timed_out is set exactly while the watchdog is above TIMEOUT_CYCLES, so
    // it needs no check of its own against a watchdog restart.
    reg  timed_out;
    reg  retry_due;
    wire watchdog_clear = (state == S_LOCKED || state == S_FAIL || state == S_START);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            timed_out <= 1'b0;
        else
            timed_out <= !watchdog_clear && (watchdog >= TIMEOUT_CYCLES);
    end

    always @(posedge clk)
        retry_due <= (timer >= RETRY_CYCLES);

    // ---- sequence ----------------------------------------------------------
    task request_pattern;
        input [1:0] pattern;
        input [3:0] next_state;
        begin
            pattern_request <= pattern;
            after_pattern   <= next_state;
            state           <= S_REQUEST;
        end
    endtask

    task restart_timer;
        begin
            timer      <= 21'd0;
            timer_high <= 1'b0;
        end
    endtask

    task fail_training;
        begin
            restart_timer;
            state <= S_FAIL;
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_START;
            after_pattern   <= S_START;
            step            <= 4'd0;
            timer           <= 21'd0;
            timer_high      <= 1'b0;
            watchdog        <= 21'd0;
            sweep_code      <= 7'd0;
            move_phase      <= 2'd0;
            slips           <= 2'd0;
            checks          <= 3'd0;
            frame_even      <= 1'b0;
            frame_odd       <= 1'b0;
            frame_steady    <= 1'b0;
            dwell_native    <= 16'd0;
            dwell_inverse   <= 16'd0;
            started         <= 1'b0;
            sweep_clear     <= 1'b0;
            sweep_record    <= 1'b0;
            sweep_up        <= 1'b0;
            centre_compute  <= 1'b0;
            centre_step     <= 1'b0;
            centre_ready    <= 1'b0;
            delay_loadn     <= 1'b1;
            delay_move      <= 17'd0;
            delay_down      <= 1'b0;
            align_word      <= 1'b0;
            group_run       <= 1'b0;
            lane_offset     <= {16{2'd1}};
            frame_late      <= 1'b0;
            pattern_request <= PATTERN_NORMAL;
            pattern_valid   <= 1'b0;
            frame_lock      <= 1'b0;
        end else begin
            timer      <= timer + 21'd1;
            if (timer[7:0] == 8'hFF)
                timer_high <= (timer[20:8] != 13'h1FFF);
            align_word <= 1'b0;
            delay_move <= 17'd0;
            started        <= (state == S_START);
            sweep_clear    <= (state == S_LOAD);
            sweep_record   <= (state == S_STEP) && (move_phase == 2'd0);
            sweep_up       <= (state == S_STEP) && (move_phase == 2'd3) && (sweep_code != 7'd127);
            centre_compute <= 1'b0;
            centre_step    <= 1'b0;

            if (watchdog_clear)
                watchdog <= 21'd0;
            else
                watchdog <= watchdog + 21'd1;

            case (state)

            // step 1: deskew pattern
            S_START: begin
                step       <= 4'd1;
                frame_lock <= 1'b0;
                group_run  <= 1'b0;
                slips      <= 2'd0;
                watchdog   <= 21'd0;
                request_pattern(PATTERN_DESKEW, S_LOAD);
            end

            // A stale answer from an aborted request is let go first.
            S_REQUEST: begin
                if (!pattern_valid) begin
                    if (!done_sync)
                        pattern_valid <= 1'b1;
                end else if (done_sync) begin
                    pattern_valid <= 1'b0;
                    state         <= S_RELEASE;
                end
            end

            S_RELEASE: begin
                restart_timer;
                if (!done_sync)
                    state <= after_pattern;
            end

            // step 2: sweep every lane over its 128 codes
            S_LOAD: begin
                step        <= 4'd2;
                delay_loadn <= 1'b0;
                sweep_code  <= 7'd0;
                frame_late  <= 1'b0;
                if (reached(timer, timer_high, 4)) begin
                    delay_loadn <= 1'b1;
                    restart_timer;
                    state       <= S_SETTLE;
                end
            end

            S_SETTLE: begin
                dwell_native  <= 16'hFFFF;
                dwell_inverse <= 16'hFFFF;
                frame_steady  <= 1'b1;
                frame_even    <= 1'b0;
                frame_odd     <= 1'b0;
                if (settled) begin
                    restart_timer;
                    state <= S_DWELL;
                end
            end

            // A data lane is stable when every word is 1 0 1 0, or every word
            // 0 1 0 1 (Q0 to Q3).  The frame lane must repeat every group with
            // its frame starts all on even or all on odd bits.
            S_DWELL: begin
                dwell_native  <= dwell_native & data_native;
                dwell_inverse <= dwell_inverse & data_inverse;
                frame_steady  <= frame_steady && frame_periodic;
                frame_even    <= frame_even || even_start;
                frame_odd     <= frame_odd || odd_start;
                if (reached(timer, timer_high, DWELL - 1)) begin
                    restart_timer;
                    move_phase <= 2'd0;
                    state      <= S_STEP;
                end
            end

            S_STEP: begin
                move_phase <= move_phase + 2'd1;
                delay_down <= 1'b0;
                if (sweep_code == 7'd127) begin
                    if (move_phase == 2'd3) begin
                        restart_timer;
                        move_phase     <= 2'd0;
                        centre_compute <= 1'b1;
                        centre_ready   <= 1'b0;
                        state          <= S_CENTRE;
                    end
                end else begin
                    if (move_phase == 2'd1 || move_phase == 2'd2)
                        delay_move <= {17{1'b1}};
                    if (move_phase == 2'd3) begin
                        sweep_code <= sweep_code + 7'd1;
                        restart_timer;
                        state      <= S_SETTLE;
                    end
                end
            end

            // Each lane walks down from 127 to the centre of its run.  The
            // centres are ready one cycle after centre_compute.
            S_CENTRE: begin
                delay_down   <= 1'b1;
                centre_ready <= 1'b1;
                if (centre_ready)
                    move_phase <= move_phase + 2'd1;
                if (centre_ready && move_phase == 2'd0 && sweep_code == 7'd127 && !runs_long) begin
                    delay_down <= 1'b0;
                    fail_training;
                end else if (centre_ready) begin
                    if (move_phase == 2'd1 || move_phase == 2'd2)
                        delay_move <= above_centre;
                    if (move_phase == 2'd3) begin
                        centre_step <= 1'b1;
                        sweep_code  <= sweep_code - 7'd1;
                        if (sweep_code == 7'd0) begin
                            delay_down <= 1'b0;
                            frame_late <= best_kind[16];
                            request_pattern(PATTERN_NORMAL, S_ALIGN);
                        end
                    end
                end
            end

            // step 3: cycle 0 is the word with a frame start at bit 0
            S_ALIGN: begin
                step      <= 4'd3;
                group_run <= 1'b0;
                if (settled && odd_start) begin
                    fail_training;
                end else if (group_load) begin
                    group_run <= 1'b1;
                    restart_timer;
                    state     <= S_PARITY;
                end else if (reached(timer, timer_high, SETTLE + 64)) begin
                    fail_training;
                end
            end

            // step 4: pairing parity from the write phase
            S_PARITY: begin
                step <= 4'd4;
                if (reached(timer, timer_high, 128) && class_known) begin
                    if (class_stable == CLASS_ARC) begin
                        request_pattern(PATTERN_CUSTOM, S_CUSTOM);
                    end else if (class_stable == CLASS_PARITY && slips != 2'd2) begin
                        slips     <= slips + 2'd1;
                        group_run <= 1'b0;
                        restart_timer;
                        state     <= S_SLIP;
                    end else begin
                        fail_training;
                    end
                end
            end

            // One ALIGNWD pulse moves the other frame of the pair to bit 0.
            S_SLIP: begin
                align_word <= !reached(timer, timer_high, 2);
                if (reached(timer, timer_high, 8)) begin
                    restart_timer;
                    state <= S_ALIGN;
                end
            end

            // step 5: lane bit offsets from the custom pattern
            S_CUSTOM: begin
                step <= 4'd5;
                if (!settled) begin
                    checks <= 3'd0;
                end else if (custom_event) begin
                    if (!offsets_held_valid) begin
                        fail_training;
                    end else begin
                        lane_offset <= offset_held;
                        checks      <= (checks == 3'd0 || offsets_same) ? checks + 3'd1 : 3'd1;
                        if (checks == 3'd4 && offsets_same)
                            request_pattern(PATTERN_NORMAL, S_ENTER);
                    end
                end
            end

            // step 6: normal output, frame lock after five good frame pairs
            S_ENTER: begin
                step <= 4'd6;
                if (!settled) begin
                    checks <= 3'd0;
                end else if (entry_valid) begin
                    checks <= frame_ok ? checks + 3'd1 : 3'd0;
                    if (checks == 3'd4 && frame_ok) begin
                        frame_lock <= 1'b1;
                        state      <= S_LOCKED;
                    end
                end
            end

            S_LOCKED: begin
                step <= 4'd7;
                if ((entry_valid && !frame_ok) || fault_sync) begin
                    frame_lock <= 1'b0;
                    state      <= S_START;
                end
            end

            // A failed step retries from step 1 after RETRY_CYCLES.
            S_FAIL: begin
                step       <= 4'd15;
                frame_lock <= 1'b0;
                group_run  <= 1'b0;
                delay_down <= 1'b0;
                if (retry_due && reached(timer, timer_high, 2))
                    state <= S_START;
            end

            default: state <= S_START;
            endcase

            // The watchdog restarts any training that has not locked in time.
            if (state != S_LOCKED && state != S_FAIL && timed_out) begin
                frame_lock    <= 1'b0;
                pattern_valid <= 1'b0;
                fail_training;
            end
        end
    end

    // ---- trainings counter -------------------------------------------------
    // Counted from configuration, so the capture resets that supervision
    // pulses on a frame-lock loss do not clear it.  started is cleared by
    // that reset, so its pulse is staged and counted a cycle later through
    // one flop that takes rst_n as data.  A reset at either edge then leaves
    // the count whole, with or without that training.
    reg [7:0] training_count = 8'd0;
    reg       start_staged   = 1'b0;
    reg       start_commit   = 1'b0;

    always @(posedge clk) begin
        start_staged <= started;
        // verilator lint_off SYNCASYNCNET
        start_commit <= start_staged && rst_n;
        // verilator lint_on SYNCASYNCNET
        if (start_commit && training_count != 8'hFF)
            training_count <= training_count + 8'd1;
    end

    assign status = {training_count, step, frame_lock, bin_stable};

endmodule
