// ============================================================================
// core_engine.v : correlation search engine with its library
// ============================================================================
module core_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         keep_rst_n,

    // window bus, this engine only
    input  wire         win_valid,
    input  wire         win_first,
    input  wire [2:0]   win_slot,
    input  wire [12:0]  win_data,
    input  wire [25:0]  win_square,

    // library write, all engines at once
    input  wire [7:0]   lib_wr_en,
    input  wire [8:0]   lib_wr_addr,
    input  wire [35:0]  lib_wr_data,

    output reg          shadow_taken,
    output reg          result_valid,
    output reg  [5:0]   result_phase,
    output reg  [33:0]  result_corr,
    output reg  [27:0]  result_energy,
    output reg          busy
);

    integer k;

    // ========================================================================
    // Shadow window and sum of squares
    // ========================================================================
    reg  [207:0] shadow;
    reg  [3:0]   load_count;
    reg  [2:0]   shadow_slot;
    reg          shadow_full;
    reg  [27:0]  energy;
    wire [3:0]   load_index = win_first ? 4'd0 : load_count;
    wire         start;

    // the square of each sample arrives with it on the window bus
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1)
            if (win_valid && load_index == i[3:0])
                shadow[i*13 +: 13] <= win_data;
        if (win_valid)
            energy <= (win_first ? 28'd0 : energy) + {2'd0, win_square};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count   <= 4'd0;
            shadow_slot  <= 3'd0;
            shadow_full  <= 1'b0;
        end else begin
            if (win_valid) begin
                load_count <= load_index + 4'd1;
                if (win_first)
                    shadow_slot <= win_slot;
            end
            if (win_valid && !win_first && load_count == 4'd15)
                shadow_full <= 1'b1;
            else if (start)
                shadow_full <= 1'b0;
        end
    end

    // ========================================================================
    // Phase sequence and library read
    // ========================================================================
    reg  [5:0]   phase;
    reg  [2:0]   slot;
    reg  [27:0]  energy_current;
    reg  [27:0]  energy_tail;
    reg  [207:0] current;

    assign start = shadow_full && (!busy || phase == 6'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            phase        <= 6'd0;
            slot         <= 3'd0;
            shadow_taken <= 1'b0;
        end else begin
            shadow_taken <= start;
            if (start) begin
                busy  <= 1'b1;
                phase <= 6'd0;
                slot  <= shadow_slot;
            end else if (busy) begin
                phase <= phase + 6'd1;
                if (phase == 6'd63)
                    busy <= 1'b0;
            end
        end
    end

    // The window moves from the shadow two cycles after the start, when the
    // coefficients of phase 0 reach the multipliers.
    always @(posedge clk) begin
        if (start)
            energy_current <= energy;
        if (busy && phase == 6'd1)
            current <= shadow;
        if (busy && phase == 6'd63)
            energy_tail <= energy_current;
    end

    wire [287:0] coefficients;
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : bank
            cell_sram_2p #(
                .WIDTH      (36),
                .ADDR_WIDTH (9),
                .STYLE      ("block")
            ) memory (
                .wr_clk  (clk),
                .wr_en   (lib_wr_en[j]),
                .wr_addr (lib_wr_addr),
                .wr_data (lib_wr_data),
                .rd_clk  (clk),
                .rd_en   (busy),
                .rd_addr ({slot, phase}),
                .rd_data (coefficients[j*36 +: 36])
            );
        end
    endgenerate

    // ========================================================================
    // Slots of the reset configuration
    // ========================================================================
    // Slots 0 and 1, which the reset configuration selects, read as zero from
    // power-up until the host writes a coefficient of them.  The flags sit on
    // the kept reset, so a slot once written keeps its contents across every
    // core reset.  The library write reaching them was committed in
    // core_library and runs on the kept reset from there, so a core reset
    // never cuts it between the memories and these flags.
    reg  [1:0]   blank;
    reg          read_blank;
    wire         lib_written = lib_wr_en != 8'd0;

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            blank <= 2'b11;
        end else begin
            if (lib_written && lib_wr_addr[8:6] == 3'd0)
                blank[0] <= 1'b0;
            if (lib_written && lib_wr_addr[8:6] == 3'd1)
                blank[1] <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_blank <= 1'b0;
        else
            read_blank <= slot[2:1] == 2'b00 && blank[slot[0]];
    end

    // ========================================================================
    // Multiply and adder tree
    // ========================================================================
    // The coefficients are registered once beside the multipliers, because
    // the library memories sit far from them.
    reg  [287:0] coefficient;
    always @(posedge clk)
        coefficient <= read_blank ? 288'd0 : coefficients;

    reg         r_valid, r_first, r_last;
    reg  [5:0]  r_phase;
    reg         m_valid, m_first, m_last;
    reg  [5:0]  m_phase;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            r_first <= 1'b0;
            r_last  <= 1'b0;
            r_phase <= 6'd0;
            m_valid <= 1'b0;
            m_first <= 1'b0;
            m_last  <= 1'b0;
            m_phase <= 6'd0;
        end else begin
            r_valid <= busy;
            r_first <= busy && phase == 6'd0;
            r_last  <= busy && phase == 6'd63;
            r_phase <= phase;
            m_valid <= r_valid;
            m_first <= r_first;
            m_last  <= r_last;
            m_phase <= r_phase;
        end
    end

    reg signed [30:0] product [0:15];
    reg signed [31:0] sum8    [0:7];
    reg signed [32:0] sum4    [0:3];
    reg signed [33:0] sum2    [0:1];
    reg signed [33:0] sum1;
    reg        [4:0]  tag_valid, tag_first, tag_last;
    reg        [5:0]  tag_phase [0:4];

    always @(posedge clk) begin
        for (k = 0; k < 16; k = k + 1)
            product[k] <= $signed(current[k*13 +: 13]) * $signed(coefficient[k*18 +: 18]);
        for (k = 0; k < 8; k = k + 1)
            sum8[k] <= product[2*k] + product[2*k+1];
        for (k = 0; k < 4; k = k + 1)
            sum4[k] <= sum8[2*k] + sum8[2*k+1];
        for (k = 0; k < 2; k = k + 1)
            sum2[k] <= sum4[2*k] + sum4[2*k+1];
        sum1 <= sum2[0] + sum2[1];
        tag_phase[0] <= m_phase;
        for (k = 1; k < 5; k = k + 1)
            tag_phase[k] <= tag_phase[k-1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 5'd0;
            tag_first <= 5'd0;
            tag_last  <= 5'd0;
        end else begin
            tag_valid <= {tag_valid[3:0], m_valid};
            tag_first <= {tag_first[3:0], m_first};
            tag_last  <= {tag_last[3:0],  m_last};
        end
    end

    // ========================================================================
    // Best phase, lower phase on a tie
    // ========================================================================
    reg  signed [33:0] best;
    reg         [5:0]  best_phase;

    wire               better      = tag_first[4] || (sum1 > best);
    wire signed [33:0] next_best   = better ? sum1 : best;
    wire        [5:0]  next_phase  = better ? tag_phase[4] : best_phase;

    always @(posedge clk) begin
        if (tag_valid[4]) begin
            best       <= next_best;
            best_phase <= next_phase;
        end
        if (tag_valid[4] && tag_last[4]) begin
            result_corr   <= next_best;
            result_phase  <= next_phase;
            result_energy <= energy_tail;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= tag_valid[4] && tag_last[4];
    end

endmodule
