// Stash cluster testbench

`timescale 1ns/1ps

module stash_cluster_tb;

    import stash_model::*;

    localparam int      CORES        = 8;
    localparam realtime APB_HALF     = 5.0;
    localparam int      APB_TIMEOUT  = 400;

    // The bench builds the cluster at its default size unless BENCH_TILES is
    // defined, and expects exactly that many tiles.
`ifdef BENCH_TILES
    localparam int BUILT_TILES = `BENCH_TILES;
`else
    localparam int BUILT_TILES = 8;
`endif

    // run settings
    int      tiles = BUILT_TILES;
    string   test_name;
    int      seed;
    real     period_ns;
    realtime run_limit_ns;

    // clocks and resets
    logic ref_clk   = 1'b0;
    logic apb_clk   = 1'b0;
    logic test_clk  = 1'b0;
    logic rst_n     = 1'b0;
    logic apb_rst_n = 1'b0;

    // test mode held off
    logic        scan_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [35:0] scan_in   = '0;
    wire  [35:0] scan_out;

    // forwarded clocks
    wire       fwd_clk_south;
    wire [7:0] fwd_clk_core;

    // distributor link
    logic         dist_valid  = 1'b0;
    logic [511:0] dist_data   = '0;
    logic [31:0]  dist_handle = '0;
    wire          dist_ready;
    wire  [1:0]   dist_credit_valid;
    wire  [63:0]  dist_credit_handle;

    // egress engine
    wire          egr_up;
    logic         egr_req_valid = 1'b0;
    wire          egr_req_ready;
    logic [2:0]   egr_req_tile  = '0;
    logic         egr_req_array = 1'b0;
    logic [7:0]   egr_req_index = '0;
    wire          egr_rsp_valid;
    wire  [511:0] egr_rsp_data;

    // APB
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    // core ports
    wire  [7:0]   core_up_w;
    wire  [7:0]   core_desc_valid_w;
    logic [7:0]   core_desc_ready_d = '0;
    wire  [7:0]   core_desc_slot_w [8];
    wire  [31:0]  core_desc_handle_w [8];
    wire  [7:0]   core_fill_valid_w;
    wire  [7:0]   core_fill_index_w [8];
    wire  [31:0]  core_fill_handle_w [8];
    logic [7:0]   core_rd_valid_d = '0;
    wire  [7:0]   core_rd_ready_w;
    logic [7:0]   core_rd_array_d = '0;
    logic [7:0]   core_rd_index_d [8];
    wire  [7:0]   core_rsp_valid_w;
    logic [7:0]   core_rsp_ready_d = '0;
    wire  [511:0] core_rsp_data_w [8];
    logic [7:0]   core_rel_valid_d = '0;
    wire  [7:0]   core_rel_ready_w;
    logic [7:0]   core_rel_slot_d [8];

`ifdef BENCH_TILES
    stash_cluster #(.TILES(BUILT_TILES)) dut (
