// ============================================================================
// trace_probe.v : trace capture inputs logged per core cycle
// ============================================================================
`timescale 1ns/1ps
module trace_probe (
    input wire        clk,
    input wire        rst_n,
    input wire [15:0] request_mask,
    input wire [15:0] reject_mask,
    input wire [3:0]  engine_busy,
    input wire [5:0]  backlog,
    input wire        event_write,
    input wire [71:0] event_data,
    input wire        armed,
    input wire        rbus_valid,
    input wire        rbus_write,
    input wire [15:0] rbus_addr,
    input wire [31:0] rbus_wdata
);

    reg [8*1024-1:0] path;
    integer          handle = 0;

    initial begin
        if (!$value$plusargs("activity_file=%s", path)) path = "activity.txt";
        handle = $fopen(path, "w");
        if (handle == 0) $fatal(1, "trace_probe: cannot open %0s", path);
        $fdisplay(handle, "# cycle armed control request reject busy backlog type payload");
    end

    // ========================================================================
    // Sampling
    // ========================================================================
    // Inputs are sampled on the falling edge, where they hold the values that
    // the next rising edge takes.  The cycle number is counted here from the
    // release of rst_n, so it is not read from the design.  A cycle is written
    // when it has activity, a write to TRACE_CONTROL or a change of armed,
    // busy or backlog, and every cycle not written repeats the previous one.
    reg  [63:0] cycle = 64'd0;
    reg         in_reset = 1'b0;
    reg         armed_last = 1'b0;
    reg  [3:0]  busy_last = 4'd0;
    reg  [5:0]  backlog_last = 6'd0;
    integer     lines = 0, resets = 0;

    wire        control = rbus_valid && rbus_write && rbus_addr == 16'h0200;
    wire        active  = request_mask != 16'd0 || reject_mask != 16'd0 || event_write || control ||
                          armed != armed_last || engine_busy != busy_last || backlog != backlog_last;

    always @(negedge clk or negedge rst_n) begin
        if (rst_n !== 1'b1) begin
            if (!in_reset) begin
                $fdisplay(handle, "R");
                resets = resets + 1;
            end
            in_reset     = 1'b1;
            cycle        = 64'd0;
            armed_last   = 1'b0;
            busy_last    = 4'd0;
            backlog_last = 6'd0;
        end else begin
            if (in_reset || active) begin
                $fdisplay(handle, "C %0d %0d %0s %h %h %h %0d %h %h", cycle, armed,
                          control ? (rbus_wdata[1] ? "S" : rbus_wdata[0] ? "A" : "N") : "-",
                          request_mask, reject_mask, engine_busy, backlog,
                          event_write ? event_data[71:64] : 8'h00, event_write ? event_data[63:0] : 64'd0);
                lines = lines + 1;
            end
            in_reset     = 1'b0;
            armed_last   = armed;
            busy_last    = engine_busy;
            backlog_last = backlog;
            cycle        = cycle + 64'd1;
        end
    end

    task finish;
        begin
            $fdisplay(handle, "END %0d", cycle);
            $fclose(handle);
            $display("trace_probe: %0d cycles logged in %0d lines, %0d core resets", cycle, lines, resets);
        end
    endtask

endmodule
