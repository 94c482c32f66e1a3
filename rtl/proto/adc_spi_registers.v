// ============================================================================
// adc_spi_registers.v : host registers of the ADC SPI controller
// ============================================================================
module adc_spi_registers (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        sup_clk,
    input  wire        sup_rst_n,

    // register bus, core
    input  wire        rbus_valid,
    input  wire        rbus_write,
    input  wire [15:0] rbus_addr,
    input  wire [31:0] rbus_wdata,
    output reg         spi_rbus_ack,
    output reg  [31:0] spi_rbus_rdata,
    output reg  [2:0]  spi_rbus_status,

    // adc_spi host port, sup
    output wire        host_valid,
    output wire [25:0] host_command,
    input  wire        host_done,
    output wire        host_taken,
    input  wire [15:0] host_readback,
    input  wire        host_idle,
    input  wire        spi_ready
);

    localparam [15:0] ADDR_COMMAND = 16'h000E,
                      ADDR_READ    = 16'h000F;

    localparam [2:0] STATUS_OK      = 3'd0,
                     STATUS_REFUSED = 3'd1;

    // ---- crossings ---------------------------------------------------------
    wire        command_ready;
    reg         command_send;
    reg  [25:0] command;
    wire        result_ready;
    wire        result_valid;
    wire [15:0] result_data;
    wire        idle_core, ready_core;

    // Neither end report is used.  A sup reset resets the requester of a
    // command too, and a result caught by a core reset is dropped while busy
    // waits for the controller's idle level.
    wire [1:0] command_done_unused, result_done_unused;

    cdc_handshake_bus #(.WIDTH(26)) u_command (
        .src_clk(core_clk), .src_rst_n(core_rst_n),
        .src_valid(command_send), .src_data(command), .src_ready(command_ready),
        .src_done(command_done_unused[0]), .src_reset(command_done_unused[1]),
        .dst_clk(sup_clk), .dst_rst_n(sup_rst_n),
        .dst_valid(host_valid), .dst_data(host_command));

    cdc_handshake_bus #(.WIDTH(16)) u_result (
        .src_clk(sup_clk), .src_rst_n(sup_rst_n),
        .src_valid(host_done), .src_data(host_readback), .src_ready(result_ready),
        .src_done(result_done_unused[0]), .src_reset(result_done_unused[1]),
        .dst_clk(core_clk), .dst_rst_n(core_rst_n),
        .dst_valid(result_valid), .dst_data(result_data));

    assign host_taken = host_done && result_ready;

    // The host path counts as idle only once the result bus is free again,
    // so a result still on its way never meets the next command.
    reg idle_sup;

    always @(posedge sup_clk or negedge sup_rst_n) begin
        if (!sup_rst_n)
            idle_sup <= 1'b0;
        else
            idle_sup <= host_idle && result_ready;
    end

    cdc_sync2 #(.WIDTH(2)) u_state_sync (
        .clk(core_clk), .rst_n(core_rst_n),
        .d({spi_ready, idle_sup}), .q({ready_core, idle_core}));

    // ---- registers ---------------------------------------------------------
    reg        waiting;
    reg        done;
    reg [15:0] read_data;

    wire busy   = waiting || !idle_core || !command_ready;
    wire access = rbus_valid && (rbus_addr == ADDR_COMMAND || rbus_addr == ADDR_READ);
    wire issue  = access && rbus_write && (rbus_addr == ADDR_COMMAND);

    // ADC register 0x00 holds the software reset and the readout bit, which
    // the controller alone may set.
    wire refuse = busy || !ready_core || (!rbus_wdata[24] && rbus_wdata[23:16] == 8'h00);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spi_rbus_ack    <= 1'b0;
            spi_rbus_rdata  <= 32'd0;
            spi_rbus_status <= STATUS_OK;
            command_send    <= 1'b0;
            command         <= 26'd0;
            waiting         <= 1'b0;
            done            <= 1'b0;
            read_data       <= 16'd0;
        end else begin
            spi_rbus_ack    <= access;
            spi_rbus_rdata  <= 32'd0;
            spi_rbus_status <= STATUS_OK;
            command_send    <= 1'b0;

            if (access && !rbus_write) begin
                if (rbus_addr == ADDR_COMMAND)
                    spi_rbus_rdata <= {6'd0, command};
                else
                    spi_rbus_rdata <= {13'd0, ready_core, done, busy, read_data};
            end

            if (issue && refuse) begin
                spi_rbus_status <= STATUS_REFUSED;
            end else if (issue) begin
                command      <= rbus_wdata[25:0];
                command_send <= 1'b1;
                waiting      <= 1'b1;
                done         <= 1'b0;
            end

            // A result that arrives with nothing waiting belongs to a command
            // sent before the last core reset, and is dropped.
            if (result_valid && waiting) begin
                waiting <= 1'b0;
                done    <= 1'b1;
                if (command[24])
                    read_data <= result_data;
            end
        end
    end

endmodule
