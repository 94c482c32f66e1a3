// ============================================================================
// cell_sram_1p.v : single-port SRAM wrapper, behavioral set
// ============================================================================
`timescale 1ns/1ps
module cell_sram_1p #(
    parameter WIDTH      = 18,
    parameter ADDR_WIDTH = 10,
    parameter STYLE      = "block"
) (
    input  wire                  clk,
    input  wire                  en,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] addr,
    input  wire [WIDTH-1:0]      wr_data,
    output reg  [WIDTH-1:0]      rd_data
);

    localparam real ACCESS_TIME = 1.2;
    localparam real HOLD_TIME   = 0.1;

    // poison pattern in place of X in a two-state simulator
`ifdef VERILATOR
    localparam [2*WIDTH-1:0] POISON  = {WIDTH{2'b10}};
    localparam [WIDTH-1:0]   UNKNOWN = POISON[WIDTH-1:0];
`else
    localparam [WIDTH-1:0] UNKNOWN = {WIDTH{1'bx}};
`endif

    reg [WIDTH-1:0]      mem [0:(1<<ADDR_WIDTH)-1];
    reg [ADDR_WIDTH-1:0] read_addr_q;
    integer              word;

    initial begin
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            mem[word] = UNKNOWN;
    end

    always @(posedge clk) begin
        if (en) begin
            if (wr_en) begin
                mem[addr] <= wr_data;
            end else begin
                read_addr_q = addr;
                #(HOLD_TIME) rd_data = UNKNOWN;
                #(ACCESS_TIME - HOLD_TIME) rd_data = mem[read_addr_q];
            end
        end
    end

endmodule
