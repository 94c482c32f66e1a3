// ============================================================================
// adc_spi.v : ADC configuration and pattern selection over SPI
// ============================================================================
module adc_spi #(
    parameter HALF_PERIOD  = 8,
    parameter RESET_CYCLES = 250,
    parameter WAIT_CYCLES  = 2500
) (
    input  wire        clk,
    input  wire        rst_n,

    // pattern requests, four-phase from each capture side
    input  wire [1:0]  request_a,
    input  wire        valid_a,
    output reg         done_a,
    input  wire [1:0]  request_b,
    input  wire        valid_b,
    output reg         done_b,

    // host transfers: 25 ADC B, 24 read, 23:16 address, 15:0 data
    input  wire        host_valid,
    input  wire [25:0] host_command,
    output reg         host_done,
    input  wire        host_taken,
    output reg  [15:0] host_readback,
    output wire        host_idle,

    // ADC pins, ahead of their I/O registers
    output reg         spi_sclk,
    output reg         spi_mosi,
    input  wire        spi_miso,
    output reg  [1:0]  spi_cs_n,
    output reg  [1:0]  adc_reset_n,

    output reg         ready
);

    localparam [7:0] REG_RESET   = 8'h00;
    localparam [7:0] REG_PATTERN = 8'h25;
    localparam [7:0] REG_CUSTOM  = 8'h26;
    localparam [7:0] REG_MODE    = 8'h46;

    localparam [15:0] RESET_SOFTWARE = 16'h0001;
    localparam [15:0] RESET_READOUT  = 16'h0002;

    function [15:0] pattern_word;
        input [1:0] request;
        case (request)
            2'd1:    pattern_word = 16'h0040;
            2'd2:    pattern_word = 16'h0010;
            default: pattern_word = 16'h0000;
        endcase
    endfunction

    // ---- request synchronizers ---------------------------------------------
    // The request is set a capture cycle before valid rises and held while
    // valid is high, so its copy has arrived when valid has.  A capture
    // reset clears both at any time, and the copy then changes in single
    // flops between whole pattern requests.
    wire       valid_a_sync, valid_b_sync;
    wire [1:0] request_a_sync, request_b_sync;
    cdc_sync2 u_valid_a (.clk(clk), .rst_n(rst_n), .d(valid_a), .q(valid_a_sync));
    cdc_sync2 u_valid_b (.clk(clk), .rst_n(rst_n), .d(valid_b), .q(valid_b_sync));
    cdc_sync2 #(.WIDTH(2)) u_request_a (.clk(clk), .rst_n(rst_n), .d(request_a), .q(request_a_sync));
    cdc_sync2 #(.WIDTH(2)) u_request_b (.clk(clk), .rst_n(rst_n), .d(request_b), .q(request_b_sync));

    // ---- frame shifter -----------------------------------------------------
    reg        busy;
    reg        start;
    reg [1:0]  target;
    reg [23:0] frame;
    reg [23:0] shift;
    reg [4:0]  bits_left;
    reg [7:0]  divider;
    reg [15:0] received;
    reg [1:0]  sample_delay;

    // SCLK reaches the pin through its output register, and MISO comes back
    // through its input register, which samples it as the pin SCLK rises.
    // The bit is therefore taken two cycles after the internal rise.
    wire sample_now = busy && (divider == HALF_PERIOD - 1);
    wire shifting   = busy || start || (|sample_delay);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_delay <= 2'b00;
            received     <= 16'd0;
        end else begin
            sample_delay <= {sample_delay[0], sample_now};
            if (sample_delay[1])
                received <= {received[14:0], spi_miso};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            spi_sclk  <= 1'b0;
            spi_mosi  <= 1'b0;
            spi_cs_n  <= 2'b11;
            shift     <= 24'd0;
            bits_left <= 5'd0;
            divider   <= 8'd0;
        end else if (!busy) begin
            if (start) begin
                busy      <= 1'b1;
                spi_cs_n  <= ~target;
                shift     <= {frame[22:0], 1'b0};
                spi_mosi  <= frame[23];
                bits_left <= 5'd24;
                divider   <= 8'd0;
            end
        end else begin
            divider <= divider + 8'd1;
            if (divider == HALF_PERIOD - 1) begin
                spi_sclk <= 1'b1;
            end else if (divider == 2*HALF_PERIOD - 1) begin
                divider   <= 8'd0;
                spi_sclk  <= 1'b0;
                bits_left <= bits_left - 5'd1;
                if (bits_left == 5'd1) begin
                    spi_cs_n <= 2'b11;
                    busy     <= 1'b0;
                end else begin
                    spi_mosi <= shift[23];
                    shift    <= {shift[22:0], 1'b0};
                end
            end
        end
    end

    // ---- sequence ----------------------------------------------------------
    localparam [3:0] S_RESET   = 4'd0,
                     S_RELEASE = 4'd1,
                     S_INIT    = 4'd2,
                     S_SEND    = 4'd3,
                     S_WAIT    = 4'd4,
                     S_IDLE    = 4'd5,
                     S_HOST    = 4'd6;

    reg [3:0]  state;
    reg [3:0]  init_step;
    reg [15:0] timer;
    reg        serving_b;
    reg        withdrawn;
    wire       serving_valid = serving_b ? valid_b_sync : valid_a_sync;

    reg        host_pending;
    reg [25:0] host_word;
    reg [1:0]  host_step;
    wire       host_select = host_word[25];
    wire       host_read   = host_word[24];

    assign host_idle = ready && !host_pending && !host_done && (state != S_HOST);

    // Both ADCs get the same set-up: software reset, two-wire mode, custom
    // word, normal output.
    function [23:0] init_frame;
        input [1:0] index;
        case (index)
            2'd0:    init_frame = {REG_RESET,   RESET_SOFTWARE};
            2'd1:    init_frame = {REG_MODE,    16'h8801};
            2'd2:    init_frame = {REG_CUSTOM,  16'hE380};
            default: init_frame = {REG_PATTERN, 16'h0000};
        endcase
    endfunction

    // A host read sets the readout bit, sends the address while the ADC
    // answers on MISO, and clears the bit again.
    function [23:0] host_frame;
        input [1:0]  step;
        input        read;
        input [23:0] command;
        if (!read)
            host_frame = command;
        else case (step)
            2'd0:    host_frame = {REG_RESET, RESET_READOUT};
            2'd1:    host_frame = {command[23:16], 16'h0000};
            default: host_frame = {REG_RESET, 16'h0000};
        endcase
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_RESET;
            init_step     <= 4'd0;
            timer         <= 16'd0;
            start         <= 1'b0;
            target        <= 2'b00;
            frame         <= 24'd0;
            serving_b     <= 1'b0;
            withdrawn     <= 1'b0;
            done_a        <= 1'b0;
            done_b        <= 1'b0;
            ready         <= 1'b0;
            adc_reset_n   <= 2'b00;
            host_pending  <= 1'b0;
            host_word     <= 26'd0;
            host_step     <= 2'd0;
            host_done     <= 1'b0;
            host_readback <= 16'd0;
        end else begin
            start <= 1'b0;
            timer <= timer + 16'd1;

            if (!valid_a_sync)
                done_a <= 1'b0;
            if (!valid_b_sync)
                done_b <= 1'b0;

            // A command that finds the host path busy is dropped.  Core
            // sends one only after it has seen host_idle, and every core
            // reset outlasts that synchronizer, so none should arrive.
            if (host_valid && host_idle) begin
                host_pending <= 1'b1;
                host_word    <= host_command;
            end
            if (host_taken)
                host_done <= 1'b0;

            case (state)
            S_RESET: begin
                adc_reset_n <= 2'b00;
                if (timer >= RESET_CYCLES) begin
                    adc_reset_n <= 2'b11;
                    timer       <= 16'd0;
                    state       <= S_RELEASE;
                end
            end

            S_RELEASE: begin
                if (timer >= WAIT_CYCLES)
                    state <= S_INIT;
            end

            // After the software reset of step 0 the ADCs get time to settle.
            S_INIT: begin
                if (!shifting) begin
                    if (init_step == 4'd8) begin
                        ready <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        target    <= init_step[0] ? 2'b10 : 2'b01;
                        frame     <= init_frame(init_step[2:1]);
                        start     <= 1'b1;
                        init_step <= init_step + 4'd1;
                        timer     <= 16'd0;
                        state     <= (init_step == 4'd1) ? S_WAIT : S_INIT;
                    end
                end
            end

            S_WAIT: begin
                if (!shifting && timer >= WAIT_CYCLES)
                    state <= S_INIT;
            end

            // The side not served last goes first, and both sides go ahead
            // of the host.
            S_IDLE: begin
                withdrawn <= 1'b0;
                if (!shifting) begin
                    if (valid_a_sync && !done_a && (serving_b || !(valid_b_sync && !done_b))) begin
                        target    <= 2'b01;
                        frame     <= {REG_PATTERN, pattern_word(request_a_sync)};
                        start     <= 1'b1;
                        serving_b <= 1'b0;
                        state     <= S_SEND;
                    end else if (valid_b_sync && !done_b) begin
                        target    <= 2'b10;
                        frame     <= {REG_PATTERN, pattern_word(request_b_sync)};
                        start     <= 1'b1;
                        serving_b <= 1'b1;
                        state     <= S_SEND;
                    end else if (host_pending) begin
                        host_pending <= 1'b0;
                        host_step    <= 2'd0;
                        state        <= S_HOST;
                    end
                end
            end

            // A side reset drops the request while its frame is on the bus,
            // and the synchronized valid may even start a frame with the
            // request already cleared.  Such a frame is not answered, so the
            // side's next request gets a frame of its own.
            S_SEND: begin
                if (!serving_valid)
                    withdrawn <= 1'b1;
                if (!shifting) begin
                    if (!withdrawn && serving_valid) begin
                        if (serving_b)
                            done_b <= 1'b1;
                        else
                            done_a <= 1'b1;
                    end
                    state <= S_IDLE;
                end
            end

            // The frames of one host transfer keep the bus to themselves, so
            // no pattern write meets an ADC in readout mode.
            S_HOST: begin
                if (!shifting) begin
                    if (host_step == 2'd3 || (!host_read && host_step == 2'd1)) begin
                        host_done <= 1'b1;
                        state     <= S_IDLE;
                    end else begin
                        target    <= host_select ? 2'b10 : 2'b01;
                        frame     <= host_frame(host_step, host_read, host_word[23:0]);
                        start     <= 1'b1;
                        host_step <= host_step + 2'd1;
                        if (host_step == 2'd2)
                            host_readback <= received;
                    end
                end
            end

            default: state <= S_RESET;
            endcase
        end
    end

endmodule
