// ============================================================================
// DP16KD.v : ECP5 block RAM, simulation model
// ============================================================================
// The modes that synthesis writes are modelled: both ports of one width (1,
// 2, 4, 9 or 18, or 36 with port A writing and port B reading {DOB, DOA}),
// no output register and chip selects that match CSDECODE.  Any other
// setting stops the simulation.  The array starts from INITVAL and the
// outputs from zero, as the configured device does.  Not modelled: the
// clock-to-out delay and collisions of the two ports on one address, which
// the design never makes.
//
// The array is 1,024 rows of 18 bits.  A 36-bit word takes rows 2a and
// 2a + 1, a 9-bit word half a row, and 1, 2 and 4-bit words the 16 bits of
// a row other than bits 8 and 17.
`timescale 1ns / 1ps
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00       = 320'h0,
    parameter [319:0] INITVAL_01       = 320'h0,
    parameter [319:0] INITVAL_02       = 320'h0,
    parameter [319:0] INITVAL_03       = 320'h0,
    parameter [319:0] INITVAL_04       = 320'h0,
    parameter [319:0] INITVAL_05       = 320'h0,
    parameter [319:0] INITVAL_06       = 320'h0,
    parameter [319:0] INITVAL_07       = 320'h0,
    parameter [319:0] INITVAL_08       = 320'h0,
    parameter [319:0] INITVAL_09       = 320'h0,
    parameter [319:0] INITVAL_0A       = 320'h0,
    parameter [319:0] INITVAL_0B       = 320'h0,
    parameter [319:0] INITVAL_0C       = 320'h0,
    parameter [319:0] INITVAL_0D       = 320'h0,
    parameter [319:0] INITVAL_0E       = 320'h0,
    parameter [319:0] INITVAL_0F       = 320'h0,
    parameter [319:0] INITVAL_10       = 320'h0,
    parameter [319:0] INITVAL_11       = 320'h0,
    parameter [319:0] INITVAL_12       = 320'h0,
    parameter [319:0] INITVAL_13       = 320'h0,
    parameter [319:0] INITVAL_14       = 320'h0,
    parameter [319:0] INITVAL_15       = 320'h0,
    parameter [319:0] INITVAL_16       = 320'h0,
    parameter [319:0] INITVAL_17       = 320'h0,
    parameter [319:0] INITVAL_18       = 320'h0,
    parameter [319:0] INITVAL_19       = 320'h0,
    parameter [319:0] INITVAL_1A       = 320'h0,
    parameter [319:0] INITVAL_1B       = 320'h0,
    parameter [319:0] INITVAL_1C       = 320'h0,
    parameter [319:0] INITVAL_1D       = 320'h0,
    parameter [319:0] INITVAL_1E       = 320'h0,
    parameter [319:0] INITVAL_1F       = 320'h0,
    parameter [319:0] INITVAL_20       = 320'h0,
    parameter [319:0] INITVAL_21       = 320'h0,
    parameter [319:0] INITVAL_22       = 320'h0,
    parameter [319:0] INITVAL_23       = 320'h0,
    parameter [319:0] INITVAL_24       = 320'h0,
    parameter [319:0] INITVAL_25       = 320'h0,
    parameter [319:0] INITVAL_26       = 320'h0,
    parameter [319:0] INITVAL_27       = 320'h0,
    parameter [319:0] INITVAL_28       = 320'h0,
    parameter [319:0] INITVAL_29       = 320'h0,
    parameter [319:0] INITVAL_2A       = 320'h0,
    parameter [319:0] INITVAL_2B       = 320'h0,
    parameter [319:0] INITVAL_2C       = 320'h0,
    parameter [319:0] INITVAL_2D       = 320'h0,
    parameter [319:0] INITVAL_2E       = 320'h0,
    parameter [319:0] INITVAL_2F       = 320'h0,
    parameter [319:0] INITVAL_30       = 320'h0,
    parameter [319:0] INITVAL_31       = 320'h0,
    parameter [319:0] INITVAL_32       = 320'h0,
    parameter [319:0] INITVAL_33       = 320'h0,
    parameter [319:0] INITVAL_34       = 320'h0,
    parameter [319:0] INITVAL_35       = 320'h0,
    parameter [319:0] INITVAL_36       = 320'h0,
    parameter [319:0] INITVAL_37       = 320'h0,
    parameter [319:0] INITVAL_38       = 320'h0,
    parameter [319:0] INITVAL_39       = 320'h0,
    parameter [319:0] INITVAL_3A       = 320'h0,
    parameter [319:0] INITVAL_3B       = 320'h0,
    parameter [319:0] INITVAL_3C       = 320'h0,
    parameter [319:0] INITVAL_3D       = 320'h0,
    parameter [319:0] INITVAL_3E       = 320'h0,
    parameter [319:0] INITVAL_3F       = 320'h0,
    parameter INIT_DATA           = "STATIC"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // ========================================================================
    // Settings
    // ========================================================================
    localparam WIDTH = DATA_WIDTH_A;
    localparam WIDE  = (WIDTH == 36);

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B ||
            (WIDTH != 1 && WIDTH != 2 && WIDTH != 4 && WIDTH != 9 && WIDTH != 18 && WIDTH != 36))
            $fatal(1, "DP16KD model %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model %m: output registers are not modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model %m: inverted clocks are not modelled");
    end

    // CSDECODE is "0bXYZ" with X for CS2
    function [2:0] decode(input [8*5-1:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    wire [17:0] di_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        sel_a = ({CSA2 === 1'b1, CSA1 === 1'b1, CSA0 === 1'b1} == decode(CSDECODE_A));
    wire        sel_b = ({CSB2 === 1'b1, CSB1 === 1'b1, CSB0 === 1'b1} == decode(CSDECODE_B));

    // ========================================================================
    // Array
    // ========================================================================
    reg [17:0] row [0:1023];
    integer    index;

    task load_initval(input integer slice, input [319:0] value);
        for (index = 0; index < 16; index = index + 1)
            row[slice * 16 + index] = value[index * 20 +: 18];
    endtask

    initial begin
        load_initval( 0, INITVAL_00);
        load_initval( 1, INITVAL_01);
        load_initval( 2, INITVAL_02);
        load_initval( 3, INITVAL_03);
        load_initval( 4, INITVAL_04);
        load_initval( 5, INITVAL_05);
        load_initval( 6, INITVAL_06);
        load_initval( 7, INITVAL_07);
        load_initval( 8, INITVAL_08);
        load_initval( 9, INITVAL_09);
        load_initval(10, INITVAL_0A);
        load_initval(11, INITVAL_0B);
        load_initval(12, INITVAL_0C);
        load_initval(13, INITVAL_0D);
        load_initval(14, INITVAL_0E);
        load_initval(15, INITVAL_0F);
        load_initval(16, INITVAL_10);
        load_initval(17, INITVAL_11);
        load_initval(18, INITVAL_12);
        load_initval(19, INITVAL_13);
        load_initval(20, INITVAL_14);
        load_initval(21, INITVAL_15);
        load_initval(22, INITVAL_16);
        load_initval(23, INITVAL_17);
        load_initval(24, INITVAL_18);
        load_initval(25, INITVAL_19);
        load_initval(26, INITVAL_1A);
        load_initval(27, INITVAL_1B);
        load_initval(28, INITVAL_1C);
        load_initval(29, INITVAL_1D);
        load_initval(30, INITVAL_1E);
        load_initval(31, INITVAL_1F);
        load_initval(32, INITVAL_20);
        load_initval(33, INITVAL_21);
        load_initval(34, INITVAL_22);
        load_initval(35, INITVAL_23);
        load_initval(36, INITVAL_24);
        load_initval(37, INITVAL_25);
        load_initval(38, INITVAL_26);
        load_initval(39, INITVAL_27);
        load_initval(40, INITVAL_28);
        load_initval(41, INITVAL_29);
        load_initval(42, INITVAL_2A);
        load_initval(43, INITVAL_2B);
        load_initval(44, INITVAL_2C);
        load_initval(45, INITVAL_2D);
        load_initval(46, INITVAL_2E);
        load_initval(47, INITVAL_2F);
        load_initval(48, INITVAL_30);
        load_initval(49, INITVAL_31);
        load_initval(50, INITVAL_32);
        load_initval(51, INITVAL_33);
        load_initval(52, INITVAL_34);
        load_initval(53, INITVAL_35);
        load_initval(54, INITVAL_36);
        load_initval(55, INITVAL_37);
        load_initval(56, INITVAL_38);
        load_initval(57, INITVAL_39);
        load_initval(58, INITVAL_3A);
        load_initval(59, INITVAL_3B);
        load_initval(60, INITVAL_3C);
        load_initval(61, INITVAL_3D);
        load_initval(62, INITVAL_3E);
        load_initval(63, INITVAL_3F);
    end

    function integer row_of(input [13:0] address);
        row_of = WIDE ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    // row bit of bit k of a 1, 2 or 4-bit word
    function integer narrow_bit(input [13:0] address, input integer k);
        integer data_bit;
        begin
            data_bit   = (address[3:0] / WIDTH) * WIDTH + k;
            narrow_bit = (data_bit < 8) ? data_bit : data_bit + 1;
        end
    endfunction

    // ========================================================================
    // Access
    // ========================================================================
    // address bits in use, and the byte enables of a write
    localparam [13:0] READ_BITS  = (WIDTH == 36) ? 14'h3fe0 : (WIDTH == 18) ? 14'h3ff0 : (WIDTH == 9) ? 14'h3ff8 :
                                   (WIDTH == 4)  ? 14'h3ffc : (WIDTH == 2)  ? 14'h3ffe : 14'h3fff;
    localparam [13:0] WRITE_BITS = READ_BITS | ((WIDTH == 36) ? 14'h000f : (WIDTH == 18) ? 14'h0003 : 14'h0000);

    function unknown(input [13:0] address, input [13:0] bits);
        unknown = (^(address & bits) === 1'bx);
    endfunction

    integer bad_writes = 0;

    // Byte enables sit on the low address bits at 18 and 36 bits.
    task write_word(input [13:0] address, input [35:0] data);
        integer base, k;
        begin
            base = row_of(address);
            if (unknown(address, WRITE_BITS)) begin
                bad_writes = bad_writes + 1;
                if (bad_writes == 1)
                    $display("DP16KD model %m: write at an unknown address at %0t", $time);
            end else if (WIDTH >= 18) begin
                if (address[0]) row[base][8:0]  <= data[8:0];
                if (address[1]) row[base][17:9] <= data[17:9];
                if (WIDE && address[2]) row[base + 1][8:0]  <= data[26:18];
                if (WIDE && address[3]) row[base + 1][17:9] <= data[35:27];
            end else if (WIDTH == 9) begin
                if (address[3]) row[base][17:9] <= data[8:0];
                else            row[base][8:0]  <= data[8:0];
            end else begin
                for (k = 0; k < WIDTH; k = k + 1)
                    row[base][narrow_bit(address, k)] <= data[k];
            end
        end
    endtask

    function [35:0] read_word(input [13:0] address);
        integer base, k;
        begin
            base      = row_of(address);
            read_word = 36'd0;
            if (unknown(address, READ_BITS))
                read_word = {36{1'bx}};
            else if (WIDE)
                read_word = {row[base + 1], row[base]};
            else if (WIDTH == 18)
                read_word[17:0] = row[base];
            else if (WIDTH == 9)
                read_word[8:0] = address[3] ? row[base][17:9] : row[base][8:0];
            else
                for (k = 0; k < WIDTH; k = k + 1)
                    read_word[k] = row[base][narrow_bit(address, k)];
        end
    endfunction

    // ========================================================================
    // Ports
    // ========================================================================
    // A read takes the array before the writes of its time step, which are
    // nonblocking.  At 36 bits port A only writes and port B drives both
    // output buses.
    reg [17:0] do_a = 18'd0, do_b = 18'd0;
    reg [35:0] word;
    wire       async_reset = (RESETMODE == "ASYNC");

    always @(posedge CLKA or posedge RSTA) begin
        if (RSTA === 1'b1 && (async_reset || CLKA === 1'b1)) begin
            if (!WIDE) do_a <= 18'd0;
        end else if (CEA === 1'b1 && sel_a) begin
            if (WEA === 1'b1) begin
                word = read_word(ad_a);
                write_word(ad_a, WIDE ? {di_b, di_a} : {18'd0, di_a});
                if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
                    do_a <= di_a;
                else if (!WIDE && WRITEMODE_A == "READBEFOREWRITE")
                    do_a <= word[17:0];
            end else if (!WIDE) begin
                word = read_word(ad_a);
                do_a <= (WEA === 1'b0) ? word[17:0] : 18'bx;
            end
        end
    end

    always @(posedge CLKB or posedge RSTB) begin
        if (RSTB === 1'b1 && (async_reset || CLKB === 1'b1)) begin
            do_b <= 18'd0;
            if (WIDE) do_a <= 18'd0;
        end else if (CEB === 1'b1 && sel_b) begin
            word = read_word(ad_b);
            if (WEB === 1'b1 && !WIDE) begin
                write_word(ad_b, {18'd0, di_b});
                if (WRITEMODE_B == "WRITETHROUGH")
                    do_b <= di_b;
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    do_b <= word[17:0];
            end else if (WEB === 1'b0 || WIDE) begin
                do_b <= WIDE ? word[35:18] : word[17:0];
                if (WIDE) do_a <= word[17:0];
            end else begin
                do_b <= 18'bx;
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

endmodule
