// ============================================================================
// cdc_sync2_skew.v : cdc_sync2 with random first-stage capture, testbench
// ============================================================================
`timescale 1ns/1ps

// ---- counts shared by every instance ---------------------------------------
module sync_model_stats;
    integer edges         = 0;
    integer bits_uncertain = 0;
    integer edges_multi   = 0;
    integer words_mixed   = 0;
    real    window_ns     = 2.0;
    real    route_max     = 0.0;
    integer seed          = 1;

    initial begin
        if (!$value$plusargs("sync_window_ns=%f", window_ns))
            window_ns = 2.0;
        if (!$value$plusargs("sync_route=%f", route_max))
            route_max = 0.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    end
endmodule

module cdc_sync2 #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    // ---- instance seed -----------------------------------------------------
    // Every instance draws from its own sequence, made from +seed and its
    // hierarchical name, so a run is reproduced exactly from its seed.
    integer  seed;
    integer  hash;
    integer  index;
    string   path;
    real     route_share [0:WIDTH-1];
    realtime period_min;
    realtime edge_last;

    initial begin
        #0;
        path = $sformatf("%m");
        hash = 0;
        for (index = 0; index < path.len(); index = index + 1)
            hash = hash * 31 + path[index];
        seed = hash * 1103515245 + sync_model_stats.seed * 12345 + 1;
        for (index = 0; index < 8; index = index + 1)
            hash = $random(seed);
        for (index = 0; index < WIDTH; index = index + 1)
            route_share[index] = sync_model_stats.route_max * ({$random(seed)} % 1001) / 1000.0;
    end

    // ---- period of clk ------------------------------------------------------
    // The shortest edge spacing seen, so a stopped clock never stretches the
    // route delay.
    initial begin
        period_min = 0.0;
        edge_last  = -1.0;
    end

    always @(posedge clk) begin
        if (edge_last >= 0.0 && (period_min == 0.0 || $realtime - edge_last < period_min))
            period_min = $realtime - edge_last;
        edge_last = $realtime;
    end

    // ---- route delay and last change per bit -------------------------------
    reg      [WIDTH-1:0] routed;
    reg      [WIDTH-1:0] previous;
    realtime             changed [0:WIDTH-1];

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            initial begin
                routed[bit_index]   = d[bit_index];
                previous[bit_index] = d[bit_index];
                changed[bit_index]  = -1000.0;
            end

            always @(d[bit_index])
                routed[bit_index] <= #(route_share[bit_index] * period_min) d[bit_index];

            always @(routed[bit_index]) begin
                if (routed[bit_index] !== previous[bit_index])
                    changed[bit_index] = $realtime;
                previous[bit_index] <= routed[bit_index];
            end
        end
    endgenerate

    // ---- first stage --------------------------------------------------------
    // A bit that changed within the window before the edge is taken old or
    // new at random, each bit on its own, as a flop in its setup window does.
    reg [WIDTH-1:0] taken;
    integer         sample_bit;
    integer         uncertain;
    integer         took_old;
    integer         took_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE[WIDTH-1:0];
            stage2 <= RESET_VALUE[WIDTH-1:0];
        end else begin
            taken     = routed;
            uncertain = 0;
            took_old  = 0;
            took_new  = 0;
            for (sample_bit = 0; sample_bit < WIDTH; sample_bit = sample_bit + 1) begin
                if ($realtime - changed[sample_bit] < sync_model_stats.window_ns) begin
                    uncertain = uncertain + 1;
                    if ($random(seed) & 32'h8000) begin
                        taken[sample_bit] = !routed[sample_bit];
                        took_old = took_old + 1;
                    end else begin
                        took_new = took_new + 1;
                    end
                end
            end
            sync_model_stats.edges = sync_model_stats.edges + 1;
            sync_model_stats.bits_uncertain = sync_model_stats.bits_uncertain + uncertain;
            if (uncertain > 1)
                sync_model_stats.edges_multi = sync_model_stats.edges_multi + 1;
            if (took_old > 0 && took_new > 0)
                sync_model_stats.words_mixed = sync_model_stats.words_mixed + 1;
            stage1 <= taken;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