`else
    stash_cluster dut (
`endif
        .ref_clk            (ref_clk),
        .rst_n              (rst_n),
        .test_clk           (test_clk),
        .scan_mode          (scan_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .fwd_clk_south      (fwd_clk_south),
        .fwd_clk_core       (fwd_clk_core),

        .dist_valid         (dist_valid),
        .dist_data          (dist_data),
        .dist_handle        (dist_handle),
        .dist_ready         (dist_ready),
        .dist_credit_valid  (dist_credit_valid),
        .dist_credit_handle (dist_credit_handle),

        .egr_up             (egr_up),
        .egr_req_valid      (egr_req_valid),
        .egr_req_ready      (egr_req_ready),
        .egr_req_tile       (egr_req_tile),
        .egr_req_array      (egr_req_array),
        .egr_req_index      (egr_req_index),
        .egr_rsp_valid      (egr_rsp_valid),
        .egr_rsp_data       (egr_rsp_data),

        .apb_clk            (apb_clk),
        .apb_rst_n          (apb_rst_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),

        // core 0
        .core0_up           (core_up_w[0]),
        .core0_desc_valid   (core_desc_valid_w[0]),
        .core0_desc_ready   (core_desc_ready_d[0]),
        .core0_desc_slot    (core_desc_slot_w[0]),
        .core0_desc_handle  (core_desc_handle_w[0]),
        .core0_fill_valid   (core_fill_valid_w[0]),
        .core0_fill_index   (core_fill_index_w[0]),
        .core0_fill_handle  (core_fill_handle_w[0]),
        .core0_rd_valid     (core_rd_valid_d[0]),
        .core0_rd_ready     (core_rd_ready_w[0]),
        .core0_rd_array     (core_rd_array_d[0]),
        .core0_rd_index     (core_rd_index_d[0]),
        .core0_rsp_valid    (core_rsp_valid_w[0]),
        .core0_rsp_ready    (core_rsp_ready_d[0]),
        .core0_rsp_data     (core_rsp_data_w[0]),
        .core0_rel_valid    (core_rel_valid_d[0]),
        .core0_rel_ready    (core_rel_ready_w[0]),
        .core0_rel_slot     (core_rel_slot_d[0]),

        // core 1
        .core1_up           (core_up_w[1]),
        .core1_desc_valid   (core_desc_valid_w[1]),
        .core1_desc_ready   (core_desc_ready_d[1]),
        .core1_desc_slot    (core_desc_slot_w[1]),
        .core1_desc_handle  (core_desc_handle_w[1]),
        .core1_fill_valid   (core_fill_valid_w[1]),
        .core1_fill_index   (core_fill_index_w[1]),
        .core1_fill_handle  (core_fill_handle_w[1]),
        .core1_rd_valid     (core_rd_valid_d[1]),
        .core1_rd_ready     (core_rd_ready_w[1]),
        .core1_rd_array     (core_rd_array_d[1]),
        .core1_rd_index     (core_rd_index_d[1]),
        .core1_rsp_valid    (core_rsp_valid_w[1]),
        .core1_rsp_ready    (core_rsp_ready_d[1]),
        .core1_rsp_data     (core_rsp_data_w[1]),
        .core1_rel_valid    (core_rel_valid_d[1]),
        .core1_rel_ready    (core_rel_ready_w[1]),
        .core1_rel_slot     (core_rel_slot_d[1]),

        // core 2
        .core2_up           (core_up_w[2]),
        .core2_desc_valid   (core_desc_valid_w[2]),
        .core2_desc_ready   (core_desc_ready_d[2]),
        .core2_desc_slot    (core_desc_slot_w[2]),
        .core2_desc_handle  (core_desc_handle_w[2]),
        .core2_fill_valid   (core_fill_valid_w[2]),
        .core2_fill_index   (core_fill_index_w[2]),
        .core2_fill_handle  (core_fill_handle_w[2]),
        .core2_rd_valid     (core_rd_valid_d[2]),
        .core2_rd_ready     (core_rd_ready_w[2]),
        .core2_rd_array     (core_rd_array_d[2]),
        .core2_rd_index     (core_rd_index_d[2]),
        .core2_rsp_valid    (core_rsp_valid_w[2]),
        .core2_rsp_ready    (core_rsp_ready_d[2]),
        .core2_rsp_data     (core_rsp_data_w[2]),
        .core2_rel_valid    (core_rel_valid_d[2]),
        .core2_rel_ready    (core_rel_ready_w[2]),
        .core2_rel_slot     (core_rel_slot_d[2]),

        // core 3
        .core3_up           (core_up_w[3]),
        .core3_desc_valid   (core_desc_valid_w[3]),
        .core3_desc_ready   (core_desc_ready_d[3]),
        .core3_desc_slot    (core_desc_slot_w[3]),
        .core3_desc_handle  (core_desc_handle_w[3]),
        .core3_fill_valid   (core_fill_valid_w[3]),
        .core3_fill_index   (core_fill_index_w[3]),
        .core3_fill_handle  (core_fill_handle_w[3]),
        .core3_rd_valid     (core_rd_valid_d[3]),
        .core3_rd_ready     (core_rd_ready_w[3]),
        .core3_rd_array     (core_rd_array_d[3]),
        .core3_rd_index     (core_rd_index_d[3]),
        .core3_rsp_valid    (core_rsp_valid_w[3]),
        .core3_rsp_ready    (core_rsp_ready_d[3]),
        .core3_rsp_data     (core_rsp_data_w[3]),
        .core3_rel_valid    (core_rel_valid_d[3]),
        .core3_rel_ready    (core_rel_ready_w[3]),
        .core3_rel_slot     (core_rel_slot_d[3]),

        // core 4
        .core4_up           (core_up_w[4]),
        .core4_desc_valid   (core_desc_valid_w[4]),
        .core4_desc_ready   (core_desc_ready_d[4]),
        .core4_desc_slot    (core_desc_slot_w[4]),
        .core4_desc_handle  (core_desc_handle_w[4]),
        .core4_fill_valid   (core_fill_valid_w[4]),
        .core4_fill_index   (core_fill_index_w[4]),
        .core4_fill_handle  (core_fill_handle_w[4]),
        .core4_rd_valid     (core_rd_valid_d[4]),
        .core4_rd_ready     (core_rd_ready_w[4]),
        .core4_rd_array     (core_rd_array_d[4]),
        .core4_rd_index     (core_rd_index_d[4]),
        .core4_rsp_valid    (core_rsp_valid_w[4]),
        .core4_rsp_ready    (core_rsp_ready_d[4]),
        .core4_rsp_data     (core_rsp_data_w[4]),
        .core4_rel_valid    (core_rel_valid_d[4]),
        .core4_rel_ready    (core_rel_ready_w[4]),
        .core4_rel_slot     (core_rel_slot_d[4]),

        // core 5
        .core5_up           (core_up_w[5]),
        .core5_desc_valid   (core_desc_valid_w[5]),
        .core5_desc_ready   (core_desc_ready_d[5]),
        .core5_desc_slot    (core_desc_slot_w[5]),
        .core5_desc_handle  (core_desc_handle_w[5]),
        .core5_fill_valid   (core_fill_valid_w[5]),
        .core5_fill_index   (core_fill_index_w[5]),
        .core5_fill_handle  (core_fill_handle_w[5]),
        .core5_rd_valid     (core_rd_valid_d[5]),
        .core5_rd_ready     (core_rd_ready_w[5]),
        .core5_rd_array     (core_rd_array_d[5]),
        .core5_rd_index     (core_rd_index_d[5]),
        .core5_rsp_valid    (core_rsp_valid_w[5]),
        .core5_rsp_ready    (core_rsp_ready_d[5]),
        .core5_rsp_data     (core_rsp_data_w[5]),
        .core5_rel_valid    (core_rel_valid_d[5]),
        .core5_rel_ready    (core_rel_ready_w[5]),
        .core5_rel_slot     (core_rel_slot_d[5]),

        // core 6
        .core6_up           (core_up_w[6]),
        .core6_desc_valid   (core_desc_valid_w[6]),
        .core6_desc_ready   (core_desc_ready_d[6]),
        .core6_desc_slot    (core_desc_slot_w[6]),
        .core6_desc_handle  (core_desc_handle_w[6]),
        .core6_fill_valid   (core_fill_valid_w[6]),
        .core6_fill_index   (core_fill_index_w[6]),
        .core6_fill_handle  (core_fill_handle_w[6]),
        .core6_rd_valid     (core_rd_valid_d[6]),
        .core6_rd_ready     (core_rd_ready_w[6]),
        .core6_rd_array     (core_rd_array_d[6]),
        .core6_rd_index     (core_rd_index_d[6]),
        .core6_rsp_valid    (core_rsp_valid_w[6]),
        .core6_rsp_ready    (core_rsp_ready_d[6]),
        .core6_rsp_data     (core_rsp_data_w[6]),
        .core6_rel_valid    (core_rel_valid_d[6]),
        .core6_rel_ready    (core_rel_ready_w[6]),
        .core6_rel_slot     (core_rel_slot_d[6]),

        // core 7
        .core7_up           (core_up_w[7]),
        .core7_desc_valid   (core_desc_valid_w[7]),
        .core7_desc_ready   (core_desc_ready_d[7]),
        .core7_desc_slot    (core_desc_slot_w[7]),
        .core7_desc_handle  (core_desc_handle_w[7]),
        .core7_fill_valid   (core_fill_valid_w[7]),
        .core7_fill_index   (core_fill_index_w[7]),
        .core7_fill_handle  (core_fill_handle_w[7]),
        .core7_rd_valid     (core_rd_valid_d[7]),
        .core7_rd_ready     (core_rd_ready_w[7]),
        .core7_rd_array     (core_rd_array_d[7]),
        .core7_rd_index     (core_rd_index_d[7]),
        .core7_rsp_valid    (core_rsp_valid_w[7]),
        .core7_rsp_ready    (core_rsp_ready_d[7]),
        .core7_rsp_data     (core_rsp_data_w[7]),
        .core7_rel_valid    (core_rel_valid_d[7]),
        .core7_rel_ready    (core_rel_ready_w[7]),
        .core7_rel_slot     (core_rel_slot_d[7])
    );

    // model and generator
    cluster_model model;
    bench_random  random;

    // clock generation
    initial begin
        period_ns = 6.4;
        void'($value$plusargs("period_ns=%f", period_ns));
        // The tile's sign-off passes the core clock's period and the top's the
        // reference's. The PLL multiplies by 8, so a core period is scaled up.
        if (period_ns < 3.0)
            period_ns = 8.0 * period_ns;
        forever begin
            #(period_ns / 2.0);
            ref_clk = ~ref_clk;
        end
    end

    // test_clk copies apb_clk once a run enters test mode
    bit test_clock_on = 0;

    initial begin
        forever begin
            #(APB_HALF);
            apb_clk = ~apb_clk;
            if (test_clock_on)
                test_clk = apb_clk;
        end
    end

    // cycle state
    longint  cycle = 0;
    realtime last_edge = 0.0;
    realtime core_period = 0.8;
    int      step_number = 0;
    event    step_done;
    logic [7:0] core_sampled = '0;

    // samples taken on the falling edge of the forwarded clocks
    logic         s_dist_ready;
    logic [1:0]   s_credit_valid;
    logic [63:0]  s_credit_handle;
    logic         s_egr_up;
    logic         s_egr_req_ready;
    logic         s_egr_rsp_valid;
    logic [511:0] s_egr_rsp_data;
    logic [7:0]   s_up;
    logic [7:0]   s_desc_valid;
    logic [7:0]   s_desc_slot [8];
    logic [31:0]  s_desc_handle [8];
    logic [7:0]   s_fill_valid;
    logic [7:0]   s_fill_index [8];
    logic [31:0]  s_fill_handle [8];
    logic [7:0]   s_rd_ready;
    logic [7:0]   s_rsp_valid;
    logic [511:0] s_rsp_data [8];
    logic [7:0]   s_rel_ready;

    // core inputs for the next capture edge
    logic [7:0]   next_desc_ready = '0;
    logic [7:0]   next_rd_valid = '0;
    logic [7:0]   next_rd_array = '0;
    logic [7:0]   next_rd_index [8];
    logic [7:0]   next_rsp_ready = '0;
    logic [7:0]   next_rel_valid = '0;
    logic [7:0]   next_rel_slot [8];

    // link state
    bit      links_armed = 0;
    bit      links_up = 0;
    bit      links_ever_up = 0;
    longint  rise_cycle = -1;
    longint  fall_cycle = -1;
    int      link_rises = 0;
    int      link_falls = 0;
    bit      links_must_stay = 0;
    bit      link_mismatch_seen = 0;

    // distributor
    int          credits = 0;
    int          dist_permille = 0;
    logic [15:0] dist_regions = 16'hFFFF;
    int          dist_low_mode = 0;
    logic [7:0]  dist_low_value = '0;
    logic [31:0] dist_script [$];
    int          dist_sequence = 1;
    longint      dist_lines = 0;
    longint      credit_returns = 0;

    // egress engine
    typedef struct packed {
        logic [2:0] tile;
        logic       array;
        logic [7:0] index;
    } egress_item_t;
    int           egress_permille = 0;
    logic [7:0]   egress_tiles = 8'hFF;
    int           egress_array = -1;
    int           egress_known_permille = 900;
    int           egress_released_permille = 0;
    egress_item_t egress_script [$];
    longint       egress_reads = 0;

    // cores
    typedef struct packed {
        logic       array;
        logic [7:0] index;
    } read_item_t;
    int          desc_ready_permille [8];
    int          rsp_ready_permille [8];
    int          read_permille [8];
    int          read_l2_permille [8];
    int          read_random_permille [8];
    bit          release_enable [8];
    int          hold_min [8];
    int          hold_max [8];
    read_item_t  read_script [8][$];
    logic [7:0]  release_script [8][$];
    bit          held [8][256];
    logic [31:0] held_handle [8][256];
    longint      held_avail [8][256];
    longint      held_release_at [8][256];
    int          held_list [8][$];
    bit          l2_seen [8][256];
    int          l2_list [8][$];
    bit          rd_pending [8];
    read_item_t  rd_item [8];
    bit          rel_pending [8];
    logic [7:0]  rel_item [8];
    longint      core_responses [8];
    longint      core_reads [8];
    longint      core_descriptors [8];
    longint      core_fills [8];
    longint      core_releases [8];
    longint      last_read_cycle [8][256];
    bit          release_with_descriptor [8];
    bit          desc_offered [8];
    longint      last_take_cycle [8];
    longint      prior_take_cycle [8];
    longint      cg_change_cycle = 0;
    logic [7:0]  desc_offered_slot [8];
    logic [31:0] desc_offered_handle [8];
    longint      same_cycle_releases [8];
    longint      rd_wait_since [8];
    longint      rel_wait_since [8];
    longint      last_release_cycle [8];
    longint      last_line_cycle = -100;
    longint      first_script_line = -1;
    logic [31:0] watch_handle = '0;
    longint      watch_cycle = -1;
    longint      first_script_read = -1;
    longint      lines_ring [4096];
    longint      ignored_ring [4096];
    bit          unknown_seen = 0;
    bit          absent_scan_seen = 0;
    int          absent_core_permille = 0;
    longint      absent_reads = 0;
    longint      absent_releases = 0;
    longint      region_lines [16];
    longint      egress_misses_sent = 0;
    int          search_rows [8][4][$];

    // measurement windows
    bit          measure_ingress = 0;
    longint      measured_ingress_cycles = 0;
    longint      measured_ingress_lines = 0;
    bit          measure_core = 0;
    longint      measured_core_cycles = 0;
    longint      measured_core_lines [8];
    longint      measured_core_idle [8];

    // bench checks outside the model
    function automatic void fail(string text);
        model.error(text);
    endfunction

    // Handle layout: region in bits 31:28, a running number, the L2 set in bits 7:2
    function automatic logic [31:0] make_handle(int region, logic [7:0] low);
        logic [31:0] handle;
        handle = {4'(region), 20'(dist_sequence), low};
        dist_sequence++;
        return handle;
    endfunction

    function automatic int pick_region();
        int region;
        if (dist_regions == 0)
            return 0;
        do
            region = random.below(16);
        while (!dist_regions[region]);
        return region;
    endfunction

    function automatic logic [7:0] pick_low();
        case (dist_low_mode)
            1: return dist_low_value;
            2: return {dist_low_value[7:2], 2'(random.below(4))};
            default: return 8'(random.below(256));
        endcase
    endfunction

    // Per-core agent state
    function automatic void core_forget(int n);
        for (int s = 0; s < 256; s++) begin
            held[n][s] = 0;
            l2_seen[n][s] = 0;
            last_read_cycle[n][s] = -1;
        end
        held_list[n].delete();
        l2_list[n].delete();
        rd_pending[n] = 0;
        rel_pending[n] = 0;
        desc_offered[n] = 0;
        last_take_cycle[n] = -10;
        prior_take_cycle[n] = -10;
        rd_wait_since[n] = cycle;
        rel_wait_since[n] = cycle;
    endfunction

    function automatic void held_remove(int n, int slot);
        if (!held[n][slot])
            return;
        held[n][slot] = 0;
        for (int k = 0; k < held_list[n].size(); k++) begin
            if (held_list[n][k] == slot) begin
                held_list[n].delete(k);
                break;
            end
        end
    endfunction

    // Link-ups: all rise and fall in the same cycle
    task automatic track_links();
        bit all_up;
        bit any_up;
        if (links_armed && !links_ever_up && s_dist_ready === 1'b1) begin
            if (s_up !== 8'((1 << tiles) - 1))
                fail($sformatf("core link-ups %b at the first rise, expected cores 0 to %0d of a build with %0d tiles",
                               s_up, tiles - 1, tiles));
            $display("BENCH %0d tiles built", tiles);
        end
        all_up = s_dist_ready === 1'b1 && s_egr_up === 1'b1;
        any_up = s_dist_ready === 1'b1 || s_egr_up === 1'b1;
        for (int n = 0; n < tiles; n++) begin
            all_up = all_up && s_up[n] === 1'b1;
            any_up = any_up || s_up[n] === 1'b1;
        end
        if (!links_armed)
            return;
        if (links_ever_up && all_up != any_up && !link_mismatch_seen) begin
            link_mismatch_seen = 1;
            fail($sformatf("link-ups disagree: dist_ready %b egr_up %b core_up %b",
                           s_dist_ready, s_egr_up, s_up));
        end
        if (!links_up && all_up) begin
            if (rst_n !== 1'b1)
                fail("link-ups rose while rst_n is low");
            links_up = 1;
            links_ever_up = 1;
            rise_cycle = cycle;
            link_rises++;
            link_mismatch_seen = 0;
            credits = CREDITS;
            model.links_up();
            for (int n = 0; n < CORES; n++) begin
                rd_wait_since[n] = cycle;
                rel_wait_since[n] = cycle;
            end
            $display("BENCH links up at cycle %0d (%0.1f ns), distributor loads %0d credits", cycle, $realtime, credits);
        end else if (links_up && !all_up) begin
            links_up = 0;
            fall_cycle = cycle;
            link_falls++;
            link_mismatch_seen = 0;
            credits = 0;
            model.links_down();
            dist_script.delete();
            egress_script.delete();
            for (int n = 0; n < CORES; n++) begin
                core_forget(n);
                read_script[n].delete();
                release_script[n].delete();
            end
            $display("BENCH links down at cycle %0d (%0.1f ns), far sides drop credits, reads and slots", cycle, $realtime);
            if (links_must_stay)
                fail("link-ups fell with no core reset, PLL change or lock loss under way");
        end
    endtask

    // Credits, egress data and readies on the south edge
    task automatic south_observe();
        if (s_credit_valid[0] === 1'b1) begin
            model.credit(0, s_credit_handle[31:0]);
            credits++;
            credit_returns++;
        end
        if (s_credit_valid[1] === 1'b1) begin
            if (s_credit_handle[63:32] === watch_handle)
                watch_cycle = cycle;
            model.credit(1, s_credit_handle[63:32]);
            credits++;
            credit_returns++;
        end
        if (credits > CREDITS)
            fail($sformatf("distributor holds %0d credits, more than the %0d it was given", credits, CREDITS));
        model.egress_cycle(s_egr_rsp_valid === 1'b1, s_egr_rsp_data);
        if (s_egr_req_ready !== 1'b1)
            fail("egr_req_ready low while the link is up");
    endtask

    // Distributor: one line a cycle at most, only with a credit
    task automatic dist_drive();
        logic [31:0] handle;
        bit          send;
        send = 0;
        if (s_dist_ready === 1'b1 && credits > 0) begin
            if (dist_script.size() > 0) begin
                handle = dist_script.pop_front();
                send = 1;
                if (first_script_line < 0)
                    first_script_line = cycle;
            end else if (dist_permille > 0 && random.chance(dist_permille)) begin
                handle = make_handle(pick_region(), pick_low());
                send = 1;
            end
        end
        if (measure_ingress) begin
            measured_ingress_cycles++;
            if (send)
                measured_ingress_lines++;
        end
        if (send) begin
            model.line_accepted(handle, $realtime + 0.5 * core_period, $realtime + 0.5 * core_period);
            region_lines[handle[31:28]]++;
            last_line_cycle = cycle;
            credits--;
            dist_lines++;
            dist_valid = 1'b1;
            dist_handle = handle;
            dist_data = line_data(handle);
        end else begin
            dist_valid = 1'b0;
            dist_handle = '0;
            dist_data = '0;
        end
    endtask

    // Egress engine: reads behind a registered ready
    task automatic egress_drive();
        egress_item_t item;
        bit           send;
        int           array;
        logic [7:0]   index;
        int           tile;
        send = 0;
        if (s_egr_req_ready === 1'b1) begin
            if (egress_script.size() > 0) begin
                item = egress_script.pop_front();
                send = 1;
                if (first_script_read < 0)
                    first_script_read = cycle;
            end else if (egress_permille > 0 && egress_tiles != 0 && random.chance(egress_permille)) begin
                do
                    tile = random.below(8);
                while (!egress_tiles[tile]);
                if (random.chance(egress_released_permille) && model.pick_released(tile, random, index)) begin
                    array = 0;
                end else if (!(random.chance(egress_known_permille) && model.pick_known(tile, random, egress_array, array, index))) begin
                    array = egress_array >= 0 ? egress_array : random.below(2);
                    index = 8'(random.below(256));
                end
                item.tile = 3'(tile);
                item.array = array[0];
                item.index = index;
                send = 1;
            end
        end
        if (send) begin
            model.egress_request(int'(item.tile), int'(item.array), item.index);
            egress_reads++;
            if (int'(item.tile) >= tiles)
                egress_misses_sent++;
            egr_req_valid = 1'b1;
            egr_req_tile = item.tile;
            egr_req_array = item.array;
            egr_req_index = item.index;
        end else begin
            egr_req_valid = 1'b0;
            egr_req_tile = '0;
            egr_req_array = 1'b0;
            egr_req_index = '0;
        end
    endtask

    // Core port outputs: fill notices, descriptors, responses
    task automatic core_observe(int n);
        int slot;
        int expected_row;
        if (s_fill_valid[n] === 1'b1) begin
            model.fill_notice(n, s_fill_index[n], s_fill_handle[n]);
            core_fills[n]++;
            if (!l2_seen[n][s_fill_index[n]]) begin
                l2_seen[n][s_fill_index[n]] = 1;
                l2_list[n].push_back(int'(s_fill_index[n]));
            end
        end
        next_desc_ready[n] = random.chance(desc_ready_permille[n]);
        if (desc_offered[n] && (s_desc_valid[n] !== 1'b1 || s_desc_slot[n] !== desc_offered_slot[n] ||
                                s_desc_handle[n] !== desc_offered_handle[n]))
            fail($sformatf("core%0d descriptor withdrawn or changed before the core took it", n));
        desc_offered[n] = s_desc_valid[n] === 1'b1 && !next_desc_ready[n];
        desc_offered_slot[n] = s_desc_slot[n];
        desc_offered_handle[n] = s_desc_handle[n];
        if (s_desc_valid[n] === 1'b1 && next_desc_ready[n]) begin
            slot = int'(s_desc_slot[n]);
            model.descriptor_delivered(n, s_desc_slot[n], s_desc_handle[n]);
            core_descriptors[n]++;
            if (!held[n][slot]) begin
                held[n][slot] = 1;
                held_list[n].push_back(slot);
            end
            held_handle[n][slot] = s_desc_handle[n];
            if (search_rows[n][slot % 4].size() > 0) begin
                expected_row = search_rows[n][slot % 4].pop_front();
                if (slot / 4 != expected_row)
                    fail($sformatf("core%0d got slot %0d, row %0d of bank %0d, expected row %0d, the lowest free row when its pre-grant loaded",
                                   n, slot, slot / 4, slot % 4, expected_row));
            end
            held_avail[n][slot] = cycle + 1;
            held_release_at[n][slot] = cycle + 1 + random.range(hold_min[n], hold_max[n]);
            if (release_with_descriptor[n] && !rel_pending[n]) begin
                rel_pending[n] = 1;
                rel_item[n] = s_desc_slot[n];
                same_cycle_releases[n]++;
                release_script[n].push_back(s_desc_slot[n]);
            end
        end
        next_rsp_ready[n] = random.chance(rsp_ready_permille[n]);
        model.core_response_cycle(n, s_rsp_valid[n] === 1'b1, s_rsp_data[n], next_rsp_ready[n]);
        if (s_rsp_valid[n] === 1'b1 && next_rsp_ready[n]) begin
            prior_take_cycle[n] = last_take_cycle[n];
            last_take_cycle[n] = cycle;
            core_responses[n]++;
            if (measure_core)
                measured_core_lines[n]++;
        end
    endtask

    // Choose the next read of a core
    function automatic bit choose_read(int n, output read_item_t item);
        int k;
        int slot;
        if (read_script[n].size() > 0) begin
            item = read_script[n].pop_front();
            return 1;
        end
        if (read_permille[n] == 0 || !random.chance(read_permille[n]))
            return 0;
        if (l2_list[n].size() > 0 && (held_list[n].size() == 0 || random.chance(read_l2_permille[n]))) begin
            item.array = 1'b1;
            item.index = 8'(l2_list[n][random.below(l2_list[n].size())]);
            return 1;
        end
        for (int tries = 0; tries < 4 && held_list[n].size() > 0; tries++) begin
            k = random.below(held_list[n].size());
            slot = held_list[n][k];
            if (held_avail[n][slot] <= cycle && !(rel_pending[n] && rel_item[n] == 8'(slot))) begin
                item.array = 1'b0;
                item.index = 8'(slot);
                return 1;
            end
        end
        if (l2_list[n].size() > 0) begin
            item.array = 1'b1;
            item.index = 8'(l2_list[n][random.below(l2_list[n].size())]);
            return 1;
        end
        if (random.chance(read_random_permille[n])) begin
            item.array = 1'(random.below(2));
            item.index = 8'(random.below(256));
            return 1;
        end
        return 0;
    endfunction

    // Choose the next release of a core
    function automatic bit choose_release(int n, output logic [7:0] slot);
        int candidate;
        if (release_script[n].size() > 0) begin
            slot = release_script[n].pop_front();
            return 1;
        end
        if (!release_enable[n])
            return 0;
        for (int k = 0; k < 4 && k < held_list[n].size(); k++) begin
            candidate = held_list[n][k];
            if (held_release_at[n][candidate] <= cycle &&
                !(rd_pending[n] && rd_item[n].array == 1'b0 && rd_item[n].index == 8'(candidate)) &&
                last_read_cycle[n][candidate] != cycle) begin
                slot = 8'(candidate);
                return 1;
            end
        end
        return 0;
    endfunction

    // Core port inputs: reads and releases
    task automatic core_drive(int n);
        read_item_t item;
        logic [7:0] slot;
        if (!rd_pending[n] && choose_read(n, item)) begin
            rd_pending[n] = 1;
            rd_item[n] = item;
        end
        next_rd_valid[n] = rd_pending[n];
        next_rd_array[n] = rd_pending[n] ? rd_item[n].array : 1'b0;
        next_rd_index[n] = rd_pending[n] ? rd_item[n].index : 8'd0;
        if (measure_core && !rd_pending[n])
            measured_core_idle[n]++;
        // with the tile kept awake, rd_ready is low only while all six read credits are in use
        if ((cg_ctrl_value[8 + n] || !cg_ctrl_value[0]) && cycle - cg_change_cycle > 30 && s_rd_ready[n] !== 1'b1 &&
            model.core_reads_outstanding(n) + (last_take_cycle[n] >= cycle - 1 ? 1 : 0) + (prior_take_cycle[n] >= cycle - 1 ? 1 : 0) <= 4)
            fail($sformatf("core%0d_rd_ready low with the tile kept awake and %0d reads outstanding", n,
                           model.core_reads_outstanding(n)));
        if (!rd_pending[n] || s_rd_ready[n] === 1'b1)
            rd_wait_since[n] = cycle;
        else if (cycle - rd_wait_since[n] > 12 && model.core_reads_outstanding(n) == 0)
            fail($sformatf("core%0d_rd_ready stayed low for 13 cycles of rd_valid with no read outstanding", n));
        if (rd_pending[n] && s_rd_ready[n] === 1'b1) begin
            model.core_read_accepted(n, int'(rd_item[n].array), rd_item[n].index);
            core_reads[n]++;
            if (rd_item[n].array == 1'b0)
                last_read_cycle[n][rd_item[n].index] = cycle;
            rd_pending[n] = 0;
        end
        if (!rel_pending[n] && choose_release(n, slot)) begin
            rel_pending[n] = 1;
            rel_item[n] = slot;
        end
        next_rel_valid[n] = rel_pending[n];
        next_rel_slot[n] = rel_pending[n] ? rel_item[n] : 8'd0;
        if (!rel_pending[n] || s_rel_ready[n] === 1'b1)
            rel_wait_since[n] = cycle;
        else if (cycle - rel_wait_since[n] > 12 && cycle - last_release_cycle[n] > 20 && cycle - last_line_cycle > 20 &&
                 model.core_reads_outstanding(n) == 0)
            fail($sformatf("core%0d_rel_ready stayed low for 13 cycles of rel_valid on a quiet tile", n));
        if (rel_pending[n] && s_rel_ready[n] === 1'b1) begin
            last_release_cycle[n] = cycle;
            if (model.release_accepted(n, rel_item[n]))
                held_remove(n, int'(rel_item[n]));
            core_releases[n]++;
            rel_pending[n] = 0;
        end
    endtask

    // Port rules: defined valids, zero data without valid, quiet ports while a link is down
    task automatic check_port_rules();
        if (!links_ever_up)
            return;
        if (!unknown_seen && $isunknown({s_dist_ready, s_egr_up, s_up, s_credit_valid, s_egr_req_ready, s_egr_rsp_valid,
                                         s_desc_valid, s_fill_valid, s_rd_ready, s_rsp_valid, s_rel_ready})) begin
            unknown_seen = 1;
            fail("a valid, ready or link-up output is unknown");
        end
        if (s_egr_rsp_valid !== 1'b1 && s_egr_rsp_data !== '0)
            fail("egr_rsp_data not zero while egr_rsp_valid is low");
        if (s_credit_valid[0] !== 1'b1 && s_credit_handle[31:0] !== '0)
            fail("lane 0 credit handle not zero while its valid is low");
        if (s_credit_valid[1] !== 1'b1 && s_credit_handle[63:32] !== '0)
            fail("lane 1 credit handle not zero while its valid is low");
        if (s_dist_ready !== 1'b1 && s_credit_valid !== 2'b00)
            fail("credit returned while dist_ready is low");
        if (s_egr_up !== 1'b1 && (s_egr_req_ready !== 1'b0 || s_egr_rsp_valid !== 1'b0))
            fail("egress port not quiet while egr_up is low");
        for (int n = tiles; n < CORES; n++) begin
            if ({s_up[n], s_desc_valid[n], s_fill_valid[n], s_rd_ready[n], s_rsp_valid[n], s_rel_ready[n]} !== 6'b0)
                fail($sformatf("core port %0d of a tile that is not built drives an output", n));
            if (scan_out[4 * n +: 4] !== 4'b0 && !absent_scan_seen) begin
                absent_scan_seen = 1;
                fail($sformatf("scan_out[%0d:%0d] of tile %0d, which is not built, reads %b", 4 * n + 3, 4 * n, n,
                               scan_out[4 * n +: 4]));
            end
        end
        for (int n = 0; n < tiles; n++) begin
            if (s_up[n] !== 1'b1 && {s_desc_valid[n], s_fill_valid[n], s_rd_ready[n], s_rsp_valid[n], s_rel_ready[n]} !== 5'b0)
                fail($sformatf("core port %0d not quiet while core%0d_up is low: desc_valid %b fill_valid %b rd_ready %b rsp_valid %b rel_ready %b",
                               n, n, s_desc_valid[n], s_fill_valid[n], s_rd_ready[n], s_rsp_valid[n], s_rel_ready[n]));
        end
    endtask

    // Inputs of a core port whose tile is not built: random, and never answered
    task automatic absent_core_drive(int n);
        bit active;
        active = absent_core_permille > 0 && random.chance(absent_core_permille);
        next_desc_ready[n] = active && random.chance(500);
        next_rsp_ready[n] = active && random.chance(500);
        next_rd_valid[n] = active && random.chance(500);
        next_rd_array[n] = active ? 1'(random.below(2)) : 1'b0;
        next_rd_index[n] = active ? 8'(random.below(256)) : 8'd0;
        next_rel_valid[n] = active && random.chance(500);
        next_rel_slot[n] = active ? 8'(random.below(256)) : 8'd0;
        if (next_rd_valid[n])
            absent_reads++;
        if (next_rel_valid[n])
            absent_releases++;
    endtask

    // One core-clock cycle of every agent and the model
    task automatic bench_step();
        cycle++;
        if (last_edge > 0.0) begin
            core_period = $realtime - last_edge;
            // the PLL gives 8 x ref_clk; a stopped clock leaves a longer gap, which is not judged
            if (links_up && links_must_stay && core_period < 1.5 * period_ns / 8.0 &&
                (core_period < 0.99 * period_ns / 8.0 || core_period > 1.01 * period_ns / 8.0))
                fail($sformatf("core clock period %0.3f ns, expected %0.3f ns", core_period, period_ns / 8.0));
        end
        last_edge = $realtime;
        model.set_time(cycle, $realtime);
        track_links();
        check_port_rules();
        if (links_up) begin
            south_observe();
            for (int n = 0; n < CORES; n++)
                if (n < tiles)
                    core_observe(n);
            dist_drive();
            egress_drive();
            for (int n = 0; n < CORES; n++)
                if (n < tiles)
                    core_drive(n);
                else
                    absent_core_drive(n);
            model.end_cycle();
            if (measure_core)
                measured_core_cycles++;
            lines_ring[cycle % 4096] = model.count_lines;
            ignored_ring[cycle % 4096] = model.count_ignored;
        end else begin
            dist_valid = 1'b0;
            dist_handle = '0;
            dist_data = '0;
            egr_req_valid = 1'b0;
            for (int n = 0; n < CORES; n++) begin
                next_desc_ready[n] = 1'b0;
                next_rsp_ready[n] = 1'b0;
                next_rd_valid[n] = 1'b0;
                next_rel_valid[n] = 1'b0;
                next_rd_index[n] = '0;
                next_rel_slot[n] = '0;
                next_rd_array[n] = 1'b0;
            end
        end
        if (model.errors > model.max_errors) begin
            $display("BENCH FAIL after %0d errors", model.errors);
            $finish;
        end
    endtask

    // South edge: sample, run the step, launch the south inputs
    initial begin
        forever begin
            @(negedge fwd_clk_south);
            wait (core_sampled == 8'hFF);
            core_sampled = '0;
            s_dist_ready = dist_ready;
            s_credit_valid = dist_credit_valid;
            s_credit_handle = dist_credit_handle;
            s_egr_up = egr_up;
            s_egr_req_ready = egr_req_ready;
            s_egr_rsp_valid = egr_rsp_valid;
            s_egr_rsp_data = egr_rsp_data;
            bench_step();
            step_number++;
            -> step_done;
        end
    end

    // Core edges: sample each port on its own forwarded clock, then launch its inputs
    longint fwd_core_edges [8];

    for (genvar n = 0; n < CORES; n++) begin : core_clocking
        int seen = 0;
        initial begin
            fwd_core_edges[n] = 0;
            forever begin
                @(negedge fwd_clk_core[n]);
                fwd_core_edges[n]++;
            end
        end
        initial begin
            core_rd_index_d[n] = '0;
            core_rel_slot_d[n] = '0;
            next_rd_index[n] = '0;
            next_rel_slot[n] = '0;
            forever begin
                @(negedge fwd_clk_core[n]);
                s_up[n] = core_up_w[n];
                s_desc_valid[n] = core_desc_valid_w[n];
                s_desc_slot[n] = core_desc_slot_w[n];
                s_desc_handle[n] = core_desc_handle_w[n];
                s_fill_valid[n] = core_fill_valid_w[n];
                s_fill_index[n] = core_fill_index_w[n];
                s_fill_handle[n] = core_fill_handle_w[n];
                s_rd_ready[n] = core_rd_ready_w[n];
                s_rsp_valid[n] = core_rsp_valid_w[n];
                s_rsp_data[n] = core_rsp_data_w[n];
                s_rel_ready[n] = core_rel_ready_w[n];
                core_sampled[n] = 1'b1;
                wait (step_number != seen);
                seen = step_number;
                core_desc_ready_d[n] = next_desc_ready[n];
                core_rsp_ready_d[n] = next_rsp_ready[n];
                core_rd_valid_d[n] = next_rd_valid[n];
                core_rd_array_d[n] = next_rd_array[n];
                core_rd_index_d[n] = next_rd_index[n];
                core_rel_valid_d[n] = next_rel_valid[n];
                core_rel_slot_d[n] = next_rel_slot[n];
            end
        end
    end

    // Wait a number of core cycles
    task automatic wait_cycles(int count);
        repeat (count) @(step_done);
    endtask

    // Return just before cycle target, so that a script entry pushed now goes out in that cycle
    task automatic at_cycle(longint target);
        while (cycle < target - 1)
            wait_cycles(1);
        if (cycle != target - 1)
            fail($sformatf("directed case fell behind: cycle %0d already past %0d", cycle, target - 1));
    endtask

    // A slot that core n holds in a given bank, or -1
    function automatic int held_in_bank(int n, int bank);
        foreach (held_list[n][k])
            if (held_list[n][k] % 4 == bank && held_avail[n][held_list[n][k]] <= cycle)
                return held_list[n][k];
        return -1;
    endfunction

    function automatic int held_slot_of(int n, logic [31:0] handle);
        foreach (held_list[n][k])
            if (held_handle[n][held_list[n][k]] === handle)
                return held_list[n][k];
        return -1;
    endfunction

    // Wait for a condition on the core clock, failing after a bound
    task automatic wait_links(bit level, int limit_ns, string what);
        realtime start;
        start = $realtime;
        while (links_up != level) begin
            #(1.0);
            if ($realtime - start > limit_ns) begin
                fail($sformatf("%s: link-ups not %s after %0d ns", what, level ? "up" : "down", limit_ns));
                finish_run();
            end
        end
    endtask

    // APB master: inputs change on the falling edge, outputs are read 1 ns before the rising edge
    realtime apb_last_start = 0.0;
    realtime apb_last_end = 0.0;
    longint  apb_start_cycle = 0;
    longint  apb_end_cycle = 0;
    int      apb_last_waits = 0;
    int      apb_accesses = 0;

    task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                                output logic [31:0] read_data, output bit error);
        int waits;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? write_data : 32'd0;
        apb_last_start = $realtime;
        apb_start_cycle = cycle;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #(APB_HALF - 1.0);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > APB_TIMEOUT) begin
                fail($sformatf("APB %s of %03h got no pready within %0d cycles",
                               write ? "write" : "read", address, APB_TIMEOUT));
                finish_run();
            end
            @(negedge apb_clk);
        end
        apb_last_waits = waits;
        read_data = apb_prdata;
        error = apb_pslverr === 1'b1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail($sformatf("APB access of %03h ended with pslverr unknown", address));
        @(posedge apb_clk);
        if (write && !error && address == REG_PLL_CTRL)
            pll_ctrl_value = write_data & PLL_CTRL_MASK;
        if (write && !error && address == REG_CG_CTRL) begin
            cg_ctrl_value = write_data & CG_CTRL_MASK;
            cg_change_cycle = cycle;
        end
        apb_last_end = $realtime;
        apb_end_cycle = cycle;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_accesses++;
    endtask

    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
        @(negedge apb_clk);
        apb_transfer(write, address, write_data, read_data, error);
    endtask

    // Registers of the APB domain answer in s + 1, core-domain ones in s + 4, or s + 5 when another ended in s - 1
    bit          apb_steady = 0;
    bit          apb_last_core = 0;
    realtime     apb_last_core_end = 0.0;
    logic [31:0] pll_ctrl_value = PLL_CTRL_RESET;
    logic [31:0] cg_ctrl_value = CG_CTRL_RESET;

    function automatic bit core_domain_address(logic [11:0] address);
        if (address >= REG_DROP_COUNT && address <= REG_LINE_COUNT)
            return 1;
        return address >= REG_DESC_BASE && address < REG_DESC_BASE + 12'h100 && address[3:2] != 2'b11;
    endfunction

    function automatic void check_waits(logic [11:0] address, string what);
        bit after_core;
        // Every access is set up on a falling edge, so one that ended in s - 1 ended at the rising edge
        // half a period earlier, and one that ended in s - 2 a full period before that.
        after_core = apb_last_core && apb_last_start - apb_last_core_end < 2.0 * APB_HALF;
        if (core_domain_address(address)) begin
            if (apb_steady && links_up && apb_last_waits != (after_core ? 4 : 3))
                fail($sformatf("%s: access to %03h ended in cycle s + %0d instead of s + %0d%s", what, address,
                               apb_last_waits + 1, after_core ? 5 : 4,
                               after_core ? ", a core-domain access having ended in s - 1" : ""));
            apb_last_core = 1;
            apb_last_core_end = apb_last_end;
        end else begin
            if (apb_steady && apb_last_waits != 0)
                fail($sformatf("%s: APB-domain access to %03h ended in cycle s + %0d instead of s + 1", what, address, apb_last_waits + 1));
            apb_last_core = 0;
        end
    endfunction

    // Read data and error are zero outside the last cycle of an access that carries them
    initial begin
        wait (apb_rst_n === 1'b1);
        repeat (4) @(negedge apb_clk);
        forever begin
            @(negedge apb_clk);
            #(APB_HALF - 1.0);
            if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
                fail("apb_pslverr high while apb_pready is low");
            // a write to PLL_CTRL or CG_CTRL returns the register's value before the write
            if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0 &&
                (apb_paddr == REG_PLL_CTRL || apb_paddr == REG_CG_CTRL)) begin
                if (apb_prdata !== (apb_paddr == REG_PLL_CTRL ? pll_ctrl_value : cg_ctrl_value))
                    fail($sformatf("write to %03h returned %08h, expected the value before the write, %08h", apb_paddr,
                                   apb_prdata, apb_paddr == REG_PLL_CTRL ? pll_ctrl_value : cg_ctrl_value));
            end else if (!(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0) && apb_prdata !== '0) begin
                fail($sformatf("apb_prdata %08h outside the last cycle of a read (psel %b penable %b pwrite %b paddr %03h pready %b pslverr %b)",
                               apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr));
            end
        end
    end

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        bit          error;
        apb_access(0, address, 0, data, error);
        if (error)
            fail($sformatf("%s: read of %03h ended with PSLVERR", what, address));
        else if (data !== expected)
            fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, expected));
        check_waits(address, what);
    endtask

    task automatic expect_write(logic [11:0] address, logic [31:0] data, string what);
        logic [31:0] unused;
        bit          error;
        apb_access(1, address, data, unused, error);
        if (error)
            fail($sformatf("%s: write of %03h ended with PSLVERR", what, address));
        check_waits(address, what);
    endtask

    task automatic expect_error(bit write, logic [11:0] address, string what);
        logic [31:0] unused;
        bit          error;
        apb_access(write, address, 32'hDEAD_BEEF, unused, error);
        if (!error)
            fail($sformatf("%s: %s of %03h ended without PSLVERR", what, write ? "write" : "read", address));
        else if (apb_last_waits != 0)
            fail($sformatf("%s: PSLVERR for %03h in cycle s + %0d instead of s + 1", what, address, apb_last_waits + 1));
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit error);
        apb_access(0, address, 0, data, error);
    endtask

    // Descriptor writes go through the model so that lines in flight may take either table
    task automatic write_descriptor_field(int index, int field, logic [31:0] value);
        logic [31:0] unused;
        bit          error;
        @(negedge apb_clk);
        model.descriptor_write_begin(index, field, value, $realtime - APB_HALF);
        apb_transfer(1, descriptor_address(index, field), value, unused, error);
        model.descriptor_write_end(!error, 0, apb_last_end);
        if (error)
            fail($sformatf("descriptor %0d field %0d write ended with PSLVERR", index, field));
        check_waits(descriptor_address(index, field), "descriptor write");
    endtask

    // Counter read under traffic: the value of one core cycle of the access
    task automatic check_counter_live(logic [11:0] address, string what);
        logic [31:0] data;
        bit          error;
        longint      low;
        longint      high;
        apb_access(0, address, 0, data, error);
        if (address == REG_LINE_COUNT) begin
            low = lines_ring[(apb_start_cycle - 1) % 4096];
            high = lines_ring[apb_end_cycle % 4096];
        end else begin
            low = ignored_ring[(apb_start_cycle - 3) % 4096];
            high = ignored_ring[apb_end_cycle % 4096];
        end
        if (error || longint'(data) < low || longint'(data) > high)
            fail($sformatf("%s under traffic read %0d (error %0d), expected %0d to %0d", what, data, error, low, high));
        check_waits(address, what);
    endtask

    task automatic program_descriptor(int index, logic [31:0] match, logic [31:0] mask, logic [31:0] control);
        if (model.shadow_word(index, 0) !== match)
            write_descriptor_field(index, 0, match);
        if (model.shadow_word(index, 1) !== mask)
            write_descriptor_field(index, 1, mask);
        if (model.shadow_word(index, 2) !== (control & DESC_CTRL_MASK))
            write_descriptor_field(index, 2, control);
    endtask

    task automatic program_region(int index, int region, int core, bit stash);
        program_descriptor(index, 32'(region) << 28, 32'hF000_0000, descriptor_control(1, stash, core));
    endtask

    // Region r goes to core r mod 8, stashed when r is below 8
    task automatic program_default_table();
        $display("BENCH programming 16 descriptors");
        for (int d = 0; d < DESCRIPTORS; d++)
            program_region(d, d, d % 8, d < 8);
    endtask

    task automatic check_descriptors(string what);
        for (int d = 0; d < DESCRIPTORS; d++) begin
            for (int f = 0; f < 3; f++)
                expect_read(descriptor_address(d, f), model.descriptor_word(d, f),
                            $sformatf("%s: descriptor %0d field %0d", what, d, f));
        end
    endtask

    task automatic check_counters(string what);
        expect_read(REG_STATUS, 32'h0000_0007, {what, ": STATUS"});
        expect_read(REG_LINE_COUNT, 32'(model.count_lines), {what, ": LINE_COUNT"});
        expect_read(REG_DROP_COUNT, 32'(model.count_drops), {what, ": DROP_COUNT"});
        expect_read(REG_REL_IGNORED, 32'(model.count_ignored), {what, ": REL_IGNORED_COUNT"});
        expect_read(REG_EGR_MISS, 32'(model.count_egress_miss), {what, ": EGR_MISS_COUNT"});
        $display("BENCH counters %s: lines %0d, drops %0d, ignored releases %0d, egress misses %0d",
                 what, model.count_lines, model.count_drops, model.count_ignored, model.count_egress_miss);
    endtask

    // Traffic profiles
    task automatic cores_default();
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 900;
            rsp_ready_permille[n] = 900;
            read_permille[n] = 500;
            read_l2_permille[n] = 400;
            read_random_permille[n] = 20;
            release_enable[n] = 1;
            hold_min[n] = 2;
            hold_max[n] = 60;
        end
    endtask

    task automatic traffic_mixed(int rate);
        dist_permille = rate;
        dist_regions = 16'hFFFF;
        dist_low_mode = 0;
        egress_permille = 300;
        egress_tiles = 8'hFF;
        egress_array = -1;
        egress_known_permille = 900;
        cores_default();
    endtask

    task automatic traffic_quiet();
        dist_permille = 0;
        egress_permille = 0;
        for (int n = 0; n < CORES; n++)
            read_permille[n] = 0;
    endtask

    function automatic bit settled_state();
        if (dist_script.size() != 0 || egress_script.size() != 0)
            return 0;
        if (model.lines.size() != 0 || model.egress_outstanding() != 0 || model.lane1_outstanding != 0)
            return 0;
        for (int n = 0; n < tiles; n++) begin
            if (rd_pending[n] || rel_pending[n] || held_list[n].size() != 0)
                return 0;
            if (read_script[n].size() != 0 || release_script[n].size() != 0)
                return 0;
            if (model.core_reads_outstanding(n) != 0)
                return 0;
        end
        return 1;
    endfunction

    // Stop traffic, let the cores take and release everything, and check that all is returned
    task automatic drain(string what);
        int waited;
        traffic_quiet();
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
            release_enable[n] = 1;
            hold_min[n] = 0;
            hold_max[n] = 0;
        end
        waited = 0;
        while (!settled_state()) begin
            wait_cycles(1);
            waited++;
            if (waited > 6000) begin
                fail($sformatf("%s: traffic did not drain within 6000 cycles (lines %0d, egress %0d, lane 1 %0d)",
                               what, model.lines.size(), model.egress_outstanding(), model.lane1_outstanding));
                finish_run();
            end
        end
        wait_cycles(40);
        model.drain_check();
        if (credits != CREDITS)
            fail($sformatf("%s: distributor holds %0d credits after draining, expected %0d", what, credits, CREDITS));
        $display("BENCH drained %s at cycle %0d: credits %0d", what, cycle, credits);
    endtask

    // Power-on: APB reset, PLL lock, core reset, link-ups
    task automatic bring_up();
        logic [31:0] data;
        bit          error;
        $display("BENCH %s: power-on reset", test_name);
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #(97.0);
        apb_rst_n = 1'b1;
        #(400.0);
        links_armed = 1;
        rst_n = 1'b1;
        wait_links(1, 5000, "bring-up");
        links_must_stay = 1;
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID");
        read_register(REG_STATUS, data, error);
        if (error || data[2:0] !== 3'b111)
            fail($sformatf("STATUS after bring-up read %08h, expected core available, lock and links up", data));
        expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL reset value");
        expect_read(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL reset value");
        apb_steady = 1;
    endtask

    // End of run
    task automatic finish_run();
        $display("BENCH summary: cycles %0d, lines %0d, credits returned %0d, egress reads %0d",
                 cycle, dist_lines, credit_returns, egress_reads);
        $display("BENCH summary: lines in L2 %0d, in scratchpads %0d, dropped %0d",
                 model.l2_lines, model.scratchpad_lines, model.dropped_lines);
        $display("BENCH summary: reads checked core %0d, egress %0d, unchecked %0d, L2 races new %0d old %0d",
                 model.checked_core_reads, model.checked_egress_reads, model.unchecked_reads,
                 model.race_new, model.race_old);
        $display("BENCH summary: largest ingress latency %0d, egress latency %0d, APB accesses %0d",
                 model.max_ingress_latency, model.max_egress_latency, apb_accesses);
        $display("BENCH summary: stash lines that had to be stashed %0d, stash lines legally in L2 %0d, core reads delayed %0d cycles",
                 model.must_stash_lines, model.stash_spills, model.core_waits);
        $display("FIGURE cycles %0d", cycle);
        if (model.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", model.errors);
        end
        $finish;
    endtask

    // Watchdog
    initial begin
        run_limit_ns = 200000.0;
        #(1.0);
        #(run_limit_ns);
        $display("BENCH FAIL: watchdog after %0.1f ns, the run hung (test %s, cycle %0d)", $realtime, test_name, cycle);
        $finish;
    end

    // Progress
    initial begin
        forever begin
            #(2000.0);
            if (links_ever_up)
                $display("BENCH progress %0.1f ns: cycle %0d, lines %0d, credits %0d, errors %0d",
                         $realtime, cycle, dist_lines, credits, model.errors);
        end
    end

    // Reset helpers
    longint  reset_fall_cycle;
    realtime reset_release_time;

    // Core reset off the clock edges; the link-ups fall by the 8th rising edge
    task automatic core_reset_assert();
        links_must_stay = 0;
        #(0.137);
        reset_fall_cycle = cycle;
        $display("BENCH core reset asserted at cycle %0d (%0.1f ns)", cycle, $realtime);
        rst_n = 1'b0;
        wait_links(0, 100, "core reset");
        if (fall_cycle - reset_fall_cycle > 8)
            fail($sformatf("link-ups fell %0d cycles after rst_n, later than the 8th rising edge",
                           fall_cycle - reset_fall_cycle));
    endtask

    task automatic core_reset_release();
        reset_release_time = $realtime;
        $display("BENCH core reset released at %0.1f ns", $realtime);
        rst_n = 1'b1;
    endtask

    // The link-ups rise within 200 APB cycles of the end of the reset
    task automatic wait_rise(string what);
        wait_links(1, 4000, what);
        links_must_stay = 1;
        if ($realtime - reset_release_time > 200.0 * 2.0 * APB_HALF + 2.0)
            fail($sformatf("%s: link-ups rose %0.1f ns after the reset ended, later than 200 APB cycles",
                           what, $realtime - reset_release_time));
        copy_done(what);
    endtask

    // The copy ends before the rise, allowing for the synchronizers into the APB domain. This holds also
    // when a second reset restarted the copy, because the link-ups wait for a copy that sent all 16
    // descriptors after the last reset.
    task automatic copy_done(string what);
        logic [31:0] data;
        bit          error;
        #(6.0 * 2.0 * APB_HALF);
        read_register(REG_STATUS, data, error);
        if (error || data[3] !== 1'b0)
            fail($sformatf("%s: STATUS %08h shows a descriptor copy after the link-ups rose", what, data));
    endtask

    task automatic core_reset_pulse(realtime low_ns);
        core_reset_assert();
        #(low_ns);
        core_reset_release();
    endtask

    // APB reset alone; the first access starts in the cycle the reset ends
    task automatic apb_reset_pulse(realtime low_ns, bit core_available, logic [11:0] first_address,
                                   logic [31:0] first_expected);
        logic [31:0] data;
        bit          error;
        @(negedge apb_clk);
        #(2.3);
        apb_steady = 0;
        $display("BENCH APB reset asserted at %0.1f ns", $realtime);
        apb_rst_n = 1'b0;
        #(low_ns);
        @(negedge apb_clk);
        model.apb_reset(core_available);
        pll_ctrl_value = PLL_CTRL_RESET;
        cg_ctrl_value = CG_CTRL_RESET;
        cg_change_cycle = cycle;
        apb_last_core = 0;
        apb_rst_n = 1'b1;
        $display("BENCH APB reset released at %0.1f ns, access to %03h in the same cycle", $realtime, first_address);
        apb_transfer(0, first_address, 0, data, error);
        if (error)
            fail($sformatf("first access after the APB reset (%03h) ended with PSLVERR", first_address));
        else if (data !== first_expected)
            fail($sformatf("first access after the APB reset read %08h from %03h, expected %08h",
                           data, first_address, first_expected));
        if (apb_last_waits > 205)
            fail($sformatf("first access after the APB reset waited %0d cycles, more than the reload's 200", apb_last_waits));
        // the reset synchronizer, the three cycles before the skipped reload, and the registered pready
        if (!core_available && apb_last_waits > 7)
            fail($sformatf("first access after the APB reset waited %0d cycles with the core unavailable, more than the 3 before the skipped reload",
                           apb_last_waits));
        $display("BENCH first access after the APB reset waited %0d cycles", apb_last_waits);
        apb_steady = 1;
    endtask

    // Sustained traffic, idle and loaded windows for power, throughput figures
    task automatic test_workload();
        realtime idle_start;
        realtime idle_end;
        realtime load_start;
        realtime load_end;
        longint  lowest;
        int      lowest_tile;
        bring_up();
        program_default_table();
        traffic_quiet();

        $display("BENCH idle window");
        wait_cycles(300);
        idle_start = $realtime;
        wait_cycles(1000);
        idle_end = $realtime;

        $display("BENCH loaded window: a line offered every cycle, egress and core reads every cycle");
        dist_permille = 1000;
        dist_regions = 16'hFFFF;
        dist_low_mode = 0;
        egress_permille = 1000;
        egress_tiles = 8'hFF;
        egress_array = -1;
        egress_known_permille = 950;
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
            read_permille[n] = 1000;
            read_l2_permille[n] = 400;
            read_random_permille[n] = 0;
            release_enable[n] = 1;
            hold_min[n] = 4;
            hold_max[n] = 40;
        end
        wait_cycles(300);
        load_start = $realtime;
        measure_ingress = 1;
        check_counter_live(REG_LINE_COUNT, "LINE_COUNT");
        wait_cycles(1000);
        check_counter_live(REG_REL_IGNORED, "REL_IGNORED_COUNT");
        wait_cycles(1000);
        load_end = $realtime;

        $display("BENCH core read window: no egress reads");
        egress_permille = 0;
        wait_cycles(20);
        measure_core = 1;
        wait_cycles(1000);
        measure_core = 0;
        measure_ingress = 0;

        drain("workload");
        check_counters("after the workload");

        lowest = measured_core_lines[0];
        lowest_tile = 0;
        for (int n = 1; n < tiles; n++)
            if (measured_core_lines[n] < lowest) begin
                lowest = measured_core_lines[n];
                lowest_tile = n;
            end
        $display("BENCH ingress: %0d lines in %0d cycles offered", measured_ingress_lines, measured_ingress_cycles);
        $display("BENCH core reads: lowest tile %0d delivered %0d lines in %0d cycles",
                 lowest_tile, lowest, measured_core_cycles);
        for (int n = 0; n < tiles; n++)
            if (measured_core_idle[n] != 0)
                fail($sformatf("core%0d offered no read in %0d cycles of the core read window", n, measured_core_idle[n]));
        $display("FIGURE ingress_permille %0d", measured_ingress_lines * 1000 / measured_ingress_cycles);
        $display("FIGURE core_read_permille %0d", lowest * 1000 / measured_core_cycles);
        $display("FIGURE ingress_latency_cycles %0d", model.max_ingress_latency);
        $display("FIGURE egress_latency_cycles %0d", model.max_egress_latency);
        $display("FIGURE idle_start_ns %0d", longint'(idle_start));
        $display("FIGURE idle_end_ns %0d", longint'(idle_end));
        $display("FIGURE load_start_ns %0d", longint'(load_start));
        $display("FIGURE load_end_ns %0d", longint'(load_end));
    endtask

    // Core reset alone in mid-traffic, then accesses in the first cycle after the link-ups rise
    task automatic test_core_reset();
        longint      reads_at_rise [8];
        longint      fills_before;
        longint      descriptors_before;
        int          rises_before;
        logic [7:0]  stale_slot;
        logic [31:0] data;
        bit          error;
        bring_up();
        program_default_table();
        traffic_mixed(900);
        wait_cycles(800);
        stale_slot = held_list[0].size() > 0 ? 8'(held_list[0][0]) : 8'd0;

        $display("BENCH phase 1: core reset with APB accesses while the core is unavailable, case model_link_down_seen");
        core_reset_assert();
        traffic_quiet();
        #(60.0);
        read_register(REG_STATUS, data, error);
        if (error || data[0] !== 1'b0 || data[2] !== 1'b0)
            fail($sformatf("STATUS during the core reset read %08h (error %0d), expected core and links down", data, error));
        expect_error(0, REG_LINE_COUNT, "LINE_COUNT during the core reset");
        expect_error(1, descriptor_address(3, 0), "descriptor write during the core reset");
        expect_error(0, descriptor_address(3, 2), "descriptor read during the core reset");
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID during the core reset");
        expect_read(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL during the core reset");
        expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL during the core reset");

        // an access on every port in the first cycle after the rise, and the case
        // model_pregrant_after_reset: four stash lines for tile 3 in cycles R to R + 3
        $display("BENCH case model_pregrant_after_reset");
        for (int k = 0; k < 4; k++)
            dist_script.push_back(make_handle(3, 8'(16 * k)));
        dist_script.push_back(make_handle(1, 8'h40));
        dist_script.push_back(make_handle(9, 8'h44));
        egress_script.push_back('{tile: 3'd1, array: 1'b1, index: 8'h10});
        egress_script.push_back('{tile: 3'd2, array: 1'b0, index: 8'h00});
        for (int n = 0; n < CORES; n++)
            read_script[n].push_back('{array: 1'b1, index: 8'(n)});
        release_script[0].push_back(stale_slot);
        for (int n = 0; n < CORES; n++)
            reads_at_rise[n] = core_reads[n];
        fills_before = core_fills[3];
        descriptors_before = core_descriptors[3];
        first_script_line = -1;
        first_script_read = -1;
        core_reset_release();
        wait_copy("after the core reset");
        wait_rise("after the core reset");
        wait_cycles(1);
        if (first_script_line != rise_cycle || first_script_read != rise_cycle)
            fail($sformatf("the line and egress read queued for cycle R = %0d went in cycles %0d and %0d",
                           rise_cycle, first_script_line, first_script_read));
        for (int n = 0; n < tiles; n++)
            if (core_reads[n] == reads_at_rise[n])
                $display("BENCH core%0d read waited past the first cycle (rd_ready low)", n);
        $display("BENCH first-cycle accesses sent at cycle %0d", rise_cycle);
        wait_cycles(30);
        if (core_fills[3] != fills_before || core_descriptors[3] - descriptors_before != 4)
            fail($sformatf("the four stash lines after the rise gave %0d descriptors and %0d fill notices, expected 4 and 0",
                           core_descriptors[3] - descriptors_before, core_fills[3] - fills_before));
        traffic_mixed(900);
        wait_cycles(300);
        drain("after the core reset");
        check_counters("after the core reset");
        if (model.count_ignored != 1)
            fail("the stale release after the core reset was not counted as ignored");
        check_descriptors("after the core reset");

        // case model_reset_parts_overlap: traffic on every port, the shortest reset, a long one,
        // and a second reset during the copy
        $display("BENCH case model_reset_parts_overlap: shortest rst_n pulse");
        reset_overlap_traffic();
        links_must_stay = 0;
        #(0.137);
        reset_fall_cycle = cycle;
        rst_n = 1'b0;
        #(1.0);
        core_reset_release();
        wait_links(0, 100, "short core reset");
        if (fall_cycle - reset_fall_cycle > 8)
            fail($sformatf("link-ups fell %0d cycles after a short rst_n pulse, later than the 8th rising edge",
                           fall_cycle - reset_fall_cycle));
        wait_copy("after the short core reset");
        wait_rise("after the short core reset");
        wait_cycles(200);

        $display("BENCH case model_reset_parts_overlap: long reset");
        reset_overlap_traffic();
        core_reset_pulse(1500.0);
        wait_copy("after the long core reset");
        wait_rise("after the long core reset");
        wait_cycles(200);

        $display("BENCH case model_reset_parts_overlap: second reset during the copy");
        reset_overlap_traffic();
        core_reset_pulse(20.0);
        rises_before = link_rises;
        wait_copy("during the first copy");
        #(0.219);
        rst_n = 1'b0;
        #(20.0);
        core_reset_release();
        if (link_rises != rises_before)
            fail("link-ups rose during the second reset");
        wait_copy("after the second reset");
        wait_rise("after the second reset");
        check_descriptors("after two resets");
        wait_cycles(300);
        drain("after the overlapping resets");
        check_counters("after the overlapping resets");

        crossing_write_sweep();
        crossing_read_sweep();
        crossing_copy_sweep();
    endtask

    // Descriptor crossing across resets
    // The rst_n pulses of these cases last a few core periods and mostly fall between two rising edges
    // of apb_clk, so the APB side's reset synchronizer can miss them while the core domain resets.
    int      crossing_falls;
    realtime crossing_fall_time;

    // Pulse rst_n low after a delay
    task automatic crossing_pulse(realtime delay, realtime width);
        #(delay);
        links_must_stay = 0;
        crossing_falls = link_falls;
        reset_fall_cycle = cycle;
        crossing_fall_time = $realtime;
        rst_n = 1'b0;
        #(width);
        reset_release_time = $realtime;
        rst_n = 1'b1;
    endtask

    // Run one access with a pulse at an offset from its setup edge
    // The setup edge is the rising edge of apb_clk that ends the setup phase. A descriptor write goes
    // through the model, so the APB register takes the word only when the write ends without PSLVERR.
    // An access that ends with PSLVERR must end by the 5th rising edge of apb_clk after rst_n fell.
    task automatic crossing_access(bit write, logic [11:0] address, logic [31:0] write_data, realtime offset,
                                   realtime width, output logic [31:0] read_data, output bit error);
        bit      is_descriptor;
        realtime fifth_edge;
        is_descriptor = write && address >= REG_DESC_BASE && address[3:2] != 2'b11;
        @(negedge apb_clk);
        if (is_descriptor)
            model.descriptor_write_begin(int'((address - REG_DESC_BASE) >> 4), int'(address[3:2]), write_data,
                                         $realtime - APB_HALF);
        fork
            apb_transfer(write, address, write_data, read_data, error);
            crossing_pulse(APB_HALF + offset, width);
        join
        if (is_descriptor)
            model.descriptor_write_end(!error, 0, apb_last_end);
        apb_last_core = 0;

        // rising edges of apb_clk lie at 5 + 10k ns
        fifth_edge = APB_HALF + 2.0 * APB_HALF * ($floor((crossing_fall_time - APB_HALF) / (2.0 * APB_HALF)) + 5.0);
        if (error && apb_last_end > fifth_edge + 0.01)
            fail($sformatf("access to %03h ended with PSLVERR at %0.1f ns, after the 5th rising edge of apb_clk (%0.1f ns) after rst_n fell",
                           address, apb_last_end, fifth_edge));
    endtask

    // Wait for the link-ups to fall after a pulse
    task automatic crossing_fall(string what);
        realtime start;
        start = $realtime;
        while (link_falls == crossing_falls) begin
            #(1.0);
            if ($realtime - start > 100.0) begin
                fail($sformatf("%s: link-ups did not fall after the rst_n pulse", what));
                finish_run();
            end
        end
        if (fall_cycle - reset_fall_cycle > 8)
            fail($sformatf("%s: link-ups fell %0d cycles after the rst_n pulse, later than the 8th rising edge",
                           what, fall_cycle - reset_fall_cycle));
    endtask

    // Wait for one rise and check that no copy runs after it
    // A descriptor read set up right after the rise must end by s + 16, the bound of the access table
    // when no copy or reload runs, and STATUS bit 3 must then read 0.
    task automatic crossing_rise(string what);
        logic [31:0] data;
        bit          error;
        int          rises_before;
        crossing_fall(what);
        rises_before = link_rises;
        wait_links(1, 4000, what);
        links_must_stay = 1;
        if ($realtime - reset_release_time > 200.0 * 2.0 * APB_HALF + 2.0)
            fail($sformatf("%s: link-ups rose %0.1f ns after the reset ended, later than 200 APB cycles",
                           what, $realtime - reset_release_time));
        apb_access(0, descriptor_address(0, 2), 0, data, error);
        if (error || data !== model.descriptor_word(0, 2))
            fail($sformatf("%s: DESC_CTRL[0] read right after the rise gave %08h (error %0d), expected %08h",
                           what, data, error, model.descriptor_word(0, 2)));
        if (apb_last_waits > 15)
            fail($sformatf("%s: descriptor read set up right after the rise ended in cycle s + %0d, a copy still ran",
                           what, apb_last_waits + 1));
        apb_last_core = 1;
        apb_last_core_end = apb_last_end;
        read_register(REG_STATUS, data, error);
        if (error || data[3] !== 1'b0)
            fail($sformatf("%s: STATUS %08h with the link-ups high shows a descriptor copy", what, data));
        wait_cycles(40);
        if (link_rises != rises_before + 1)
            fail($sformatf("%s: link-ups rose %0d times after the reset, expected once", what, link_rises - rises_before));
    endtask

    // Case A1: a write of DESC_CTRL[15] from 0x73 to 0x53 across a pulse
    // Lines that only descriptor 15 matches go in every cycle, from the rise on, and the model places
    // them by the APB register, which keeps 0x73 when the write ends with PSLVERR. A smaller cluster
    // moves cores 7 and 5 to its last core and the one two below it.
    task automatic crossing_write_sweep();
        realtime     widths [4] = '{1.7, 2.9, 4.4, 6.0};
        realtime     offset;
        realtime     width;
        logic [31:0] unused;
        logic [31:0] expected;
        logic [31:0] kept;
        logic [31:0] written;
        bit          error;
        int          refused;
        string       what;
        $display("BENCH case crossing_write_reset: DESC_CTRL[15] written across rst_n pulses");
        program_default_table();
        refused = 0;
        kept = descriptor_control(1, 1, tiles - 1);
        written = descriptor_control(1, 1, tiles - 3);
        for (int step = -1; step <= 14; step++) begin
            // start with rst_n low from 3.5 ns before the setup edge for 5.8 ns
            offset = step < 0 ? -3.5 : realtime'(step - 4);
            width = step < 0 ? 5.8 : widths[step % 4];
            what = $sformatf("write of %02h across a %0.1f ns rst_n pulse at %0.1f ns from its setup edge",
                             written, width, offset);
            program_descriptor(15, 32'hF000_0000, 32'hF000_0000, kept);
            traffic_mixed(1000);
            dist_regions = 16'h8000;
            wait_cycles(40);
            crossing_access(1, descriptor_address(15, 2), written, offset, width, unused, error);
            refused += error;
            crossing_rise(what);
            expected = error ? kept : written;
            if (error)
                $display("BENCH %s: ended with PSLVERR", what);
            else
                $display("BENCH %s: ended without error", what);
            wait_cycles(50);
            expect_read(descriptor_address(15, 2), expected, {what, ": DESC_CTRL[15] afterwards"});
            expect_read(descriptor_address(15, 0), 32'hF000_0000, {what, ": DESC_MATCH[15] afterwards"});
        end
        $display("BENCH case crossing_write_reset: %0d of 16 writes ended with PSLVERR", refused);
        program_default_table();
        drain("after the writes across rst_n pulses");
        check_counters("after the writes across rst_n pulses");
        check_descriptors("after the writes across rst_n pulses");
    endtask

    // Case A2: reads and a write across a 1.6 ns pulse
    // The pulse sweeps from the setup edge through the acknowledge's travel. A read returns its value
    // from before the pulse or ends with PSLVERR, and a write is in force after the rise only if it
    // ended without PSLVERR.
    task automatic crossing_read_sweep();
        realtime     offsets [9] = '{0.6, 2.1, 3.6, 5.1, 6.6, 8.1, 12.0, 20.0, 28.0};
        string       kinds [3] = '{"read of DESC_MATCH[14]", "read of LINE_COUNT", "write of DESC_CTRL[14]"};
        logic [31:0] data;
        logic [31:0] prior;
        bit          error;
        int          kind;
        int          refused [3];
        realtime     offset;
        string       what;
        $display("BENCH case crossing_read_reset: accesses across 1.6 ns rst_n pulses");
        program_region(14, 14, tiles - 2, 0);
        refused = '{0, 0, 0};
        for (int step = 0; step < 21; step++) begin
            kind = step < 9 ? 0 : step < 15 ? 1 : 2;
            offset = kind == 0 ? offsets[step] : offsets[(step - 9) % 6];
            what = $sformatf("%s across a 1.6 ns rst_n pulse at %0.1f ns from its setup edge", kinds[kind], offset);

            // count some lines, then hold LINE_COUNT still
            traffic_mixed(700);
            dist_regions = 16'hC000;
            wait_cycles(40);
            traffic_quiet();
            wait_cycles(40);

            case (kind)
                0: prior = 32'hE000_0000;
                1: prior = 32'(model.count_lines);
                default: prior = model.shadow_word(14, 2) ^ 32'h0000_0002;
            endcase
            if (kind == 1 && prior == 0)
                fail({what, ": no lines counted before the pulse"});
            crossing_access(kind == 2, kind == 0 ? descriptor_address(14, 0) : kind == 1 ? REG_LINE_COUNT :
                            descriptor_address(14, 2), prior, offset, 1.6, data, error);
            refused[kind] += error;
            if (!error && kind != 2 && data !== prior)
                fail($sformatf("%s: read %08h without PSLVERR, expected %08h or PSLVERR", what, data, prior));
            crossing_rise(what);

            // route region 14 by the APB register
            expect_read(descriptor_address(14, 2), model.shadow_word(14, 2), {what, ": DESC_CTRL[14] after the rise"});
            expect_read(descriptor_address(14, 0), 32'hE000_0000, {what, ": DESC_MATCH[14] after the rise"});
            traffic_mixed(700);
            dist_regions = 16'h4001;
            wait_cycles(120);
        end
        $display("BENCH case crossing_read_reset: PSLVERR for %0d of 9 descriptor reads, %0d of 6 counter reads, %0d of 6 writes",
                 refused[0], refused[1], refused[2]);
        program_region(14, 14, 6, 0);
        drain("after the accesses across rst_n pulses");
        check_counters("after the accesses across rst_n pulses");
        check_descriptors("after the accesses across rst_n pulses");
    endtask

    // Case A3: a second reset during the copy after a first one
    // The first reset is 50 ns long. The second, 20 or 1.6 ns long, comes at points through the copy.
    task automatic crossing_copy_sweep();
        realtime delays [6] = '{60.0, 60.0, 160.0, 300.0, 440.0, 580.0};
        realtime widths [6] = '{20.0, 1.6, 20.0, 1.6, 20.0, 1.6};
        int      rises_before;
        string   what;
        $display("BENCH case crossing_copy_reset: second reset at points through the copy");
        for (int step = 0; step < 6; step++) begin
            what = $sformatf("second reset of %0.1f ns at %0.0f ns into the copy", widths[step], delays[step]);
            traffic_mixed(800);
            wait_cycles(100);
            rises_before = link_rises;
            @(negedge apb_clk);
            crossing_pulse(2.3, 50.0);
            crossing_fall({what, ", first reset"});
            wait_copy({what, ", first copy"});
            #(delays[step]);
            @(negedge apb_clk);
            if (links_up)
                fail({what, ": the link-ups rose before the second reset, so the case did not run"});
            crossing_pulse(2.3, widths[step]);

            // the link-ups are low already, so take the first fall
            crossing_falls = link_falls - 1;
            reset_fall_cycle = fall_cycle;
            crossing_rise(what);
            if (link_rises != rises_before + 1)
                fail($sformatf("%s: link-ups rose %0d times over both resets, expected once", what,
                               link_rises - rises_before));
            wait_cycles(100);
        end
        check_descriptors("after the second resets during the copy");
        drain("after the second resets during the copy");
        check_counters("after the second resets during the copy");
    endtask

    // Case A4: an APB reset during the copy after a core reset
    // The copy is cut short with the APB registers cleared and some core copies restored, so every
    // descriptor must read zero afterwards and every line must be dropped.
    task automatic crossing_apb_reset_sweep();
        realtime     delays [2] = '{200.0, 400.0};
        realtime     widths [2] = '{50.0, 1.6};
        logic [31:0] data;
        bit          error;
        string       what;
        $display("BENCH case crossing_copy_apb_reset: APB reset 20 and 40 APB cycles into the copy");
        for (int step = 0; step < 2; step++) begin
            what = $sformatf("APB reset %0.0f ns into the copy after a %0.1f ns rst_n pulse", delays[step], widths[step]);
            program_default_table();
            traffic_mixed(800);
            wait_cycles(100);
            @(negedge apb_clk);
            crossing_pulse(2.3, widths[step]);
            crossing_fall(what);
            wait_copy(what);
            #(delays[step]);
            @(negedge apb_clk);
            #(2.3);
            if (links_up)
                fail({what, ": the link-ups rose before the APB reset, so the case did not run"});
            apb_steady = 0;
            apb_rst_n = 1'b0;
            #(20.0);
            @(negedge apb_clk);
            model.apb_reset(0);
            pll_ctrl_value = PLL_CTRL_RESET;
            cg_ctrl_value = CG_CTRL_RESET;
            cg_change_cycle = cycle;
            apb_last_core = 0;
            apb_rst_n = 1'b1;
            reset_release_time = $realtime;
            apb_transfer(0, REG_ID, 0, data, error);
            if (error || data !== 32'h5354_0000 + 32'(tiles))
                fail($sformatf("%s: first access read ID %08h (error %0d)", what, data, error));
            if (apb_last_waits > 205)
                fail($sformatf("%s: first access waited %0d cycles, more than the reload's 200", what, apb_last_waits));
            apb_steady = 1;
            wait_rise(what);
            check_descriptors(what);
            traffic_mixed(800);
            wait_cycles(200);
            drain(what);
            check_counters(what);
            if (model.count_drops != model.count_lines)
                fail($sformatf("%s: %0d of %0d lines were routed although every descriptor reads zero", what,
                               model.count_lines - model.count_drops, model.count_lines));
        end
    endtask

    // Traffic of the case model_reset_parts_overlap: a line every cycle, egress and core 7 on tile 7
    task automatic reset_overlap_traffic();
        traffic_mixed(1000);
        egress_permille = 1000;
        egress_tiles = 8'h80;
        read_permille[7] = 1000;
        release_enable[7] = 1;
        hold_min[7] = 20;
        hold_max[7] = 80;
        wait_cycles(300);
    endtask

    // The descriptor copy shows in STATUS bit 3 while the link-ups are low
    task automatic wait_copy(string what);
        logic [31:0] data;
        bit          error;
        bit          copy_seen;
        copy_seen = 0;
        while (!links_up && !copy_seen) begin
            read_register(REG_STATUS, data, error);
            if (!error && data[3] === 1'b1)
                copy_seen = 1;
        end
        if (!copy_seen)
            fail($sformatf("%s: STATUS never showed the descriptor copy (bit 3) while the link-ups were low", what));
    endtask

    // APB reset alone in mid-traffic
    task automatic test_apb_reset();
        bring_up();
        program_default_table();
        expect_write(REG_CG_CTRL, 32'h0000_FF01, "CG_CTRL force awake");
        expect_read(REG_CG_CTRL, 32'h0000_FF01, "CG_CTRL readback");
        traffic_mixed(900);
        wait_cycles(500);

        apb_reset_pulse(100.0, 1, descriptor_address(5, 0), model.descriptor_word(5, 0));
        expect_read(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL_CTRL after the APB reset");
        expect_read(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL after the APB reset");
        expect_read(REG_STATUS, 32'h0000_0007, "STATUS after the APB reset");
        check_descriptors("after the APB reset");
        wait_cycles(300);
        drain("after the APB reset");
        check_counters("after the APB reset");
    endtask

    // APB reset, later a core reset, then resets that overlap
    task automatic test_reset_sequence();
        bring_up();
        program_default_table();
        traffic_mixed(800);
        wait_cycles(400);

        $display("BENCH phase 1: APB reset");
        apb_reset_pulse(80.0, 1, descriptor_address(12, 2), model.descriptor_word(12, 2));
        wait_cycles(300);

        $display("BENCH phase 2: core reset");
        core_reset_pulse(50.0);
        wait_rise("after the core reset");
        check_descriptors("after the APB reset and the core reset");
        wait_cycles(500);
        drain("after phase 2");
        check_counters("after phase 2");

        $display("BENCH phase 3: APB reset inside a core reset");
        traffic_mixed(800);
        wait_cycles(200);
        core_reset_assert();
        #(60.0);
        apb_reset_pulse(60.0, 0, REG_ID, 32'h5354_0000 + 32'(tiles));
        core_reset_release();
        wait_rise("after the joint reset");
        check_descriptors("after the joint reset");
        traffic_mixed(800);
        wait_cycles(300);
        drain("with every descriptor cleared");
        check_counters("with every descriptor cleared");
        if (model.count_drops != model.count_lines)
            fail("lines were routed although every descriptor is clear");

        $display("BENCH phase 4: core reset ends while the APB domain is in reset");
        program_region(3, 3, 3, 1);
        program_region(4, 12, 4, 0);
        traffic_mixed(800);
        wait_cycles(200);
        core_reset_assert();
        #(40.0);
        @(negedge apb_clk);
        #(1.1);
        apb_steady = 0;
        apb_rst_n = 1'b0;
        #(30.0);
        core_reset_release();
        #(400.0);
        if (links_up)
            fail("link-ups rose while the APB domain was still in reset");
        @(negedge apb_clk);
        model.apb_reset(0);
        pll_ctrl_value = PLL_CTRL_RESET;
        cg_ctrl_value = CG_CTRL_RESET;
        cg_change_cycle = cycle;
        apb_last_core = 0;
        apb_rst_n = 1'b1;
        reset_release_time = $realtime;
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "first access after the APB reset");
        apb_steady = 1;
        wait_rise("after the copy that replaced the reload");
        check_descriptors("after the copy that replaced the reload");

        program_default_table();
        traffic_mixed(800);
        wait_cycles(400);
        drain("after reprogramming");
        check_counters("after reprogramming");

        $display("BENCH phase 5: core reset during the reload after an APB reset");
        traffic_mixed(800);
        wait_cycles(200);
        @(negedge apb_clk);
        #(1.7);
        apb_steady = 0;
        apb_rst_n = 1'b0;
        pll_ctrl_value = PLL_CTRL_RESET;
        cg_ctrl_value = CG_CTRL_RESET;
        cg_change_cycle = cycle;
        #(60.0);
        apb_rst_n = 1'b1;
        // the reload takes about 100 APB cycles; cut it short
        #(300.0);
        core_reset_assert();
        model.apb_reset(0);
        #(100.0);
        core_reset_release();
        wait_rise("after the reload cut short");
        apb_steady = 1;
        check_descriptors("after the reload cut short");
        wait_cycles(200);
        drain("after the reload cut short");
        check_counters("after the reload cut short");
        if (model.count_drops != model.count_lines)
            fail("lines were routed after the reload was cut short");

        $display("BENCH phase 6: APB reset during the copy after a core reset");
        crossing_apb_reset_sweep();
    endtask

    // Register map, translation and descriptor changes under traffic
    task automatic test_descriptors();
        logic [31:0] handle;
        logic [31:0] masks [8];
        int          index;
        logic [31:0] data;
        bit          error;
        bring_up();

        $display("BENCH register map");
        expect_error(0, 12'h020, "unmapped read");
        expect_error(1, 12'h020, "unmapped write");
        expect_error(0, 12'h0FC, "unmapped read");
        expect_error(0, 12'h200, "unmapped read");
        expect_error(1, 12'h3F0, "unmapped write");
        expect_error(0, 12'hFFC, "unmapped read");
        expect_error(0, 12'h002, "misaligned read");
        expect_error(1, 12'h009, "misaligned write");
        expect_error(0, 12'h103, "misaligned descriptor read");
        expect_error(1, 12'h106, "misaligned descriptor write");
        expect_error(1, REG_ID, "write to ID");
        expect_error(1, REG_STATUS, "write to STATUS");
        expect_error(1, REG_DROP_COUNT, "write to DROP_COUNT");
        expect_error(1, REG_EGR_MISS, "write to EGR_MISS_COUNT");
        expect_error(1, REG_REL_IGNORED, "write to REL_IGNORED_COUNT");
        expect_error(1, REG_LINE_COUNT, "write to LINE_COUNT");
        expect_error(1, descriptor_address(0, 3), "write to a reserved descriptor word");
        expect_error(1, descriptor_address(15, 3), "write to a reserved descriptor word");
        expect_read(descriptor_address(7, 3), 32'd0, "reserved descriptor word");
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID after the refused writes");
        expect_write(REG_CG_CTRL, 32'hFFFF_FFFF, "CG_CTRL all ones");
        expect_read(REG_CG_CTRL, CG_CTRL_MASK, "CG_CTRL fields");
        expect_write(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL back");
        expect_write(REG_PLL_CTRL, 32'hFFFF_FF81, "PLL_CTRL with unused bits");
        expect_read(REG_PLL_CTRL, 32'hFFFF_FF81 & PLL_CTRL_MASK, "PLL_CTRL fields");
        program_descriptor(4, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FF8C);
        check_descriptors("field patterns");

        // set each read up in the cycle after the previous one ended, which makes the second and third s + 5
        $display("BENCH descriptor reads back to back");
        @(negedge apb_clk);
        for (int field = 0; field < 3; field++) begin
            apb_transfer(0, descriptor_address(4, field), 0, data, error);
            if (error || data !== model.descriptor_word(4, field))
                fail($sformatf("back-to-back read of descriptor 4 field %0d gave %08h (error %0d), expected %08h",
                               field, data, error, model.descriptor_word(4, field)));
            check_waits(descriptor_address(4, field), "back-to-back descriptor read");
        end
        program_descriptor(4, 32'h0, 32'h0, 32'h0);
        check_counters("before traffic");

        $display("BENCH lowest matching descriptor wins");
        program_region(2, 5, 1, 0);
        program_region(11, 5, 6, 1);
        dist_permille = 1000;
        dist_regions = 16'h0020;
        cores_default();
        wait_cycles(200);
        program_descriptor(2, 32'h5000_0000, 32'hF000_0000, descriptor_control(0, 0, 1));
        wait_cycles(200);
        program_descriptor(2, 32'h5000_0000, 32'hF000_0000, descriptor_control(1, 1, 3));
        wait_cycles(200);

        $display("BENCH misses and an exact match");
        dist_regions = 16'h00C0;
        wait_cycles(150);
        handle = make_handle(7, 8'h3C);
        program_descriptor(0, handle, 32'hFFFF_FFFF, descriptor_control(1, 1, 7));
        dist_script.push_back(handle);
        wait_cycles(150);

        if (tiles < 8) begin
            $display("BENCH lines for core %0d and egress reads of tile %0d, which are not built", tiles, tiles);
            program_region(1, 9, tiles, 1);
            dist_regions = 16'h0200;
            for (int k = 0; k < 40; k++) begin
                egress_script.push_back('{tile: 3'(tiles + k % (8 - tiles)), array: 1'(k % 2), index: 8'(k)});
                wait_cycles(1);
            end
            wait_cycles(40);
            if (model.count_egress_miss == 0)
                fail("no egress read of a tile that is not built");
        end else begin
            $display("BENCH all 8 tiles built: no core or tile index can name a tile that is not built");
        end

        $display("BENCH random tables under traffic");
        masks[0] = 32'hF000_0000;
        masks[1] = 32'hC000_0000;
        masks[2] = 32'h3000_0000;
        masks[3] = 32'h0000_00F0;
        masks[4] = 32'h8000_0003;
        masks[5] = 32'h0F00_0000;
        masks[6] = 32'h0000_0000;
        masks[7] = 32'hF0F0_0000;
        traffic_mixed(1000);
        for (int round = 0; round < 24; round++) begin
            index = random.below(16);
            program_descriptor(index, random.next(), masks[random.below(8)],
                               descriptor_control(random.chance(800), random.chance(500), random.below(8)));
            wait_cycles(random.range(0, 40));
        end
        wait_cycles(200);
        check_descriptors("random tables");
        drain("descriptors");
        check_counters("after the descriptor changes");
        if (model.count_drops == 0)
            fail("no line was dropped, so misses went unchecked");
        $display("BENCH lines that met a descriptor write: %0d", model.ambiguous_lines);
    endtask

    // Wait until every release has freed its slot and its credit is back
    task automatic wait_releases();
        bit busy;
        do begin
            wait_cycles(1);
            busy = model.lane1_outstanding != 0;
            for (int n = 0; n < tiles; n++)
                busy = busy || release_script[n].size() != 0 || rel_pending[n];
        end while (busy);
        wait_cycles(8);
    endtask

    // Send stash lines until every core holds all 256 slots of its tile
    task automatic fill_scratchpads();
        int missing;
        dist_permille = 0;
        for (int n = 0; n < CORES; n++) begin
            release_enable[n] = 0;
            read_permille[n] = 0;
            desc_ready_permille[n] = 1000;
        end
        for (int attempt = 0; attempt < 6; attempt++) begin
            missing = 0;
            for (int k = 0; k < SLOTS; k++)
                for (int n = 0; n < tiles; n++)
                    if (held_list[n].size() + k < SLOTS) begin
                        dist_script.push_back(make_handle(n, 8'(random.below(256))));
                        missing++;
                    end
            if (missing == 0)
                break;
            while (dist_script.size() > 0)
                wait_cycles(1);
            wait_cycles(30);
        end
        for (int n = 0; n < tiles; n++)
            if (held_list[n].size() != SLOTS)
                fail($sformatf("core%0d holds %0d slots after filling its scratchpad", n, held_list[n].size()));
    endtask

    // Every pair of the eight row groups of a bank lies next to each other in one of these patterns
    function automatic logic [7:0] hole_groups(int index);
        logic [7:0] patterns [16] = '{8'hFF, 8'h55, 8'hAA, 8'h49, 8'h92, 8'h24, 8'h11, 8'h22,
                                      8'h44, 8'h88, 8'h21, 8'h42, 8'h84, 8'h41, 8'h82, 8'h81};
        return patterns[index % 16];
    endfunction

    // On full scratchpads free row 63 of every bank, whose pre-grant then holds it, and then one row
    // in each group of the bank's pattern and a second row in its lowest group. The refill must take
    // row 63 first and then the free rows from the lowest up, because each pre-grant takes the
    // lowest free row.
    task automatic search_round(int round);
        logic [7:0] groups;
        int         rows [$];
        int         offset;
        int         lines;
        for (int n = 0; n < tiles; n++)
            for (int bank = 0; bank < 4; bank++)
                release_script[n].push_back(8'(63 * 4 + bank));
        wait_releases();
        for (int n = 0; n < tiles; n++) begin
            for (int bank = 0; bank < 4; bank++) begin
                groups = hole_groups(round + 4 * bank + n);
                offset = (round + bank + n) % 8;
                rows.delete();
                for (int group = 0; group < 8; group++)
                    if (groups[group])
                        rows.push_back(8 * group + (8 * group + offset == 63 ? 6 : offset));
                rows.push_back(rows[0] - offset + (offset + 1 + round % 7) % 8);
                rows.sort();
                search_rows[n][bank].delete();
                search_rows[n][bank].push_back(63);
                foreach (rows[k]) begin
                    search_rows[n][bank].push_back(rows[k]);
                    release_script[n].push_back(8'(4 * rows[k] + bank));
                end
            end
        end
        wait_releases();
        lines = 0;
        for (int n = 0; n < tiles; n++)
            if (SLOTS - held_list[n].size() > lines)
                lines = SLOTS - held_list[n].size();
        for (int k = 0; k < lines; k++)
            for (int n = 0; n < tiles; n++)
                if (held_list[n].size() + k < SLOTS)
                    dist_script.push_back(make_handle(n, 8'(random.below(256))));
        while (dist_script.size() > 0)
            wait_cycles(1);
        wait_cycles(30);
        // With fewer tiles the last lines of one core can come in successive cycles, and a line that
        // meets the only free bank still reloading its pre-grant goes to L2. Top up such holes.
        fill_scratchpads();
        for (int n = 0; n < tiles; n++)
            for (int bank = 0; bank < 4; bank++)
                if (search_rows[n][bank].size() != 0) begin
                    fail($sformatf("search round %0d: core%0d never got row %0d of bank %0d", round, n,
                                   search_rows[n][bank][0], bank));
                    search_rows[n][bank].delete();
                end
    endtask

    // Scratchpad exhaustion and L2 spill
    task automatic test_spill();
        longint first_fill;
        longint fills_before;
        longint ignored_before;
        longint baseline;
        int     ways [4];
        bring_up();
        program_region(0, 0, 2, 1);
        program_region(1, 1, 3, 1);
        program_region(2, 2, 2, 0);
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
        end

        $display("BENCH case model_release_behind_allocations, filling the scratchpad of tile 2");
        watch_handle = make_handle(0, 8'h00);
        dist_script.push_back(watch_handle);
        wait_cycles(20);
        watch_cycle = -1;
        first_fill = -1;
        fills_before = core_fills[2];
        ignored_before = model.count_ignored;
        release_script[2].push_back(8'(held_slot_of(2, watch_handle)));
        dist_regions = 16'h0001;
        dist_low_mode = 0;
        dist_permille = 1000;
        for (int k = 0; k < 3000 && model.tile[2].live_count < SLOTS; k++) begin
            wait_cycles(1);
            if (first_fill < 0 && core_fills[2] != fills_before)
                first_fill = cycle;
        end
        for (int k = 0; k < 20; k++) begin
            wait_cycles(1);
            if (first_fill < 0 && core_fills[2] != fills_before)
                first_fill = cycle;
        end
        if (watch_cycle < 0 || first_fill < 0 || watch_cycle > first_fill + 16)
            fail($sformatf("the lane 1 credit of the release behind allocations came in cycle %0d, the first L2 line in cycle %0d",
                           watch_cycle, first_fill));
        if (model.count_ignored != ignored_before)
            fail("the release behind allocations was ignored");
        if (model.tile[2].live_count < SLOTS)
            fail($sformatf("tile 2 holds only %0d live slots after 3000 cycles of stash lines", model.tile[2].live_count));
        $display("BENCH tile 2 full at cycle %0d; its stash lines must now spill to L2", cycle);
        wait_cycles(300);
        if (model.full_checks < 200)
            fail($sformatf("only %0d lines met a full scratchpad", model.full_checks));

        $display("BENCH descriptor queue of tile 3 held");
        desc_ready_permille[3] = 0;
        dist_regions = 16'h0002;
        wait_cycles(120);
        dist_permille = 0;
        wait_cycles(30);
        baseline = core_descriptors[3];
        desc_ready_permille[3] = 1000;
        wait_cycles(40);
        $display("BENCH tile 3 queued %0d descriptors while the core held them", core_descriptors[3] - baseline);
        if (core_descriptors[3] - baseline == 0)
            fail("tile 3 stashed nothing while its descriptor queue had room");
        if (core_descriptors[3] - baseline > 16)
            fail($sformatf("tile 3 held %0d descriptors, more than its 16-entry queue",
                           core_descriptors[3] - baseline));

        $display("BENCH releasing tile 2 and stashing again");
        release_enable[2] = 1;
        hold_min[2] = 0;
        hold_max[2] = 0;
        wait_cycles(400);
        baseline = core_descriptors[2];
        dist_regions = 16'h0001;
        dist_permille = 1000;
        wait_cycles(200);
        if (core_descriptors[2] == baseline)
            fail("tile 2 stashed nothing after its slots were released");

        $display("BENCH one L2 set filled many times");
        dist_regions = 16'h0004;
        dist_low_mode = 1;
        dist_low_value = 8'h24;
        wait_cycles(200);
        dist_low_mode = 0;
        for (int w = 0; w < 4; w++)
            ways[w] = model.tile[2].l2_count[{6'h09, 2'(w)}];
        $display("BENCH set 9 of tile 2, fills per way: %0d %0d %0d %0d", ways[0], ways[1], ways[2], ways[3]);

        // Fill every descriptor queue, then let it drain with the core taking at random, so that its head
        // stalls at each entry. Lines keep arriving at half rate while a queue drains, so that a line
        // is decided in the cycle after a take.
        $display("BENCH every descriptor queue filled while held, then drained at random");
        dist_permille = 0;
        wait_cycles(20);
        program_default_table();
        dist_regions = 16'h00FF;
        for (int round = 0; round < 4; round++) begin
            for (int n = 0; n < CORES; n++)
                desc_ready_permille[n] = 0;
            dist_permille = 1000;
            wait_cycles(150);
            dist_permille = 500;
            wait_cycles(12);
            for (int n = 0; n < CORES; n++)
                desc_ready_permille[n] = 300;
            wait_cycles(120);
            dist_permille = 0;
        end
        for (int n = 0; n < CORES; n++)
            desc_ready_permille[n] = 1000;
        wait_cycles(40);

        $display("BENCH every scratchpad full, then holes in row groups that the search must skip");
        fill_scratchpads();
        for (int round = 0; round < 16; round++)
            search_round(round);

        $display("BENCH every slot of every tile released twice in successive cycles");
        ignored_before = model.count_ignored;
        for (int n = 0; n < tiles; n++)
            for (int slot = 0; slot < SLOTS; slot++) begin
                release_script[n].push_back(8'(slot));
                release_script[n].push_back(8'(slot));
            end
        wait_releases();
        if (model.count_ignored - ignored_before != SLOTS * tiles)
            fail($sformatf("%0d of %0d second releases were ignored", model.count_ignored - ignored_before, SLOTS * tiles));
        drain("spill");
        check_counters("after the spill");
    endtask

    // Reads and writes meeting on one bank
    task automatic test_banks();
        longint      start;
        longint      ignored_before;
        longint      reads_before;
        longint      waits_before;
        logic [31:0] handle;
        int          egress_bank;
        int          core_bank;
        int          other;
        int          slot;
        int          bank;
        int          write_core;
        int          blocked_core;
        bring_up();
        write_core = tiles > 5 ? 5 : 2;
        blocked_core = tiles > 6 ? 6 : 0;
        program_region(0, 0, 1, 0);
        program_region(1, 1, 3, 1);
        program_region(2, 2, 1, 1);
        program_region(3, 3, write_core, 1);
        program_region(4, 4, blocked_core, 1);
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
        end
        // keep every tile awake so that directed reads are accepted in their cycle
        expect_write(REG_CG_CTRL, 32'h0000_FF01, "force every tile awake");

        $display("BENCH case model_pregrant_search");
        start = cycle + 6;
        for (longint k = start - 4; k < start + 20; k++) begin
            at_cycle(k);
            egress_script.push_back('{tile: 3'd3, array: 1'b0, index: {6'(random.below(64)), 2'(k % 2)}});
            if (k >= start && k < start + 16)
                dist_script.push_back(make_handle(1, 8'(random.below(256))));
        end
        wait_cycles(30);
        if (held_list[3].size() + core_fills[3] != 16)
            fail($sformatf("tile 3 placed %0d of the 16 lines of model_pregrant_search", held_list[3].size() + core_fills[3]));
        foreach (held_list[3][k])
            read_script[3].push_back('{array: 1'b0, index: 8'(held_list[3][k])});
        wait_cycles(40);

        $display("BENCH case model_write_around_core_read");
        for (int k = 0; k < 24; k++) begin
            dist_script.push_back(make_handle(3, 8'(4 * k)));
            wait_cycles(1);
        end
        wait_cycles(30);
        for (int variant = 0; variant < 2; variant++) begin
            egress_bank = variant == 0 ? 0 : 2;
            core_bank = variant == 0 ? 1 : 3;
            slot = held_in_bank(write_core, core_bank);
            if (slot < 0) begin
                fail($sformatf("core %0d holds no slot in bank %0d for model_write_around_core_read", write_core, core_bank));
                continue;
            end
            start = cycle + 3;
            at_cycle(start);
            handle = make_handle(3, 8'h80);
            dist_script.push_back(handle);
            at_cycle(start + 1);
            egress_script.push_back('{tile: 3'(write_core), array: 1'b0, index: {6'(random.below(64)), 2'(egress_bank)}});
            at_cycle(start + 2);
            egress_script.push_back('{tile: 3'(write_core), array: 1'b0, index: {6'(random.below(64)), 2'(egress_bank)}});
            at_cycle(start + 3);
            reads_before = core_reads[write_core];
            read_script[write_core].push_back('{array: 1'b0, index: 8'(slot)});
            wait_cycles(1);
            if (core_reads[write_core] != reads_before + 1)
                fail("the core read of model_write_around_core_read was not accepted in its cycle");
            wait_cycles(20);
            slot = held_slot_of(write_core, handle);
            if (slot < 0)
                fail($sformatf("line %08h of model_write_around_core_read was not stashed", handle));
            else if (slot % 4 == egress_bank || slot % 4 == core_bank)
                fail($sformatf("line %08h was written to bank %0d, which a read took at its write edge", handle, slot % 4));
        end

        $display("BENCH case model_release_behind_blocked_read");
        for (int k = 0; k < 24; k++) begin
            dist_script.push_back(make_handle(4, 8'(4 * k)));
            wait_cycles(1);
        end
        wait_cycles(30);
        slot = held_in_bank(blocked_core, 1);
        other = held_in_bank(blocked_core, 0);
        if (slot < 0 || other < 0) begin
            fail($sformatf("core %0d holds no slots in banks 0 and 1 for model_release_behind_blocked_read", blocked_core));
        end else begin
            ignored_before = model.count_ignored;
            start = cycle + 6;
            for (longint k = start - 3; k <= start + 40; k++) begin
                at_cycle(k);
                if (k <= start + 10)
                    egress_script.push_back('{tile: 3'(blocked_core), array: 1'b0, index: {6'(random.below(64)), 2'd1}});
                if (k == start)
                    read_script[blocked_core].push_back('{array: 1'b0, index: 8'(slot)});
                if (k == start + 1)
                    read_script[blocked_core].push_back('{array: 1'b0, index: 8'(other)});
                if (k == start + 2)
                    release_script[blocked_core].push_back(8'(other));
                if (k >= start)
                    dist_script.push_back(make_handle(4, 8'(random.below(256))));
                if (k == start + 3 && last_release_cycle[blocked_core] != start + 2)
                    fail("the release of model_release_behind_blocked_read was not accepted in its cycle");
            end
            wait_cycles(40);
            if (model.count_ignored != ignored_before)
                fail("a release of model_release_behind_blocked_read was ignored");
        end

        $display("BENCH L2 lines every cycle against egress reads of way 0 and core reads of way 1");
        dist_regions = 16'h0001;
        dist_permille = 1000;
        wait_cycles(120);
        for (int k = 0; k < 300; k++) begin
            if (k % 2 == 0 || k >= 150)
                egress_script.push_back('{tile: 3'd1, array: 1'b1, index: {6'(k % 64), 2'd0}});
            if (read_script[1].size() < 4)
                read_script[1].push_back('{array: 1'b1, index: {6'(random.below(64)), 2'd1}});
            wait_cycles(1);
        end
        egress_script.delete();

        $display("BENCH core reads waiting behind egress reads of the same bank");
        waits_before = model.core_waits;
        for (int k = 0; k < 200; k++) begin
            egress_script.push_back('{tile: 3'd1, array: 1'b1, index: {6'(random.below(64)), 2'(k / 50)}});
            if (read_script[1].size() < 4)
                read_script[1].push_back('{array: 1'b1, index: {6'(random.below(64)), 2'(random.below(4))}});
            wait_cycles(1);
        end
        if (model.core_waits == waits_before)
            fail("no core read waited behind an egress read of its bank");

        $display("BENCH stash lines while egress reads bank 0 of tile 3 every cycle");
        dist_regions = 16'h0002;
        for (int k = 0; k < 200; k++) begin
            egress_script.push_back('{tile: 3'd3, array: 1'b0, index: {6'(random.below(64)), 2'd0}});
            wait_cycles(1);
        end

        $display("BENCH case model_release_before_read: filling tile 3 so that a released slot is the only free one");
        for (int k = 0; k < 3000 && model.tile[3].live_count < SLOTS; k++)
            wait_cycles(1);
        if (model.tile[3].live_count < SLOTS)
            fail("tile 3 did not fill its scratchpad");
        for (int round = 0; round < 8 && held_list[3].size() > 0; round++) begin
            slot = held_list[3][random.below(held_list[3].size())];
            bank = slot % 4;
            // egress holds the slot's bank while the core reads it and releases it a cycle later
            for (int k = 0; k < 4 * round + 6; k++)
                egress_script.push_back('{tile: 3'd3, array: 1'b0, index: {6'(random.below(64)), 2'(bank)}});
            wait_cycles(2);
            reads_before = core_reads[3];
            read_script[3].push_back('{array: 1'b0, index: 8'(slot)});
            if (round % 2 == 1) begin
                // read and release offered in the same cycle
                release_script[3].push_back(8'(slot));
            end else begin
                while (core_reads[3] == reads_before)
                    wait_cycles(1);
                release_script[3].push_back(8'(slot));
            end
            wait_cycles(4 * round + 30);
        end
        egress_script.delete();

        $display("BENCH core reads every cycle with a slow core and egress on the same tile");
        read_permille[1] = 1000;
        read_l2_permille[1] = 1000;
        rsp_ready_permille[1] = 150;
        egress_permille = 600;
        egress_tiles = 8'h02;
        egress_array = 1;
        wait_cycles(300);
        rsp_ready_permille[1] = 1000;
        wait_cycles(40);
        read_permille[1] = 0;
        egress_permille = 0;
        egress_array = -1;
        egress_tiles = 8'hFF;

        $display("BENCH core reads of L2 way 0 against egress reads of way 1");
        dist_regions = 16'h0001;
        for (int k = 0; k < 200; k++) begin
            egress_script.push_back('{tile: 3'd1, array: 1'b1, index: {6'(random.below(64)), 2'd1}});
            if (read_script[1].size() < 4)
                read_script[1].push_back('{array: 1'b1, index: {6'(random.below(64)), 2'd0}});
            wait_cycles(1);
        end
        $display("BENCH core reads delayed by egress reads: %0d cycles", model.core_waits);
        expect_write(REG_CG_CTRL, CG_CTRL_RESET, "automatic sleep again");
        drain("banks");
        check_counters("after the bank cases");
    endtask

    // Double, stale, early and same-cycle releases
    task automatic test_releases();
        longint start;
        int     slot;
        int     free_slot;
        longint ignored_before;
        int     ready_core;
        bring_up();
        ready_core = 4 % tiles;
        for (int d = 0; d < 8; d++)
            program_region(d, d, (d + 2) % tiles, 1);
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
        end

        dist_regions = 16'h0001;
        dist_permille = 1000;
        wait_cycles(80);
        dist_permille = 0;
        wait_cycles(40);
        $display("BENCH core 2 holds %0d slots", held_list[2].size());

        $display("BENCH the same slot released in two successive cycles");
        slot = held_list[2][0];
        ignored_before = model.count_ignored;
        release_script[2].push_back(8'(slot));
        release_script[2].push_back(8'(slot));
        wait_cycles(20);
        if (model.count_ignored != ignored_before + 1)
            fail("the second release of one slot was not counted as ignored");

        $display("BENCH a slot released again later, and a slot that was never used");
        slot = held_list[2][0];
        release_script[2].push_back(8'(slot));
        wait_cycles(15);
        release_script[2].push_back(8'(slot));
        free_slot = -1;
        for (int s = 0; s < SLOTS && free_slot < 0; s++)
            if (!model.tile[2].live[s] && !model.tile[2].gone[s])
                free_slot = s;
        if (free_slot >= 0)
            release_script[2].push_back(8'(free_slot));
        wait_cycles(30);
        check_counters("after double and free releases");

        $display("BENCH releases of queued slots whose descriptors the core has not taken");
        desc_ready_permille[3] = 0;
        dist_regions = 16'h0002;
        dist_permille = 1000;
        wait_cycles(12);
        dist_permille = 0;
        wait_cycles(20);
        for (int s = 0; s < SLOTS; s++)
            release_script[3].push_back(8'(s));
        while (release_script[3].size() > 0 || rel_pending[3])
            wait_cycles(1);
        wait_cycles(10);
        desc_ready_permille[3] = 1000;
        wait_cycles(30);
        check_counters("after releases of queued slots");

        $display("BENCH case model_release_in_transfer_cycle: a release in the same cycle as the taking of its descriptor, again in the next");
        release_with_descriptor[3] = 1;
        dist_regions = 16'h0002;
        dist_permille = 300;
        wait_cycles(200);
        dist_permille = 0;
        wait_cycles(30);
        release_with_descriptor[3] = 0;
        if (same_cycle_releases[3] == 0)
            fail("no release met the taking of its descriptor");
        check_counters("after same-cycle releases");

        $display("BENCH case model_release_ready");
        expect_write(REG_CG_CTRL, 32'h0000_FF01, "force every tile awake");
        for (int k = 0; k < 12; k++) begin
            dist_script.push_back(make_handle(2, 8'(4 * k)));
            wait_cycles(1);
        end
        wait_cycles(30);
        slot = held_in_bank(ready_core, 0);
        if (slot < 0 || held_list[ready_core].size() < 6) begin
            fail($sformatf("core %0d holds too few slots for model_release_ready", ready_core));
        end else begin
            ignored_before = model.count_ignored;
            start = cycle + 8;
            for (longint k = start - 5; k <= start + 18; k++) begin
                at_cycle(k);
                egress_script.push_back('{tile: 3'(ready_core), array: 1'b0, index: {6'(random.below(64)), 2'd0}});
                if (k == start - 2)
                    read_script[ready_core].push_back('{array: 1'b0, index: 8'(slot)});
                if (k == start) begin
                    for (int j = 0, count = 0; j < held_list[ready_core].size() && count < 5; j++)
                        if (held_list[ready_core][j] != slot) begin
                            release_script[ready_core].push_back(8'(held_list[ready_core][j]));
                            count++;
                        end
                    release_script[ready_core].push_back(8'(slot));
                end
            end
            wait_cycles(60);
            if (model.count_ignored != ignored_before)
                fail("a release of model_release_ready was ignored");
        end
        expect_write(REG_CG_CTRL, CG_CTRL_RESET, "automatic sleep again");

        $display("BENCH releases in the cycle after each descriptor, two tiles at once");
        for (int n = 0; n < CORES; n++) begin
            release_enable[n] = 1;
            hold_min[n] = 0;
            hold_max[n] = 0;
        end
        dist_regions = 16'h0003;
        dist_permille = 1000;
        wait_cycles(400);

        $display("BENCH every core releases a batch of slots at once");
        for (int n = 0; n < CORES; n++)
            release_enable[n] = 0;
        dist_regions = 16'h00FF;
        dist_permille = 1000;
        wait_cycles(300);
        dist_permille = 0;
        wait_cycles(20);
        for (int n = 0; n < CORES; n++)
            release_enable[n] = 1;
        wait_cycles(100);

        $display("BENCH random releases with repeats on every core, reads of held slots");
        for (int n = 0; n < CORES; n++) begin
            hold_min[n] = 0;
            hold_max[n] = 30;
            read_permille[n] = 600;
        end
        dist_regions = 16'h00FF;
        dist_permille = 400;
        for (int k = 0; k < 300; k++) begin
            for (int n = 0; n < tiles; n++) begin
                if (random.chance(60) && held_list[n].size() > 0) begin
                    slot = held_list[n][random.below(held_list[n].size())];
                    release_script[n].push_back(8'(slot));
                    release_script[n].push_back(8'(slot));
                end
                if (random.chance(20))
                    release_script[n].push_back(8'(random.below(256)));
            end
            wait_cycles(1);
        end
        dist_permille = 0;
        drain("releases");
        check_counters("after the releases");
    endtask

    // Sleep and wake under arriving traffic
    task automatic check_asleep(string what, bit expect_sleep);
        int awake;
        awake = 0;
        for (int n = 0; n < tiles; n++)
            if (s_rd_ready[n] === 1'b1 || s_rel_ready[n] === 1'b1)
                awake++;
        if (expect_sleep && awake != 0)
            fail($sformatf("%s: %0d tiles kept their readies up after 300 idle cycles", what, awake));
        if (!expect_sleep && awake != tiles)
            fail($sformatf("%s: %0d tiles dropped their readies although sleep is off", what, tiles - awake));
        $display("BENCH %s: %0d of %0d tiles awake", what, awake, tiles);
    endtask

    // Send tile one line to L2, one egress read or one core read of L2
    task automatic sleep_probe(int tile_index, int kind);
        logic [7:0] index;
        index = l2_list[tile_index].size() > 0 ? 8'(l2_list[tile_index][random.below(l2_list[tile_index].size())])
                                               : 8'(random.below(256));
        case (kind)
            0: dist_script.push_back(make_handle(tile_index + 8, 8'(random.below(256))));
            1: egress_script.push_back('{tile: 3'(tile_index), array: 1'b1, index: index});
            default: read_script[tile_index].push_back('{array: 1'b1, index: index});
        endcase
    endtask

    task automatic test_sleep();
        int tile_index;
        int asked;
        bring_up();
        program_default_table();
        cores_default();
        traffic_quiet();

        $display("BENCH idle with automatic sleep");
        wait_cycles(300);
        check_asleep("idle", 1);

        $display("BENCH single accesses to sleeping tiles");
        for (int k = 0; k < 16; k++) begin
            tile_index = k % tiles;
            dist_script.push_back(make_handle(k < 8 ? tile_index : tile_index + 8, 8'(random.below(256))));
            wait_cycles(60);
            egress_script.push_back('{tile: 3'(tile_index), array: 1'b1, index: 8'(random.below(256))});
            wait_cycles(60);
            if (l2_list[tile_index].size() > 0)
                read_script[tile_index].push_back('{array: 1'b1, index: 8'(l2_list[tile_index][0])});
            else if (held_list[tile_index].size() > 0)
                read_script[tile_index].push_back('{array: 1'b0, index: 8'(held_list[tile_index][0])});
            wait_cycles(60);
            if (held_list[tile_index].size() > 0)
                release_script[tile_index].push_back(8'(held_list[tile_index][0]));
            wait_cycles(60);
        end

        // A second request follows the first after 12 to 30 idle cycles, so
        // across the gaps it meets every step from the sleep request to the
        // closed gate, and the model holds it to the usual latencies. Tiles 0
        // and TILES - 1 sit on different branches.
        $display("BENCH requests at every step of the sleep handshake");
        drain("single accesses");
        asked = 0;
        for (int gap = 12; gap <= 30; gap++) begin
            for (int kind = 0; kind < 3; kind++) begin
                sleep_probe(0, kind);
                sleep_probe(tiles - 1, kind);
                wait_cycles(gap);
                for (int n = 0; n < tiles; n += tiles - 1)
                    if (s_rd_ready[n] !== 1'b1)
                        asked++;
                sleep_probe(0, kind);
                sleep_probe(tiles - 1, kind);
                wait_cycles(50);
            end
        end
        $display("BENCH handshake sweep: %0d of %0d second requests met the readies low", asked, 2 * 3 * 19);
        if (asked == 0)
            fail("no second request of the handshake sweep reached a tile that was going to sleep");

        $display("BENCH bursts with idle gaps");
        for (int burst = 0; burst < 10; burst++) begin
            traffic_mixed(700);
            egress_permille = 500;
            wait_cycles(40);
            traffic_quiet();
            wait_cycles(120);
        end

        $display("BENCH forced awake and automatic sleep off");
        drain("sleep bursts");
        expect_write(REG_CG_CTRL, 32'h0000_FF01, "force every tile awake");
        wait_cycles(300);
        check_asleep("forced awake", 0);
        expect_write(REG_CG_CTRL, 32'h0000_0000, "automatic sleep off");
        wait_cycles(300);
        check_asleep("automatic sleep off", 0);
        expect_write(REG_CG_CTRL, 32'h0000_5501, "tiles 0, 2, 4 and 6 forced awake");
        wait_cycles(300);
        for (int n = 0; n < tiles; n++)
            if ((s_rd_ready[n] === 1'b1) != (n % 2 == 0))
                fail($sformatf("tile %0d %s with CG_CTRL 0x5501", n, n % 2 == 0 ? "slept" : "stayed awake"));
        expect_write(REG_CG_CTRL, CG_CTRL_RESET, "automatic sleep on");
        wait_cycles(300);
        check_asleep("automatic sleep on again", 1);
        traffic_mixed(600);
        wait_cycles(300);
        drain("sleep");
        check_counters("after sleep");
    endtask

    // PLL off and on over APB
    task automatic pll_restart(string what);
        longint stopped_cycle;
        links_must_stay = 0;
        stopped_cycle = cycle;
        reset_release_time = $realtime;
        wait_links(0, 2000, what);
        if (fall_cycle - stopped_cycle > 8)
            fail($sformatf("%s: link-ups fell %0d cycles after the clock returned, later than 8", what,
                           fall_cycle - stopped_cycle));
        wait_links(1, 4000, what);
        links_must_stay = 1;
        if ($realtime - reset_release_time > 32.0 * period_ns + 3.0 * period_ns + 2002.0)
            fail($sformatf("%s: link-ups rose %0.1f ns after the PLL was enabled", what, $realtime - reset_release_time));
        copy_done(what);
    endtask

    task automatic test_pll();
        logic [31:0] data;
        logic [31:0] unused;
        bit          error;
        bit          pending_error;
        realtime     lock_fall;
        bring_up();
        program_default_table();
        traffic_mixed(800);
        wait_cycles(400);

        $display("BENCH PLL disabled");
        links_must_stay = 0;
        expect_write(REG_PLL_CTRL, 32'h0000_0080, "PLL disable");
        #(200.0);
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID with the PLL off");
        expect_read(REG_PLL_CTRL, 32'h0000_0080, "PLL_CTRL with the PLL off");
        expect_read(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL with the PLL off");
        read_register(REG_STATUS, data, error);
        if (error || data[1:0] !== 2'b00)
            fail($sformatf("STATUS with the PLL off read %08h, expected core unavailable and no lock", data));
        expect_error(0, REG_LINE_COUNT, "LINE_COUNT with the PLL off");
        expect_error(1, descriptor_address(3, 0), "descriptor write with the PLL off");
        expect_error(0, descriptor_address(3, 2), "descriptor read with the PLL off");
        if (links_up != 1)
            fail("the bench saw the link-ups fall while the clock was stopped");

        $display("BENCH PLL enabled again");
        expect_write(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL enable");
        pll_restart("PLL restart");
        check_descriptors("after the PLL restart");
        wait_cycles(400);

        $display("BENCH descriptor write waiting when the PLL stops");
        links_must_stay = 0;
        @(negedge apb_clk);
        apb_transfer(1, REG_PLL_CTRL, 32'h0000_0080, unused, error);
        apb_last_core = 0;
        model.descriptor_write_begin(4, 0, 32'h1234_5678, $realtime - APB_HALF);
        apb_transfer(1, descriptor_address(4, 0), 32'h1234_5678, unused, pending_error);
        model.descriptor_write_end(0, 0, apb_last_end);
        // lock falls with the clock, at the APB edge that writes PLL_CTRL, after the last falling core edge
        lock_fall = 2.0 * APB_HALF * $ceil((last_edge - APB_HALF - 0.001) / (2.0 * APB_HALF)) + APB_HALF;
        $display("BENCH descriptor write after the PLL stop ended in cycle s + %0d, %0.1f ns after lock fell, %s",
                 apb_last_waits + 1, apb_last_end - lock_fall, pending_error ? "with PSLVERR" : "without error");
        if (!pending_error)
            fail("a descriptor write started after the PLL stopped ended without PSLVERR");
        if (apb_last_end - lock_fall < 4.0 * 2.0 * APB_HALF - 1.0 || apb_last_end - lock_fall > 5.0 * 2.0 * APB_HALF + 1.0)
            fail($sformatf("the waiting descriptor write ended %0.1f ns after lock fell, not at the 4th or 5th APB edge",
                           apb_last_end - lock_fall));
        #(100.0);
        expect_write(REG_PLL_CTRL, PLL_CTRL_RESET, "PLL enable");
        pll_restart("PLL restart after the waiting write");
        check_descriptors("after the waiting write");
        wait_cycles(300);

        $display("BENCH APB reset with the PLL off returns the PLL controls to reset");
        links_must_stay = 0;
        expect_write(REG_PLL_CTRL, 32'h0000_0080, "PLL disable");
        #(100.0);
        apb_reset_pulse(60.0, 0, REG_PLL_CTRL, PLL_CTRL_RESET);
        pll_restart("PLL restart after the APB reset");
        check_descriptors("after the APB reset with the PLL off");
        program_default_table();
        traffic_mixed(800);
        wait_cycles(400);
        drain("pll");
        check_counters("after the PLL cases");

        // Enter test mode with the core domain in reset and with the core, APB and test clocks low, so
        // that neither clock mux makes a short pulse. The core-domain access latencies and the rise
        // within 200 APB cycles follow from the function mode's clock ratio and are not judged here.
        $display("BENCH test mode: test_clk on both clock roots, resets passed straight through");
        core_reset_assert();
        @(negedge apb_clk);
        test_clock_on = 1;
        @(negedge fwd_clk_south);
        #(0.1);
        scan_mode = 1'b1;
        apb_reset_pulse(60.0, 0, REG_PLL_CTRL, PLL_CTRL_RESET);
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID in test mode");
        apb_steady = 0;
        core_reset_release();
        wait_links(1, 4000, "test mode");
        links_must_stay = 1;
        copy_done("test mode");
        program_default_table();
        traffic_mixed(800);
        wait_cycles(300);
        drain("test mode");
        check_counters("in test mode");
    endtask

    // Egress and core reads of an L2 index racing a fill of the same index
    task automatic test_l2_race();
        logic [7:0] low;
        int         known;
        bring_up();
        program_region(0, 0, 0, 0);
        program_region(1, 1, 0, 1);
        for (int n = 0; n < CORES; n++) begin
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
        end
        low = 8'h14;

        $display("BENCH filling the four ways of set 5 in tile 0");
        for (int k = 0; k < 40; k++) begin
            dist_script.push_back(make_handle(0, low | 8'(k % 4)));
            wait_cycles(1);
            known = 0;
            for (int w = 0; w < 4; w++)
                known += model.tile[0].l2_known({low[7:2], 2'(w)});
            if (known == 4 && k >= 8)
                break;
        end
        wait_cycles(20);

        $display("BENCH one fill against egress and core reads on each side of its write");
        for (int round = 0; round < 48; round++) begin
            for (int k = 0; k < 10; k++)
                egress_script.push_back('{tile: 3'd0, array: 1'b1, index: {low[7:2], 2'((k + round) % 4)}});
            wait_cycles(round % 6);
            dist_script.push_back(make_handle(0, low | 8'(round % 4)));
            for (int k = 0; k < 3; k++)
                read_script[0].push_back('{array: 1'b1, index: {low[7:2], 2'((k + round) % 4)}});
            wait_cycles(18);
        end

        $display("BENCH fills every cycle against egress and core reads every cycle");
        for (int k = 0; k < 200; k++) begin
            dist_script.push_back(make_handle(0, low | 8'(k % 4)));
            egress_script.push_back('{tile: 3'd0, array: 1'b1, index: {low[7:2], 2'(random.below(4))}});
            if (read_script[0].size() < 3)
                read_script[0].push_back('{array: 1'b1, index: {low[7:2], 2'(random.below(4))}});
            wait_cycles(1);
        end

        $display("BENCH egress reads of slots racing their release and reuse");
        dist_regions = 16'h0002;
        dist_permille = 1000;
        release_enable[0] = 1;
        hold_min[0] = 0;
        hold_max[0] = 3;
        egress_permille = 1000;
        egress_tiles = 8'h01;
        egress_array = 0;
        egress_known_permille = 500;
        egress_released_permille = 700;
        wait_cycles(300);
        egress_released_permille = 0;
        traffic_quiet();
        wait_cycles(30);
        $display("BENCH egress reads that met a fill of their index: %0d saw the new line, %0d the old one",
                 model.race_new, model.race_old);
        $display("BENCH reads of slots without a delivered line checked later: %0d", model.checked_slot_reads);
        if (model.race_new == 0 || model.race_old == 0)
            fail("the race between egress reads and fills of one index was not exercised on both sides");
        if (model.checked_slot_reads < 50)
            fail($sformatf("only %0d reads of released slots were checked", model.checked_slot_reads));
        drain("l2_race");
        check_counters("after the L2 races");
    endtask

    // Regions 1 to 4 go to cores 4 to 7 and region 7 matches no descriptor
    function automatic bit region_drops(int region);
        return (region >= 1 && region <= 4 && region + 3 >= tiles) || region == 7;
    endfunction

    function automatic longint drops_since(longint start [16]);
        longint total;
        total = 0;
        for (int r = 0; r < 16; r++)
            if (region_drops(r))
                total += region_lines[r] - start[r];
        return total;
    endfunction

    task automatic expect_counter(logic [11:0] address, longint expected, string what);
        expect_read(address, 32'(expected), what);
        $display("BENCH %s: %0d", what, expected);
    endtask

    // Cores and tiles above the build: drops, egress misses, quiet ports, credits
    task automatic test_tiles();
        longint      edges_before [8];
        longint      lines_before [16];
        longint      expected_drops;
        longint      ignored_before;
        longint      reads_before;
        longint      releases_before;
        logic [31:0] absent_awake;
        logic [15:0] drop_regions;
        logic [31:0] data;
        bit          error;
        int          tile_index;
        bring_up();
        absent_awake = {16'd0, 8'(8'hFF << tiles), 8'h01};
        drop_regions = '0;
        for (int r = 0; r < 16; r++)
            drop_regions[r] = region_drops(r);
        if (tiles < 8)
            $display("BENCH %0d tiles built, cores %0d to 7 absent", tiles, tiles);
        else
            $display("BENCH all 8 tiles built: only misses drop lines, and no egress read misses");
        expected_drops = 0;

        // ID, forwarded clocks and scan outputs of every core
        expect_read(REG_ID, 32'h5354_0000 + 32'(tiles), "ID tile count");
        for (int n = 0; n < CORES; n++)
            edges_before[n] = fwd_core_edges[n];
        wait_cycles(200);
        for (int n = 0; n < CORES; n++)
            if (fwd_core_edges[n] - edges_before[n] < 199 || fwd_core_edges[n] - edges_before[n] > 201)
                fail($sformatf("fwd_clk_core[%0d] fell %0d times in 200 core cycles", n, fwd_core_edges[n] - edges_before[n]));
        $display("BENCH every forwarded core clock runs, scan_out of absent tiles low");

        $display("BENCH CG_CTRL bits of absent tiles");
        expect_write(REG_CG_CTRL, 32'h0000_FF01, "force every tile awake");
        expect_read(REG_CG_CTRL, 32'h0000_FF01, "CG_CTRL with every force bit");
        expect_write(REG_CG_CTRL, absent_awake, "force only absent tiles awake");
        expect_read(REG_CG_CTRL, absent_awake, "force bits of absent tiles hold their value");
        wait_cycles(300);
        check_asleep("absent tiles forced awake", 1);
        expect_write(REG_CG_CTRL, CG_CTRL_RESET, "CG_CTRL back");

        $display("BENCH descriptors naming cores 4 to 7, a routed core 0 and 3, and a miss");
        for (int d = 0; d < 4; d++)
            program_region(d, d + 1, d + 4, d % 2 == 0);
        program_region(4, 5, 0, 1);
        program_region(5, 6, 3, 0);
        check_descriptors("cores above the build");
        expect_read(descriptor_address(3, 2), descriptor_control(1, 0, 7), "descriptor 3 keeps core 7");
        cores_default();
        lines_before = region_lines;
        for (int k = 0; k < 210; k++)
            dist_script.push_back(make_handle(1 + k % 7, 8'(random.below(256))));
        wait_cycles(240);
        expected_drops += drops_since(lines_before);

        $display("BENCH a lower descriptor naming core 5 shadows a higher one naming core 1");
        program_region(8, 9, 5, 1);
        program_region(12, 9, 1, 1);
        for (int k = 0; k < 24; k++)
            dist_script.push_back(make_handle(9, 8'(4 * k)));
        wait_cycles(60);
        if (tiles <= 5)
            expected_drops += 24;
        program_descriptor(8, 32'h9000_0000, 32'hF000_0000, descriptor_control(0, 1, 5));
        for (int k = 0; k < 24; k++)
            dist_script.push_back(make_handle(9, 8'(4 * k + 1)));
        wait_cycles(60);
        drain("shadowed descriptor");
        expect_counter(REG_DROP_COUNT, expected_drops, "DROP_COUNT after directed lines");
        expect_counter(REG_LINE_COUNT, dist_lines, "LINE_COUNT after directed lines");

        $display("BENCH egress reads of every tile, back to back");
        for (int k = 0; k < 96; k++)
            egress_script.push_back('{tile: 3'(k % 8), array: 1'(k / 8 % 2), index: 8'(random.below(256))});
        wait_cycles(120);
        expect_counter(REG_EGR_MISS, egress_misses_sent, "EGR_MISS_COUNT after directed reads");

        $display("BENCH inputs of absent core ports under traffic");
        ignored_before = model.count_ignored;
        reads_before = absent_reads;
        releases_before = absent_releases;
        read_register(REG_REL_IGNORED, data, error);
        if (error || longint'(data) != ignored_before)
            fail($sformatf("REL_IGNORED_COUNT read %0d (error %0d) before the absent ports, expected %0d", data, error, ignored_before));
        traffic_mixed(600);
        dist_regions = 16'h007E;
        lines_before = region_lines;
        absent_core_permille = 700;
        wait_cycles(400);
        absent_core_permille = 0;
        drain("absent ports");
        expected_drops += drops_since(lines_before);
        expect_counter(REG_DROP_COUNT, expected_drops, "DROP_COUNT after the absent ports");
        check_counters("after the absent ports");
        if (tiles < 8 && (absent_reads == reads_before || absent_releases == releases_before))
            fail("no read or release was offered on an absent core port");
        $display("BENCH absent ports offered %0d reads and %0d releases, %0d releases were ignored on built ports",
                 absent_reads - reads_before, absent_releases - releases_before, model.count_ignored - ignored_before);

        $display("BENCH dropped lines every cycle for longer than the credit count, egress reads of every tile");
        traffic_quiet();
        cores_default();
        dist_regions = drop_regions;
        dist_permille = 1000;
        egress_permille = 1000;
        egress_tiles = 8'hFF;
        egress_array = -1;
        lines_before = region_lines;
        measured_ingress_cycles = 0;
        measured_ingress_lines = 0;
        measure_ingress = 1;
        wait_cycles(CREDITS + 400);
        measure_ingress = 0;
        if (measured_ingress_lines != measured_ingress_cycles)
            fail($sformatf("%0d dropped lines sent in %0d cycles, so their credits did not come back",
                           measured_ingress_lines, measured_ingress_cycles));
        $display("BENCH %0d dropped lines in %0d cycles", measured_ingress_lines, measured_ingress_cycles);
        drain("dropped lines");
        expected_drops += drops_since(lines_before);
        expect_counter(REG_DROP_COUNT, expected_drops, "DROP_COUNT after the dropped stream");
        expect_counter(REG_EGR_MISS, egress_misses_sent, "EGR_MISS_COUNT after the dropped stream");
        expect_counter(REG_LINE_COUNT, dist_lines, "LINE_COUNT after the dropped stream");
        check_counters("after the dropped stream");

        $display("BENCH core reset: absent link-ups stay low, counters clear, a drop and a miss in cycle R");
        core_reset_assert();
        traffic_quiet();
        tile_index = tiles < 8 ? 7 : 0;
        dist_script.push_back(make_handle(1, 8'h20));
        dist_script.push_back(make_handle(7, 8'h24));
        egress_script.push_back('{tile: 3'(tile_index), array: 1'b1, index: 8'h08});
        egress_misses_sent = 0;
        lines_before = region_lines;
        first_script_line = -1;
        first_script_read = -1;
        #(200.0);
        core_reset_release();
        wait_rise("after the core reset");
        wait_cycles(30);
        if (first_script_line != rise_cycle || first_script_read != rise_cycle)
            fail($sformatf("the line and egress read queued for cycle R = %0d went in cycles %0d and %0d",
                           rise_cycle, first_script_line, first_script_read));
        expect_counter(REG_DROP_COUNT, drops_since(lines_before), "DROP_COUNT after the core reset");
        expect_counter(REG_EGR_MISS, tile_index >= tiles ? 1 : 0, "EGR_MISS_COUNT after the core reset");
        expect_counter(REG_LINE_COUNT, 2, "LINE_COUNT after the core reset");
        drain("tiles");
        check_counters("at the end");
    endtask

    // Test selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.4;
        if (period_ns < 3.0)
            period_ns = 8.0 * period_ns;
        model = new(tiles);
        random = new(seed);
        void'($value$plusargs("max_errors=%d", model.max_errors));
        for (int n = 0; n < CORES; n++) begin
            last_take_cycle[n] = -10;
            prior_take_cycle[n] = -10;
            core_responses[n] = 0;
            core_reads[n] = 0;
            core_descriptors[n] = 0;
            core_fills[n] = 0;
            core_releases[n] = 0;
            measured_core_lines[n] = 0;
            measured_core_idle[n] = 0;
            release_enable[n] = 0;
            desc_ready_permille[n] = 1000;
            rsp_ready_permille[n] = 1000;
            read_permille[n] = 0;
            read_l2_permille[n] = 0;
            read_random_permille[n] = 0;
            hold_min[n] = 0;
            hold_max[n] = 0;
            release_with_descriptor[n] = 0;
            same_cycle_releases[n] = 0;
            rd_wait_since[n] = 0;
            rel_wait_since[n] = 0;
            last_release_cycle[n] = -100;
            core_forget(n);
        end
        $display("BENCH test %s, seed %0d, reference period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload":       test_workload();
            "core_reset":     test_core_reset();
            "apb_reset":      test_apb_reset();
            "reset_sequence": test_reset_sequence();
            "descriptors":    test_descriptors();
            "spill":          test_spill();
            "banks":          test_banks();
            "releases":       test_releases();
            "sleep":          test_sleep();
            "pll":            test_pll();
            "l2_race":        test_l2_race();
            "tiles":          test_tiles();
            default:          fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
