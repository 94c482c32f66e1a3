// ============================================================================
// sup_reset.v : loss sequences, mask handshake and reset requests
// ============================================================================
module sup_reset #(
    parameter TRAIN_TIMEOUT = 250000
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       pll_sys_locked,
    input  wire       pll_core_locked,
    input  wire       range_update,
    input  wire       sys_in_range,
    input  wire       sys_range_twice,
    input  wire       host_alive,
    input  wire       frame_lock_a,
    input  wire       frame_lock_b,
    input  wire       mask_ack,
    input  wire       sys_ready,
    input  wire [4:0] force_reset,

    output wire       sys_rst_req_n,
    output wire       cap_l_rst_req_n,
    output wire       cap_r_rst_req_n,
    output wire       core_rst_req_n,
    output wire       link_rst_req_n,
    output wire       host_rst_req_n,
    output wire       sys_rst_async_n,
    output wire       cap_l_rst_async_n,
    output wire       cap_r_rst_async_n,
    output wire       core_rst_async_n,
    output wire       link_rst_async_n,
    output reg        mask_req,

    output wire       sys_running,
    output reg        sys_loss_event,
    output reg        sys_return_event,
    output reg        holdover_event,
    output reg        frame_loss_a_event,
    output reg        frame_loss_b_event,
    output reg        capture_drop_event
);

    localparam [2:0] HOLD      = 3'd0,
                     WAIT      = 3'd1,
                     RUN       = 3'd2,
                     ACK_LOW   = 3'd3,
                     MASK      = 3'd4;

    localparam FORCE_CYCLES = 7'd64;

    // ---- core and link -----------------------------------------------------
    reg  [3:0] core_lock_count;
    reg  [6:0] core_force_count, link_force_count;
    wire       core_locked_long = (core_lock_count == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_lock_count  <= 4'd0;
            core_force_count <= 7'd0;
            link_force_count <= 7'd0;
        end else begin
            if (!pll_core_locked)
                core_lock_count <= 4'd0;
            else if (!core_locked_long)
                core_lock_count <= core_lock_count + 4'd1;

            if (force_reset[4])
                core_force_count <= FORCE_CYCLES;
            else if (core_force_count != 7'd0)
                core_force_count <= core_force_count - 7'd1;

            if (force_reset[3])
                link_force_count <= FORCE_CYCLES;
            else if (link_force_count != 7'd0)
                link_force_count <= link_force_count - 7'd1;
        end
    end

    assign core_rst_req_n   = core_locked_long && (core_force_count == 7'd0);
    assign link_rst_req_n   = core_locked_long && (link_force_count == 7'd0);
    assign host_rst_req_n   = host_alive;
    assign core_rst_async_n = core_locked_long;
    assign link_rst_async_n = core_locked_long;

    // ---- sys sequence ------------------------------------------------------
    reg  [2:0] sys_state;
    reg  [6:0] hold_count;
    reg  [2:0] ack_low_count;
    reg        after_loss;
    reg        forced_hold;
    wire       sys_bad = !pll_sys_locked || (range_update && !sys_in_range);
    wire       core_held = !core_rst_req_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sys_state      <= HOLD;
            hold_count     <= 7'd0;
            ack_low_count  <= 3'd0;
            mask_req       <= 1'b1;
            sys_loss_event   <= 1'b0;
            sys_return_event <= 1'b0;
            holdover_event   <= 1'b0;
            after_loss       <= 1'b0;
            forced_hold      <= 1'b0;
        end else begin
            sys_loss_event   <= 1'b0;
            sys_return_event <= 1'b0;
            holdover_event   <= 1'b0;
            case (sys_state)
                HOLD: begin
                    if (sys_bad)
                        forced_hold <= 1'b0;
                    if (hold_count != FORCE_CYCLES)
                        hold_count <= hold_count + 7'd1;
                    if (hold_count == FORCE_CYCLES && pll_sys_locked && sys_range_twice)
                        sys_state <= WAIT;
                end
                WAIT: begin
                    forced_hold <= 1'b0;
                    if (sys_bad) begin
                        sys_state  <= HOLD;
                        hold_count <= 7'd0;
                    end else if (sys_ready) begin
                        sys_state        <= RUN;
                        mask_req         <= 1'b0;
                        sys_return_event <= after_loss;
                        after_loss       <= 1'b0;
                    end
                end
                RUN: begin
                    if (sys_bad || force_reset[2]) begin
                        sys_loss_event <= sys_bad;
                        after_loss     <= sys_bad;
                        forced_hold    <= !sys_bad;
                        holdover_event <= 1'b1;
                        ack_low_count  <= 3'd0;
                        sys_state      <= ACK_LOW;
                    end
                end
                // An acknowledge of the previous mask may still be in flight, so
                // MASK_ACK must read low for eight cycles before a new request.
                ACK_LOW: begin
                    if (sys_bad)
                        forced_hold <= 1'b0;
                    if (mask_ack)
                        ack_low_count <= 3'd0;
                    else if (ack_low_count != 3'd7)
                        ack_low_count <= ack_low_count + 3'd1;
                    if ((!mask_ack && ack_low_count == 3'd7) || core_held) begin
                        mask_req  <= 1'b1;
                        sys_state <= MASK;
                    end
                end
                default: begin
                    if (sys_bad)
                        forced_hold <= 1'b0;
                    if (mask_ack || core_held) begin
                        sys_state  <= HOLD;
                        hold_count <= 7'd0;
                    end
                end
            endcase
        end
    end

    // A hold entered by RESET_CONTROL asserts at a sys edge, because PLL_SYS
    // was locked and in range.  Any loss from then on until the release makes
    // it asynchronous, as is every other hold.
    assign sys_rst_req_n   = (sys_state != HOLD);
    assign sys_rst_async_n = (sys_state != HOLD) || forced_hold;
    assign sys_running     = (sys_state == RUN);

    // ---- capture sides -----------------------------------------------------
    wire capture_held = (sys_state == HOLD) || (sys_state == WAIT);
    wire lock_a_fall, lock_b_fall;
    wire side_a_reset, side_b_reset;
    wire side_a_async, side_b_async;

    sup_capture_side #(.TRAIN_TIMEOUT(TRAIN_TIMEOUT)) u_side_a (
        .clk(clk), .rst_n(rst_n), .frame_lock(frame_lock_a), .sys_running(sys_running),
        .capture_held(capture_held), .force_reset(force_reset[0]),
        .lock_fall(lock_a_fall), .side_reset(side_a_reset), .side_async(side_a_async));

    sup_capture_side #(.TRAIN_TIMEOUT(TRAIN_TIMEOUT)) u_side_b (
        .clk(clk), .rst_n(rst_n), .frame_lock(frame_lock_b), .sys_running(sys_running),
        .capture_held(capture_held), .force_reset(force_reset[1]),
        .lock_fall(lock_b_fall), .side_reset(side_b_reset), .side_async(side_b_async));

    assign cap_l_rst_req_n   = !side_a_reset;
    assign cap_r_rst_req_n   = !side_b_reset;
    assign cap_l_rst_async_n = !side_a_async;
    assign cap_r_rst_async_n = !side_b_async;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_loss_a_event <= 1'b0;
            frame_loss_b_event <= 1'b0;
            capture_drop_event <= 1'b0;
        end else begin
            frame_loss_a_event <= lock_a_fall;
            frame_loss_b_event <= lock_b_fall;
            capture_drop_event <= lock_a_fall || lock_b_fall || force_reset[0] || force_reset[1];
        end
    end

endmodule
