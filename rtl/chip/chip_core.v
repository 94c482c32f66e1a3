// ============================================================================
// chip_core.v : chip core, from segment port to link FIFO
// ============================================================================
module chip_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         keep_rst_n,

    // segment port
    input  wire         seg_valid,
    input  wire [191:0] seg_sample,
    input  wire         seg_first,
    input  wire [47:0]  seg_time,
    input  wire         seg_restart,
    input  wire         seg_update,
    input  wire [7:0]   seg_flags,
    input  wire         seg_last,
    output reg          seg_ready,

    // link FIFO write port
    output wire         lfifo_wr_en,
    output wire [71:0]  lfifo_wr_data,
    input  wire         lfifo_wr_ready,

    // status and trace
    output wire         commit_pending,
    output reg          busy_reject_event,
    output reg  [15:0]  trace_request_mask,
    output reg  [15:0]  trace_reject_mask,
    output reg  [3:0]   trace_engine_busy,
    output wire [5:0]   trace_backlog,

    // register bus
    input  wire         rbus_valid,
    input  wire         rbus_write,
    input  wire [15:0]  rbus_addr,
    input  wire [31:0]  rbus_wdata,
    output wire         core_rbus_ack,
    output wire [31:0]  core_rbus_rdata,
    output wire [2:0]   core_rbus_status
);

    genvar c, e;
    integer n;

    // ========================================================================
    // Segment port input registers
    // ========================================================================
    reg         i_valid;
    reg [191:0] i_sample;
    reg         i_first;
    reg [47:0]  i_time;
    reg         i_restart;
    reg         i_update;
    reg [5:0]   i_flags;
    reg         i_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_ready <= 1'b0;
            i_valid   <= 1'b0;
            i_first   <= 1'b0;
            i_restart <= 1'b0;
            i_update  <= 1'b0;
            i_last    <= 1'b0;
        end else begin
            seg_ready <= 1'b1;
            i_valid   <= seg_valid;
            i_first   <= seg_valid && seg_first;
            i_restart <= seg_valid && seg_first && seg_restart;
            i_update  <= seg_valid && seg_first && seg_update;
            i_last    <= seg_valid && seg_last;
        end
    end

    always @(posedge clk) begin
        i_sample <= seg_sample;
        i_time   <= seg_time;
        i_flags  <= seg_flags[5:0];
    end

    // ========================================================================
    // Stage q: sample count, time, configuration apply
    // ========================================================================
    reg         started;
    reg         first_marker;
    reg [9:0]   sample_count;
    reg [4:0]   since_restart;
    reg [47:0]  time_count;
    reg [6:0]   since_update;

    // A seg_update less than 64 samples after the last applied one is
    // ignored and counted, which bounds the markers waiting in dispatch.
    wire        accepted = i_valid && (started || i_restart);
    wire [4:0]  position = i_restart ? 5'd0
                         : (since_restart == 5'd16 ? 5'd16 : since_restart + 5'd1);
    wire        apply    = accepted && i_update && since_update == 7'd64;
    wire        update_ignored = accepted && i_update && since_update != 7'd64;

    reg         q_valid;
    reg [191:0] q_sample;
    reg         q_restart;
    reg         q_update;
    reg         q_last;
    reg         q_early;
    reg [9:0]   q_index;
    reg [47:0]  q_time;
    reg [7:0]   q_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started       <= 1'b0;
            first_marker  <= 1'b1;
            sample_count  <= 10'd0;
            since_restart <= 5'd16;
            time_count    <= 48'd0;
            since_update  <= 7'd64;
            q_valid       <= 1'b0;
            q_restart     <= 1'b0;
            q_update      <= 1'b0;
            q_last        <= 1'b0;
            q_early       <= 1'b0;
            q_index       <= 10'd0;
            q_time        <= 48'd0;
            q_flags       <= 8'd0;
        end else begin
            q_valid   <= accepted;
            q_restart <= accepted && i_restart;
            q_update  <= apply;
            q_last    <= accepted && i_last;
            q_early   <= position < 5'd16;
            q_index   <= sample_count;
            q_time    <= i_first ? i_time : time_count + 48'd1;
            q_flags   <= {i_restart, first_marker, i_flags};
            if (accepted) begin
                started       <= 1'b1;
                sample_count  <= sample_count + 10'd1;
                since_restart <= position;
                time_count    <= i_first ? i_time : time_count + 48'd1;
                if (apply) begin
                    first_marker <= 1'b0;
                    since_update <= 7'd1;
                end else if (since_update != 7'd64) begin
                    since_update <= since_update + 7'd1;
                end
            end
        end
    end

    always @(posedge clk)
        q_sample <= i_sample;

    // ========================================================================
    // Configuration
    // ========================================================================
    wire [191:0] active_threshold;
    wire [191:0] active_rearm;
    wire [2:0]   active_slot_a;
    wire [2:0]   active_slot_b;
    wire [15:0]  active_layer;
    wire [15:0]  active_offset;
    wire [7:0]   active_id;
    wire [7:0]   committed_slots;

    // copies of the slot selection aligned with stages p and b
    reg  [2:0]   p_slot_a, p_slot_b, b_slot_a, b_slot_b;
    reg  [15:0]  p_layer, b_layer;
    reg  [15:0]  p_offset, b_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_slot_a <= 3'd0;
            p_slot_b <= 3'd1;
            p_layer  <= 16'd0;
            p_offset <= 16'd0;
            b_slot_a <= 3'd0;
            b_slot_b <= 3'd1;
            b_layer  <= 16'd0;
            b_offset <= 16'd0;
        end else begin
            p_slot_a <= active_slot_a;
            p_slot_b <= active_slot_b;
            p_layer  <= active_layer;
            p_offset <= active_offset;
            b_slot_a <= p_slot_a;
            b_slot_b <= p_slot_b;
            b_layer  <= p_layer;
            b_offset <= p_offset;
        end
    end

    // ========================================================================
    // Sample pipeline beside the channels: stages p, b, t
    // ========================================================================
    reg         p_valid, b_valid, t_valid;
    reg         p_decrement, b_decrement, t_decrement;
    reg [9:0]   p_index, b_index, t_index;
    reg [47:0]  p_time, b_time, t_time;
    reg         p_marker, b_marker, t_marker;
    reg [15:0]  p_marker_data, b_marker_data, t_marker_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0; b_valid <= 1'b0; t_valid <= 1'b0;
            p_decrement <= 1'b0; b_decrement <= 1'b0; t_decrement <= 1'b0;
            p_marker <= 1'b0; b_marker <= 1'b0; t_marker <= 1'b0;
            p_index <= 10'd0; b_index <= 10'd0; t_index <= 10'd0;
        end else begin
            p_valid     <= q_valid;
            p_decrement <= q_index[3:0] == 4'hF;
            p_index     <= q_index;
            p_marker    <= q_update;
            b_valid     <= p_valid;
            b_decrement <= p_decrement;
            b_index     <= p_index;
            b_marker    <= p_marker;
            t_valid     <= b_valid;
            t_decrement <= b_decrement;
            t_index     <= b_index;
            t_marker    <= b_marker;
        end
    end

    always @(posedge clk) begin
        p_time        <= q_time;
        p_marker_data <= {active_id, q_flags};
        b_time        <= p_time;
        b_marker_data <= p_marker_data;
        t_time        <= b_time;
        t_marker_data <= b_marker_data;
    end

    // ========================================================================
    // Layer offsets of the trigger sample
    // ========================================================================
    // A request leaves its channel exactly 15 processed samples after its
    // trigger sample, so the offsets of every request in one sample are read
    // back from a 16-entry history kept by sample count.  The entries of the
    // first 15 samples after a core reset are read unwritten, but no request
    // comes that early.
    wire [15:0]  t_offset;

    cell_sram_2p #(
        .WIDTH      (16),
        .ADDR_WIDTH (4),
        .STYLE      ("distributed")
    ) offset_history (
        .wr_clk  (clk),
        .wr_en   (b_valid),
        .wr_addr (b_index[3:0]),
        .wr_data (b_offset),
        .rd_clk  (clk),
        .rd_en   (b_valid),
        .rd_addr (b_index[3:0] + 4'd1),
        .rd_data (t_offset)
    );

    // ========================================================================
    // Channels
    // ========================================================================
    wire [15:0]  request;
    wire [127:0] request_info;
    wire [127:0] channel_claim;
    wire [31:0]  edge_increment;
    wire [15:0]  pileup_increment;
    wire [207:0] buffer_data;

    reg         rc1_valid, rc2_valid;
    reg  [3:0]  rc1_channel, rc2_channel;
    reg  [9:0]  rc1_addr, rc2_addr;
    reg  [1:0]  rc1_engine, rc2_engine;
    reg         rc1_first, rc2_first;
    reg  [2:0]  rc1_slot, rc2_slot;

    generate
        for (c = 0; c < 16; c = c + 1) begin : channel
            core_channel unit (
                .clk              (clk),
                .rst_n            (rst_n),
                .q_valid          (q_valid),
                .q_sample         (q_sample[c*12 +: 12]),
                .q_restart        (q_restart),
                .q_last           (q_last),
                .q_early          (q_early),
                .threshold        (active_threshold[c*12 +: 12]),
                .rearm            (active_rearm[c*12 +: 12]),
                .b_layer          (b_layer[c]),
                .b_slot           (b_layer[c] ? b_slot_b : b_slot_a),
                .b_index          (b_index),
                .request          (request[c]),
                .request_offset   (request_info[c*8 +: 3]),
                .request_pileup   (request_info[c*8 + 3]),
                .request_layer    (request_info[c*8 + 4]),
                .request_slot     (request_info[c*8 + 5 +: 3]),
                .claim            (channel_claim[c*8 +: 8]),
                .edge_increment   (edge_increment[c*2 +: 2]),
                .pileup_increment (pileup_increment[c]),
                .rd_en            (rc2_valid && rc2_channel == c),
                .rd_addr          (rc2_addr),
                .rd_data          (buffer_data[c*13 +: 13])
            );
        end
    endgenerate

    // ========================================================================
    // Admission
    // ========================================================================
    wire         a_valid;
    wire [15:0]  a_request;
    wire [15:0]  a_admit;
    wire [15:0]  a_reject;
    wire [127:0] a_info;
    wire [9:0]   a_index;
    wire [47:0]  a_time;
    wire         a_marker;
    wire [15:0]  a_marker_data;
    wire [15:0]  a_offset;
    wire [7:0]   admission_claim;
    wire         congested;
    reg          stall;
    wire         backed_up;
    wire         unused_flags = ^seg_flags[7:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stall <= 1'b0;
        else
            stall <= congested || backed_up;
    end

    core_admission admission (
        .clk           (clk),
        .rst_n         (rst_n),
        .t_valid       (t_valid),
        .t_decrement   (t_decrement),
        .t_request     (request),
        .t_info        (request_info),
        .t_stall       (stall),
        .t_index       (t_index),
        .t_time        (t_time),
        .t_marker      (t_marker),
        .t_marker_data (t_marker_data),
        .t_offset      (t_offset),
        .a_valid       (a_valid),
        .a_request     (a_request),
        .a_admit       (a_admit),
        .a_reject      (a_reject),
        .a_info        (a_info),
        .a_index       (a_index),
        .a_time        (a_time),
        .a_marker      (a_marker),
        .a_marker_data (a_marker_data),
        .a_offset      (a_offset),
        .backlog       (trace_backlog),
        .claim         (admission_claim)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_reject_event  <= 1'b0;
            trace_request_mask <= 16'd0;
            trace_reject_mask  <= 16'd0;
        end else begin
            busy_reject_event  <= a_reject != 16'd0;
            trace_request_mask <= a_request;
            trace_reject_mask  <= a_reject;
        end
    end

    // ========================================================================
    // Dispatch
    // ========================================================================
    wire        order_valid;
    wire [64:0] order_data;
    wire        read_valid;
    wire [3:0]  read_channel;
    wire [9:0]  read_addr;
    wire [1:0]  read_engine;
    wire        read_first;
    wire [2:0]  read_slot;
    wire        credit_return;
    wire        drop_valid;
    wire [2:0]  drop_slot;
    wire        marker_lost;
    wire [3:0]  shadow_taken;
    reg  [3:0]  taken1, taken2;

    core_dispatch dispatch (
        .clk           (clk),
        .rst_n         (rst_n),
        .a_valid       (a_valid),
        .a_admit       (a_admit),
        .a_info        (a_info),
        .a_index       (a_index),
        .a_time        (a_time),
        .a_marker      (a_marker),
        .a_marker_data (a_marker_data),
        .a_offset      (a_offset),
        .shadow_taken  (taken2),
        .credit_return (credit_return),
        .order_valid   (order_valid),
        .order_data    (order_data),
        .read_valid    (read_valid),
        .read_channel  (read_channel),
        .read_addr     (read_addr),
        .read_engine   (read_engine),
        .read_first    (read_first),
        .read_slot     (read_slot),
        .drop_valid    (drop_valid),
        .drop_slot     (drop_slot),
        .marker_lost   (marker_lost),
        .backed_up     (backed_up)
    );

    // ========================================================================
    // Window bus: two stages out to the channels, two back to the engines
    // ========================================================================
    reg         rm_valid;
    reg  [3:0]  rm_channel;
    reg  [1:0]  rm_engine;
    reg         rm_first;
    reg  [2:0]  rm_slot;
    reg         rt_valid;
    reg  [3:0]  rt_channel;
    reg  [1:0]  rt_engine;
    reg         rt_first;
    reg  [2:0]  rt_slot;
    reg         bus0_valid, bus1_valid, bus2_valid;
    reg  [1:0]  bus0_engine, bus1_engine, bus2_engine;
    reg         bus0_first, bus1_first, bus2_first;
    reg  [2:0]  bus0_slot, bus1_slot, bus2_slot;
    reg  [12:0] bus0_data, bus1_data, bus2_data;
    reg  [25:0] bus2_square;
    reg  [12:0] buffer_pick;
    integer     b;

    always @(*) begin
        buffer_pick = 13'd0;
        for (b = 0; b < 16; b = b + 1)
            if (rt_channel == b[3:0])
                buffer_pick = buffer_data[b*13 +: 13];
    end

    wire signed [12:0] bus1_value = bus1_data;
    wire signed [25:0] bus1_square = bus1_value * bus1_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rc1_valid <= 1'b0; rc2_valid <= 1'b0; rm_valid <= 1'b0; rt_valid <= 1'b0;
            bus0_valid <= 1'b0; bus1_valid <= 1'b0; bus2_valid <= 1'b0;
            taken1 <= 4'd0; taken2 <= 4'd0;
        end else begin
            rc1_valid  <= read_valid;
            rc2_valid  <= rc1_valid;
            rm_valid   <= rc2_valid;
            rt_valid   <= rm_valid;
            bus0_valid <= rt_valid;
            bus1_valid <= bus0_valid;
            bus2_valid <= bus1_valid;
            taken1     <= shadow_taken;
            taken2     <= taken1;
        end
    end

    always @(posedge clk) begin
        rc1_channel <= read_channel; rc1_addr <= read_addr; rc1_engine <= read_engine;
        rc1_first   <= read_first;   rc1_slot <= read_slot;
        rc2_channel <= rc1_channel;  rc2_addr <= rc1_addr;  rc2_engine <= rc1_engine;
        rc2_first   <= rc1_first;    rc2_slot <= rc1_slot;
        rm_channel  <= rc2_channel;  rm_engine <= rc2_engine;
        rm_first    <= rc2_first;    rm_slot   <= rc2_slot;
        rt_channel  <= rm_channel;   rt_engine <= rm_engine;
        rt_first    <= rm_first;     rt_slot   <= rm_slot;
        bus0_data   <= buffer_pick;
        bus0_engine <= rt_engine;    bus0_first <= rt_first;  bus0_slot <= rt_slot;
        bus1_data   <= bus0_data;    bus1_engine <= bus0_engine;
        bus1_first  <= bus0_first;   bus1_slot   <= bus0_slot;
        bus2_data   <= bus1_data;    bus2_engine <= bus1_engine;
        bus2_square <= bus1_square;
        bus2_first  <= bus1_first;   bus2_slot   <= bus1_slot;
    end

    // ========================================================================
    // Library write path
    // ========================================================================
    wire        lib_write;
    wire [8:0]  lib_addr;
    wire [3:0]  lib_index;
    wire [17:0] lib_data;
    wire [7:0]  lib_wr_en;
    wire [8:0]  lib_wr_addr;
    wire [35:0] lib_wr_data;
    reg  [7:0]  lw1_en, lw2_en;
    reg  [8:0]  lw1_addr, lw2_addr;
    reg  [35:0] lw1_data, lw2_data;

    core_library library_write (
        .clk        (clk),
        .rst_n      (rst_n),
        .keep_rst_n (keep_rst_n),
        .lib_write  (lib_write),
        .lib_addr   (lib_addr),
        .lib_index  (lib_index),
        .lib_data   (lib_data),
        .wr_en      (lib_wr_en),
        .wr_addr    (lib_wr_addr),
        .wr_data    (lib_wr_data)
    );

    // A committed write finishes through a core reset, as the mirror does.
    always @(posedge clk or negedge keep_rst_n) begin
        if (!keep_rst_n) begin
            lw1_en <= 8'd0;
            lw2_en <= 8'd0;
        end else begin
            lw1_en <= lib_wr_en;
            lw2_en <= lw1_en;
        end
    end

    always @(posedge clk) begin
        lw1_addr <= lib_wr_addr; lw1_data <= lib_wr_data;
        lw2_addr <= lw1_addr;    lw2_data <= lw1_data;
    end

    // ========================================================================
    // Correlation engines
    // ========================================================================
    wire [3:0]   result_valid;
    wire [23:0]  result_phase;
    wire [135:0] result_corr;
    wire [111:0] result_energy;
    wire [3:0]   engine_busy;
    reg  [3:0]   res1_valid, res2_valid;
    reg  [23:0]  res1_phase, res2_phase;
    reg  [135:0] res1_corr, res2_corr;
    reg  [111:0] res1_energy, res2_energy;

    generate
        for (e = 0; e < 4; e = e + 1) begin : engine
            core_engine unit (
                .clk           (clk),
                .rst_n         (rst_n),
                .keep_rst_n    (keep_rst_n),
                .win_valid     (bus2_valid && bus2_engine == e),
                .win_first     (bus2_first),
                .win_slot      (bus2_slot),
                .win_data      (bus2_data),
                .win_square    (bus2_square),
                .lib_wr_en     (lw2_en),
                .lib_wr_addr   (lw2_addr),
                .lib_wr_data   (lw2_data),
                .shadow_taken  (shadow_taken[e]),
                .result_valid  (result_valid[e]),
                .result_phase  (result_phase[e*6 +: 6]),
                .result_corr   (result_corr[e*34 +: 34]),
                .result_energy (result_energy[e*28 +: 28]),
                .busy          (engine_busy[e])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res1_valid <= 4'd0;
            res2_valid <= 4'd0;
            trace_engine_busy <= 4'd0;
        end else begin
            res1_valid <= result_valid;
            res2_valid <= res1_valid;
            trace_engine_busy <= engine_busy;
        end
    end

    always @(posedge clk) begin
        res1_phase <= result_phase; res1_corr <= result_corr; res1_energy <= result_energy;
        res2_phase <= res1_phase;   res2_corr <= res1_corr;   res2_energy <= res1_energy;
    end

    // ========================================================================
    // Event builder
    // ========================================================================
    wire       release_valid;
    wire [2:0] release_slot;

    core_builder builder (
        .clk            (clk),
        .rst_n          (rst_n),
        .order_valid    (order_valid),
        .order_data     (order_data),
        .result_valid   (res2_valid),
        .result_phase   (res2_phase),
        .result_corr    (res2_corr),
        .result_energy  (res2_energy),
        .lfifo_wr_en    (lfifo_wr_en),
        .lfifo_wr_data  (lfifo_wr_data),
        .lfifo_wr_ready (lfifo_wr_ready),
        .credit_return  (credit_return),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .congested      (congested)
    );

    // ========================================================================
    // Library slot use
    // ========================================================================
    reg  [63:0] slot_count;
    reg  [7:0]  slots_busy;
    reg  [7:0]  pending_claim;
    reg  [39:0] admitted;
    reg  [7:0]  in_use;
    integer     s, t;

    always @(*) begin
        pending_claim = admission_claim | committed_slots;
        for (n = 0; n < 16; n = n + 1)
            pending_claim = pending_claim | channel_claim[n*8 +: 8];
        for (s = 0; s < 8; s = s + 1) begin
            admitted[s*5 +: 5] = 5'd0;
            for (n = 0; n < 16; n = n + 1)
                admitted[s*5 +: 5] = admitted[s*5 +: 5]
                                   + {4'd0, a_admit[n] && a_info[n*8 + 5 +: 3] == s[2:0]};
            in_use[s] = slot_count[s*8 +: 8] != 8'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 64'd0;
            slots_busy <= 8'h03;
        end else begin
            for (t = 0; t < 8; t = t + 1)
                slot_count[t*8 +: 8] <= slot_count[t*8 +: 8] + {3'd0, admitted[t*5 +: 5]}
                                      - {7'd0, release_valid && release_slot == t[2:0]}
                                      - {7'd0, drop_valid && drop_slot == t[2:0]};
            slots_busy <= pending_claim | in_use
                        | (8'd1 << active_slot_a) | (8'd1 << active_slot_b)
                        | (8'd1 << p_slot_a) | (8'd1 << p_slot_b)
                        | (8'd1 << b_slot_a) | (8'd1 << b_slot_b);
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================
    core_registers registers (
        .clk               (clk),
        .rst_n             (rst_n),
        .rbus_valid        (rbus_valid),
        .rbus_write        (rbus_write),
        .rbus_addr         (rbus_addr),
        .rbus_wdata        (rbus_wdata),
        .core_rbus_ack     (core_rbus_ack),
        .core_rbus_rdata   (core_rbus_rdata),
        .core_rbus_status  (core_rbus_status),
        .apply             (apply),
        .active_threshold  (active_threshold),
        .active_rearm      (active_rearm),
        .active_slot_a     (active_slot_a),
        .active_slot_b     (active_slot_b),
        .active_layer      (active_layer),
        .active_offset     (active_offset),
        .active_id         (active_id),
        .commit_pending    (commit_pending),
        .committed_slots   (committed_slots),
        .slots_busy        (slots_busy),
        .lib_write         (lib_write),
        .lib_addr          (lib_addr),
        .lib_index         (lib_index),
        .lib_data          (lib_data),
        .edge_increment    (edge_increment),
        .pileup_increment  (pileup_increment),
        .busy_increment    (a_reject),
        .request_increment (a_admit),
        .overrun_increment (drop_valid),
        .ignored_increment (update_ignored),
        .lost_increment    (marker_lost),
        .backlog           (trace_backlog)
    );

endmodule
