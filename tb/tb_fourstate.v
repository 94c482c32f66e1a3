// ============================================================================
// tb_fourstate.v : unknown control values after each reset
// ============================================================================
`timescale 1ns/1fs
`define DUT tb_top.dut
module tb_fourstate;

    integer run_us;

    initial
        if (!$value$plusargs("fourstate_us=%d", run_us)) run_us = 150;

    // ========================================================================
    // Probes
    // ========================================================================
    // Each probe counts its checks and reports its first unknown value.  The
    // task is automatic, because Icarus can mix the arguments of two calls of
    // a static task made on one edge.
    localparam MAX_PROBES = 256;

    integer        probe_checks [0:MAX_PROBES-1];
    reg [63:0]     probe_first  [0:MAX_PROBES-1];
    reg [8*96-1:0] probe_name   [0:MAX_PROBES-1];
    integer        checks = 0, unknown = 0, index;

    task automatic probe(input integer number, input value);
        begin
            probe_checks[number] = probe_checks[number] + 1;
            checks = checks + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                if (probe_first[number] == 0) begin
                    probe_first[number] = $time;
                    $display("fourstate: %0.3f us %0s is %b", $realtime / 1000.0, probe_name[number], value);
                end
                unknown = unknown + 1;
            end
        end
    endtask

    initial
        for (index = 0; index < MAX_PROBES; index = index + 1) begin
            probe_checks[index] = 0;
            probe_first[index]  = 0;
        end

    `include "fourstate_probes.vh"

    // ========================================================================
    // Pins
    // ========================================================================
    // Output pins are checked on every change once all domains run.  The USB
    // data bus is checked only while the bridge leaves it to the FPGA
    // (usb_oe_n high), because the host model drives X within its output
    // delay.  The bus may float then, so only X counts.
    localparam PIN_PROBE = GENERATED_PROBES;
    localparam BUS_PROBE = GENERATED_PROBES + 1;
    localparam PROBES    = GENERATED_PROBES + 2;

    wire all_released = `DUT.rst_sys_n === 1'b1 && `DUT.rst_cap_l_n === 1'b1 && `DUT.rst_cap_r_n === 1'b1 &&
                        `DUT.rst_core_n === 1'b1 && `DUT.rst_link_n === 1'b1 && `DUT.rst_host_n === 1'b1;

    wire [16:0] control_pins = {tb_top.adc_spi_sclk, tb_top.adc_spi_mosi, tb_top.adc_spi_cs_n, tb_top.adc_reset_n,
                                tb_top.usb_rd_n, tb_top.usb_wr_n, tb_top.usb_oe_n, tb_top.usb_siwu_n,
                                tb_top.link_data, tb_top.link_clk, tb_top.status_led};

    function bus_unknown(input [7:0] bus);
        integer bit_index;
        begin
            bus_unknown = 1'b0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (bus[bit_index] === 1'bx)
                    bus_unknown = 1'bx;
        end
    endfunction

    initial begin
        probe_name[PIN_PROBE] = "output pins";
        probe_name[BUS_PROBE] = "usb_data";
        if (PROBES > MAX_PROBES)
            $fatal(1, "fourstate: %0d probes, the table holds %0d", PROBES, MAX_PROBES);
    end

    // The check runs after the update region of each change, so a bus
    // handed over within one time step is seen settled.
    reg pin_event = 1'b0, bus_event = 1'b0;

    always @(control_pins or all_released)
        pin_event <= !pin_event;

    always @(tb_top.usb_data or tb_top.usb_oe_n or all_released)
        bus_event <= !bus_event;

    always @(pin_event)
        if (all_released) probe(PIN_PROBE, ^control_pins);

    always @(bus_event)
        if (all_released && tb_top.usb_oe_n === 1'b1) probe(BUS_PROBE, bus_unknown(tb_top.usb_data));

    // ========================================================================
    // Reset release times
    // ========================================================================
    reg [63:0] released [0:6];
    wire [6:0] domain_resets = {`DUT.u_pet_chip.u_supervisor.sup_rst_n, `DUT.rst_host_n, `DUT.rst_link_n,
                                `DUT.rst_core_n, `DUT.rst_cap_r_n, `DUT.rst_cap_l_n, `DUT.rst_sys_n};
    integer domain;

    initial
        for (domain = 0; domain < 7; domain = domain + 1)
            released[domain] = 0;

    always @(domain_resets)
        for (domain = 0; domain < 7; domain = domain + 1)
            if (domain_resets[domain] === 1'b1 && released[domain] == 0)
                released[domain] = $time;

    function [8*8-1:0] domain_name(input integer number);
        case (number)
            0:       domain_name = "sys";
            1:       domain_name = "cap_l";
            2:       domain_name = "cap_r";
            3:       domain_name = "core";
            4:       domain_name = "link";
            5:       domain_name = "host";
            default: domain_name = "sup";
        endcase
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================
    // A reset that never ends or a probe that is never checked fails the run,
    // because its signals were not seen.
    integer failures, faulty;

    initial begin
        #(run_us * 1000.0);
        failures = 0;
        faulty   = 0;
        for (domain = 0; domain < 7; domain = domain + 1)
            if (released[domain] == 0) begin
                $display("fourstate: the %0s reset was not released", domain_name(domain));
                failures = failures + 1;
            end else begin
                $display("fourstate: %0s reset released at %0.3f us", domain_name(domain), released[domain] / 1000.0);
            end
        for (index = 0; index < PROBES; index = index + 1) begin
            if (probe_checks[index] == 0) begin
                $display("fourstate: %0s was never checked", probe_name[index]);
                failures = failures + 1;
            end
            if (probe_first[index] != 0)
                faulty = faulty + 1;
        end
        $display("fourstate: %0d probes, %0d checks, %0d unknown values on %0d probes",
                 PROBES, checks, unknown, faulty);
        $display("fourstate: %0s", (failures == 0 && unknown == 0) ? "pass" : "FAIL");
        $finish;
    end

endmodule
