// ============================================================================
// adc_model.v : behavioral octal ADC with two-wire LVDS output
// ============================================================================
// The sample taken at sample-clock rising edge n is line n mod DEPTH of the
// stimulus file (48 hex digits, channel 15 leftmost).  Its frame starts at
// the pins L_ADC edges later plus output_delay, the bit clock edges centred
// in the bits.  output_delay, drift_per_us, lane_skew, lanes_stopped and the
// frame error controls are variables that a testbench may change at any time.
// lanes_stopped holds the bit clock, the frame lane and the data lanes from
// the next sample edge on, after the frames already on their way, and
// last_bit_clock_edge gives the time of the last edge sent.  Frames
// are scheduled one edge early with one 12.5 ns period added, so lanes with
// a negative skew stay causal; the sample clock must therefore run at 80 MHz.
`timescale 1ns / 1fs
module adc_model #(
    parameter        FIRST_CHANNEL  = 0,
    parameter        DEPTH          = 4096,
    parameter        STIMULUS_FILE  = "capture_stimulus.hex",
    parameter        L_ADC          = 10,
    parameter real   T_PD           = 3.5,
    parameter real   T_DO           = 20.0,
    parameter        SEED           = 1
) (
    input  wire        sample_clk,
    input  wire        reset_n,

    // SPI slave
    input  wire        spi_sclk,
    input  wire        spi_mosi,
    input  wire        spi_cs_n,
    output wire        spi_miso,

    // lanes: 2c is wire 0 of channel c, 2c + 1 wire 1
    output reg  [15:0] data,
    output reg         dclk,
    output reg         fclk
);

    localparam real UI = 12.5 / 6.0;

    // ---- stimulus ----------------------------------------------------------
    reg [191:0] stimulus [0:DEPTH-1];
    initial $readmemh(STIMULUS_FILE, stimulus);

    // ---- run-time controls -------------------------------------------------
    real    output_delay;
    real    drift_per_us;
    real    drift;
    real    lane_skew [0:16];
    real    dclk_skew;
    integer frame_error_count;
    reg     lanes_stopped;
    real    last_bit_clock_edge;
    integer seed;
    integer edge_index;
    integer lane;

    initial begin
        output_delay      = T_PD;
        drift_per_us      = 0.0;
        drift             = 0.0;
        dclk_skew         = 0.0;
        frame_error_count = 0;
        lanes_stopped     = 1'b0;
        last_bit_clock_edge = 0.0;
        seed              = SEED;
        edge_index              = -1;
        for (lane = 0; lane < 17; lane = lane + 1)
            lane_skew[lane] = 0.0;
        data = 16'd0;
        dclk = 1'b0;
        fclk = 1'b0;
    end

    // ---- SPI registers -----------------------------------------------------
    // Register 0x00 holds the software reset (bit 0, self-clearing) and the
    // readout bit (bit 1).  In readout mode every frame returns the addressed
    // register on MISO in its 16 data bits, and only writes to 0x00 count.
    reg  [15:0] register_file [0:255];
    wire [15:0] pattern_register = register_file[8'h25];
    wire [15:0] custom_register  = register_file[8'h26];
    wire        readout          = register_file[8'h00][1];
    reg  [23:0] shift;
    reg  [15:0] readout_word;
    reg         miso_bit;
    integer     bit_count;
    integer     register_index;

    task clear_registers;
        for (register_index = 0; register_index < 256; register_index = register_index + 1)
            register_file[register_index] = 16'h0000;
    endtask

    initial begin
        clear_registers;
        shift        = 24'd0;
        readout_word = 16'h0000;
        miso_bit     = 1'b0;
        bit_count    = 0;
    end

    always @(negedge spi_cs_n) begin
        bit_count = 0;
        miso_bit  = 1'b0;
    end

    always @(posedge spi_sclk) begin
        if (!spi_cs_n) begin
            shift     = {shift[22:0], spi_mosi};
            bit_count = bit_count + 1;
            if (bit_count == 8)
                readout_word = readout ? register_file[shift[7:0]] : 16'h0000;
        end
    end

    // MISO changes T_DO after a falling SCLK edge, data bit 15 after the
    // eighth, so the controller can take each bit on the next rising edge.
    always @(negedge spi_sclk) begin
        if (!spi_cs_n && bit_count >= 8 && bit_count < 24) begin
            #(T_DO);
            miso_bit = readout_word[23 - bit_count];
        end
    end

    always @(posedge spi_cs_n) begin
        if (bit_count == 24) begin
            if (shift[23:16] == 8'h00) begin
                if (shift[0])
                    clear_registers;
                else
                    register_file[0] = shift[15:0] & 16'h0002;
            end else if (!readout) begin
                register_file[shift[23:16]] = shift[15:0];
            end
        end
    end

    always @(negedge reset_n)
        clear_registers;

    assign spi_miso = spi_cs_n ? 1'bz : miso_bit;

    // ---- sample pipeline and serializer ------------------------------------
    function [11:0] output_word;
        input integer channel;
        input integer sample_edge;
        reg   [191:0] line;
        begin
            if (pattern_register == 16'h0040)
                output_word = 12'hAAA;
            else if (pattern_register == 16'h0010)
                output_word = custom_register[15:4];
            else if (sample_edge < 0)
                output_word = 12'h800;
            else begin
                line        = stimulus[sample_edge % DEPTH];
                output_word = line[12*(FIRST_CHANNEL + channel) +: 12];
            end
        end
    endfunction

    reg [11:0] word [0:7];
    real       start;
    integer    channel, position, flip;
    reg        frame_bit;

    // ---- pattern history ---------------------------------------------------
    // For the last HISTORY samples: whether the ADC sent a test pattern in
    // place of the sample, and the pattern word.
    localparam HISTORY = 4096;
    reg        history_pattern [0:HISTORY-1];
    reg [11:0] history_word    [0:HISTORY-1];
    integer    history_sample;

    initial
        for (history_sample = 0; history_sample < HISTORY; history_sample = history_sample + 1) begin
            history_pattern[history_sample] = 1'b0;
            history_word[history_sample]    = 12'h000;
        end

    task note_history;
        input integer sample_edge;
        if (sample_edge >= 0) begin
            history_pattern[sample_edge % HISTORY] = (pattern_register == 16'h0040)
                                                  || (pattern_register == 16'h0010);
            history_word[sample_edge % HISTORY]    = word[0];
        end
    endtask

`ifndef VERILATOR
    // Each edge sends the frame of the sample taken L_ADC - 1 edges earlier,
    // starting one period plus output_delay later, with transport delays so
    // every bit keeps its own time.
    always @(posedge sample_clk) begin
        edge_index = edge_index + 1;
        drift      = drift + drift_per_us * 0.0125;
        start      = 12.5 + output_delay + drift;
        for (channel = 0; channel < 8; channel = channel + 1)
            word[channel] = output_word(channel, edge_index - (L_ADC - 1));
        note_history(edge_index - (L_ADC - 1));
        if (!lanes_stopped) begin
            for (position = 0; position < 6; position = position + 1) begin
                for (channel = 0; channel < 8; channel = channel + 1) begin
                    data[2*channel]     <= #(start + position * UI + lane_skew[2*channel])
                                           word[channel][11 - position];
                    data[2*channel + 1] <= #(start + position * UI + lane_skew[2*channel + 1])
                                           word[channel][5 - position];
                end
                frame_bit = (position < 3);
                if (frame_error_count > 0) begin
                    flip = $random(seed);
                    if (flip[3:0] == 4'd0) begin
                        frame_bit         = !frame_bit;
                        frame_error_count = frame_error_count - 1;
                    end
                end
                fclk <= #(start + position * UI + lane_skew[16]) frame_bit;
                dclk <= #(start + (position + 0.5) * UI + dclk_skew) (position % 2 == 0);
            end
            last_bit_clock_edge = $realtime + start + 5.5 * UI + dclk_skew;
        end
    end
`else
    // In Verilator a delayed nonblocking assignment holds its process for
    // the delay and takes the right-hand side only at its end, so the loop
    // above would lose bits and sample edges.  Here each edge writes the six
    // changes of every lane, in fs after the edge, to one of SLOTS slots, and
    // one process per lane and slot applies them.  Icarus gives the same
    // waveform with this form, but runs twice as long.
    // Lanes 0 to 15 are data, 16 the frame clock and 17 the bit clock.
    localparam LANES = 18;
    localparam SLOTS = 8;

    integer          change_fs    [0:LANES*SLOTS*6-1];
    reg              change_value [0:LANES*SLOTS*6-1];
    reg              change_kept  [0:LANES*SLOTS*6-1];
    reg  [LANES-1:0] queued_value = {LANES{1'b0}};
    integer          slot_frames  [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_written = {SLOTS{1'b0}};
    integer          slot         = 0;
    integer          slot_index;
    wire [LANES-1:0] lane_out;

    initial
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1)
            slot_frames[slot_index] = 0;

    // A bit equal to the one queued before it on its lane is marked, and
    // its process does not wake for it, because each wake is a time step.
    task queue_change;
        input integer lane_number;
        input real    delay;
        input         value;
        integer       index;
        begin
            index = (lane_number * SLOTS + slot) * 6 + position;
            change_fs[index]    = delay * 1.0e6;
            change_value[index] = value;
            change_kept[index]  = (value != queued_value[lane_number]);
            queued_value[lane_number] = value;
        end
    endtask

    always @(posedge sample_clk) begin
        edge_index = edge_index + 1;
        drift      = drift + drift_per_us * 0.0125;
        start      = 12.5 + output_delay + drift;
        for (channel = 0; channel < 8; channel = channel + 1)
            word[channel] = output_word(channel, edge_index - (L_ADC - 1));
        note_history(edge_index - (L_ADC - 1));
        if (!lanes_stopped) begin
            for (position = 0; position < 6; position = position + 1) begin
                for (channel = 0; channel < 8; channel = channel + 1) begin
                    queue_change(2*channel, start + position * UI + lane_skew[2*channel],
                                 word[channel][11 - position]);
                    queue_change(2*channel + 1, start + position * UI + lane_skew[2*channel + 1],
                                 word[channel][5 - position]);
                end
                frame_bit = (position < 3);
                if (frame_error_count > 0) begin
                    flip = $random(seed);
                    if (flip[3:0] == 4'd0) begin
                        frame_bit         = !frame_bit;
                        frame_error_count = frame_error_count - 1;
                    end
                end
                queue_change(16, start + position * UI + lane_skew[16], frame_bit);
                queue_change(17, start + (position + 0.5) * UI + dclk_skew, position % 2 == 0);
            end
            last_bit_clock_edge = $realtime + start + 5.5 * UI + dclk_skew;
            slot_frames[slot]  = slot_frames[slot] + 1;
            slot_written[slot] = !slot_written[slot];
            slot               = (slot + 1) % SLOTS;
        end
    end

    // A slot process starts in the time step of its edge and wakes only for
    // its own slot.
    genvar g, k;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            reg out = 1'b0;
            assign lane_out[g] = out;

            for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
                integer handled = 0;
                integer bit_number, index, done_fs;

                always begin
                    @(slot_written[k]);
                    handled = handled + 1;
                    done_fs = 0;
                    for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1) begin
                        index = (g * SLOTS + k) * 6 + bit_number;
                        if (change_kept[index]) begin
                            #((change_fs[index] - done_fs) * 1.0e-6) out <= change_value[index];
                            done_fs = change_fs[index];
                        end
                    end
                    if (slot_frames[k] != handled)
                        $fatal(1, "adc_model: more than %0d frames in flight", SLOTS);
                end
            end
        end
    endgenerate

    always @(lane_out)
        {dclk, fclk, data} = lane_out;
`endif

endmodule
