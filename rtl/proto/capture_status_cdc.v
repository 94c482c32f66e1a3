// ============================================================================
// capture_status_cdc.v : CAPTURE_A or CAPTURE_B status from cap to core
// ============================================================================
module capture_status_cdc (
    input  wire        cap_clk,
    input  wire        cap_rst_n,
    input  wire [15:0] status,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg  [15:0] status_core
);

    // ---- status word -------------------------------------------------------
    // The source runs on the capture reset, so a word loaded as the reset
    // asserts is never offered.
    wire        word_valid;
    wire [15:0] word_data;
    wire        unused_ready, unused_done, unused_reset;

    cdc_handshake_bus #(.WIDTH(16)) u_word (
        .src_clk(cap_clk), .src_rst_n(cap_rst_n),
        .src_valid(1'b1), .src_data(status),
        .src_ready(unused_ready), .src_done(unused_done), .src_reset(unused_reset),
        .dst_clk(core_clk), .dst_rst_n(core_rst_n),
        .dst_valid(word_valid), .dst_data(word_data));

    // ---- trainings count, gray ---------------------------------------------
    // The count lies outside the capture reset and steps by one, so its gray
    // code changes one bit at a time and crosses while the side is in reset.
    /* verilator lint_off PROCASSINIT */
    reg [7:0] count_gray = 8'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge cap_clk)
        count_gray <= status[15:8] ^ (status[15:8] >> 1);

    wire [7:0] count_gray_core;
    cdc_sync2 #(.WIDTH(8)) u_count_sync (
        .clk(core_clk), .rst_n(core_rst_n), .d(count_gray), .q(count_gray_core));

    reg [7:0] count_core;
    integer   bit_index;
    always @(*) begin
        count_core[7] = count_gray_core[7];
        for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
            count_core[bit_index] = count_core[bit_index + 1] ^ count_gray_core[bit_index];
    end

    // ---- capture reset seen in core ----------------------------------------
    // In the reset the side holds the count with step, frame lock and bin at
    // 0, and so does core, until the first word after the reset.  The reset
    // holds while the side's bit clock is stopped, when no word crosses.
    wire side_running;
    cdc_sync2 u_reset_sync (
        .clk(core_clk), .rst_n(core_rst_n), .d(cap_rst_n), .q(side_running));

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            status_core <= 16'd0;
        else if (!side_running)
            status_core <= {count_core, 8'd0};
        else if (word_valid)
            status_core <= word_data;
    end

endmodule
