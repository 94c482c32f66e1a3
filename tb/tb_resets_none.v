// ============================================================================
// tb_resets_none.v : domain resets left out of the netlist run
// ============================================================================
module tb_resets_none;

    function handles(input [8*32-1:0] name);
        handles = 1'b0;
    endfunction

    task apply(input [8*32-1:0] name, input real value);
        $fatal(1, "tb: event %0s needs the RTL", name);
    endtask

    task report;
        $display("tb: domain resets not available in the netlist run");
    endtask

endmodule
