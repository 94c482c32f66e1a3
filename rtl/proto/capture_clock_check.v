// ============================================================================
// capture_clock_check.v : bit clock check of both capture sides, sup domain
// ============================================================================
// Supervision takes a loss of frame lock from the level that this unit
// hands it.  The frame lock of a side is a flop of that side's capture
// clock, which stops with the ADC's bit clock, so the level is cleared here
// while the side's clock is out of range.  Supervision then sees the loss,
// raises FRAME_LOSS_A or FRAME_LOSS_B and asserts the capture reset
// asynchronously (specification, Sections 3.3 and 9.1).
module capture_clock_check (
    input  wire clk,
    input  wire rst_n,

    // bit 3 of a free-running count of each capture clock, asynchronous
    input  wire toggle_a,
    input  wire toggle_b,

    // frame lock of each side, asynchronous
    input  wire frame_lock_a,
    input  wire frame_lock_b,

    // sup levels
    output reg  clock_ok_a,
    output reg  clock_ok_b,
    output reg  lock_a,
    output reg  lock_b
);

    // A toggle changes every eight cap cycles, so a 1 us window of 25 sup
    // cycles sees 15 changes, and one more or one less at the window edges.
    localparam [4:0] EDGES_LOW  = 5'd14;
    localparam [4:0] EDGES_HIGH = 5'd16;

    wire toggle_a_s, toggle_b_s, frame_lock_a_s, frame_lock_b_s;

    cdc_sync2 #(.WIDTH(4)) u_levels (
        .clk(clk), .rst_n(rst_n),
        .d({toggle_a, toggle_b, frame_lock_a, frame_lock_b}),
        .q({toggle_a_s, toggle_b_s, frame_lock_a_s, frame_lock_b_s}));

    // ---- 1 us window -------------------------------------------------------
    reg [4:0] window_count;
    wire      window_end = (window_count == 5'd24);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_count <= 5'd0;
        else
            window_count <= window_end ? 5'd0 : window_count + 5'd1;
    end

    // ---- edge counts -------------------------------------------------------
    reg       toggle_a_last, toggle_b_last;
    reg [4:0] edges_a, edges_b;
    wire      edge_a = (toggle_a_s != toggle_a_last);
    wire      edge_b = (toggle_b_s != toggle_b_last);

    // The counts take the edge seen in the window's last cycle, and a clock
    // counts as in range from the end of a window with 14 to 16 edges until
    // the end of one without.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_a_last <= 1'b0;
            toggle_b_last <= 1'b0;
            edges_a       <= 5'd0;
            edges_b       <= 5'd0;
            clock_ok_a    <= 1'b0;
            clock_ok_b    <= 1'b0;
            lock_a        <= 1'b0;
            lock_b        <= 1'b0;
        end else begin
            toggle_a_last <= toggle_a_s;
            toggle_b_last <= toggle_b_s;

            if (window_end) begin
                clock_ok_a <= (edges_a + {4'd0, edge_a} >= EDGES_LOW) && (edges_a + {4'd0, edge_a} <= EDGES_HIGH);
                clock_ok_b <= (edges_b + {4'd0, edge_b} >= EDGES_LOW) && (edges_b + {4'd0, edge_b} <= EDGES_HIGH);
                edges_a    <= 5'd0;
                edges_b    <= 5'd0;
            end else begin
                if (edge_a && edges_a != 5'd31)
                    edges_a <= edges_a + 5'd1;
                if (edge_b && edges_b != 5'd31)
                    edges_b <= edges_b + 5'd1;
            end

            lock_a <= frame_lock_a_s && clock_ok_a;
            lock_b <= frame_lock_b_s && clock_ok_b;
        end
    end

endmodule
