// ============================================================================
// tb_cell_models.v : DP16KD and MULT18X18D models against references
// ============================================================================
`timescale 1ns/1ps
module tb_cell_models;

    integer checks = 0, errors = 0, seed = 5, plant = 0;

    initial
        if (!$value$plusargs("plant=%d", plant)) plant = 0;

    reg clk = 1'b0;
    always #5 clk = !clk;

    task compare(input [35:0] got, input [35:0] want, input [8*24-1:0] what);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("cell_models: %0s read %h, expected %h at %0t", what, got, want, $time);
            end
        end
    endtask

    // ========================================================================
    // Block RAM, each width as synthesis connects it
    // ========================================================================
    // write port A, read port B; byte enables on the low address bits at
    // 18 and 36 bits
    reg  [13:0] write_address, read_address;
    reg  [35:0] write_data;
    reg         write_enable, read_enable;
    wire [17:0] doa36, dob36, dob18, dob9, dob4;

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) u_ram36 (
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
        .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
        .ADA5(write_address[5]), .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
        .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
        .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
        .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]),
        .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]),
        .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
        .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]),
        .DIB1(write_data[19]), .DIB0(write_data[18]),
        .CLKA(clk), .CEA(1'b1), .WEA(write_enable), .OCEA(1'b0), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
        .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
        .ADB5(read_address[5]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CLKB(clk), .CEB(read_enable), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOA17(doa36[17]), .DOA16(doa36[16]), .DOA15(doa36[15]), .DOA14(doa36[14]), .DOA13(doa36[13]),
        .DOA12(doa36[12]), .DOA11(doa36[11]), .DOA10(doa36[10]), .DOA9(doa36[9]), .DOA8(doa36[8]),
        .DOA7(doa36[7]), .DOA6(doa36[6]), .DOA5(doa36[5]), .DOA4(doa36[4]), .DOA3(doa36[3]), .DOA2(doa36[2]),
        .DOA1(doa36[1]), .DOA0(doa36[0]),
        .DOB17(dob36[17]), .DOB16(dob36[16]), .DOB15(dob36[15]), .DOB14(dob36[14]), .DOB13(dob36[13]),
        .DOB12(dob36[12]), .DOB11(dob36[11]), .DOB10(dob36[10]), .DOB9(dob36[9]), .DOB8(dob36[8]),
        .DOB7(dob36[7]), .DOB6(dob36[6]), .DOB5(dob36[5]), .DOB4(dob36[4]), .DOB3(dob36[3]), .DOB2(dob36[2]),
        .DOB1(dob36[1]), .DOB0(dob36[0])
    );

    ram_port #(.WIDTH(18)) u_ram18 (.clk(clk), .write_address(write_address), .write_data(write_data[17:0]),
        .write_enable(write_enable), .read_address(read_address), .read_enable(read_enable), .read_data(dob18));
    ram_port #(.WIDTH(9))  u_ram9  (.clk(clk), .write_address(write_address), .write_data(write_data[17:0]),
        .write_enable(write_enable), .read_address(read_address), .read_enable(read_enable), .read_data(dob9));
    ram_port #(.WIDTH(4))  u_ram4  (.clk(clk), .write_address(write_address), .write_data(write_data[17:0]),
        .write_enable(write_enable), .read_address(read_address), .read_enable(read_enable), .read_data(dob4));

    // references, one word per address of each width
    reg [35:0] reference36 [0:511];
    reg [17:0] reference18 [0:1023];
    reg [8:0]  reference9  [0:2047];
    reg [3:0]  reference4  [0:4095];
    integer    index, round;
    reg [35:0] flip;

    initial begin
        for (index = 0; index < 4096; index = index + 1) begin
            if (index < 512)  reference36[index] = 36'd0;
            if (index < 1024) reference18[index] = 18'd0;
            if (index < 2048) reference9[index]  = 9'd0;
            reference4[index] = 4'd0;
        end
        write_enable = 1'b0;
        read_enable  = 1'b0;
        write_address = 14'd0;
        read_address  = 14'd0;
        write_data    = 36'd0;
        flip = (plant == 1) ? 36'd1 : 36'd0;

        // A read and a random write on every cycle, checked when the two
        // words differ, because the design never reads the word it writes.
        // The first reads see the initial contents, which must be zero.
        for (round = 0; round < 3000; round = round + 1) begin
            @(negedge clk);
            write_enable  = ($random(seed) & 1) && round > 200;
            read_enable   = 1'b1;
            write_address = $random(seed);
            read_address  = $random(seed);
            write_data    = {$random(seed), $random(seed)};
            @(posedge clk);
            #1;
            if (write_address[13:5] != read_address[13:5]) begin
                compare({dob36, doa36}, reference36[read_address[13:5]] ^ flip, "DP16KD 36");
                compare(dob18, reference18[read_address[13:4]], "DP16KD 18");
                compare(dob9, {9'd0, reference9[read_address[13:3]]}, "DP16KD 9");
                compare(dob4, {14'd0, reference4[read_address[13:2]]}, "DP16KD 4");
            end
            if (write_enable) begin
                reference36[write_address[13:5]] = write_data;
                reference18[write_address[13:4]] = write_data[17:0];
                reference9[write_address[13:3]]  = write_data[8:0];
                reference4[write_address[13:2]]  = write_data[3:0];
            end
        end

        // plant 2 writes at an unknown address, which the model must report
        if (plant == 2) begin
            @(negedge clk);
            write_enable  = 1'b1;
            write_address = 14'bx;
            @(negedge clk);
            write_enable  = 1'b0;
        end
    end

    // ========================================================================
    // Multiplier
    // ========================================================================
    reg  [17:0] a, b;
    reg         signed_a, signed_b;
    wire [35:0] p;

    MULT18X18D u_mult (
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
        .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
        .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
        .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
        .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
        .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]),
        .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
    );

    reg signed [36:0] operand_a, operand_b;
    reg signed [73:0] product;
    integer           trial;

    initial begin
        #100000;
        for (trial = 0; trial < 2000; trial = trial + 1) begin
            a = $random(seed);
            b = $random(seed);
            {signed_a, signed_b} = trial % 4;
            #1;
            operand_a = signed_a ? {{19{a[17]}}, a} : {19'd0, a};
            operand_b = signed_b ? {{19{b[17]}}, b} : {19'd0, b};
            product   = operand_a * operand_b;
            compare(p, product[35:0], "MULT18X18D");
        end
        $display("cell_models: %0d checks, %0d errors", checks, errors);
        $display("cell_models: %0s", errors == 0 && checks > 0 ? "pass" : "FAIL");
        $finish;
    end

endmodule

// ============================================================================
// Narrow block RAM port pair, as synthesis connects it
// ============================================================================
module ram_port #(
    parameter WIDTH = 18
) (
    input  wire        clk,
    input  wire [13:0] write_address,
    input  wire [17:0] write_data,
    input  wire        write_enable,
    input  wire [13:0] read_address,
    input  wire        read_enable,
    output wire [17:0] read_data
);

    // 18 bits take their byte enables on address bits 1 and 0
    wire [13:0] port_a = (WIDTH == 18) ? {write_address[13:4], 4'b0011} : write_address;
    wire [13:0] port_b = (WIDTH == 18) ? {read_address[13:4], 4'b0000} : read_address;

    DP16KD #(.DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .WRITEMODE_A("READBEFOREWRITE"),
             .WRITEMODE_B("READBEFOREWRITE")) u_ram (
        .ADA13(port_a[13]), .ADA12(port_a[12]), .ADA11(port_a[11]), .ADA10(port_a[10]), .ADA9(port_a[9]),
        .ADA8(port_a[8]), .ADA7(port_a[7]), .ADA6(port_a[6]), .ADA5(port_a[5]), .ADA4(port_a[4]),
        .ADA3(port_a[3]), .ADA2(port_a[2]), .ADA1(port_a[1]), .ADA0(port_a[0]),
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
        .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
        .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
        .DIA1(write_data[1]), .DIA0(write_data[0]),
        .CLKA(clk), .CEA(1'b1), .WEA(write_enable), .OCEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADB13(port_b[13]), .ADB12(port_b[12]), .ADB11(port_b[11]), .ADB10(port_b[10]), .ADB9(port_b[9]),
        .ADB8(port_b[8]), .ADB7(port_b[7]), .ADB6(port_b[6]), .ADB5(port_b[5]), .ADB4(port_b[4]),
        .ADB3(port_b[3]), .ADB2(port_b[2]), .ADB1(port_b[1]), .ADB0(port_b[0]),
        .CLKB(clk), .CEB(read_enable), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(read_data[17]), .DOB16(read_data[16]), .DOB15(read_data[15]), .DOB14(read_data[14]),
        .DOB13(read_data[13]), .DOB12(read_data[12]), .DOB11(read_data[11]), .DOB10(read_data[10]),
        .DOB9(read_data[9]), .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
        .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]), .DOB2(read_data[2]),
        .DOB1(read_data[1]), .DOB0(read_data[0])
    );

endmodule
