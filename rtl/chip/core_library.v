// ============================================================================
// core_library.v : library write mirror and read-modify-write
// ============================================================================
module core_library (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        keep_rst_n,

    input  wire        lib_write,
    input  wire [8:0]  lib_addr,
    input  wire [3:0]  lib_index,
    input  wire [17:0] lib_data,

    output reg  [7:0]  wr_en,
    output reg  [8:0]  wr_addr,
    output reg  [35:0] wr_data
);

    // ========================================================================
    // Request register and commit
    // ========================================================================
    // The write is registered before the mirror read, so the register bus
    // decode does not reach the read enables of the eight mirror blocks in
    // its own cycle.  The libraries outlive a core reset and the register bus
    // does not, so the write is committed a cycle later by a flop that takes
    // rst_n as data, and everything after the commit runs on the kept reset.
    // A reset that reaches the request edge holds the commit off, and one at
    // the commit edge leaves that single flop to settle, so a coefficient is
    // written whole or not at all.
    reg         request_valid;
    reg  [8:0]  request_addr;
    reg  [3:0]  request_index;
    reg  [17:0] request_data;
    reg         commit_valid;
    reg  [8:0]  commit_addr;
    reg  [3:0]  commit_index;
    reg  [17:0] commit_data;

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            request_valid <= 1'b0;
            commit_valid  <= 1'b0;
        end else begin
            request_valid <= lib_write;
            // verilator lint_off SYNCASYNCNET
            commit_valid  <= request_valid && rst_n;
            // verilator lint_on SYNCASYNCNET
        end
    end

    always @(posedge clk) begin
        if (lib_write) begin
            request_addr  <= lib_addr;
            request_index <= lib_index;
            request_data  <= lib_data;
        end
        commit_addr  <= request_addr;
        commit_index <= request_index;
        commit_data  <= request_data;
    end

    // ========================================================================
    // Mirror of one engine's library
    // ========================================================================
    // The memory cells have no byte enable, so a coefficient is merged with
    // its partner read from this copy and the whole word is written.
    reg         merge_valid;
    reg  [2:0]  merge_memory;
    reg         merge_upper;
    reg  [8:0]  merge_addr;
    reg  [17:0] merge_data;
    wire [287:0] mirror_data;

    reg  [35:0] old_word;
    integer     m;
    always @(*) begin
        old_word = 36'd0;
        for (m = 0; m < 8; m = m + 1)
            if (merge_memory == m[2:0])
                old_word = mirror_data[m*36 +: 36];
    end

    wire [35:0] new_word = merge_upper ? {merge_data, old_word[17:0]}
                                       : {old_word[35:18], merge_data};

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : mirror
            cell_sram_2p #(
                .WIDTH      (36),
                .ADDR_WIDTH (9),
                .STYLE      ("block")
            ) memory (
                .wr_clk  (clk),
                .wr_en   (merge_valid && merge_memory == j),
                .wr_addr (merge_addr),
                .wr_data (new_word),
                .rd_clk  (clk),
                .rd_en   (commit_valid),
                .rd_addr (commit_addr),
                .rd_data (mirror_data[j*36 +: 36])
            );
        end
    endgenerate

    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            merge_valid <= 1'b0;
            wr_en       <= 8'd0;
        end else begin
            merge_valid <= commit_valid;
            wr_en       <= merge_valid ? (8'd1 << merge_memory) : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (commit_valid) begin
            merge_memory <= commit_index[3:1];
            merge_upper  <= commit_index[0];
            merge_addr   <= commit_addr;
            merge_data   <= commit_data;
        end
        wr_addr <= merge_addr;
        wr_data <= new_word;
    end

endmodule
