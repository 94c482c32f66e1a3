// ============================================================================
// window_answer.v : sample window with the register port, out of context
// ============================================================================
module window_answer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         keep_rst_n,
    input  wire         host_clk,
    input  wire         host_rst_n,

    // register queues, host
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_tag,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         ans_valid,
    input  wire         ans_take,
    output wire [2:0]   ans_status,
    output wire [31:0]  ans_rdata,

    // answers of the other slaves, ORed in as on the whole-design bus
    input  wire         other_rbus_ack,
    input  wire [31:0]  other_rbus_rdata,
    input  wire [2:0]   other_rbus_status,

    // segment port
    input  wire         bridge_seg_valid,
    input  wire [191:0] bridge_seg_sample,
    input  wire         bridge_seg_first,
    input  wire [47:0]  bridge_seg_time,
    input  wire         bridge_seg_restart,
    input  wire         bridge_seg_update,
    input  wire [7:0]   bridge_seg_flags,
    input  wire         bridge_seg_last,
    output wire         bridge_seg_ready,
    output reg  [252:0] chip_input,
    input  wire         seg_ready,
    input  wire         bridge_empty,
    output wire         window_playing
);

    wire        rbus_valid, rbus_write;
    wire [15:0] rbus_addr;
    wire [31:0] rbus_wdata;
    wire        window_rbus_ack;
    wire [31:0] window_rbus_rdata;
    wire [2:0]  window_rbus_status;
    wire        seg_valid, seg_first, seg_restart, seg_update, seg_last;
    wire [191:0] seg_sample;
    wire [47:0] seg_time;
    wire [7:0]  seg_flags;

    // stand-in for the chip's segment input registers
    always @(posedge clk)
        chip_input <= {seg_valid, seg_first, seg_restart, seg_update, seg_last, seg_flags,
                       seg_time, seg_sample};

    reg_port u_reg_port (
        .clk         (clk),
        .rst_n       (rst_n),
        .keep_rst_n  (keep_rst_n),
        .host_clk    (host_clk),
        .host_rst_n  (host_rst_n),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_tag     (req_tag),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ans_valid   (ans_valid),
        .ans_take    (ans_take),
        .ans_status  (ans_status),
        .ans_rdata   (ans_rdata),
        .rbus_valid  (rbus_valid),
        .rbus_write  (rbus_write),
        .rbus_addr   (rbus_addr),
        .rbus_wdata  (rbus_wdata),
        .rbus_ack    (window_rbus_ack | other_rbus_ack),
        .rbus_rdata  (window_rbus_rdata | other_rbus_rdata),
        .rbus_status (window_rbus_status | other_rbus_status)
    );

    sample_window u_sample_window (
        .clk                (clk),
        .rst_n              (rst_n),
        .keep_rst_n         (keep_rst_n),
        .bridge_seg_valid   (bridge_seg_valid),
        .bridge_seg_sample  (bridge_seg_sample),
        .bridge_seg_first   (bridge_seg_first),
        .bridge_seg_time    (bridge_seg_time),
        .bridge_seg_restart (bridge_seg_restart),
        .bridge_seg_update  (bridge_seg_update),
        .bridge_seg_flags   (bridge_seg_flags),
        .bridge_seg_last    (bridge_seg_last),
        .bridge_seg_ready   (bridge_seg_ready),
        .seg_valid          (seg_valid),
        .seg_sample         (seg_sample),
        .seg_first          (seg_first),
        .seg_time           (seg_time),
        .seg_restart        (seg_restart),
        .seg_update         (seg_update),
        .seg_flags          (seg_flags),
        .seg_last           (seg_last),
        .seg_ready          (seg_ready),
        .bridge_empty       (bridge_empty),
        .window_playing     (window_playing),
        .rbus_valid         (rbus_valid),
        .rbus_write         (rbus_write),
        .rbus_addr          (rbus_addr),
        .rbus_wdata         (rbus_wdata),
        .window_rbus_ack    (window_rbus_ack),
        .window_rbus_rdata  (window_rbus_rdata),
        .window_rbus_status (window_rbus_status)
    );

endmodule
