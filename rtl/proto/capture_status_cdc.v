// ============================================================================
// capture_status_cdc.v : CAPTURE_A or CAPTURE_B status from cap to core
// ============================================================================
// The status word of a side is {trainings count, training step, frame lock,
// write-phase bin}.  A read in core returns a word that the side held:
//   - the trainings count crosses as an 8-bit gray count, which changes by
//     one bit per training, through a level synchronizer per bit;
//   - step, frame lock and bin cross together on a continuous handshake;
//   - while the side's capture reset is on, as seen through a level
//     synchronizer, core shows step, frame lock and bin at 0, their values
//     in the reset.  The reset holds while the side's bit clock is stopped,
//     when the handshake can deliver nothing.
module capture_status_cdc (
    input  wire        cap_clk,
    input  wire        cap_rst_n,
    input  wire [15:0] status,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [15:0] status_core
);

    // ---- trainings count, gray ---------------------------------------------
    // The count steps by one at a time and saturates, so its gray code
    // changes one bit per step.  Both lie outside the capture reset.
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

    // ---- step, frame lock and bin ------------------------------------------
    wire       fields_valid;
    wire [7:0] fields_data;
    wire       unused_ready, unused_done, unused_reset;

    cdc_handshake_bus #(.WIDTH(8)) u_fields (
        .src_clk(cap_clk), .src_rst_n(cap_rst_n),
        .src_valid(1'b1), .src_data(status[7:0]),
        .src_ready(unused_ready), .src_done(unused_done), .src_reset(unused_reset),
        .dst_clk(core_clk), .dst_rst_n(core_rst_n),
        .dst_valid(fields_valid), .dst_data(fields_data));

    // ---- capture reset seen in core ----------------------------------------
    wire side_running;
    cdc_sync2 u_reset_sync (
        .clk(core_clk), .rst_n(core_rst_n), .d(cap_rst_n), .q(side_running));

    reg [7:0] fields_core;
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            fields_core <= 8'd0;
        else if (!side_running)
            fields_core <= 8'd0;
        else if (fields_valid)
            fields_core <= fields_data;
    end

    assign status_core = {count_core, fields_core};

endmodule
