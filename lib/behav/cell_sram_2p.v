// ============================================================================
// cell_sram_2p.v : two-port SRAM wrapper, behavioral set
// ============================================================================
// Memory-compiler port timing: inputs registered on the clock edge, read data
// valid after the access time and unknown before it, unknown data when a
// write to the same address falls on the read edge, and unknown contents
// until a word is written.
`timescale 1ns/1ps
module cell_sram_2p #(
    parameter WIDTH          = 18,
    parameter ADDR_WIDTH     = 10,
    parameter STYLE          = "block",
    // verilator lint_off UNUSEDPARAM
    parameter COLLISION_FREE = 0
    // verilator lint_on UNUSEDPARAM
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,

    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    localparam real ACCESS_TIME = 1.2;
    localparam real HOLD_TIME   = 0.1;

    // A two-state simulator has no X, so an unknown word reads as a poison
    // pattern there, which the record and trace checks see as wrong data.
`ifdef VERILATOR
    localparam [2*WIDTH-1:0] POISON  = {WIDTH{2'b10}};
    localparam [WIDTH-1:0]   UNKNOWN = POISON[WIDTH-1:0];
`else
    localparam [WIDTH-1:0] UNKNOWN = {WIDTH{1'bx}};
`endif

    reg [WIDTH-1:0]      mem [0:(1<<ADDR_WIDTH)-1];
    realtime             last_write_time;
    reg [ADDR_WIDTH-1:0] last_write_addr;
    reg [ADDR_WIDTH-1:0] read_addr_q;
    realtime             read_time;
    integer              word;

    initial begin
        last_write_time = -1.0;
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            mem[word] = UNKNOWN;
    end

    always @(posedge wr_clk) begin
        if (wr_en) begin
            mem[wr_addr]    <= wr_data;
            last_write_time  = $realtime;
            last_write_addr  = wr_addr;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_en) begin
            read_addr_q = rd_addr;
            read_time   = $realtime;
            #(HOLD_TIME) rd_data = UNKNOWN;
            #(ACCESS_TIME - HOLD_TIME);
            if (last_write_time == read_time && last_write_addr == read_addr_q)
                rd_data = UNKNOWN;
            else
                rd_data = mem[read_addr_q];
        end
    end

endmodule
