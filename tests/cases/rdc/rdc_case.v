// ============================================================================
// rdc_case.v : kept state of every protection, with planted faults
// ============================================================================
module rdc_case #(
    parameter PLANT = "none"
) (
    input  wire       clk,
    input  wire       clk_b,
    input  wire       por_n,
    input  wire       core_req_n,
    input  wire       core_force,
    input  wire       strobe_in,
    input  wire       push_in,
    input  wire       load_in,
    input  wire [7:0] data_in,
    input  wire [3:0] read_addr,
    output wire [7:0] setting_out,
    output wire [7:0] kept_out,
    output wire [7:0] copy_out,
    output wire [7:0] gray_out,
    output wire [7:0] flush_out,
    output wire [7:0] code_out,
    output wire [7:0] pipe_out,
    output wire [7:0] same_out,
    output wire       level_out,
    output wire [1:0] ack_a_out,
    output wire [1:0] ack_b_out
);

    // ---- resets --------------------------------------------------------------
    wire rst_keep_n, rst_core_n, rst_host_n;

    rdc_reset_cell u_keep_reset (.clk(clk), .async_rst_n(por_n), .sync_rst_req(1'b0),
                                 .rst_n(rst_keep_n));
    rdc_reset_cell u_core_reset (.clk(clk), .async_rst_n(por_n && core_req_n),
                                 .sync_rst_req(core_force), .rst_n(rst_core_n));
    rdc_reset_cell u_host_reset (.clk(clk_b), .async_rst_n(por_n), .sync_rst_req(1'b0),
                                 .rst_n(rst_host_n));

    // ---- core registers --------------------------------------------------------
    reg       strobe, push, load, level;
    reg [7:0] data;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            strobe <= 1'b0;
            push   <= 1'b0;
            load   <= 1'b0;
            level  <= 1'b0;
            data   <= 8'd0;
        end else begin
            strobe <= strobe_in;
            push   <= push_in;
            load   <= load_in;
            level  <= !level;
            data   <= data_in;
        end
    end

    // ---- qualifier -------------------------------------------------------------
    reg [7:0] setting;
    wire      qualified = (PLANT == "unqualified") ? strobe : (strobe && rst_core_n);

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n)
            setting <= 8'd0;
        else if (qualified)
            setting <= data ^ 8'h5a;
    end

    assign setting_out = setting;

    // ---- two-step commit ----------------------------------------------------------
    reg [7:0] staged_data, kept;
    reg       staged_strobe, commit;

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            staged_data   <= 8'd0;
            staged_strobe <= 1'b0;
            commit        <= 1'b0;
            kept          <= 8'd0;
        end else begin
            if (strobe)
                staged_data <= data;
            staged_strobe <= strobe;
            commit        <= (PLANT == "commit") ? staged_strobe : (staged_strobe && rst_core_n);
            if (commit)
                kept <= staged_data;
        end
    end

    assign kept_out = kept;

    // ---- two-step through a copy without reset -----------------------------------------
    reg [7:0] staged_copy, kept_copy;

    always @(posedge clk)
        staged_copy <= staged_data;

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n)
            kept_copy <= 8'd0;
        else if (commit || PLANT == "copy")
            kept_copy <= staged_copy;
    end

    assign copy_out = kept_copy;

    // ---- gray pointer over an always-written slot ------------------------------------
    reg [4:0] wr_pointer;
    reg [7:0] queue [0:15];
    wire      push_write = (PLANT == "push") ? push : (push && rst_core_n);

    function [4:0] gray_step;
        input [4:0] gray;
        reg   [4:0] binary;
        integer     i;
        begin
            binary[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                binary[i] = binary[i+1] ^ gray[i];
            binary    = binary + 5'd1;
            gray_step = binary ^ (binary >> 1);
        end
    endfunction

    always @(posedge clk) begin
        if (PLANT == "binary") begin
            if (push_write)
                wr_pointer <= wr_pointer + 5'd1;
        end else if (push_write) begin
            wr_pointer <= gray_step(wr_pointer);
        end
    end

    always @(posedge clk)
        queue[wr_pointer[3:0]] <= data;

    assign gray_out = queue[read_addr];

    // ---- flushed pointer ----------------------------------------------------------
    reg       flush_req;
    reg [3:0] flush_pointer;
    reg [7:0] flush_memory [0:15];

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            flush_req <= 1'b1;
        else
            flush_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (flush_req)
            flush_pointer <= 4'd0;
        else if (push)
            flush_pointer <= flush_pointer + 4'd1;
    end

    always @(posedge clk)
        if (push)
            flush_memory[flush_pointer] <= data;

    assign flush_out = flush_memory[read_addr];

    // ---- rewritten after the reset --------------------------------------------------
    reg [7:0] code;

    always @(posedge clk)
        if (load)
            code <= data;

    assign code_out = code;

    // ---- unused while in reset --------------------------------------------------------
    reg [7:0] pipe, pipe_kept;

    always @(posedge clk)
        pipe <= data;

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n)
            pipe_kept <= 8'd0;
        else if (strobe && rst_core_n)
            pipe_kept <= pipe;
    end

    assign pipe_out = pipe_kept;

    // ---- same reset ---------------------------------------------------------------
    reg [7:0] same;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            same <= 8'd0;
        else if (strobe)
            same <= data;
    end

    assign same_out = same;

    // ---- synchronizer into clk_b ---------------------------------------------------------
    (* async_reg = "true" *) reg [1:0] level_sync;

    always @(posedge clk_b or negedge rst_host_n) begin
        if (!rst_host_n)
            level_sync <= 2'b00;
        else
            level_sync <= {level_sync[0], level};
    end

    assign level_out = level_sync[1];

    // ---- acknowledge flops ------------------------------------------------------------------
    rdc_ack #(.PLANT(PLANT)) u_ack_a (.clk(clk), .rst_n(rst_core_n), .valid_in(strobe_in),
                                      .ack_out(ack_a_out));
    rdc_ack #(.PLANT(PLANT)) u_ack_b (.clk(clk), .rst_n(rst_core_n), .valid_in(load_in),
                                      .ack_out(ack_b_out));

endmodule
