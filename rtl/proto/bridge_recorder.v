// ============================================================================
// bridge_recorder.v : speed bridge segment recorder, sys domain
// ============================================================================
module bridge_recorder (
    input  wire         clk,
    input  wire         rst_n,

    // capture
    input  wire [191:0] cap_sample,
    input  wire         cap_valid,
    input  wire [47:0]  cap_time,
    input  wire         time_valid,
    input  wire         frame_lock_a,
    input  wire         frame_lock_b,

    // CONTROL and SEG_LENGTH from core
    input  wire         control_valid,
    input  wire         record_enable_in,
    input  wire [11:0]  seg_length_in,

    // supervisor, synchronized
    input  wire         seal_ok,
    input  wire         seal_drop,
    input  wire [1:0]   drop_epoch,
    input  wire [7:0]   flag_epoch,
    output reg          seal_req,
    output reg          seal_buffer,

    // ownership levels
    input  wire [1:0]   hold,
    output reg  [1:0]   full,
    output wire [1:0]   busy,
    output reg          recording,
    output reg          idle,

    // descriptors, stable while a buffer is offered or held
    output wire [47:0]  desc_time_0,
    output wire [47:0]  desc_time_1,
    output wire [7:0]   desc_flags_0,
    output wire [7:0]   desc_flags_1,
    output wire [11:0]  desc_length_0,
    output wire [11:0]  desc_length_1,

    // buffer memory write port
    output reg          wr_en,
    output reg  [11:0]  wr_addr,
    output reg  [191:0] wr_data
);

    // ---- buffer states -----------------------------------------------------
    localparam [2:0] FREE    = 3'd0,
                     WRITE   = 3'd1,
                     CLOSED  = 3'd2,
                     SEALING = 3'd3,
                     SEALED  = 3'd4,
                     OFFERED = 3'd5,
                     RETURN  = 3'd6,
                     DWELL   = 3'd7;

    localparam [1:0] SEAL_IDLE = 2'd0,
                     SEAL_REQ  = 2'd1,
                     SEAL_LOW  = 2'd2;

    localparam SETTLE_CYCLES = 4'd8;
    localparam REST_CYCLES   = 4'd8;
    localparam DWELL_CYCLES  = 5'd16;
    localparam SEAL_REST     = 6'd32;

    wire [5:0] states;
    wire [2:0] state_0 = states[2:0];
    wire [2:0] state_1 = states[5:3];

    // ---- settle after reset ------------------------------------------------
    // Synchronizer outputs leave reset at zero, so epoch changes seen in the
    // first cycles are not real and are ignored.
    reg [3:0] settle;
    wire      settled = (settle == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= SETTLE_CYCLES;
        else if (!settled)
            settle <= settle - 4'd1;
    end

    // ---- control -----------------------------------------------------------
    reg        control_seen;
    reg        record_enable;
    reg [11:0] seg_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_seen  <= 1'b0;
            record_enable <= 1'b0;
            seg_length    <= 12'd2048;
        end else if (control_valid) begin
            control_seen  <= 1'b1;
            record_enable <= record_enable_in;
            seg_length    <= seg_length_in;
        end
    end

    // ---- epochs ------------------------------------------------------------
    reg  [1:0] drop_prev;
    reg  [7:0] flag_prev;
    wire       drop_now = settled && (drop_epoch != drop_prev);
    wire [3:0] flag_change;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_flag
            assign flag_change[k] = settled && (flag_epoch[2*k+1:2*k] != flag_prev[2*k+1:2*k]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_prev <= 2'd0;
            flag_prev <= 8'd0;
        end else begin
            drop_prev <= drop_epoch;
            flag_prev <= flag_epoch;
        end
    end

    // ---- open segment ------------------------------------------------------
    reg        writing;
    reg        write_buffer;
    reg [10:0] write_index;
    reg [11:0] write_length;
    reg        last_opened;
    reg [3:0]  rest;

    wire gap_drop   = writing && !cap_valid;
    wire open_drop  = writing && (drop_now || gap_drop);
    wire last_write = writing && cap_valid && !drop_now
                      && ({1'b0, write_index} == write_length - 12'd1);

    wire free_0 = (state_0 == FREE) && !hold[0];
    wire free_1 = (state_1 == FREE) && !hold[1];
    wire open_buffer = (free_0 && free_1) ? !last_opened : free_1;
    wire open_now = settled && control_seen && record_enable && time_valid
                    && frame_lock_a && frame_lock_b && cap_valid
                    && !writing && (rest == 4'd0) && !drop_now
                    && (free_0 || free_1);

    // ---- order of pending buffers ------------------------------------------
    // first names the buffer closed earlier while both hold closed segments;
    // seal and offer go in that order.
    reg first;

    function pending;
        input [2:0] s;
        pending = (s == CLOSED) || (s == SEALING) || (s == SEALED);
    endfunction

    wire behind_0 = pending(state_1) && (first == 1'b1);
    wire behind_1 = pending(state_0) && (first == 1'b0);

    // ---- seal --------------------------------------------------------------
    reg [1:0] seal_state;
    reg       seal_cancel;
    reg [5:0] seal_rest;

    wire seal_pick_0 = (state_0 == CLOSED) && !(behind_0 && state_1 == CLOSED);
    wire seal_pick_1 = (state_1 == CLOSED) && !(behind_1 && state_0 == CLOSED);
    wire seal_start  = (seal_state == SEAL_IDLE) && (seal_pick_0 || seal_pick_1);
    wire seal_answer = (seal_state == SEAL_REQ) && (seal_ok || seal_drop);
    wire seal_keep   = seal_answer && !seal_cancel && !drop_now;
    wire seal_good   = seal_keep && seal_ok && !seal_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seal_state  <= SEAL_LOW;
            seal_req    <= 1'b0;
            seal_buffer <= 1'b0;
            seal_cancel <= 1'b0;
            seal_rest   <= SEAL_REST;
        end else begin
            case (seal_state)
                SEAL_IDLE:
                    if (seal_start) begin
                        seal_state  <= SEAL_REQ;
                        seal_req    <= 1'b1;
                        seal_buffer <= !seal_pick_0;
                        seal_cancel <= 1'b0;
                    end
                SEAL_REQ: begin
                    if (drop_now)
                        seal_cancel <= 1'b1;
                    if (seal_answer) begin
                        seal_state <= SEAL_LOW;
                        seal_req   <= 1'b0;
                        seal_rest  <= SEAL_REST;
                    end
                end
                default: begin
                    // SEAL_REQ stays low long enough for sup to see it fall,
                    // also after a sys reset that cut a request.
                    if (seal_rest != 6'd0)
                        seal_rest <= seal_rest - 6'd1;
                    else if (!seal_ok && !seal_drop)
                        seal_state <= SEAL_IDLE;
                end
            endcase
        end
    end

    // ---- buffer state ------------------------------------------------------
    reg       dropped_now;
    reg [3:0] dropped_flags;
    reg       dropped_pending;
    reg [3:0] flags_pending;
    reg [47:0] desc_time   [0:1];
    reg [7:0]  desc_flags  [0:1];
    reg [11:0] desc_length [0:1];

    wire [7:0] open_flags = {3'b000, dropped_pending || dropped_now,
                             flags_pending | flag_change | dropped_flags};

    wire [1:0] full_next;
    wire [1:0] dropping;

    // busy is registered from the next state, so it crosses to core from a
    // flop and changes at the same edge as the state and FULL.
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            wire [2:0] other_state = (b == 0) ? state_1 : state_0;
            wire       behind      = (b == 0) ? behind_0 : behind_1;
            wire       seal_pick   = (b == 0) ? seal_pick_0 : seal_pick_1;
            reg  [2:0] state, state_next;
            reg  [4:0] dwell;
            reg        busy_level;

            always @(*) begin
                state_next = state;
                case (state)
                    FREE:
                        if (open_now && open_buffer == b)
                            state_next = WRITE;
                    WRITE:
                        if (open_drop)
                            state_next = FREE;
                        else if (last_write)
                            state_next = CLOSED;
                    CLOSED:
                        if (drop_now)
                            state_next = FREE;
                        else if (seal_start && seal_pick && (b == 0 || !seal_pick_0))
                            state_next = SEALING;
                    SEALING:
                        if (drop_now)
                            state_next = FREE;
                        else if (seal_answer && !seal_cancel)
                            state_next = seal_good ? SEALED : FREE;
                    SEALED:
                        if (other_state != OFFERED && !behind)
                            state_next = OFFERED;
                    OFFERED:
                        if (hold[b])
                            state_next = RETURN;
                    RETURN:
                        if (!hold[b])
                            state_next = DWELL;
                    default:
                        // The dwell outlasts a FULL fall reaching core
                        // and a HOLD raised on the stale level coming back.
                        if (hold[b])
                            state_next = RETURN;
                        else if (dwell == 5'd0)
                            state_next = FREE;
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    // A sys reset may meet a buffer that the replayer holds;
                    // every buffer waits as Returning until HOLD is seen low.
                    state      <= RETURN;
                    dwell      <= DWELL_CYCLES;
                    busy_level <= 1'b0;
                end else begin
                    state      <= state_next;
                    busy_level <= (state_next == WRITE) || pending(state_next);
                    if (state == RETURN)
                        dwell <= DWELL_CYCLES;
                    else if (state == DWELL && !hold[b] && dwell != 5'd0)
                        dwell <= dwell - 5'd1;
                end
            end

            assign full_next[b] = (state == SEALED && other_state != OFFERED && !behind)
                                  || (state == OFFERED && !hold[b]);
            assign busy[b]      = busy_level;
            assign dropping[b]  = (state == WRITE && open_drop)
                                  || ((state == CLOSED || state == SEALING) && drop_now)
                                  || (state == SEALING && seal_keep && !seal_good);
            assign states[3*b+2:3*b] = state;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full  <= 2'b00;
            first <= 1'b0;
        end else begin
            full <= full_next;
            if (last_write)
                first <= pending(write_buffer ? state_0 : state_1) ? !write_buffer : write_buffer;
        end
    end

    // ---- writing -----------------------------------------------------------
    // A dropped segment hands its flags on to the next segment opened.
    always @(*) begin
        dropped_now   = |dropping;
        dropped_flags = (dropping[0] ? desc_flags[0][3:0] : 4'd0)
                      | (dropping[1] ? desc_flags[1][3:0] : 4'd0);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing         <= 1'b0;
            write_buffer    <= 1'b0;
            write_index     <= 11'd0;
            write_length    <= 12'd2048;
            last_opened     <= 1'b1;
            rest            <= 4'd0;
            recording       <= 1'b0;
            wr_en           <= 1'b0;
            // A sys reset may have cut any segment.
            dropped_pending <= 1'b1;
            flags_pending   <= 4'b0010;
        end else begin
            wr_en <= 1'b0;

            if (rest != 4'd0)
                rest <= rest - 4'd1;

            if (dropped_now) begin
                dropped_pending <= 1'b1;
                rest            <= REST_CYCLES;
            end
            flags_pending <= flags_pending | flag_change | dropped_flags;

            if (open_now) begin
                writing                  <= 1'b1;
                write_buffer             <= open_buffer;
                write_index              <= 11'd1;
                write_length             <= seg_length;
                last_opened              <= open_buffer;
                wr_en                    <= 1'b1;
                desc_time[open_buffer]   <= cap_time;
                desc_flags[open_buffer]  <= open_flags;
                desc_length[open_buffer] <= seg_length;
                dropped_pending          <= 1'b0;
                flags_pending            <= 4'd0;
            end else if (open_drop) begin
                writing <= 1'b0;
            end else if (writing && cap_valid) begin
                wr_en       <= 1'b1;
                write_index <= write_index + 11'd1;
                if (last_write)
                    writing <= 1'b0;
            end

            recording <= writing;
        end
    end

    // Address and data have no reset: a reset edge near a clock edge may then
    // only write the buffer that the recorder already owns.
    always @(posedge clk) begin
        wr_addr <= open_now ? {open_buffer, 11'd0} : {write_buffer, write_index};
        wr_data <= cap_sample;
    end

    // ---- idle level ----------------------------------------------------------
    // One registered bit, so core never sees its conditions apart.  With
    // RECORD_ENABLE clear no buffer can enter Write again, so the level holds
    // until the next enable.
    function active;
        input [2:0] s;
        active = (s == WRITE) || pending(s) || (s == OFFERED);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            idle <= 1'b0;
        else
            idle <= !record_enable && !active(state_0) && !active(state_1);
    end

    assign desc_time_0   = desc_time[0];
    assign desc_time_1   = desc_time[1];
    assign desc_flags_0  = desc_flags[0];
    assign desc_flags_1  = desc_flags[1];
    assign desc_length_0 = desc_length[0];
    assign desc_length_1 = desc_length[1];

endmodule
