// ============================================================================
// tb_io_register.v : setup and hold window of the input register model
// ============================================================================
`timescale 1ns/1fs
module tb_io_register;

    reg D = 1'b0, SCLK = 1'b0;
    wire Q;

    IFS1P3DX u_reg (.D(D), .SP(1'b1), .SCLK(SCLK), .CD(1'b0), .Q(Q));

    integer cases = 0, errors = 0, count_before;
    reg     plant;

    // ---- one case ----------------------------------------------------------
    // D toggles OFFSET after a rising SCLK; a negative offset puts the change
    // that far before the next edge.  ORDER picks which of the two events of
    // a coincident change and edge comes first.
    task run_case(input real offset, input integer order, input expect_violation);
        reg flagged, unknown;
        begin
            #(20.0);
            count_before = u_reg.violations;
            if (offset == 0.0 && order == 1) begin
                D = !D;
                #0;
                SCLK = 1'b1;
                #(1.0);
            end else if (offset >= 0.0) begin
                SCLK = 1'b1;
                if (offset > 0.0) #(offset);
                else #0;
                D = !D;
                #(1.0);
            end else begin
                #(12.5 + offset);
                D = !D;
                #(-offset);
                SCLK = 1'b1;
                #(1.0);
            end
            unknown = Q === 1'bx;
            flagged = u_reg.violations != count_before;
            SCLK = 1'b0;
            cases = cases + 1;
            if (flagged != (expect_violation ^ (plant && cases == 4)) || unknown != flagged) begin
                errors = errors + 1;
                $display("ERROR: change at %0.3f ns, order %0d: violation %0b, Q %b", offset, order, flagged, Q);
            end
        end
    endtask

    // ---- cases -------------------------------------------------------------
    initial begin
        plant = $test$plusargs("plant");
        u_reg.setup_ps = 0;
        u_reg.hold_ps  = 2700;
        run_case(0.0,    0, 1'b1);
        run_case(0.0,    1, 1'b1);
        run_case(0.001,  0, 1'b1);
        run_case(2.699,  0, 1'b1);
        run_case(2.7,    0, 1'b0);
        run_case(6.25,   0, 1'b0);
        run_case(-0.001, 0, 1'b0);

        u_reg.setup_ps = 500;
        run_case(-0.499, 0, 1'b1);
        run_case(-0.5,   0, 1'b0);
        run_case(2.699,  0, 1'b1);
        run_case(2.7,    0, 1'b0);

        u_reg.hold_ps = -1;
        run_case(0.001,  0, 1'b0);
        run_case(-0.1,   0, 1'b0);

        $display("RESULT: %0d cases, %0d errors", cases, errors);
        $finish;
    end

endmodule
