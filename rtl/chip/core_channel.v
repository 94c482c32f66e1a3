// ============================================================================
// core_channel.v : baseline, trigger and circular buffer of one channel
// ============================================================================
module core_channel (
    input  wire        clk,
    input  wire        rst_n,

    // sample of stage q
    input  wire        q_valid,
    input  wire [11:0] q_sample,
    input  wire        q_restart,
    input  wire        q_last,
    input  wire        q_early,
    input  wire [11:0] threshold,
    input  wire [11:0] rearm,

    // active configuration of stage b
    input  wire        b_layer,
    input  wire [2:0]  b_slot,
    input  wire [9:0]  b_index,

    // request of stage t
    output reg         request,
    output reg  [2:0]  request_offset,
    output reg         request_pileup,
    output reg         request_layer,
    output reg  [2:0]  request_slot,
    output wire [7:0]  claim,
    output reg  [1:0]  edge_increment,
    output reg         pileup_increment,

    // window read
    input  wire        rd_en,
    input  wire [9:0]  rd_addr,
    output reg  [12:0] rd_data
);

    // ========================================================================
    // Stage p: threshold differences
    // ========================================================================
    reg  [2:0]        settling;
    reg               p_valid;
    reg  [11:0]       p_sample;
    reg               p_restart;
    reg               p_last;
    reg               p_early;
    reg               p_open;
    reg               p_forced;
    reg  signed [13:0] p_over;
    reg  signed [13:0] p_under;

    // The accumulator reads x_(n-6), so it is frozen for n = 1 to 5 and, from
    // n = 6 on, updated when not held or, before n = 16, in any case.
    wire settled = (settling == 3'd6);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settling <= 3'd0;
        else if (q_valid)
            settling <= q_restart ? 3'd1 : (settled ? 3'd6 : settling + 3'd1);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid   <= 1'b0;
            p_restart <= 1'b0;
            p_last    <= 1'b0;
            p_early   <= 1'b0;
            p_open    <= 1'b0;
            p_forced  <= 1'b0;
            p_sample  <= 12'd0;
            p_over    <= 14'sd0;
            p_under   <= 14'sd0;
        end else begin
            p_valid   <= q_valid;
            p_restart <= q_restart;
            p_last    <= q_last;
            p_early   <= q_early;
            p_open    <= !q_restart && settled;
            p_forced  <= !q_restart && settled && q_early;
            p_sample  <= q_sample;
            p_over    <= $signed({2'b00, q_sample}) - $signed({2'b00, threshold});
            p_under   <= $signed({2'b00, q_sample}) - $signed({2'b00, rearm});
        end
    end

    // samples x_(n-1) to x_(n-6) of the sample in stage p
    reg  [71:0] history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history <= 72'd0;
        else if (p_valid)
            history <= {history[59:0], p_sample};
    end

    // ========================================================================
    // Stage b: baseline and hold
    // ========================================================================
    reg  [15:0] accumulator;
    reg  [4:0]  hold;

    wire [11:0]        baseline = accumulator[15:4];
    wire signed [13:0] level    = $signed({2'b00, baseline});
    wire signed [12:0] diff     = $signed({1'b0, p_sample}) - $signed({1'b0, baseline});
    wire               above    = !p_restart && (p_over >= level);
    wire               below    = !p_restart && (p_under < level);
    wire               held     = above || (hold != 5'd0);
    wire [11:0]        delayed  = history[71:60];
    wire [15:0]        decayed  = accumulator - {4'd0, baseline} + {4'd0, delayed};

    reg               b_valid;
    reg               b_restart;
    reg               b_last;
    reg               b_early;
    reg               b_above;
    reg               b_below;
    reg  signed [12:0] b_diff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 16'd0;
            hold        <= 5'd0;
        end else if (p_valid) begin
            if (p_restart) begin
                accumulator <= {p_sample, 4'd0};
                hold        <= 5'd0;
            end else begin
                if (above)
                    hold <= 5'd30;
                else if (hold != 5'd0)
                    hold <= hold - 5'd1;
                if (p_forced || (p_open && !held))
                    accumulator <= decayed;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid   <= 1'b0;
            b_restart <= 1'b0;
            b_last    <= 1'b0;
            b_early   <= 1'b0;
            b_above   <= 1'b0;
            b_below   <= 1'b0;
            b_diff    <= 13'sd0;
        end else begin
            b_valid   <= p_valid;
            b_restart <= p_restart;
            b_last    <= p_last;
            b_early   <= p_early;
            b_above   <= above;
            b_below   <= below;
            b_diff    <= p_restart ? 13'sd0 : diff;
        end
    end

    // ========================================================================
    // Circular buffer
    // ========================================================================
    wire [12:0] buffer_data;

    cell_sram_2p #(
        .WIDTH      (13),
        .ADDR_WIDTH (10),
        .STYLE      ("block")
    ) window_buffer (
        .wr_clk  (clk),
        .wr_en   (b_valid),
        .wr_addr (b_index),
        .wr_data (b_diff),
        .rd_clk  (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (buffer_data)
    );

    // The read data is registered beside the memory, ahead of the window
    // bus multiplexer in the middle of the die.
    always @(posedge clk)
        rd_data <= buffer_data;

    // ========================================================================
    // Stage t: trigger, pile-up, edge rules and peak search
    // ========================================================================
    reg               armed;
    reg               pending;
    reg  [3:0]        age;
    reg               suppressed;
    reg               pileup;
    reg  signed [12:0] peak;
    reg  [2:0]        offset;
    reg               layer;
    reg  [2:0]        slot;

    wire       ending   = pending && (age == 4'd14);
    wire       ongoing  = pending && !ending;
    wire       crossing = armed && b_above;
    wire [3:0] next_age = age + 4'd1;
    wire       starting = !ongoing && crossing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed            <= 1'b0;
            pending          <= 1'b0;
            age              <= 4'd0;
            suppressed       <= 1'b0;
            pileup           <= 1'b0;
            peak             <= 13'sd0;
            offset           <= 3'd0;
            layer            <= 1'b0;
            slot             <= 3'd0;
            request          <= 1'b0;
            request_offset   <= 3'd0;
            request_pileup   <= 1'b0;
            request_layer    <= 1'b0;
            request_slot     <= 3'd0;
            edge_increment   <= 2'd0;
            pileup_increment <= 1'b0;
        end else begin
            request          <= 1'b0;
            edge_increment   <= 2'd0;
            pileup_increment <= 1'b0;
            if (b_valid) begin
                if (b_restart) begin
                    armed          <= 1'b1;
                    pending        <= 1'b0;
                    edge_increment <= {1'b0, pending};
                end else begin
                    armed <= armed ? !b_above : b_below;

                    // end of the trigger at n + 15
                    if (ending) begin
                        pending        <= 1'b0;
                        request        <= !suppressed;
                        request_offset <= offset;
                        request_pileup <= pileup;
                        request_layer  <= layer;
                        request_slot   <= slot;
                    end

                    // pile-up and peak of a pending trigger
                    if (ongoing) begin
                        age <= next_age;
                        if (crossing) begin
                            pileup           <= 1'b1;
                            pileup_increment <= 1'b1;
                        end
                        if (next_age <= 4'd5 && b_diff > peak) begin
                            peak   <= b_diff;
                            offset <= next_age[2:0];
                        end
                        if (b_last)
                            pending <= 1'b0;
                    end

                    // new trigger
                    if (starting) begin
                        pending    <= !b_last;
                        age        <= 4'd0;
                        suppressed <= b_early;
                        pileup     <= 1'b0;
                        peak       <= b_diff;
                        offset     <= 3'd0;
                        layer      <= b_layer;
                        slot       <= b_slot;
                    end

                    edge_increment <= {1'b0, ending && suppressed}
                                    + {1'b0, ongoing && b_last}
                                    + {1'b0, starting && b_last};
                end
            end
        end
    end

    // slot claims of the pending trigger and the request
    assign claim = ({7'd0, pending} << slot) | ({7'd0, request} << request_slot);

endmodule
