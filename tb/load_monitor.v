// ============================================================================
// load_monitor.v : engine occupancy and link payload at the pins
// ============================================================================
`timescale 1ns/1ps
module load_monitor #(
    parameter real SAMPLE_DELAY = 0.5
) (
    input wire       core_clk,
    input wire       seg_valid,
    input wire       seg_first,
    input wire [3:0] engine_busy,
    input wire       link_clk,
    input wire       link_data
);

    // ========================================================================
    // Engine occupancy
    // ========================================================================
    // The window runs from the first sample with seg_first to the last one,
    // so it holds whole replay periods and the gaps between them.
    reg  [63:0] core_cycles = 64'd0;
    reg  [63:0] busy_cycles [0:3];
    reg  [63:0] window_start_cycle = 64'd0, window_end_cycle = 64'd0;
    reg  [63:0] window_start_busy [0:3];
    reg  [63:0] window_end_busy   [0:3];
    reg  [63:0] samples = 64'd0, window_start_samples = 64'd0, window_end_samples = 64'd0;
    integer     segment_starts = 0;
    integer     e;

    initial
        for (e = 0; e < 4; e = e + 1) begin
            busy_cycles[e]       = 64'd0;
            window_start_busy[e] = 64'd0;
            window_end_busy[e]   = 64'd0;
        end

    always @(posedge core_clk) begin
        if (seg_valid && seg_first) begin
            if (segment_starts == 0) begin
                window_start_cycle   = core_cycles;
                window_start_samples = samples;
                for (e = 0; e < 4; e = e + 1) window_start_busy[e] = busy_cycles[e];
            end
            window_end_cycle   = core_cycles;
            window_end_samples = samples;
            for (e = 0; e < 4; e = e + 1) window_end_busy[e] = busy_cycles[e];
            segment_starts = segment_starts + 1;
        end
        core_cycles = core_cycles + 64'd1;
        if (seg_valid) samples = samples + 64'd1;
        for (e = 0; e < 4; e = e + 1)
            if (engine_busy[e] === 1'b1) busy_cycles[e] = busy_cycles[e] + 64'd1;
    end

    // ========================================================================
    // Link symbols
    // ========================================================================
    // Bits are sampled as the link receiver samples them.  Symbols are
    // aligned on every K28.5, and only the control symbols and the frame
    // type byte are told apart, which is enough to count 64-bit items.
    localparam [9:0] K28_5_NEG = 10'b0011111010, K28_5_POS = 10'b1100000101;
    localparam [9:0] K27_7_NEG = 10'b1101101000, K27_7_POS = 10'b0010010111;
    localparam [9:0] K29_7_NEG = 10'b1011101000, K29_7_POS = 10'b0100010111;
    localparam [9:0] TYPE_RECORD = 10'b0100110101;  // D18.2, 0x52
    localparam [9:0] TYPE_MARKER = 10'b1011000101;  // D13.2, 0x4D

    reg  [9:0]  shift = 10'd0;
    integer     phase = -1;
    integer     realignments = 0;
    reg         in_frame = 1'b0;
    reg [9:0]   frame_type = 10'd0;
    integer     frame_symbols = 0;
    integer     symbols = 0, frame_symbols_total = 0;
    integer     record_frames = 0, marker_frames = 0, bad_frames = 0;
    integer     records = 0, markers = 0;
    realtime    first_marker_time = 0.0, last_marker_time = 0.0;
    integer     first_marker_items = 0, last_marker_items = 0;
    integer     first_marker_symbols = 0, last_marker_symbols = 0;
    integer     first_marker_frame_symbols = 0, last_marker_frame_symbols = 0;
    integer     items;

    task end_frame;
        begin
            items = (frame_symbols - 5) / 8;
            if (frame_type == TYPE_MARKER && frame_symbols == 13) begin
                marker_frames = marker_frames + 1;
                markers       = markers + 1;
                if (marker_frames == 1) begin
                    first_marker_time          = $realtime;
                    first_marker_items         = records + markers;
                    first_marker_symbols       = symbols;
                    first_marker_frame_symbols = frame_symbols_total;
                end
                last_marker_time          = $realtime;
                last_marker_items         = records + markers;
                last_marker_symbols       = symbols;
                last_marker_frame_symbols = frame_symbols_total;
            end else if (frame_type == TYPE_RECORD && frame_symbols >= 13 && frame_symbols <= 69 &&
                         (frame_symbols - 5) % 8 == 0) begin
                record_frames = record_frames + 1;
                records       = records + items;
            end else begin
                bad_frames = bad_frames + 1;
            end
        end
    endtask

    task take_symbol;
        input [9:0] code;
        begin
            symbols = symbols + 1;
            if (code == K27_7_NEG || code == K27_7_POS) begin
                if (in_frame) bad_frames = bad_frames + 1;
                in_frame      = 1'b1;
                frame_symbols = 0;
                frame_symbols_total = frame_symbols_total + 1;
            end else if (in_frame) begin
                frame_symbols_total = frame_symbols_total + 1;
                if (code == K29_7_NEG || code == K29_7_POS) begin
                    in_frame = 1'b0;
                    end_frame;
                end else if (code == K28_5_NEG || code == K28_5_POS) begin
                    in_frame   = 1'b0;
                    bad_frames = bad_frames + 1;
                end else begin
                    if (frame_symbols == 0) frame_type = code;
                    frame_symbols = frame_symbols + 1;
                end
            end
        end
    endtask

    always @(link_clk) begin
        #(SAMPLE_DELAY);
        shift = {shift[8:0], link_data === 1'b1};
        if (phase >= 0) phase = (phase + 1) % 10;
        if (shift == K28_5_NEG || shift == K28_5_POS) begin
            if (phase > 0) realignments = realignments + 1;
            phase = 0;
        end
        if (phase == 0) take_symbol(shift);
    end

    // ========================================================================
    // Results
    // ========================================================================
    task finish;
        begin
            $display("load_monitor: core window cycles %0d samples %0d segments %0d",
                     window_end_cycle - window_start_cycle, window_end_samples - window_start_samples,
                     segment_starts > 0 ? segment_starts - 1 : 0);
            for (e = 0; e < 4; e = e + 1)
                $display("load_monitor: engine %0d busy cycles %0d", e, window_end_busy[e] - window_start_busy[e]);
            $display("load_monitor: link window ns %0.3f items %0d symbols %0d frame symbols %0d",
                     last_marker_time - first_marker_time, last_marker_items - first_marker_items,
                     last_marker_symbols - first_marker_symbols,
                     last_marker_frame_symbols - first_marker_frame_symbols);
            $display("load_monitor: link frames records %0d markers %0d record frames %0d bad frames %0d realignments %0d",
                     records, markers, record_frames, bad_frames, realignments);
        end
    endtask

endmodule
