// ============================================================================
// siwu_monitor.v : USB SIWU# held high at the pin
// ============================================================================
`timescale 1ns/1fs
module siwu_monitor (
    input wire usb_clk,
    input wire usb_siwu_n
);

    integer edges = 0, low = 0;
    reg     running = 1'b1;

    // An edge at time 0, which a build with --x-initial-edge gives, comes
    // before the pin has passed its output buffer delay, so it is not checked.
    always @(posedge usb_clk) begin
        if (running && $realtime > 0.0) begin
            edges = edges + 1;
            if (usb_siwu_n !== 1'b1) begin
                low = low + 1;
                if (low <= 3)
                    $display("tb: %0.3f us USB SIWU# is %b at a host edge", $realtime / 1000.0, usb_siwu_n);
            end
        end
    end

    // planted fault
    // +siwu_low_us=N forces the pin low for one host cycle from the first
    // falling host edge after N us, so that the check can be seen to fail.
    integer low_us;

    initial begin
        if ($value$plusargs("siwu_low_us=%d", low_us)) begin
            #(low_us * 1000.0);
            @(negedge usb_clk);
            $display("tb: %0.3f us SIWU# forced low for one host cycle", $realtime / 1000.0);
            force tb_top.usb_siwu_n = 1'b0;
            @(negedge usb_clk);
            release tb_top.usb_siwu_n;
        end
    end

    task finish;
        begin
            running = 1'b0;
            $display("tb: USB SIWU# high at %0d host edges, low or unknown at %0d", edges - low, low);
            if (low != 0)
                tb_top.u_host.failures = tb_top.u_host.failures + 1;
        end
    endtask

endmodule
