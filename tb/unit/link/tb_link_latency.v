// ============================================================================
// tb_link_latency.v : start latency of a frame from an empty link FIFO
// ============================================================================
`timescale 1ns/1ps
module tb_link_latency #(
    parameter LATENCY = 3,
    parameter MIN_SAMPLES = 100
) (
    input wire clk
);

    integer age      = -1;
    integer samples  = 0;
    integer failures = 0;

    // A record or marker written into an empty FIFO with the framer idle
    // starts a measurement; a flush, a reset or a full crossing drops it.
    wire write = tb_link.dut.lfifo_wr_en && tb_link.dut.lfifo_wr_ready &&
                 (tb_link.dut.lfifo_wr_data[71:64] == 8'h01 || tb_link.dut.lfifo_wr_data[71:64] == 8'h02);
    wire quiet = tb_link.dut.level == 11'd0 &&
                 tb_link.dut.u_framer.state == 3'd0 && !tb_link.dut.u_framer.resend &&
                 !tb_link.dut.sym_wr_flushing;
    wire start = tb_link.dut.sym_wr_en && tb_link.dut.sym_wr_data == 9'h1FB;

    always @(posedge clk) begin
        if (age >= 0) begin
            age = age + 1;
            if (start) begin
                samples = samples + 1;
                if (age != LATENCY) begin
                    $display("FAIL: frame start %0d cycles after a write into an empty link FIFO, expected %0d",
                             age, LATENCY);
                    failures = failures + 1;
                end
                age = -1;
            end else if (!tb_link.dut.sym_wr_ready || tb_link.dut.sym_wr_flushing || !tb_link.core_rst_n) begin
                age = -1;
            end else if (age >= LATENCY) begin
                $display("FAIL: no frame start %0d cycles after a write into an empty link FIFO", age);
                failures = failures + 1;
                age = -1;
            end
        end
        if (write && quiet && tb_link.core_rst_n && age < 0)
            age = 0;
    end

    task report;
        begin
            $display("tb_link: %0d frame starts from an empty link FIFO, %0d at the wrong latency", samples, failures);
            if (samples < MIN_SAMPLES) begin
                $display("FAIL: only %0d frame starts from an empty link FIFO measured", samples);
                failures = failures + 1;
            end
        end
    endtask

endmodule
