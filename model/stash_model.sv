// Stash cluster reference model

package stash_model;

    localparam int SLOTS       = 256;
    localparam int L2_INDICES  = 256;
    localparam int DESCRIPTORS = 16;
    localparam int CREDITS     = 2112;
    localparam int INGRESS_CAP = 8;
    localparam int EGRESS_CAP  = 10;
    localparam int L2_HISTORY  = 8;
    localparam int BANK_RING   = 1024;

    // cycles from a transfer at the top pins
    localparam int FILL_LATENCY     = 6;
    localparam int WRITE_EDGE       = 5;
    localparam int LANE0_LATENCY    = 8;
    localparam int EGRESS_LATENCY   = 9;
    localparam int EGRESS_BANK_EDGE = 4;
    localparam int CORE_BANK_EDGE   = 2;
    localparam int CORE_RESPONSE    = 2;

    // read expectations
    localparam int EXPECT_NONE   = 0;
    localparam int EXPECT_EXACT  = 1;
    localparam int EXPECT_L2     = 2;
    localparam int EXPECT_ZERO   = 3;
    localparam int EXPECT_SLOT   = 4;

    // APB register map
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h004;
    localparam logic [11:0] REG_PLL_CTRL    = 12'h008;
    localparam logic [11:0] REG_CG_CTRL     = 12'h00C;
    localparam logic [11:0] REG_DROP_COUNT  = 12'h010;
    localparam logic [11:0] REG_EGR_MISS    = 12'h014;
    localparam logic [11:0] REG_REL_IGNORED = 12'h018;
    localparam logic [11:0] REG_LINE_COUNT  = 12'h01C;
    localparam logic [11:0] REG_DESC_BASE   = 12'h100;

    localparam logic [31:0] PLL_CTRL_RESET  = 32'h0000_0081;
    localparam logic [31:0] PLL_CTRL_MASK   = 32'h0000_00F1;
    localparam logic [31:0] CG_CTRL_RESET   = 32'h0000_0001;
    localparam logic [31:0] CG_CTRL_MASK    = 32'h0000_FF01;
    localparam logic [31:0] DESC_CTRL_MASK  = 32'h0000_0073;

    typedef struct packed {
        logic [31:0] match;
        logic [31:0] mask;
        logic [31:0] control;
    } descriptor_t;

    function automatic logic [31:0] descriptor_control(bit enable, bit stash, int core);
        return {25'd0, core[2:0], 2'b00, stash, enable};
    endfunction

    function automatic logic [11:0] descriptor_address(int index, int field);
        return REG_DESC_BASE + 12'(16 * index) + 12'(4 * field);
    endfunction

    // Line contents follow from the handle, so every read names the line it returned
    function automatic logic [511:0] line_data(logic [31:0] handle);
        logic [511:0] data;
        logic [31:0]  word;
        data[31:0] = handle;
        word = handle ^ 32'hA5C3_5A3C;
        for (int k = 1; k < 16; k++) begin
            word = word * 32'd1664525 + 32'd1013904223 + 32'(k);
            data[32 * k +: 32] = word ^ {handle[15:0], handle[31:16]};
        end
        return data;
    endfunction

    function automatic bit is_line(logic [511:0] data);
        return line_data(data[31:0]) === data;
    endfunction

    function automatic string data_text(logic [511:0] data);
        if (is_line(data))
            return $sformatf("the line of handle %08h", data[31:0]);
        if (data === '0)
            return "zeros";
        return $sformatf("data that is no line (%08h...)", data[31:0]);
    endfunction

    // Small deterministic generator, the same in every simulator
    class bench_random;
        logic [63:0] state;

        function new(longint seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
            if (state == 0)
                state = 64'h1234_5678_9ABC_DEF1;
            void'(next());
        endfunction

        function logic [31:0] next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % 32'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int permille);
            return below(1000) < permille;
        endfunction
    endclass

    // One version of the core-domain descriptor table
    class table_version;
        descriptor_t entry [DESCRIPTORS];
        int          serial;
        realtime     start;
        realtime     finish;
    endclass

    // One accepted line and the routes the descriptors allow it
    class line_record;
        logic [31:0] handle;
        longint      cycle;
        int          route_count;
        int          route_serial [4];
        int          route_tile [4];
        bit          route_stash [4];
        bit          settled;
        bit          filled;
        bit          lane0;
        bit          described;
        bit          judged;
        bit          must_stash;
        string       stash_reason;
        logic [3:0]  sure_banks;

        function bit may_drop();
            for (int r = 0; r < route_count; r++)
                if (route_tile[r] < 0)
                    return 1;
            return 0;
        endfunction

        function bit may_fill(int tile);
            for (int r = 0; r < route_count; r++)
                if (route_tile[r] == tile)
                    return 1;
            return 0;
        endfunction

        function bit may_stash(int tile);
            for (int r = 0; r < route_count; r++)
                if (route_tile[r] == tile && route_stash[r])
                    return 1;
            return 0;
        endfunction

        function bit may_stash_anywhere();
            for (int r = 0; r < route_count; r++)
                if (route_tile[r] >= 0 && route_stash[r])
                    return 1;
            return 0;
        endfunction

        function int only_tile();
            for (int r = 1; r < route_count; r++)
                if (route_tile[r] != route_tile[0])
                    return -2;
            return route_tile[0];
        endfunction

        function string routes_text();
            string text;
            text = "";
            for (int r = 0; r < route_count; r++) begin
                if (route_tile[r] < 0)
                    text = {text, " drop"};
                else
                    text = {text, $sformatf(" tile%0d%s", route_tile[r], route_stash[r] ? "/stash" : "")};
            end
            return text;
        endfunction
    endclass

    // Lines that met a descriptor write, for the rule that the switch happens once
    class switch_record;
        longint cycle;
        int     oldest;
        int     newest;
    endclass

    // A read whose data is checked when it returns
    class read_record;
        longint      cycle;
        int          tile;
        int          array;
        logic [7:0]  index;
        int          kind;
        logic [31:0] handle;
        longint      edge_cycle;
        longint      due;
    endclass

    // A valid release and the core reads of its slot that it must wait for
    class release_record;
        logic [31:0] handle;
        logic [7:0]  slot;
        longint      cycle;
        read_record  reads [$];
    endclass

    // A read of a slot that held no delivered line, settled when the slot's next line is known
    class slot_read;
        longint       edge_cycle;
        logic [511:0] data;
        string        source;
    endclass

    // What the model knows of one tile
    class tile_state;
        bit          live [SLOTS];
        logic [31:0] live_handle [SLOTS];
        longint      live_cycle [SLOTS];
        bit          gone [SLOTS];
        logic [31:0] gone_handle [SLOTS];
        longint      gone_cycle [SLOTS];
        slot_read    slot_reads [SLOTS][$];
        logic [31:0] hist_handle [SLOTS][2];
        longint      hist_edge [SLOTS][2];
        int          hist_count [SLOTS];
        int          live_count;
        longint      full_since;
        longint      last_desc_line_cycle;

        logic [31:0] l2_handle [L2_INDICES][L2_HISTORY];
        longint      l2_edge [L2_INDICES][L2_HISTORY];
        int          l2_count [L2_INDICES];

        longint      ring_edge [BANK_RING];
        logic [7:0]  ring_egress [BANK_RING];
        logic [7:0]  ring_core [BANK_RING];

        read_record  reads [$];
        longint      last_core_edge;
        longint      last_take;
        bit          offered;
        logic [511:0] offered_data;

        release_record lane1_queue [$];
        release_record last_release [SLOTS];
        int          live_bank [4];
        int          pending_bank [4];
        int          last_scratch_bank;
        int          last_l2_way;

        function new();
            clear();
        endfunction

        function void clear();
            for (int s = 0; s < SLOTS; s++) begin
                live[s] = 0;
                gone[s] = 0;
                live_cycle[s] = -1;
                gone_cycle[s] = -1;
                slot_reads[s].delete();
                hist_count[s] = 0;
            end
            for (int i = 0; i < L2_INDICES; i++)
                l2_count[i] = 0;
            for (int e = 0; e < BANK_RING; e++)
                ring_edge[e] = -1;
            live_count = 0;
            full_since = -1;
            last_desc_line_cycle = -1;
            reads.delete();
            last_core_edge = -1;
            last_take = -1;
            offered = 0;
            lane1_queue.delete();
            for (int s = 0; s < SLOTS; s++)
                last_release[s] = null;
            for (int b = 0; b < 4; b++) begin
                live_bank[b] = 0;
                pending_bank[b] = 0;
            end
            last_scratch_bank = -1;
            last_l2_way = -1;
        endfunction

        function void l2_write(logic [7:0] index, logic [31:0] handle, longint edge_cycle);
            int position;
            position = l2_count[index] % L2_HISTORY;
            l2_handle[index][position] = handle;
            l2_edge[index][position] = edge_cycle;
            l2_count[index] = l2_count[index] + 1;
        endfunction

        // Newest write at an index that ended before the edge
        function bit l2_before(logic [7:0] index, longint edge_cycle, output logic [31:0] handle);
            int     depth;
            longint best;
            bit     found;
            found = 0;
            best = -1;
            handle = '0;
            depth = l2_count[index] < L2_HISTORY ? l2_count[index] : L2_HISTORY;
            for (int k = 0; k < depth; k++) begin
                if (l2_edge[index][k] < edge_cycle && l2_edge[index][k] > best) begin
                    best = l2_edge[index][k];
                    handle = l2_handle[index][k];
                    found = 1;
                end
            end
            if (!found && l2_count[index] > L2_HISTORY)
                return 0;
            return found;
        endfunction

        // Lines of a slot in write order, newest first
        function void slot_written(logic [7:0] slot, logic [31:0] handle, longint edge_cycle);
            hist_handle[slot][1] = hist_handle[slot][0];
            hist_edge[slot][1] = hist_edge[slot][0];
            hist_handle[slot][0] = handle;
            hist_edge[slot][0] = edge_cycle;
            if (hist_count[slot] < 2)
                hist_count[slot] = hist_count[slot] + 1;
        endfunction

        // Line a slot held at a bank edge, as far as the known writes tell
        function bit slot_line_at(logic [7:0] slot, longint edge_cycle, output logic [31:0] handle);
            handle = '0;
            for (int k = 0; k < hist_count[slot]; k++) begin
                if (hist_edge[slot][k] < edge_cycle) begin
                    handle = hist_handle[slot][k];
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit l2_known(logic [7:0] index);
            return l2_count[index] > 0;
        endfunction

        function void ring_open(longint edge_cycle);
            int position;
            position = int'(edge_cycle % BANK_RING);
            if (ring_edge[position] != edge_cycle) begin
                ring_edge[position] = edge_cycle;
                ring_egress[position] = '0;
                ring_core[position] = '0;
            end
        endfunction

        function void mark_egress(longint edge_cycle, int bank);
            ring_open(edge_cycle);
            ring_egress[int'(edge_cycle % BANK_RING)][bank] = 1'b1;
        endfunction

        function void mark_core(longint edge_cycle, int bank);
            ring_open(edge_cycle);
            ring_core[int'(edge_cycle % BANK_RING)][bank] = 1'b1;
        endfunction

        function bit egress_took(longint edge_cycle, int bank);
            int position;
            position = int'(edge_cycle % BANK_RING);
            return ring_edge[position] == edge_cycle && ring_egress[position][bank];
        endfunction

        function bit core_took(longint edge_cycle, int bank);
            int position;
            position = int'(edge_cycle % BANK_RING);
            return ring_edge[position] == edge_cycle && ring_core[position][bank];
        endfunction
    endclass

    // The cluster as seen from its ports
    class cluster_model;
        int           tiles;
        longint       cycle;
        realtime      now;
        int           errors;
        int           max_errors;

        // descriptor state
        table_version versions [$];
        int           next_serial;
        descriptor_t  shadow [DESCRIPTORS];
        bit           write_open;
        int           write_index;
        int           write_field;
        logic [31:0]  write_value;
        realtime      write_start;
        switch_record switches [$];

        // lines and credits
        line_record   lines [logic [31:0]];
        line_record   deadline [$];
        int           lane1_outstanding;

        tile_state    tile [8];
        read_record   egress_reads [$];

        // counters as the cluster should hold them
        longint       count_lines;
        longint       count_drops;
        longint       count_ignored;
        longint       count_egress_miss;
        longint       count_valid_releases;

        // statistics
        int           max_ingress_latency;
        int           max_egress_latency;
        longint       checked_core_reads;
        longint       checked_egress_reads;
        longint       checked_slot_reads;
        longint       unchecked_reads;
        longint       l2_lines;
        longint       scratchpad_lines;
        longint       dropped_lines;
        longint       race_old;
        longint       race_new;
        longint       core_waits;
        longint       full_checks;
        longint       ambiguous_lines;
        longint       stash_spills;
        longint       must_stash_lines;

        function new(int tile_count);
            tiles = tile_count;
            errors = 0;
            max_errors = 20;
            cycle = 0;
            now = 0;
            next_serial = 0;
            for (int t = 0; t < 8; t++)
                tile[t] = new();
            for (int d = 0; d < DESCRIPTORS; d++)
                shadow[d] = '0;
            write_open = 0;
            max_ingress_latency = 0;
            max_egress_latency = 0;
            checked_core_reads = 0;
            checked_egress_reads = 0;
            checked_slot_reads = 0;
            unchecked_reads = 0;
            l2_lines = 0;
            scratchpad_lines = 0;
            dropped_lines = 0;
            race_old = 0;
            race_new = 0;
            core_waits = 0;
            full_checks = 0;
            ambiguous_lines = 0;
            stash_spills = 0;
            must_stash_lines = 0;
            reset_core_domain();
        endfunction

        function void error(string text);
            errors++;
            if (errors <= max_errors)
                $display("BENCH ERROR cycle %0d (%0.1f ns): %s", cycle, now, text);
        endfunction

        function void set_time(longint cycle_now, realtime time_now);
            cycle = cycle_now;
            now = time_now;
        endfunction

        // Core reset: every line, read, slot and credit in flight is gone
        function void reset_core_domain();
            lines.delete();
            deadline.delete();
            lane1_outstanding = 0;
            egress_reads.delete();
            switches.delete();
            for (int t = 0; t < 8; t++)
                tile[t].clear();
            count_lines = 0;
            count_drops = 0;
            count_ignored = 0;
            count_egress_miss = 0;
            count_valid_releases = 0;
            versions.delete();
        endfunction

        // Link-ups rise: the core copies equal the APB registers
        function void links_up();
            table_version version;
            version = new();
            for (int d = 0; d < DESCRIPTORS; d++)
                version.entry[d] = shadow[d];
            version.serial = next_serial++;
            version.start = -1.0;
            version.finish = -1.0;
            versions.delete();
            versions.push_back(version);
        endfunction

        function void links_down();
            reset_core_domain();
        endfunction

        // APB reset: the registers reload from the core copies, or stay zero when the core is unavailable
        function void apb_reset(bit core_available);
            for (int d = 0; d < DESCRIPTORS; d++) begin
                if (core_available && versions.size() > 0)
                    shadow[d] = versions[versions.size() - 1].entry[d];
                else
                    shadow[d] = '0;
            end
        endfunction

        function logic [31:0] descriptor_word(int index, int field);
            descriptor_t entry;
            if (versions.size() > 0)
                entry = versions[versions.size() - 1].entry[index];
            else
                entry = shadow[index];
            case (field)
                0: return entry.match;
                1: return entry.mask;
                2: return entry.control;
                default: return 32'd0;
            endcase
        endfunction

        function logic [31:0] shadow_word(int index, int field);
            case (field)
                0: return shadow[index].match;
                1: return shadow[index].mask;
                2: return shadow[index].control;
                default: return 32'd0;
            endcase
        endfunction

        function void descriptor_write_begin(int index, int field, logic [31:0] value, realtime start);
            write_open = 1;
            write_index = index;
            write_field = field;
            write_value = field == 2 ? (value & DESC_CTRL_MASK) : value;
            write_start = start;
        endfunction

        // A completed write took effect inside its access; a refused one may still stay in the APB register
        function void descriptor_write_end(bit accepted, bit stays_in_register, realtime finish);
            table_version version;
            table_version last;
            if (!write_open)
                return;
            write_open = 0;
            if (accepted || stays_in_register) begin
                case (write_field)
                    0: shadow[write_index].match = write_value;
                    1: shadow[write_index].mask = write_value;
                    2: shadow[write_index].control = write_value;
                    default: ;
                endcase
            end
            if (!accepted || versions.size() == 0)
                return;
            last = versions[versions.size() - 1];
            version = new();
            for (int d = 0; d < DESCRIPTORS; d++)
                version.entry[d] = last.entry[d];
            version.entry[write_index] = shadow[write_index];
            version.serial = next_serial++;
            version.start = write_start;
            version.finish = finish;
            versions.push_back(version);
            while (versions.size() > 2 && versions[1].finish < now - 2000.0)
                void'(versions.pop_front());
        endfunction

        // Lowest enabled match decides; a core that is not built drops the line
        function int translate(table_version version, logic [31:0] handle, output bit stash);
            stash = 0;
            for (int d = 0; d < DESCRIPTORS; d++) begin
                if (version.entry[d].control[0] &&
                    ((handle & version.entry[d].mask) == (version.entry[d].match & version.entry[d].mask))) begin
                    if (int'(version.entry[d].control[6:4]) >= tiles)
                        return -1;
                    stash = version.entry[d].control[1];
                    return int'(version.entry[d].control[6:4]);
                end
            end
            return -1;
        endfunction

        // A line crossed the distributor link at the capture edge between the two times given
        function void line_accepted(logic [31:0] handle, realtime cycle_start, realtime cycle_end);
            line_record   line;
            table_version pending;
            int           tile_index;
            bit           stash;
            if (lines.exists(handle)) begin
                error($sformatf("bench sent handle %08h twice", handle));
                return;
            end
            line = new();
            line.handle = handle;
            line.cycle = cycle;
            line.route_count = 0;
            line.sure_banks = 4'b0000;
            for (int v = 0; v < versions.size(); v++) begin
                // a version applies unless its write began after the line or the next write ended before it
                if (versions[v].start > cycle_end)
                    continue;
                if (v + 1 < versions.size() && versions[v + 1].finish < cycle_start)
                    continue;
                tile_index = translate(versions[v], handle, stash);
                if (line.route_count < 4) begin
                    line.route_serial[line.route_count] = versions[v].serial;
                    line.route_tile[line.route_count] = tile_index;
                    line.route_stash[line.route_count] = stash;
                    line.route_count++;
                end else begin
                    error("more than four descriptor versions met one line");
                end
            end
            // a write still open may already route this line
            if (write_open && versions.size() > 0 && write_start <= cycle_end) begin
                pending = new();
                pending.entry = versions[versions.size() - 1].entry;
                case (write_field)
                    0: pending.entry[write_index].match = write_value;
                    1: pending.entry[write_index].mask = write_value;
                    2: pending.entry[write_index].control = write_value;
                    default: ;
                endcase
                tile_index = translate(pending, handle, stash);
                if (line.route_count < 4) begin
                    line.route_serial[line.route_count] = next_serial;
                    line.route_tile[line.route_count] = tile_index;
                    line.route_stash[line.route_count] = stash;
                    line.route_count++;
                end else begin
                    error("more than four descriptor versions met one line");
                end
            end
            if (line.route_count == 0) begin
                line.route_serial[0] = -1;
                line.route_tile[0] = -1;
                line.route_stash[0] = 0;
                line.route_count = 1;
            end
            lines[handle] = line;
            deadline.push_back(line);
            count_lines++;
        endfunction

        // Once a line has used a newer descriptor, every later line uses it too
        function void switch_check(line_record line, int tile_index, int kind);
            switch_record entry;
            bit           fits;
            if (line.route_count < 2)
                return;
            entry = new();
            entry.cycle = line.cycle;
            entry.oldest = 1 << 30;
            entry.newest = -1;
            for (int r = 0; r < line.route_count; r++) begin
                case (kind)
                    0: fits = line.route_tile[r] == tile_index;
                    1: fits = line.route_tile[r] == tile_index && line.route_stash[r];
                    default: fits = line.route_tile[r] < 0;
                endcase
                if (fits) begin
                    if (line.route_serial[r] < entry.oldest)
                        entry.oldest = line.route_serial[r];
                    if (line.route_serial[r] > entry.newest)
                        entry.newest = line.route_serial[r];
                end
            end
            if (entry.newest < 0)
                return;
            ambiguous_lines++;
            foreach (switches[k]) begin
                if (switches[k].cycle < entry.cycle && switches[k].oldest > entry.newest)
                    error($sformatf("line %08h used an older descriptor than the line of cycle %0d before it",
                                    line.handle, switches[k].cycle));
                if (switches[k].cycle > entry.cycle && entry.oldest > switches[k].newest)
                    error($sformatf("line %08h used a newer descriptor than the line of cycle %0d after it",
                                    line.handle, switches[k].cycle));
            end
            switches.push_back(entry);
            if (switches.size() > 64)
                void'(switches.pop_front());
        endfunction

        // Writes never land on a bank that a read takes at the same edge
        function void write_bank_check(int tile_index, longint edge_cycle, int bank, string what);
            if (tile[tile_index].egress_took(edge_cycle, bank))
                error($sformatf("tile %0d wrote %s in bank %0d at the edge an egress read took it",
                                tile_index, what, bank));
            if (tile[tile_index].core_took(edge_cycle, bank))
                error($sformatf("tile %0d wrote %s in bank %0d at the edge a core read took it",
                                tile_index, what, bank));
        endfunction

        // The L2 way is the first after the previous L2 line's way that no read takes at the write edge
        function void way_rotation_check(int tile_index, longint edge_cycle, int way, logic [31:0] handle);
            tile_state state;
            int        probe;
            int        expected;
            state = tile[tile_index];
            expected = -1;
            for (int k = 1; k <= 4 && expected < 0; k++) begin
                probe = (state.last_l2_way + k) % 4;
                if (!state.egress_took(edge_cycle, 4 + probe) && !state.core_took(edge_cycle, 4 + probe))
                    expected = probe;
            end
            if (expected >= 0 && way != expected)
                error($sformatf("tile %0d put L2 line %08h in way %0d, expected way %0d, the first %s that no read takes at edge %0d",
                                tile_index, handle, way, expected,
                                state.last_l2_way < 0 ? "since the reset" : $sformatf("after way %0d", state.last_l2_way),
                                edge_cycle));
            state.last_l2_way = way;
        endfunction

        // The scratchpad bank is the first after the previous scratchpad line's bank that was free of
        // reads and surely had a pre-grant, or a bank that comes before every such bank
        function void bank_rotation_check(int tile_index, line_record line, int bank);
            tile_state state;
            int        probe;
            state = tile[tile_index];
            for (int k = 1; k <= 4; k++) begin
                probe = (state.last_scratch_bank + k) % 4;
                if (probe == bank)
                    break;
                if (line.sure_banks[probe]) begin
                    error($sformatf("tile %0d put stash line %08h in bank %0d, but bank %0d comes first %s and had a pre-grant and no read at edge %0d",
                                    tile_index, line.handle, bank, probe,
                                    state.last_scratch_bank < 0 ? "since the reset" : $sformatf("after bank %0d", state.last_scratch_bank),
                                    line.cycle + WRITE_EDGE));
                    break;
                end
            end
            state.last_scratch_bank = bank;
        endfunction

        // L2 fill notice on a core port
        function void fill_notice(int tile_index, logic [7:0] index, logic [31:0] handle);
            line_record line;
            int         latency;
            if (!lines.exists(handle)) begin
                error($sformatf("core%0d fill notice for handle %08h that is not in flight", tile_index, handle));
                return;
            end
            line = lines[handle];
            if (line.filled || line.described || line.settled) begin
                error($sformatf("core%0d fill notice for handle %08h that is already placed", tile_index, handle));
                return;
            end
            if (!line.may_fill(tile_index))
                error($sformatf("handle %08h filled in tile %0d, descriptors route it to%s",
                                handle, tile_index, line.routes_text()));
            if (index[7:2] !== handle[7:2])
                error($sformatf("handle %08h filled at L2 index %02h, set %0d instead of %0d",
                                handle, index, index[7:2], handle[7:2]));
            latency = int'(cycle - line.cycle);
            if (latency > max_ingress_latency)
                max_ingress_latency = latency;
            if (latency > INGRESS_CAP)
                error($sformatf("handle %08h reached its SRAM %0d cycles after ingress, above the cap of %0d",
                                handle, latency, INGRESS_CAP));
            else if (latency != FILL_LATENCY)
                error($sformatf("fill notice of handle %08h in cycle t + %0d instead of t + %0d",
                                handle, latency, FILL_LATENCY));
            write_bank_check(tile_index, cycle - 1, 4 + int'(index[1:0]), $sformatf("L2 index %02h", index));
            way_rotation_check(tile_index, cycle - 1, int'(index[1:0]), handle);
            line.filled = 1;
            switch_check(line, tile_index, 0);
            tile[tile_index].l2_write(index, handle, cycle - 1);
        endfunction

        // Settle the reads of a slot that held no delivered line, once its next line is known
        function void settle_slot_reads(int tile_index, logic [7:0] slot);
            tile_state   state;
            slot_read    read;
            logic [31:0] handle;
            state = tile[tile_index];
            while (state.slot_reads[slot].size() > 0) begin
                read = state.slot_reads[slot].pop_front();
                slot_read_check(tile_index, slot, read);
            end
        endfunction

        function void slot_read_check(int tile_index, logic [7:0] slot, slot_read read);
            logic [31:0] handle;
            if (!tile[tile_index].slot_line_at(slot, read.edge_cycle, handle)) begin
                unchecked_reads++;
                return;
            end
            checked_slot_reads++;
            if (read.data !== line_data(handle))
                error($sformatf("%s of tile %0d slot %0d at bank edge %0d returned %s, expected handle %08h",
                                read.source, tile_index, slot, read.edge_cycle, data_text(read.data), handle));
        endfunction

        // A read of a slot without a delivered line waits for the slot's next line
        function void slot_read_seen(int tile_index, logic [7:0] slot, longint edge_cycle, logic [511:0] data,
                                     string source);
            slot_read read;
            read = new();
            read.edge_cycle = edge_cycle;
            read.data = data;
            read.source = source;
            if (tile[tile_index].live[slot])
                slot_read_check(tile_index, slot, read);
            else
                tile[tile_index].slot_reads[slot].push_back(read);
        endfunction

        // Descriptor handed to a core
        function void descriptor_delivered(int tile_index, logic [7:0] slot, logic [31:0] handle);
            line_record line;
            tile_state  state;
            longint     write_edge;
            state = tile[tile_index];
            if (!lines.exists(handle)) begin
                error($sformatf("core%0d descriptor for handle %08h that is not in flight", tile_index, handle));
                return;
            end
            line = lines[handle];
            if (line.filled || line.described || line.lane0) begin
                error($sformatf("core%0d descriptor for handle %08h that is already placed or credited",
                                tile_index, handle));
                return;
            end
            if (!line.may_stash(tile_index))
                error($sformatf("handle %08h stashed in tile %0d, descriptors route it to%s",
                                handle, tile_index, line.routes_text()));
            if (line.cycle < state.last_desc_line_cycle)
                error($sformatf("core%0d descriptor of handle %08h came after that of a later line",
                                tile_index, handle));
            if (cycle < line.cycle + FILL_LATENCY)
                error($sformatf("core%0d descriptor of handle %08h in cycle t + %0d, before its write",
                                tile_index, handle, cycle - line.cycle));
            state.last_desc_line_cycle = line.cycle;
            write_edge = line.cycle + WRITE_EDGE;
            write_bank_check(tile_index, write_edge, int'(slot[1:0]), $sformatf("slot %0d", slot));
            bank_rotation_check(tile_index, line, int'(slot[1:0]));
            if (state.live[slot]) begin
                error($sformatf("tile %0d slot %0d given to handle %08h while it holds %08h",
                                tile_index, slot, handle, state.live_handle[slot]));
            end else begin
                state.live_count++;
                state.live_bank[slot[1:0]]++;
                if (state.gone[slot] && write_edge <= state.gone_cycle[slot])
                    error($sformatf("tile %0d slot %0d written with %08h at edge %0d, before its release in cycle %0d",
                                    tile_index, slot, handle, write_edge, state.gone_cycle[slot]));
                if (state.last_release[slot] != null)
                    foreach (state.last_release[slot].reads[k])
                        if (state.last_release[slot].reads[k].edge_cycle < 0 ||
                            state.last_release[slot].reads[k].edge_cycle >= write_edge)
                            error($sformatf("tile %0d slot %0d written again at edge %0d before the read of cycle %0d that preceded its release reached its bank",
                                            tile_index, slot, write_edge, state.last_release[slot].reads[k].cycle));
            end
            state.slot_written(slot, handle, write_edge);
            settle_slot_reads(tile_index, slot);
            state.live[slot] = 1;
            state.live_handle[slot] = handle;
            state.live_cycle[slot] = cycle;
            state.gone[slot] = 0;
            if (state.live_count == SLOTS)
                state.full_since = cycle;
            line.described = 1;
            if (line.must_stash)
                must_stash_lines++;
            switch_check(line, tile_index, 1);
            scratchpad_lines++;
            if (line.settled)
                lines.delete(handle);
        endfunction

        // Credit returned to the distributor
        function void credit(int lane, logic [31:0] handle);
            line_record    line;
            release_record entry;
            int            latency;
            bit            found;
            if (lane == 1) begin
                found = 0;
                for (int t = 0; t < 8 && !found; t++) begin
                    if (tile[t].lane1_queue.size() > 0 && tile[t].lane1_queue[0].handle === handle) begin
                        entry = tile[t].lane1_queue.pop_front();
                        tile[t].pending_bank[entry.slot[1:0]]--;
                        found = 1;
                        // the slot is freed only after every read accepted up to its release has read its bank
                        foreach (entry.reads[k])
                            if (entry.reads[k].edge_cycle < 0 || entry.reads[k].edge_cycle >= cycle)
                                error($sformatf("lane 1 credit for handle %08h before the core read of slot %0d from cycle %0d reached its bank",
                                                handle, entry.slot, entry.reads[k].cycle));
                    end
                end
                if (!found) begin
                    for (int t = 0; t < 8; t++)
                        foreach (tile[t].lane1_queue[k])
                            if (tile[t].lane1_queue[k].handle === handle)
                                found = 1;
                    if (found)
                        error($sformatf("lane 1 credit for handle %08h ahead of an earlier release of its tile", handle));
                    else
                        error($sformatf("lane 1 credit for handle %08h that no valid release freed", handle));
                    return;
                end
                lane1_outstanding--;
                return;
            end
            if (!lines.exists(handle)) begin
                error($sformatf("lane 0 credit for handle %08h that is not in flight", handle));
                return;
            end
            line = lines[handle];
            if (line.lane0 || line.described || line.settled) begin
                error($sformatf("lane 0 credit for handle %08h that is already credited or stashed", handle));
                return;
            end
            latency = int'(cycle - line.cycle);
            if (latency != LANE0_LATENCY)
                error($sformatf("lane 0 credit of handle %08h in cycle t + %0d instead of t + %0d",
                                handle, latency, LANE0_LATENCY));
            line.lane0 = 1;
        endfunction

        // Release accepted on a core port; valid when the descriptor was taken in an earlier cycle
        function bit release_accepted(int tile_index, logic [7:0] slot);
            tile_state     state;
            release_record entry;
            state = tile[tile_index];
            if (state.live[slot] && state.live_cycle[slot] < cycle) begin
                entry = new();
                entry.handle = state.live_handle[slot];
                entry.slot = slot;
                entry.cycle = cycle;
                foreach (state.reads[k])
                    if (state.reads[k].array == 0 && state.reads[k].index == slot)
                        entry.reads.push_back(state.reads[k]);
                state.live[slot] = 0;
                state.live_count--;
                state.live_bank[slot[1:0]]--;
                state.pending_bank[slot[1:0]]++;
                state.full_since = -1;
                state.gone[slot] = 1;
                state.gone_handle[slot] = state.live_handle[slot];
                state.gone_cycle[slot] = cycle;
                state.last_release[slot] = entry;
                state.lane1_queue.push_back(entry);
                lane1_outstanding++;
                count_valid_releases++;
                return 1;
            end
            count_ignored++;
            return 0;
        endfunction

        // Core read request accepted
        function void core_read_accepted(int tile_index, int array, logic [7:0] index);
            read_record read;
            tile_state  state;
            state = tile[tile_index];
            read = new();
            read.cycle = cycle;
            read.tile = tile_index;
            read.array = array;
            read.index = index;
            read.edge_cycle = -1;
            read.due = -1;
            if (array == 0) begin
                if (state.live[index]) begin
                    read.kind = EXPECT_EXACT;
                    read.handle = state.live_handle[index];
                end else begin
                    read.kind = EXPECT_SLOT;
                end
            end else begin
                read.kind = EXPECT_L2;
            end
            state.reads.push_back(read);
        endfunction

        // Bank edges of core reads: c + 2, one after the previous read, later while egress takes the bank
        function void resolve_core_reads();
            tile_state state;
            read_record read;
            longint     edge_cycle;
            int         bank;
            for (int t = 0; t < tiles; t++) begin
                state = tile[t];
                foreach (state.reads[k]) begin
                    read = state.reads[k];
                    if (read.edge_cycle >= 0)
                        continue;
                    edge_cycle = read.cycle + CORE_BANK_EDGE;
                    if (state.last_core_edge + 1 > edge_cycle)
                        edge_cycle = state.last_core_edge + 1;
                    bank = 4 * read.array + int'(read.index[1:0]);
                    while (edge_cycle - EGRESS_BANK_EDGE <= cycle && state.egress_took(edge_cycle, bank)) begin
                        edge_cycle++;
                        core_waits++;
                    end
                    if (edge_cycle - EGRESS_BANK_EDGE > cycle)
                        break;
                    read.edge_cycle = edge_cycle;
                    read.due = edge_cycle + CORE_RESPONSE;
                    state.last_core_edge = edge_cycle;
                    state.mark_core(edge_cycle, bank);
                end
            end
        endfunction

        // Core response port, every cycle: offered at e + 2 when no earlier response waits, held until taken
        function void core_response_cycle(int tile_index, bit valid, logic [511:0] data, bit taken);
            tile_state  state;
            read_record read;
            state = tile[tile_index];
            if (state.offered && !valid)
                error($sformatf("core%0d response withdrawn before the core took it", tile_index));
            if (state.offered && valid && data !== state.offered_data)
                error($sformatf("core%0d response data changed while it waited for ready", tile_index));
            if (!valid) begin
                state.offered = 0;
                if (state.reads.size() > 0) begin
                    read = state.reads[0];
                    if (read.due >= 0 && read.due <= cycle && state.last_take < read.due)
                        error($sformatf("core%0d read of %s %02h from cycle %0d not offered in cycle e + 2 = %0d",
                                        tile_index, read.array ? "L2 index" : "slot", read.index, read.cycle, read.due));
                end
                return;
            end
            if (state.reads.size() == 0) begin
                error($sformatf("core%0d response offered without a read", tile_index));
                return;
            end
            read = state.reads[0];
            if (read.due < 0 || cycle < read.due)
                error($sformatf("core%0d response to the read of cycle %0d offered in cycle %0d, before its bank read allows",
                                tile_index, read.cycle, cycle));
            state.offered = !taken;
            state.offered_data = data;
            if (taken) begin
                void'(state.reads.pop_front());
                state.last_take = cycle;
                core_data_check(read, data);
            end
        endfunction

        function void core_data_check(read_record read, logic [511:0] data);
            logic [31:0] handle;
            tile_state   state;
            state = tile[read.tile];
            case (read.kind)
                EXPECT_EXACT: begin
                    checked_core_reads++;
                    if (data !== line_data(read.handle))
                        error($sformatf("core%0d read of slot %0d (cycle %0d) returned %s, expected handle %08h",
                                        read.tile, read.index, read.cycle, data_text(data), read.handle));
                end
                EXPECT_L2: begin
                    if (state.l2_before(read.index, read.edge_cycle, handle)) begin
                        checked_core_reads++;
                        if (data !== line_data(handle))
                            error($sformatf("core%0d read of L2 index %02h (cycle %0d, bank edge %0d) returned %s, expected handle %08h",
                                            read.tile, read.index, read.cycle, read.edge_cycle, data_text(data), handle));
                    end else begin
                        unchecked_reads++;
                    end
                end
                EXPECT_SLOT:
                    slot_read_seen(read.tile, read.index, read.edge_cycle, data, $sformatf("core%0d read", read.tile));
                default:
                    unchecked_reads++;
            endcase
        endfunction

        function int core_reads_outstanding(int tile_index);
            return tile[tile_index].reads.size();
        endfunction

        // Egress read request accepted
        function void egress_request(int tile_index, int array, logic [7:0] index);
            read_record read;
            tile_state  state;
            read = new();
            read.cycle = cycle;
            read.tile = tile_index;
            read.array = array;
            read.index = index;
            read.kind = EXPECT_NONE;
            read.due = cycle + EGRESS_LATENCY;
            read.edge_cycle = cycle + EGRESS_BANK_EDGE;
            if (tile_index >= tiles) begin
                read.kind = EXPECT_ZERO;
                count_egress_miss++;
            end else begin
                state = tile[tile_index];
                state.mark_egress(read.edge_cycle, 4 * array + int'(index[1:0]));
                if (array == 0) begin
                    if (state.live[index]) begin
                        read.kind = EXPECT_EXACT;
                        read.handle = state.live_handle[index];
                    end else begin
                        read.kind = EXPECT_SLOT;
                    end
                end else begin
                    read.kind = EXPECT_L2;
                end
            end
            egress_reads.push_back(read);
        endfunction

        // Egress response port, every cycle: data in cycle t + 9 exactly
        function void egress_cycle(bit valid, logic [511:0] data);
            read_record  read;
            logic [31:0] handle;
            tile_state   state;
            if (egress_reads.size() == 0 || egress_reads[0].due != cycle) begin
                if (egress_reads.size() > 0 && egress_reads[0].due < cycle) begin
                    error($sformatf("egress read of tile %0d index %02h from cycle %0d got no response",
                                    egress_reads[0].tile, egress_reads[0].index, egress_reads[0].cycle));
                    void'(egress_reads.pop_front());
                end
                if (valid)
                    error("egress response with no read due in this cycle");
                return;
            end
            read = egress_reads.pop_front();
            if (!valid) begin
                error($sformatf("egress read of tile %0d array %0d index %02h from cycle %0d has no response in cycle t + %0d",
                                read.tile, read.array, read.index, read.cycle, EGRESS_LATENCY));
                return;
            end
            if (EGRESS_LATENCY > max_egress_latency)
                max_egress_latency = EGRESS_LATENCY;
            state = tile[read.tile < 8 ? read.tile : 0];
            case (read.kind)
                EXPECT_ZERO: begin
                    checked_egress_reads++;
                    if (data !== '0)
                        error($sformatf("egress read of tile %0d that is not built returned data", read.tile));
                end
                EXPECT_EXACT: begin
                    checked_egress_reads++;
                    if (data !== line_data(read.handle))
                        error($sformatf("egress read of tile %0d slot %0d (cycle %0d) returned %s, expected handle %08h",
                                        read.tile, read.index, read.cycle, data_text(data), read.handle));
                end
                EXPECT_SLOT:
                    slot_read_seen(read.tile, read.index, read.edge_cycle, data, "egress read");
                EXPECT_L2: begin
                    if (!state.l2_before(read.index, read.edge_cycle, handle)) begin
                        unchecked_reads++;
                    end else begin
                        checked_egress_reads++;
                        if (data !== line_data(handle))
                            error($sformatf("egress read of tile %0d L2 index %02h (cycle %0d) returned %s, expected handle %08h",
                                            read.tile, read.index, read.cycle, data_text(data), handle));
                        else
                            race_count(read);
                    end
                end
                default:
                    unchecked_reads++;
            endcase
        endfunction

        // Count reads that met a fill of their index within two cycles of the bank edge
        function void race_count(read_record read);
            tile_state state;
            int        depth;
            state = tile[read.tile];
            depth = state.l2_count[read.index] < L2_HISTORY ? state.l2_count[read.index] : L2_HISTORY;
            for (int k = 0; k < depth; k++) begin
                if (state.l2_edge[read.index][k] >= read.edge_cycle - 2 && state.l2_edge[read.index][k] < read.edge_cycle)
                    race_new++;
                if (state.l2_edge[read.index][k] > read.edge_cycle && state.l2_edge[read.index][k] <= read.edge_cycle + 2)
                    race_old++;
            end
        endfunction

        function int egress_outstanding();
            return egress_reads.size();
        endfunction

        // Settle lines whose credit and fill cycles have passed, and place core reads at their banks
        function void end_cycle();
            line_record line;
            resolve_core_reads();
            foreach (deadline[k]) begin
                if (deadline[k].cycle + WRITE_EDGE - 1 > cycle)
                    break;
                if (!deadline[k].judged)
                    judge_placement(deadline[k]);
            end
            while (deadline.size() > 0 && deadline[0].cycle + FILL_LATENCY + 3 < cycle) begin
                line = deadline.pop_front();
                settle(line);
            end
        endfunction

        // A stash line must take the scratchpad when a bank free of reads at its write edge has a
        // pre-granted slot and the descriptor queue has room. The model counts every earlier line of
        // the tile that may still sit in the queue, and every slot held, being released or possibly
        // allocated, against each bank. A bank granted in the previous cycle has no pre-grant, so
        // two such banks are needed before the rule surely holds. The banks found are kept for the
        // rotation check when the line's descriptor arrives.
        function void judge_placement(line_record line);
            tile_state state;
            int        tile_index;
            int        queued;
            int        free_slots;
            int        usable;
            longint    write_edge;
            line.judged = 1;
            line.must_stash = 0;
            line.sure_banks = 4'b0000;
            if (line.route_count != 1 || line.route_tile[0] < 0 || !line.route_stash[0])
                return;
            tile_index = line.route_tile[0];
            state = tile[tile_index];
            queued = 0;
            foreach (lines[handle]) begin
                if (lines[handle].cycle < line.cycle && lines[handle].may_stash(tile_index) &&
                    !lines[handle].described && !lines[handle].filled && !lines[handle].lane0)
                    queued++;
            end
            write_edge = line.cycle + WRITE_EDGE;
            usable = 0;
            line.stash_reason = "";
            for (int b = 0; b < 4; b++) begin
                if (state.egress_took(write_edge, b) || state.core_took(write_edge, b))
                    continue;
                free_slots = SLOTS / 4 - state.live_bank[b] - state.pending_bank[b] - queued;
                if (free_slots >= 2) begin
                    usable++;
                    line.sure_banks[b] = 1'b1;
                    line.stash_reason = {line.stash_reason, $sformatf(" bank %0d with %0d free slots", b, free_slots)};
                end
            end
            // A descriptor taken in the cycle before the decision still counts against the
            // queue's room, so one entry more than the lines still queued may be counted.
            if (usable >= 2 && queued <= 12) begin
                line.must_stash = 1;
                line.stash_reason = $sformatf("at write edge %0d, with %0d lines ahead in the queue, no read took%s",
                                              write_edge, queued, line.stash_reason);
            end
        endfunction

        function void settle(line_record line);
            int only;
            line.settled = 1;
            if (line.filled) begin
                l2_lines++;
                if (!line.lane0)
                    error($sformatf("L2 line %08h got no lane 0 credit", line.handle));
                if (line.must_stash)
                    error($sformatf("stash line %08h went to L2 although %s", line.handle, line.stash_reason));
                else if (line.judged && line.route_count == 1 && line.route_stash[0])
                    stash_spills++;
                lines.delete(line.handle);
            end else if (line.described) begin
                if (line.lane0)
                    error($sformatf("stashed line %08h was also credited on lane 0", line.handle));
                lines.delete(line.handle);
            end else if (line.lane0) begin
                dropped_lines++;
                count_drops++;
                if (!line.may_drop())
                    error($sformatf("line %08h credited on lane 0 with no fill, descriptors route it to%s",
                                    line.handle, line.routes_text()));
                else
                    switch_check(line, -1, 2);
                lines.delete(line.handle);
            end else begin
                if (!line.may_stash_anywhere()) begin
                    error($sformatf("line %08h was neither placed nor dropped, descriptors route it to%s",
                                    line.handle, line.routes_text()));
                    lines.delete(line.handle);
                    return;
                end
                only = line.only_tile();
                if (only >= 0 && tile[only].full_since >= 0 && tile[only].full_since <= line.cycle) begin
                    error($sformatf("line %08h stayed off L2 although every slot of tile %0d is held",
                                    line.handle, only));
                end
            end
            if (line.filled || line.lane0) begin
                only = line.only_tile();
                if (only >= 0 && tile[only].full_since >= 0 && tile[only].full_since <= line.cycle)
                    full_checks++;
            end
        endfunction

        // Nothing may stay open once traffic has drained
        function void drain_check();
            foreach (lines[handle]) begin
                if (!lines[handle].settled)
                    error($sformatf("line %08h still unsettled at drain", handle));
                else if (!lines[handle].described)
                    error($sformatf("line %08h never reached a core: no fill, descriptor or credit", handle));
            end
            if (lane1_outstanding != 0)
                error($sformatf("%0d released slots never credited on lane 1", lane1_outstanding));
            for (int t = 0; t < tiles; t++) begin
                if (tile[t].live_count != 0)
                    error($sformatf("tile %0d still holds %0d delivered slots at drain", t, tile[t].live_count));
                if (tile[t].reads.size() != 0)
                    error($sformatf("core%0d has %0d reads without response", t, tile[t].reads.size()));
                for (int s = 0; s < SLOTS; s++)
                    settle_slot_reads(t, 8'(s));
            end
            if (egress_reads.size() != 0)
                error($sformatf("%0d egress reads without response", egress_reads.size()));
        endfunction

        // Pick a slot released since its last delivery, whose next write may race the read
        function bit pick_released(int tile_index, bench_random random, output logic [7:0] index);
            tile_state state;
            int        start;
            state = tile[tile_index];
            start = random.below(256);
            index = 8'(start);
            for (int k = 0; k < 256; k++) begin
                if (state.gone[(start + k) % 256]) begin
                    index = 8'((start + k) % 256);
                    return 1;
                end
            end
            return 0;
        endfunction

        // Pick a location whose line the model knows
        function bit pick_known(int tile_index, bench_random random, int prefer_array,
                                output int array, output logic [7:0] index);
            tile_state state;
            int        start;
            int        probe;
            state = tile[tile_index];
            start = random.below(256);
            array = prefer_array >= 0 ? prefer_array : random.below(2);
            index = 8'(start);
            for (int k = 0; k < 256; k++) begin
                probe = (start + k) % 256;
                if (array == 0 ? state.live[probe] : state.l2_known(8'(probe))) begin
                    index = 8'(probe);
                    return 1;
                end
            end
            return 0;
        endfunction
    endclass

endpackage
