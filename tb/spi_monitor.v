// ============================================================================
// spi_monitor.v : ADC SPI words at the pins against an expected list
// ============================================================================
// Each line of the expected file (+spi_expect) is one word: the ADC (A or
// B), the host event code at the word's end, the 24-bit word and the 16 data
// bits seen on MISO, all but the ADC in hexadecimal; '#' starts a comment.
// The words of each ADC are compared in order.
`timescale 1ns / 1ps
module spi_monitor (
    input  wire        spi_sclk,
    input  wire        spi_mosi,
    input  wire        spi_miso,
    input  wire [1:0]  spi_cs_n,
    input  wire [1:0]  adc_reset_n,
    input  wire [31:0] event_code
);

    localparam MAX_WORDS = 256;

    // ---- expected words ----------------------------------------------------
    reg [8*256-1:0] expect_file;
    reg [23:0]      expect_word  [0:2*MAX_WORDS-1];
    reg [15:0]      expect_miso  [0:2*MAX_WORDS-1];
    integer         expect_event [0:2*MAX_WORDS-1];
    integer         expect_count [0:1];
    reg             expecting;
    integer         fd, fields, character, side;
    reg [8*8-1:0]   adc_name;
    integer         event_value, word_value, miso_value;

    initial begin
        expect_count[0] = 0;
        expect_count[1] = 0;
        expecting       = $value$plusargs("spi_expect=%s", expect_file);
        if (expecting) begin
            fd = $fopen(expect_file, "r");
            if (fd == 0)
                $fatal(1, "spi_monitor: cannot open %0s", expect_file);
            character = $fgetc(fd);
            while (character != -1) begin
                if (character == "#" || character == " " || character == 9 || character == 10 ||
                    character == 13) begin
                    if (character == "#")
                        while (character != 10 && character != -1)
                            character = $fgetc(fd);
                    character = $fgetc(fd);
                end else begin
                    fields = $ungetc(character, fd);
                    fields = $fscanf(fd, "%s %h %h %h", adc_name, event_value, word_value, miso_value);
                    side   = (adc_name == "A") ? 0 : ((adc_name == "B") ? 1 : -1);
                    if (fields != 4 || side < 0 || expect_count[side] == MAX_WORDS)
                        $fatal(1, "spi_monitor: unparsed line in %0s after %0d words", expect_file,
                               expect_count[0] + expect_count[1]);
                    expect_word[side*MAX_WORDS + expect_count[side]]  = word_value[23:0];
                    expect_miso[side*MAX_WORDS + expect_count[side]]  = miso_value[15:0];
                    expect_event[side*MAX_WORDS + expect_count[side]] = event_value;
                    expect_count[side] = expect_count[side] + 1;
                    character = $fgetc(fd);
                end
            end
            $fclose(fd);
            $display("spi_monitor: %0d words for ADC A and %0d for ADC B from %0s",
                     expect_count[0], expect_count[1], expect_file);
        end
    end

    // ---- words at the pins -------------------------------------------------
    // The pins are watched from the release of the ADC resets on.  Before
    // the first sup edge has reset the controller, a two-state simulator
    // shows both chip selects low.
    reg watching = 1'b0;

    always @(adc_reset_n)
        if (adc_reset_n === 2'b11)
            watching = 1'b1;

    reg [23:0] mosi_bits;
    reg [15:0] miso_bits;
    integer    bits, selected, undriven;
    integer    words [0:1];
    integer    errors = 0;
    integer    index;

    initial begin
        words[0] = 0;
        words[1] = 0;
        bits     = 0;
        selected = -1;
    end

    always @(spi_cs_n) begin
        if (!watching) begin
            selected = -1;
        end else if (spi_cs_n === 2'b00) begin
            $display("spi_monitor: FAIL both chip selects low at %0.3f us", $realtime / 1000.0);
            errors = errors + 1;
        end else if (spi_cs_n === 2'b10 || spi_cs_n === 2'b01) begin
            selected = spi_cs_n[0] ? 1 : 0;
            bits     = 0;
            undriven = 0;
        end else if (spi_cs_n === 2'b11 && selected >= 0) begin
            check_word(selected);
            selected = -1;
        end
    end

    always @(posedge spi_sclk) begin
        if (selected >= 0) begin
            mosi_bits = {mosi_bits[22:0], spi_mosi};
            miso_bits = {miso_bits[14:0], spi_miso};
            bits      = bits + 1;
            if (spi_miso !== 1'b0 && spi_miso !== 1'b1 && undriven == 0) begin
                $display("spi_monitor: FAIL MISO undriven from bit %0d of a word to ADC %s at %0.3f us",
                         bits, selected ? "B" : "A", $realtime / 1000.0);
                errors   = errors + 1;
                undriven = 1;
            end
        end
    end

    task check_word;
        input integer adc;
        begin
            $display("spi_monitor: %0.3f us ADC %s event %0d word %06h miso %04h",
                     $realtime / 1000.0, adc ? "B" : "A", event_code, mosi_bits, miso_bits);
            if (bits != 24) begin
                $display("spi_monitor: FAIL %0d bits in a word to ADC %s", bits, adc ? "B" : "A");
                errors = errors + 1;
            end else if (expecting) begin
                index = adc * MAX_WORDS + words[adc];
                if (words[adc] >= expect_count[adc]) begin
                    $display("spi_monitor: FAIL word %0d of ADC %s is not expected", words[adc],
                             adc ? "B" : "A");
                    errors = errors + 1;
                end else if (mosi_bits !== expect_word[index] || miso_bits !== expect_miso[index]
                             || event_code != expect_event[index]) begin
                    $display("spi_monitor: FAIL word %0d of ADC %s, expected event %0d word %06h miso %04h",
                             words[adc], adc ? "B" : "A", expect_event[index], expect_word[index],
                             expect_miso[index]);
                    errors = errors + 1;
                end
            end
            words[adc] = words[adc] + 1;
        end
    endtask

    // ---- end of run --------------------------------------------------------
    task finish;
        begin
            $display("tb: spi words %0d (A) %0d (B), expected %0d %0d, failures %0d",
                     words[0], words[1], expect_count[0], expect_count[1], errors);
            if (!watching) begin
                $display("spi_monitor: FAIL the ADC resets were never released");
                errors = errors + 1;
            end
            if (expecting && (words[0] != expect_count[0] || words[1] != expect_count[1]))
                errors = errors + 1;
            if (errors != 0)
                $fatal(1, "spi_monitor: %0d failures", errors);
        end
    endtask

endmodule
