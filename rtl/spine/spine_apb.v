// APB registers and descriptor crossing, APB side

module spine_apb #(
    parameter TILES = 8
) (
    input  wire        clk,
    input  wire        reset,

    // APB3 target
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // state of the core domain
    input  wire        rst_n,
    input  wire        pll_lock,
    input  wire        link_status,
    input  wire        copy_needed,

    // request and reply of the crossing
    output reg         request,
    output reg         hold_copy,
    output reg         hold_write,
    output reg  [4:0]  hold_target,
    output reg  [31:0] hold_match,
    output reg  [31:0] hold_mask,
    output reg  [4:0]  hold_ctrl,
    input  wire        acknowledge,
    input  wire        request_seen,
    input  wire [31:0] reply_match,
    input  wire [31:0] reply_mask,
    input  wire [4:0]  reply_ctrl,

    // static controls
    output reg         pll_enable,
    output reg  [3:0]  pll_multiply,
    output reg         cg_auto_sleep,
    output reg  [7:0]  cg_force_awake
);

    localparam [31:0] ID_VALUE = 32'h53540000 + TILES;

    localparam [2:0] ST_START = 3'd0;
    localparam [2:0] ST_IDLE = 3'd1;
    localparam [2:0] ST_WAIT_ACK = 3'd2;
    localparam [2:0] ST_RETURN = 3'd3;

    localparam [1:0] JOB_NONE = 2'd0;
    localparam [1:0] JOB_ACCESS = 2'd1;
    localparam [1:0] JOB_COPY = 2'd2;
    localparam [1:0] JOB_RELOAD = 2'd3;

    wire         rst_n_synced;
    wire         lock_synced;
    wire         link_synced;
    wire         copy_synced;
    wire         ack_synced;
    wire         seen_synced;
    wire         channel_free;
    wire         core_available;

    reg  [2:0]   state;
    reg  [1:0]   job;
    reg  [3:0]   entry;
    reg  [1:0]   start_count;
    reg          aborted;
    reg          serving;

    reg  [16*32-1:0] copy_match;
    reg  [16*32-1:0] copy_mask;
    reg  [16*5-1:0]  copy_ctrl;

    wire         aligned;
    wire         select_id;
    wire         select_status;
    wire         select_pll;
    wire         select_cg;
    wire         select_counter;
    wire         select_desc;
    wire         select_reserved;
    wire [1:0]   field;
    wire         local_register;
    wire         core_register;
    wire         address_error;
    wire         transfer_open;
    wire         reload_active;
    wire         copy_busy;
    wire         answer_now;
    wire         access_request;
    reg  [31:0]  local_value;
    reg  [31:0]  reply_value;

    reg          launch;
    reg  [1:0]   launch_job;
    reg  [3:0]   launch_entry;
    wire         launch_write;
    wire         ack_done;
    wire         ack_lost;
    wire         continue_job;
    wire         reload_cut;
    wire         store_access;
    wire         store_reload;
    wire         clear_copies;
    integer      index;

    // synchronize the core domain's state
    synchronizer u_rst_n_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (rst_n_synced)
    );

    synchronizer u_lock_sync (
        .clk      (clk),
        .data_in  (pll_lock),
        .data_out (lock_synced)
    );

    synchronizer u_link_sync (
        .clk      (clk),
        .data_in  (link_status),
        .data_out (link_synced)
    );

    synchronizer u_copy_sync (
        .clk      (clk),
        .data_in  (copy_needed),
        .data_out (copy_synced)
    );

    synchronizer u_ack_sync (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (ack_synced)
    );

    synchronizer u_seen_sync (
        .clk      (clk),
        .data_in  (request_seen),
        .data_out (seen_synced)
    );

    assign core_available = rst_n_synced & lock_synced;

    // The channel is free once the core side has seen the request fall and no acknowledge
    // is left, so that an acknowledge of an abandoned request is never taken for the next.
    assign channel_free = ~ack_synced & ~seen_synced;

    // decode the address
    assign aligned = paddr[1:0] == 2'b00;
    assign select_id = paddr == 12'h000;
    assign select_status = paddr == 12'h004;
    assign select_pll = paddr == 12'h008;
    assign select_cg = paddr == 12'h00c;
    assign select_counter = aligned & (paddr[11:4] == 8'h01);
    assign select_desc = aligned & (paddr[11:8] == 4'h1);
    assign field = paddr[3:2];
    assign select_reserved = select_desc & (field == 2'd3);

    assign local_register = select_id | select_status | select_pll | select_cg | select_reserved;
    assign core_register = (select_counter & ~pwrite) | (select_desc & (field != 2'd3));
    assign address_error = ~(local_register | select_counter | select_desc)
                         | (pwrite & (select_id | select_status | select_counter | select_reserved));

    // sort the open transfer
    // The reload after an APB reset holds every transfer. Otherwise APB-domain registers,
    // errors and core registers of an unavailable core domain answer at once.
    assign reload_active = (state == ST_START) | (job == JOB_RELOAD);
    assign copy_busy = reload_active | (job == JOB_COPY) | (copy_synced & core_available);
    assign transfer_open = psel & ~pready & ~serving;
    assign answer_now = transfer_open & ~reload_active & (address_error | local_register | ~core_available);
    assign access_request = transfer_open & core_register & ~address_error & core_available;

    always @(*) begin
        local_value = 32'd0;
        if (select_id) begin
            local_value = ID_VALUE;
        end
        if (select_status) begin
            local_value = {28'd0, copy_busy, link_synced, lock_synced, core_available};
        end
        if (select_pll) begin
            local_value = {24'd0, pll_multiply, 3'd0, pll_enable};
        end
        if (select_cg) begin
            local_value = {16'd0, cg_force_awake, 7'd0, cg_auto_sleep};
        end
    end

    // pick the field of a core reply
    always @(*) begin
        if (hold_target[4]) begin
            reply_value = reply_match;
        end else begin
            case (field)
                2'd0:    reply_value = reply_match;
                2'd1:    reply_value = reply_mask;
                default: reply_value = {25'd0, reply_ctrl[4:2], 2'd0, reply_ctrl[1:0]};
            endcase
        end
    end

    // choose the next request while the channel is free
    // The reload after an APB reset is skipped while the core side asks for a copy, because
    // a copy cut short by the APB reset has restored some core copies and not others. A
    // reload that meets an unavailable core domain between entries is cut short.
    assign continue_job = (state == ST_RETURN) & channel_free & ~aborted & (entry != 4'd15)
                        & ((job == JOB_COPY) | (job == JOB_RELOAD));
    assign reload_cut = continue_job & (job == JOB_RELOAD) & (~core_available | copy_synced);

    always @(*) begin
        launch = 1'b0;
        launch_job = JOB_NONE;
        launch_entry = 4'd0;
        if (state == ST_START) begin
            if ((start_count == 2'd3) & channel_free & core_available & ~copy_synced) begin
                launch = 1'b1;
                launch_job = JOB_RELOAD;
            end
        end else if (continue_job & core_available & ~reload_cut) begin
            launch = 1'b1;
            launch_job = job;
            launch_entry = entry + 4'd1;
        end else if (((state == ST_IDLE) | (state == ST_RETURN)) & channel_free & ~reload_cut) begin
            if (copy_synced & core_available) begin
                launch = 1'b1;
                launch_job = JOB_COPY;
            end else if (access_request) begin
                launch = 1'b1;
                launch_job = JOB_ACCESS;
                launch_entry = paddr[7:4];
            end
        end
    end

    assign launch_write = (launch_job == JOB_ACCESS) ? pwrite : (launch_job == JOB_COPY);
    assign ack_done = (state == ST_WAIT_ACK) & ack_synced;
    // A request that the core side refuses after a reset too short for the reset synchronizer
    // is ended by the copy request.
    assign ack_lost = (state == ST_WAIT_ACK) & ~ack_synced
                    & (~core_available | (copy_synced & (job != JOB_COPY)));

    // load the held request
    // A descriptor write carries the whole descriptor with the addressed field replaced.
    always @(posedge clk) begin
        if (launch) begin
            hold_copy <= launch_job == JOB_COPY;
            hold_write <= launch_write;
            if ((launch_job == JOB_ACCESS) & select_counter) begin
                hold_target <= {3'b100, paddr[3:2]};
            end else begin
                hold_target <= {1'b0, launch_entry};
            end
            hold_match <= copy_match[launch_entry*32 +: 32];
            hold_mask <= copy_mask[launch_entry*32 +: 32];
            hold_ctrl <= copy_ctrl[launch_entry*5 +: 5];
            if ((launch_job == JOB_ACCESS) & pwrite & (field == 2'd0)) begin
                hold_match <= pwdata;
            end
            if ((launch_job == JOB_ACCESS) & pwrite & (field == 2'd1)) begin
                hold_mask <= pwdata;
            end
            if ((launch_job == JOB_ACCESS) & pwrite & (field == 2'd2)) begin
                hold_ctrl <= {pwdata[6:4], pwdata[1:0]};
            end
        end
    end

    // request state machine and transfer response
    always @(posedge clk) begin
        if (reset) begin
            state <= ST_START;
            job <= JOB_NONE;
            entry <= 4'd0;
            start_count <= 2'd0;
            aborted <= 1'b0;
            serving <= 1'b0;
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            if (psel & penable & pready) begin
                pready <= 1'b0;
                pslverr <= 1'b0;
                prdata <= 32'd0;
            end

            if (start_count != 2'd3) begin
                start_count <= start_count + 2'd1;
            end

            if (answer_now) begin
                pready <= 1'b1;
                pslverr <= address_error | ~local_register;
                prdata <= address_error ? 32'd0 : local_value;
            end

            if (launch) begin
                state <= ST_WAIT_ACK;
                job <= launch_job;
                entry <= launch_entry;
                aborted <= 1'b0;
                serving <= launch_job == JOB_ACCESS;
                request <= 1'b1;
            end else if ((state == ST_START) & (start_count == 2'd3) & (channel_free | ~core_available)) begin
                state <= ST_IDLE;
                job <= JOB_NONE;
            end else if ((state == ST_RETURN) & channel_free) begin
                state <= ST_IDLE;
                job <= JOB_NONE;
            end else if (ack_done) begin
                state <= ST_RETURN;
                request <= 1'b0;
                if (job == JOB_ACCESS) begin
                    serving <= 1'b0;
                    pready <= 1'b1;
                    prdata <= hold_write ? 32'd0 : reply_value;
                end
            end else if (ack_lost) begin
                state <= ST_RETURN;
                request <= 1'b0;
                aborted <= 1'b1;
                if (job == JOB_ACCESS) begin
                    serving <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end
            end
        end
    end

    // APB copies of the descriptors
    // A reload cut short by a core reset leaves every copy at zero, which matches the
    // core copies that the reset clears.
    assign store_access = ack_done & (job == JOB_ACCESS) & hold_write;
    assign store_reload = ack_done & (job == JOB_RELOAD);
    assign clear_copies = (ack_lost & (job == JOB_RELOAD)) | reload_cut;

    // Fields are written at constant offsets, because the mutant runs
    // simulate this module as Yosys writes it, and Verilator misreads the
    // part-select that Yosys writes for a run-time offset.
    always @(posedge clk) begin
        if (reset | clear_copies) begin
            copy_match <= {16*32{1'b0}};
            copy_mask <= {16*32{1'b0}};
            copy_ctrl <= {16*5{1'b0}};
        end else if (store_access) begin
            for (index = 0; index < 16; index = index + 1)
                if (hold_target[3:0] == index) begin
                    copy_match[index*32 +: 32] <= hold_match;
                    copy_mask[index*32 +: 32] <= hold_mask;
                    copy_ctrl[index*5 +: 5] <= hold_ctrl;
                end
        end else if (store_reload) begin
            for (index = 0; index < 16; index = index + 1)
                if (hold_target[3:0] == index) begin
                    copy_match[index*32 +: 32] <= reply_match;
                    copy_mask[index*32 +: 32] <= reply_mask;
                    copy_ctrl[index*5 +: 5] <= reply_ctrl;
                end
        end
    end

    // PLL and clock gating controls
    always @(posedge clk) begin
        if (reset) begin
            pll_enable <= 1'b1;
            pll_multiply <= 4'd8;
            cg_auto_sleep <= 1'b1;
            cg_force_awake <= 8'd0;
        end else if (answer_now & pwrite & ~address_error) begin
            if (select_pll) begin
                pll_enable <= pwdata[0];
                pll_multiply <= pwdata[7:4];
            end
            if (select_cg) begin
                cg_auto_sleep <= pwdata[0];
                cg_force_awake <= pwdata[15:8];
            end
        end
    end

endmodule
