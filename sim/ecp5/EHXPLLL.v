// ============================================================================
// EHXPLLL.v : ECP5 PLL, simulation model
// ============================================================================
// The model measures CLKI over LOCK_CYCLES rising edges, then runs every
// enabled output from absolute edge times, so edges never drift.  Feedback
// is taken as ideal: CLKOP, or the output named by FEEDBK_PATH, rises with
// CLKI.  Output f = f(CLKI) x CLKFB_DIV / CLKI_DIV x DIV(feedback) / DIV.
// Phase is (CPHASE - DIV + 1) VCO cycles plus FPHASE eighths.  LOCK falls
// when a CLKI edge is missing or off by more than 2 %, and outputs keep
// running meanwhile.  Not modelled: VCO and PFD range checks, loop
// dynamics, jitter, dynamic phase shift, STDBY, the internal feedback modes,
// output enables and trims.
`timescale 1ns / 1fs
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_CYCLES      = 16
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // ---- reference measurement ---------------------------------------------
    realtime last_edge   = 0.0;
    realtime ref_period  = 0.0;
    realtime origin      = 0.0;
    realtime vco_period  = 0.0;
    integer  good_edges  = 0;
    reg      running     = 1'b0;

    initial begin
        LOCK = 1'b0;
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            good_edges = 0;
            LOCK       = 1'b0;
        end else begin
            if (last_edge > 0.0 && ref_period > 0.0 &&
                ($realtime - last_edge) > 0.98 * ref_period &&
                ($realtime - last_edge) < 1.02 * ref_period) begin
                good_edges = good_edges + 1;
            end else begin
                good_edges = 0;
                LOCK       = 1'b0;
            end
            if (last_edge > 0.0)
                ref_period = $realtime - last_edge;
            last_edge = $realtime;
            if (good_edges == LOCK_CYCLES) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                origin     = $realtime;
                running    = 1'b1;
                LOCK       = 1'b1;
            end
        end
    end

    // A missing reference edge drops LOCK 1.5 reference periods after the
    // last edge.  The check sleeps until that time instead of polling,
    // because every extra time step costs the whole testbench a pass.
    real lock_wait;

    always begin
        if (!LOCK) @(posedge LOCK);
        lock_wait = last_edge + 1.5 * ref_period - $realtime;
        if (lock_wait < 0.001) lock_wait = 0.001;
        #(lock_wait);
        if (LOCK && ref_period > 0.0 && ($realtime - last_edge) >= 1.5 * ref_period) begin
            LOCK       = 1'b0;
            good_edges = 0;
        end
    end

    // ---- outputs -----------------------------------------------------------
    function automatic real phase_offset(input integer div, input integer cphase, input integer fphase);
        phase_offset = (cphase - div + 1) * vco_period + fphase * vco_period / 8.0;
    endfunction

    task automatic next_edge(input integer div, input integer cphase, input integer fphase,
                             output real rise_time);
        real period, base;
        integer index;
        begin
            period = div * vco_period;
            base   = origin + phase_offset(div, cphase, fphase);
            index  = $rtoi(($realtime - base) / period);
            rise_time = base + index * period;
            while (rise_time < $realtime + 1.0e-6)
                rise_time = rise_time + period;
        end
    endtask

    real op_rise, os_rise, os2_rise, os3_rise;

    always begin
        if (!running || CLKOP_ENABLE != "ENABLED") @(posedge running);
        next_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, op_rise);
        #(op_rise - $realtime) CLKOP = (CLKOP_ENABLE == "ENABLED");
        #(CLKOP_DIV * vco_period / 2.0) CLKOP = 1'b0;
    end

    always begin
        if (!running || CLKOS_ENABLE != "ENABLED") @(posedge running);
        next_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, os_rise);
        #(os_rise - $realtime) CLKOS = (CLKOS_ENABLE == "ENABLED");
        #(CLKOS_DIV * vco_period / 2.0) CLKOS = 1'b0;
    end

    always begin
        if (!running || CLKOS2_ENABLE != "ENABLED") @(posedge running);
        next_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, os2_rise);
        #(os2_rise - $realtime) CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
        #(CLKOS2_DIV * vco_period / 2.0) CLKOS2 = 1'b0;
    end

    always begin
        if (!running || CLKOS3_ENABLE != "ENABLED") @(posedge running);
        next_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, os3_rise);
        #(os3_rise - $realtime) CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
        #(CLKOS3_DIV * vco_period / 2.0) CLKOS3 = 1'b0;
    end

endmodule
