// Unknown outputs after reset

`timescale 1ns/1ps

// Record of the outputs found unknown: the first and last cycle and the
// count for each, with a line printed at the first
class unknown_record;

    string prefix;
    int    first [string];
    int    last [string];
    int    count [string];
    int    cycles;

    function new(string prefix);
        this.prefix = prefix;
    endfunction

    // a control output, never unknown
    function void control(string name, logic [63:0] value, int width, int cycle);
        string bits = "";
        if (!$isunknown(value))
            return;
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
            bits = {bits, $sformatf("%b", value[bit_index])};
        note(name, bits, cycle);
    endfunction

    // a data bus, unknown only while its valid is low
    function void data(string name, logic valid, logic [511:0] value, int cycle);
        if (valid === 1'b1 && $isunknown(value))
            note(name, "unknown while its valid is high", cycle);
    endfunction

    function void note(string name, string value, int cycle);
        if (!count.exists(name)) begin
            $display("%s: cycle %0d (%0.1f ns): %s is %s", prefix, cycle, $realtime, name, value);
            first[name] = cycle;
            count[name] = 0;
        end
        last[name] = cycle;
        count[name]++;
    endfunction

    function int report();
        foreach (count[name])
            $display("%s: %s unknown in %0d cycles, from cycle %0d to %0d",
                     prefix, name, count[name], first[name], last[name]);
        return count.num();
    endfunction

endclass


// The top at its default tile count, from both resets
module xcheck_tb;

    localparam int      CORES        = 8;
    localparam realtime REF_HALF     = 3.2;
    localparam realtime APB_HALF     = 5.0;
    localparam int      RESET_CYCLES = 10;
    localparam int      AFTER_LINK   = 400;
    localparam realtime LIMIT        = 20000.0;

    logic ref_clk   = 1'b0;
    logic apb_clk   = 1'b0;
    logic rst_n     = 1'b0;
    logic apb_rst_n = 1'b0;

    wire  [35:0]  scan_out;
    wire          fwd_clk_south;
    wire  [7:0]   fwd_clk_core;
    wire          dist_ready;
    wire  [1:0]   dist_credit_valid;
    wire  [63:0]  dist_credit_handle;
    wire          egr_up;
    wire          egr_req_ready;
    wire          egr_rsp_valid;
    wire  [511:0] egr_rsp_data;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    wire          core_up         [CORES];
    wire          core_desc_valid [CORES];
    wire  [7:0]   core_desc_slot  [CORES];
    wire  [31:0]  core_desc_handle[CORES];
    wire          core_fill_valid [CORES];
    wire  [7:0]   core_fill_index [CORES];
    wire  [31:0]  core_fill_handle[CORES];
    wire          core_rd_ready   [CORES];
    wire          core_rsp_valid  [CORES];
    wire  [511:0] core_rsp_data   [CORES];
    wire          core_rel_ready  [CORES];

    // Every input other than the clocks and resets held at 0
`define XCHECK_CORE(n) \
        .core``n``_up          (core_up[n]), \
        .core``n``_desc_valid  (core_desc_valid[n]), \
        .core``n``_desc_ready  (1'b0), \
        .core``n``_desc_slot   (core_desc_slot[n]), \
        .core``n``_desc_handle (core_desc_handle[n]), \
        .core``n``_fill_valid  (core_fill_valid[n]), \
        .core``n``_fill_index  (core_fill_index[n]), \
        .core``n``_fill_handle (core_fill_handle[n]), \
        .core``n``_rd_valid    (1'b0), \
        .core``n``_rd_ready    (core_rd_ready[n]), \
        .core``n``_rd_array    (1'b0), \
        .core``n``_rd_index    (8'd0), \
        .core``n``_rsp_valid   (core_rsp_valid[n]), \
        .core``n``_rsp_ready   (1'b0), \
        .core``n``_rsp_data    (core_rsp_data[n]), \
        .core``n``_rel_valid   (1'b0), \
        .core``n``_rel_ready   (core_rel_ready[n]), \
        .core``n``_rel_slot    (8'd0)

    stash_cluster dut (
        .ref_clk            (ref_clk),
        .rst_n              (rst_n),
        .test_clk           (1'b0),
        .scan_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (36'd0),
        .scan_out           (scan_out),
        .fwd_clk_south      (fwd_clk_south),
        .fwd_clk_core       (fwd_clk_core),
        .dist_valid         (1'b0),
        .dist_data          (512'd0),
        .dist_handle        (32'd0),
        .dist_ready         (dist_ready),
        .dist_credit_valid  (dist_credit_valid),
        .dist_credit_handle (dist_credit_handle),
        .egr_up             (egr_up),
        .egr_req_valid      (1'b0),
        .egr_req_ready      (egr_req_ready),
        .egr_req_tile       (3'd0),
        .egr_req_array      (1'b0),
        .egr_req_index      (8'd0),
        .egr_rsp_valid      (egr_rsp_valid),
        .egr_rsp_data       (egr_rsp_data),
        .apb_clk            (apb_clk),
        .apb_rst_n          (apb_rst_n),
        .apb_psel           (1'b0),
        .apb_penable        (1'b0),
        .apb_pwrite         (1'b0),
        .apb_paddr          (12'd0),
        .apb_pwdata         (32'd0),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        `XCHECK_CORE(0),
        `XCHECK_CORE(1),
        `XCHECK_CORE(2),
        `XCHECK_CORE(3),
        `XCHECK_CORE(4),
        `XCHECK_CORE(5),
        `XCHECK_CORE(6),
        `XCHECK_CORE(7)
    );

    unknown_record found = new("xcheck");
    logic checking = 1'b0;
    int   core_cycle = 0;
    int   apb_cycle = 0;
    int   link_cycle = -1;

    always #REF_HALF ref_clk = ~ref_clk;
    always #APB_HALF apb_clk = ~apb_clk;

    // Core-domain outputs half a core cycle after the edge that launched them
    always @(negedge fwd_clk_south) begin
        if (checking) begin
            core_cycle++;
            found.control("scan_out", scan_out, 36, core_cycle);
            found.control("dist_ready", dist_ready, 1, core_cycle);
            found.control("dist_credit_valid", dist_credit_valid, 2, core_cycle);
            found.data("dist_credit_handle[31:0]", dist_credit_valid[0], dist_credit_handle[31:0], core_cycle);
            found.data("dist_credit_handle[63:32]", dist_credit_valid[1], dist_credit_handle[63:32], core_cycle);
            found.control("egr_up", egr_up, 1, core_cycle);
            found.control("egr_req_ready", egr_req_ready, 1, core_cycle);
            found.control("egr_rsp_valid", egr_rsp_valid, 1, core_cycle);
            found.data("egr_rsp_data", egr_rsp_valid, egr_rsp_data, core_cycle);
            for (int core = 0; core < CORES; core++) begin
                found.control($sformatf("core%0d_up", core), core_up[core], 1, core_cycle);
                found.control($sformatf("core%0d_desc_valid", core), core_desc_valid[core], 1, core_cycle);
                found.data($sformatf("core%0d_desc_slot", core), core_desc_valid[core], core_desc_slot[core], core_cycle);
                found.data($sformatf("core%0d_desc_handle", core), core_desc_valid[core], core_desc_handle[core], core_cycle);
                found.control($sformatf("core%0d_fill_valid", core), core_fill_valid[core], 1, core_cycle);
                found.data($sformatf("core%0d_fill_index", core), core_fill_valid[core], core_fill_index[core], core_cycle);
                found.data($sformatf("core%0d_fill_handle", core), core_fill_valid[core], core_fill_handle[core], core_cycle);
                found.control($sformatf("core%0d_rd_ready", core), core_rd_ready[core], 1, core_cycle);
                found.control($sformatf("core%0d_rsp_valid", core), core_rsp_valid[core], 1, core_cycle);
                found.data($sformatf("core%0d_rsp_data", core), core_rsp_valid[core], core_rsp_data[core], core_cycle);
                found.control($sformatf("core%0d_rel_ready", core), core_rel_ready[core], 1, core_cycle);
            end
            if (link_cycle < 0 && egr_up === 1'b1) begin
                link_cycle = core_cycle;
                $display("xcheck: link-ups rose in core cycle %0d (%0.1f ns)", core_cycle, $realtime);
            end
        end
    end

    // APB outputs, and a read data bus that is valid in a read access only,
    // which the idle bus never makes
    always @(negedge apb_clk) begin
        if (checking) begin
            apb_cycle++;
            found.control("apb_pready", apb_pready, 1, apb_cycle);
            found.control("apb_pslverr", apb_pslverr, 1, apb_cycle);
            found.data("apb_prdata", 1'b0, apb_prdata, apb_cycle);
        end
    end

    // Forwarded clocks at every change
    always @(fwd_clk_south or fwd_clk_core) begin
        if (checking) begin
            found.control("fwd_clk_south", fwd_clk_south, 1, core_cycle);
            found.control("fwd_clk_core", fwd_clk_core, 8, core_cycle);
        end
    end

    initial begin
        $display("xcheck: stash_cluster, both resets held for %0d APB cycles with every other input at 0", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge apb_clk);
        #1;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        checking = 1'b1;
        $display("xcheck: resets released at %0.1f ns, checking every core and APB cycle", $realtime);

        // Run past the link-ups' rise, or fail when they never rise
        fork
            begin
                wait (link_cycle >= 0);
                wait (core_cycle >= link_cycle + AFTER_LINK);
            end
            begin
                #(LIMIT);
            end
        join_any
        disable fork;
        checking = 1'b0;

        if (core_cycle < 100)
            $error("xcheck: FAIL, only %0d core clock cycles seen, so the core clock did not run", core_cycle);
        else if (link_cycle < 0)
            $error("xcheck: FAIL, the link-ups did not rise in %0d core cycles", core_cycle);
        if (found.report())
            $error("xcheck: FAIL, %0d outputs unknown after reset", found.count.num());
        else if (core_cycle >= 100 && link_cycle >= 0)
            $display("xcheck: PASS, no control output unknown in %0d core cycles and %0d APB cycles after reset",
                     core_cycle, apb_cycle);
        $finish;
    end

endmodule


// The tile alone, from its reset
module xcheck_tile_tb;

    localparam realtime HALF         = 0.4;
    localparam int      RESET_CYCLES = 5;
    localparam int      CYCLES       = 500;

    logic clk     = 1'b0;
    logic rst     = 1'b1;
    logic link_up = 1'b0;

    wire          egr_rsp_valid;
    wire  [511:0] egr_rsp_data;
    wire          cmp_lane0_valid;
    wire  [31:0]  cmp_lane0_handle;
    wire          cmp_lane1_valid;
    wire  [31:0]  cmp_lane1_handle;
    wire          pm_idle;
    wire          rst_done;
    wire          stat_rel_ignored;
    wire          core_up;
    wire          core_desc_valid;
    wire  [7:0]   core_desc_slot;
    wire  [31:0]  core_desc_handle;
    wire          core_fill_valid;
    wire  [7:0]   core_fill_index;
    wire  [31:0]  core_fill_handle;
    wire          core_rd_ready;
    wire          core_rsp_valid;
    wire  [511:0] core_rsp_data;
    wire          core_rel_ready;
    wire  [3:0]   scan_out;

    // Every input held at 0 but the link-up, which rises after the reset
    stash_tile dut (
        .clk              (clk),
        .rst              (rst),
        .ing_valid        (1'b0),
        .ing_stash        (1'b0),
        .ing_handle       (32'd0),
        .ing_data         (512'd0),
        .egr_req_valid    (1'b0),
        .egr_req_array    (1'b0),
        .egr_req_index    (8'd0),
        .egr_rsp_valid    (egr_rsp_valid),
        .egr_rsp_data     (egr_rsp_data),
        .cmp_lane0_valid  (cmp_lane0_valid),
        .cmp_lane0_handle (cmp_lane0_handle),
        .cmp_lane1_valid  (cmp_lane1_valid),
        .cmp_lane1_ready  (1'b0),
        .cmp_lane1_handle (cmp_lane1_handle),
        .pm_sleep         (1'b0),
        .pm_idle          (pm_idle),
        .rst_done         (rst_done),
        .link_up          (link_up),
        .stat_rel_ignored (stat_rel_ignored),
        .core_up          (core_up),
        .core_desc_valid  (core_desc_valid),
        .core_desc_ready  (1'b0),
        .core_desc_slot   (core_desc_slot),
        .core_desc_handle (core_desc_handle),
        .core_fill_valid  (core_fill_valid),
        .core_fill_index  (core_fill_index),
        .core_fill_handle (core_fill_handle),
        .core_rd_valid    (1'b0),
        .core_rd_ready    (core_rd_ready),
        .core_rd_array    (1'b0),
        .core_rd_index    (8'd0),
        .core_rsp_valid   (core_rsp_valid),
        .core_rsp_ready   (1'b0),
        .core_rsp_data    (core_rsp_data),
        .core_rel_valid   (1'b0),
        .core_rel_ready   (core_rel_ready),
        .core_rel_slot    (8'd0),
        .scan_en          (1'b0),
        .scan_in          (4'd0),
        .scan_out         (scan_out)
    );

    unknown_record found = new("xcheck");
    logic checking = 1'b0;
    int   cycle = 0;

    always #HALF clk = ~clk;

    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            found.control("scan_out", scan_out, 4, cycle);
            found.control("egr_rsp_valid", egr_rsp_valid, 1, cycle);
            found.data("egr_rsp_data", egr_rsp_valid, egr_rsp_data, cycle);
            found.control("cmp_lane0_valid", cmp_lane0_valid, 1, cycle);
            found.data("cmp_lane0_handle", cmp_lane0_valid, cmp_lane0_handle, cycle);
            found.control("cmp_lane1_valid", cmp_lane1_valid, 1, cycle);
            found.data("cmp_lane1_handle", cmp_lane1_valid, cmp_lane1_handle, cycle);
            found.control("pm_idle", pm_idle, 1, cycle);
            found.control("rst_done", rst_done, 1, cycle);
            found.control("stat_rel_ignored", stat_rel_ignored, 1, cycle);
            found.control("core_up", core_up, 1, cycle);
            found.control("core_desc_valid", core_desc_valid, 1, cycle);
            found.data("core_desc_slot", core_desc_valid, core_desc_slot, cycle);
            found.data("core_desc_handle", core_desc_valid, core_desc_handle, cycle);
            found.control("core_fill_valid", core_fill_valid, 1, cycle);
            found.data("core_fill_index", core_fill_valid, core_fill_index, cycle);
            found.data("core_fill_handle", core_fill_valid, core_fill_handle, cycle);
            found.control("core_rd_ready", core_rd_ready, 1, cycle);
            found.control("core_rsp_valid", core_rsp_valid, 1, cycle);
            found.data("core_rsp_data", core_rsp_valid, core_rsp_data, cycle);
            found.control("core_rel_ready", core_rel_ready, 1, cycle);
        end
    end

    initial begin
        $display("xcheck: stash_tile, rst held for %0d cycles with every other input at 0", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst = 1'b0;
        link_up = 1'b1;
        checking = 1'b1;
        $display("xcheck: rst released at %0.1f ns, link_up raised, checking %0d cycles", $realtime, CYCLES);
        wait (cycle >= CYCLES);
        checking = 1'b0;

        if (core_up !== 1'b1)
            $error("xcheck: FAIL, core_up did not rise");
        if (found.report())
            $error("xcheck: FAIL, %0d outputs unknown after reset", found.count.num());
        else if (core_up === 1'b1)
            $display("xcheck: PASS, no control output unknown in %0d cycles after reset", cycle);
        $finish;
    end

endmodule
