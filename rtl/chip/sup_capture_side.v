// ============================================================================
// sup_capture_side.v : frame-lock loss and retraining of one side
// ============================================================================
module sup_capture_side #(
    parameter TRAIN_TIMEOUT = 250000
) (
    input  wire clk,
    input  wire rst_n,

    input  wire frame_lock,
    input  wire sys_running,
    input  wire capture_held,
    input  wire force_reset,

    output wire lock_fall,
    output wire side_reset,
    output wire side_async
);

    reg  [6:0]  pulse_count;
    reg  [3:0]  quiet_count;
    reg  [17:0] train_count;
    reg         lock_last;
    reg         pulse_forced;
    wire        quiet   = (quiet_count == 4'd15);
    wire        timeout = (train_count == TRAIN_TIMEOUT - 1);

    // Falls during the side's own reset or the 15 cycles after it come from
    // that reset and are not losses.
    assign lock_fall  = lock_last && !frame_lock && quiet && sys_running;
    assign side_reset = capture_held || (pulse_count != 7'd0);

    // Only a forced pulse may assert at a capture clock edge.  A loss or a
    // time-out can come with the bit clock stopped, and the capture clocks
    // stop with the system clock while capture is held.
    assign side_async = capture_held || (pulse_count != 7'd0 && !pulse_forced);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_count  <= 7'd0;
            pulse_forced <= 1'b0;
            quiet_count  <= 4'd0;
            train_count  <= 18'd0;
            lock_last    <= 1'b0;
        end else begin
            lock_last <= frame_lock;

            if (force_reset) begin
                pulse_count  <= 7'd64;
                pulse_forced <= 1'b1;
            end else if (lock_fall || timeout) begin
                pulse_count  <= 7'd16;
                pulse_forced <= 1'b0;
            end else if (pulse_count != 7'd0) begin
                pulse_count <= pulse_count - 7'd1;
            end

            if (side_reset)
                quiet_count <= 4'd0;
            else if (!quiet)
                quiet_count <= quiet_count + 4'd1;

            if (side_reset || frame_lock || timeout)
                train_count <= 18'd0;
            else
                train_count <= train_count + 18'd1;
        end
    end

endmodule
