// ============================================================================
// tb_spi.v : ADC SPI controller and its host registers with two ADC models
// ============================================================================
`timescale 1ns / 1fs
module tb_spi #(
    parameter HALF_PERIOD = 1
);

    // ---- clocks and resets -------------------------------------------------
    reg sup_clk  = 1'b0;
    reg core_clk = 1'b0;
    always #20.0   sup_clk  = !sup_clk;
    always #9.375  core_clk = !core_clk;

    reg sup_rst_n  = 1'b0;
    reg core_rst_n = 1'b0;

    // ---- controller, I/O cells and registers -------------------------------
    reg  [1:0]  request_a = 2'd0, request_b = 2'd0;
    reg         valid_a = 1'b0, valid_b = 1'b0;
    wire        done_a, done_b;
    wire        host_valid, host_done, host_taken, host_idle, spi_ready;
    wire [25:0] host_command;
    wire [15:0] host_readback;
    wire        sclk, mosi, miso, sclk_q, mosi_q, miso_pad;
    wire [1:0]  cs_n, cs_n_q, adc_rst_n;
    wire        pin_sclk, pin_mosi, pin_miso;
    wire [1:0]  pin_cs_n, pin_reset_n;

    adc_spi #(
        .HALF_PERIOD  (HALF_PERIOD),
        .RESET_CYCLES (10),
        .WAIT_CYCLES  (20)
    ) u_adc_spi (
        .clk (sup_clk), .rst_n (sup_rst_n),
        .request_a (request_a), .valid_a (valid_a), .done_a (done_a),
        .request_b (request_b), .valid_b (valid_b), .done_b (done_b),
        .host_valid (host_valid), .host_command (host_command), .host_done (host_done),
        .host_taken (host_taken), .host_readback (host_readback), .host_idle (host_idle),
        .spi_sclk (sclk), .spi_mosi (mosi), .spi_miso (miso), .spi_cs_n (cs_n),
        .adc_reset_n (adc_rst_n), .ready (spi_ready));

    OFS1P3DX u_sclk_reg (.D(sclk),    .SP(1'b1), .SCLK(sup_clk), .CD(1'b0), .Q(sclk_q));
    OFS1P3DX u_mosi_reg (.D(mosi),    .SP(1'b1), .SCLK(sup_clk), .CD(1'b0), .Q(mosi_q));
    OFS1P3BX u_cs0_reg  (.D(cs_n[0]), .SP(1'b1), .SCLK(sup_clk), .PD(1'b0), .Q(cs_n_q[0]));
    OFS1P3BX u_cs1_reg  (.D(cs_n[1]), .SP(1'b1), .SCLK(sup_clk), .PD(1'b0), .Q(cs_n_q[1]));
    IFS1P3DX u_miso_reg (.D(miso_pad), .SP(1'b1), .SCLK(sup_clk), .CD(1'b0), .Q(miso));

    OB u_sclk_ob (.I(sclk_q),       .O(pin_sclk));
    OB u_mosi_ob (.I(mosi_q),       .O(pin_mosi));
    OB u_cs0_ob  (.I(cs_n_q[0]),    .O(pin_cs_n[0]));
    OB u_cs1_ob  (.I(cs_n_q[1]),    .O(pin_cs_n[1]));
    OB u_rst0_ob (.I(adc_rst_n[0]), .O(pin_reset_n[0]));
    OB u_rst1_ob (.I(adc_rst_n[1]), .O(pin_reset_n[1]));
    IB u_miso_ib (.I(pin_miso),     .O(miso_pad));

    reg         rbus_valid = 1'b0, rbus_write = 1'b0;
    reg  [15:0] rbus_addr  = 16'd0;
    reg  [31:0] rbus_wdata = 32'd0;
    wire        rbus_ack;
    wire [31:0] rbus_rdata;
    wire [2:0]  rbus_status;

    adc_spi_registers u_registers (
        .core_clk (core_clk), .core_rst_n (core_rst_n), .sup_clk (sup_clk), .sup_rst_n (sup_rst_n),
        .rbus_valid (rbus_valid), .rbus_write (rbus_write), .rbus_addr (rbus_addr),
        .rbus_wdata (rbus_wdata), .spi_rbus_ack (rbus_ack), .spi_rbus_rdata (rbus_rdata),
        .spi_rbus_status (rbus_status),
        .host_valid (host_valid), .host_command (host_command), .host_done (host_done),
        .host_taken (host_taken), .host_readback (host_readback), .host_idle (host_idle),
        .spi_ready (spi_ready));

    // ---- ADCs and the pin monitor ------------------------------------------
    adc_model #(.FIRST_CHANNEL(0)) u_adc_a (
        .sample_clk (1'b0), .reset_n (pin_reset_n[0]),
        .spi_sclk (pin_sclk), .spi_mosi (pin_mosi), .spi_cs_n (pin_cs_n[0]), .spi_miso (pin_miso),
        .data (), .dclk (), .fclk ());

    adc_model #(.FIRST_CHANNEL(8)) u_adc_b (
        .sample_clk (1'b0), .reset_n (pin_reset_n[1]),
        .spi_sclk (pin_sclk), .spi_mosi (pin_mosi), .spi_cs_n (pin_cs_n[1]), .spi_miso (pin_miso),
        .data (), .dclk (), .fclk ());

    integer phase = 0;

    spi_monitor u_monitor (
        .spi_sclk (pin_sclk), .spi_mosi (pin_mosi), .spi_miso (pin_miso), .spi_cs_n (pin_cs_n),
        .adc_reset_n (pin_reset_n), .event_code (phase));

    // ---- register access ---------------------------------------------------
    localparam [15:0] COMMAND = 16'h000E, READ = 16'h000F;
    localparam [2:0]  OK = 3'd0, REFUSED = 3'd1;

    integer    failures = 0;
    reg [31:0] rdata;
    reg [2:0]  status;

    task fail;
        input [8*80-1:0] text;
        begin
            $display("FAIL %0.3f us: %0s", $realtime / 1000.0, text);
            failures = failures + 1;
        end
    endtask

    task access;
        input        write;
        input [15:0] addr;
        input [31:0] wdata;
        begin
            @(posedge core_clk) #1;
            rbus_valid = 1'b1; rbus_write = write; rbus_addr = addr; rbus_wdata = wdata;
            @(posedge core_clk) #1;
            rbus_valid = 1'b0;
            if (!rbus_ack)
                fail("no answer on the register bus");
            rdata  = rbus_rdata;
            status = rbus_status;
        end
    endtask

    task command;
        input [31:0] value;
        input [2:0]  expected;
        begin
            access(1'b1, COMMAND, value);
            if (status !== expected) begin
                $display("     command %08h answered %0d, expected %0d", value, status, expected);
                fail("status of an ADC_SPI_COMMAND write");
            end
        end
    endtask

    task expect_read;
        input [31:0] expected;
        input [31:0] mask;
        begin
            access(1'b0, READ, 32'd0);
            if ((rdata & mask) !== (expected & mask)) begin
                $display("     ADC_SPI_READ %08h, expected %08h under %08h", rdata, expected, mask);
                fail("ADC_SPI_READ");
            end
        end
    endtask

    // waits until busy clears, at most 200 frames
    task wait_idle;
        integer polls;
        begin
            polls = 0;
            access(1'b0, READ, 32'd0);
            while (rdata[16] && polls < 200 * 48 * HALF_PERIOD) begin
                repeat (4) @(posedge core_clk);
                access(1'b0, READ, 32'd0);
                polls = polls + 1;
            end
            if (rdata[16])
                fail("busy never cleared");
        end
    endtask

    task request;
        input       side_b;
        input [1:0] pattern;
        begin
            if (side_b) begin
                request_b = pattern; valid_b = 1'b1;
                while (!done_b) @(posedge sup_clk);
                valid_b = 1'b0;
                while (done_b) @(posedge sup_clk);
            end else begin
                request_a = pattern; valid_a = 1'b1;
                while (!done_a) @(posedge sup_clk);
                valid_a = 1'b0;
                while (done_a) @(posedge sup_clk);
            end
        end
    endtask

    // ---- tests -------------------------------------------------------------
    initial begin
        #100.0;
        core_rst_n = 1'b1;
        #100.0;
        sup_rst_n = 1'b1;

        // (1) refused while the controller sets up the ADCs
        repeat (8) @(posedge core_clk);
        expect_read(32'h0001_0000, 32'h0007_0000);
        command(32'h0146_0000, REFUSED);
        while (!spi_ready) @(posedge sup_clk);
        repeat (8) @(posedge core_clk);
        expect_read(32'h0004_0000, 32'h0007_ffff);

        // (2) reads of both ADCs, busy while running, done after
        phase = 1;
        command(32'h0146_0000, OK);
        expect_read(32'h0005_0000, 32'h0007_0000);
        command(32'h0346_0000, REFUSED);
        access(1'b0, COMMAND, 32'd0);
        if (rdata !== 32'h0146_0000) fail("ADC_SPI_COMMAND changed by a refused write");
        wait_idle;
        expect_read(32'h0006_8801, 32'h0007_ffff);
        command(32'h0326_0000, OK);
        wait_idle;
        expect_read(32'h0006_e380, 32'h0007_ffff);

        // (3) writes, register 0x00 refused, a read of 0x00 allowed
        phase = 2;
        command(32'h0010_beef, OK);
        wait_idle;
        expect_read(32'h0006_e380, 32'h0007_ffff);
        command(32'h0000_0001, REFUSED);
        command(32'h0200_0002, REFUSED);
        command(32'h0110_0000, OK);
        wait_idle;
        expect_read(32'h0006_beef, 32'h0007_ffff);
        command(32'h0300_0000, OK);
        wait_idle;
        expect_read(32'h0006_0002, 32'h0007_ffff);
        if (u_adc_b.readout) fail("ADC B left in readout mode");

        // (4) a pattern request during a host read waits for its three frames
        phase = 3;
        command(32'h0146_0000, OK);
        @(negedge pin_cs_n[0]);
        request(1'b0, 2'd1);
        if (u_adc_a.pattern_register !== 16'h0040) fail("deskew pattern not set in ADC A");
        wait_idle;
        expect_read(32'h0006_8801, 32'h0007_ffff);

        // (5) two pattern requests and a host read: both sides go first
        phase = 4;
        fork
            request(1'b0, 2'd0);
            begin
                @(negedge pin_cs_n[0]);
                command(32'h0326_0000, OK);
                request(1'b1, 2'd2);
            end
        join
        wait_idle;
        expect_read(32'h0006_e380, 32'h0007_ffff);
        if (u_adc_b.pattern_register !== 16'h0010) fail("custom pattern not set in ADC B");

        // (6) a core reset during a host read: the read ends at the ADC, its
        // result is dropped, and the next command waits for it
        phase = 5;
        command(32'h0146_0000, OK);
        @(posedge pin_cs_n[0]);
        core_rst_n = 1'b0;
        repeat (16) @(posedge sup_clk);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        expect_read(32'h0005_0000, 32'h0007_ffff);
        command(32'h0346_0000, REFUSED);
        wait_idle;
        expect_read(32'h0004_0000, 32'h0007_ffff);
        if (u_adc_a.readout) fail("ADC A left in readout mode after the core reset");
        command(32'h0346_0000, OK);
        wait_idle;
        expect_read(32'h0006_8801, 32'h0007_ffff);

        repeat (20) @(posedge sup_clk);
        u_monitor.finish;
        $display("tb_spi: half period %0d, %0d failures", HALF_PERIOD, failures);
        if (failures == 0)
            $display("tb_spi: testbench checks passed");
        $finish;
    end

    initial begin
        #(20000.0 * 48 * HALF_PERIOD);
        $display("FAIL: time limit");
        $finish;
    end

endmodule
