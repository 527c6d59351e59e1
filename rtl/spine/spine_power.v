// Tile power manager

module spine_power #(
    parameter TILES = 8
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       link_early,

    // wake requests
    input  wire [7:0] read_tile,
    input  wire [7:0] route_tile,
    input  wire [7:0] core_rd_valid,
    input  wire [7:0] core_rel_valid,

    // static controls from the APB domain
    input  wire       cg_auto_sleep,
    input  wire [7:0] cg_force_awake,

    // tiles
    input  wire [7:0] tile_pm_idle,
    output reg  [7:0] tile_pm_sleep,
    output wire [7:0] tile_clk
);

    localparam [7:0] BUILT = 8'hff >> (8 - TILES);
    localparam [3:0] IDLE_CYCLES = 4'd15;

    localparam [1:0] AWAKE = 2'd0;
    localparam [1:0] SLEEP_ASKED = 2'd1;
    localparam [1:0] ASLEEP = 2'd2;
    localparam [1:0] WAKING = 2'd3;

    wire        auto_sleep_synced;
    wire [7:0]  force_awake_synced;
    reg         link;
    reg  [7:0]  core_request_edge;
    reg  [7:0]  core_request;
    reg  [7:0]  idle_seen;
    wire [7:0]  wake;
    wire [7:0]  stay_awake;
    reg  [15:0] state;
    reg  [31:0] idle_timer;
    reg  [7:0]  gate_enable;
    integer     tile;
    genvar      index;

    // bring the CG_CTRL bits over as static controls
    synchronizer u_auto_sleep_sync (
        .clk      (clk),
        .data_in  (cg_auto_sleep),
        .data_out (auto_sleep_synced)
    );

    for (index = 0; index < 8; index = index + 1) begin : g_force_sync
        synchronizer u_force_awake_sync (
            .clk      (clk),
            .data_in  (cg_force_awake[index]),
            .data_out (force_awake_synced[index])
        );
    end

    // Register each core's request valid on its own first, with no reset, so that
    // this flop can sit between the die edge and the spine. A core in row 3 is about
    // 750 um from the power manager.
    always @(posedge clk) begin
        core_request_edge <= core_rd_valid | core_rel_valid;
    end

    // register the far inputs
    always @(posedge clk) begin
        if (reset) begin
            link <= 1'b0;
            core_request <= 8'd0;
            idle_seen <= 8'd0;
        end else begin
            link <= link_early;
            core_request <= core_request_edge & BUILT;
            idle_seen <= tile_pm_idle & BUILT;
        end
    end

    // An egress read arrives here one edge after the foot and an ingress line two edges, so
    // the gate enable register opens the gate for the edge at which the tile's input register
    // takes the request.
    assign wake = (read_tile | route_tile | core_request) & BUILT;
    assign stay_awake = {8{~link | ~auto_sleep_synced}} | force_awake_synced;

    // sleep and wake each tile
    // The gate closes only while pm_idle is high, and opens one cycle before pm_sleep falls.
    always @(posedge clk) begin
        if (reset) begin
            state <= {8{AWAKE}};
            idle_timer <= 32'd0;
            gate_enable <= 8'hff;
            tile_pm_sleep <= 8'd0;
        end else begin
            for (tile = 0; tile < 8; tile = tile + 1) begin
                case (state[tile*2 +: 2])
                    AWAKE: begin
                        if (wake[tile] | stay_awake[tile]) begin
                            idle_timer[tile*4 +: 4] <= 4'd0;
                        end else if (idle_timer[tile*4 +: 4] != IDLE_CYCLES) begin
                            idle_timer[tile*4 +: 4] <= idle_timer[tile*4 +: 4] + 4'd1;
                        end else begin
                            state[tile*2 +: 2] <= SLEEP_ASKED;
                            tile_pm_sleep[tile] <= 1'b1;
                        end
                    end
                    SLEEP_ASKED: begin
                        if (wake[tile] | stay_awake[tile]) begin
                            state[tile*2 +: 2] <= AWAKE;
                            idle_timer[tile*4 +: 4] <= 4'd0;
                            tile_pm_sleep[tile] <= 1'b0;
                        end else if (idle_seen[tile]) begin
                            state[tile*2 +: 2] <= ASLEEP;
                            gate_enable[tile] <= 1'b0;
                        end
                    end
                    ASLEEP: begin
                        if (wake[tile] | stay_awake[tile]) begin
                            state[tile*2 +: 2] <= WAKING;
                            gate_enable[tile] <= 1'b1;
                        end
                    end
                    default: begin
                        state[tile*2 +: 2] <= AWAKE;
                        idle_timer[tile*4 +: 4] <= 4'd0;
                        tile_pm_sleep[tile] <= 1'b0;
                    end
                endcase
            end
        end
    end

    // root clock gates
    clock_gate u_root_gate0 (
        .clk         (clk),
        .enable      (gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[0])
    );

    clock_gate u_root_gate1 (
        .clk         (clk),
        .enable      (gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[1])
    );

    clock_gate u_root_gate2 (
        .clk         (clk),
        .enable      (gate_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[2])
    );

    clock_gate u_root_gate3 (
        .clk         (clk),
        .enable      (gate_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk[3])
    );

    if (TILES > 4) begin : g_root_gate4
        clock_gate u_root_gate4 (
            .clk         (clk),
            .enable      (gate_enable[4]),
            .test_enable (scan_en),
            .gated_clk   (tile_clk[4])
        );
    end else begin : g_no_gate4
        assign tile_clk[4] = 1'b0;
    end

    if (TILES > 5) begin : g_root_gate5
        clock_gate u_root_gate5 (
            .clk         (clk),
            .enable      (gate_enable[5]),
            .test_enable (scan_en),
            .gated_clk   (tile_clk[5])
        );
    end else begin : g_no_gate5
        assign tile_clk[5] = 1'b0;
    end

    if (TILES > 6) begin : g_root_gate6
        clock_gate u_root_gate6 (
            .clk         (clk),
            .enable      (gate_enable[6]),
            .test_enable (scan_en),
            .gated_clk   (tile_clk[6])
        );
    end else begin : g_no_gate6
        assign tile_clk[6] = 1'b0;
    end

    if (TILES > 7) begin : g_root_gate7
        clock_gate u_root_gate7 (
            .clk         (clk),
            .enable      (gate_enable[7]),
            .test_enable (scan_en),
            .gated_clk   (tile_clk[7])
        );
    end else begin : g_no_gate7
        assign tile_clk[7] = 1'b0;
    end

endmodule
