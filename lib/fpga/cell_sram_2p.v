// ============================================================================
// cell_sram_2p.v : two-port SRAM wrapper, FPGA set
// ============================================================================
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

    // A user that never reads a word in the cycle that writes it sets
    // COLLISION_FREE, so synthesis adds no logic to return the old word then.
    (* ram_style = STYLE, no_rw_check = COLLISION_FREE *)
    reg [WIDTH-1:0] mem [0:(1<<ADDR_WIDTH)-1];

    always @(posedge wr_clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= mem[rd_addr];
    end

endmodule
