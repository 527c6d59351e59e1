// Descriptor crossing, core side

module spine_crossing (
    input  wire        clk,
    input  wire        reset,

    // request held by the APB side
    input  wire        request,
    input  wire        hold_copy,
    input  wire        hold_write,
    input  wire [4:0]  hold_target,
    input  wire [31:0] hold_match,
    input  wire [31:0] hold_mask,
    input  wire [4:0]  hold_ctrl,
    output reg         acknowledge,
    output reg         request_seen,
    output reg  [31:0] reply_match,
    output reg  [31:0] reply_mask,
    output reg  [4:0]  reply_ctrl,

    // descriptor table
    output wire        table_write,
    output wire [3:0]  table_index,
    output wire [31:0] table_match,
    output wire [31:0] table_mask,
    output wire [4:0]  table_ctrl,
    input  wire [31:0] table_match_out,
    input  wire [31:0] table_mask_out,
    input  wire [4:0]  table_ctrl_out,

    // counters
    input  wire [31:0] drop_count,
    input  wire [31:0] miss_count,
    input  wire [31:0] ignored_count,
    input  wire [31:0] line_count,

    // descriptors to be copied after a reset
    output reg         copy_needed
);

    wire        request_synced;
    wire        start;
    reg         armed;
    reg         busy;
    reg         capture_copy;
    reg         capture_write;
    reg  [4:0]  capture_target;
    reg  [31:0] capture_match;
    reg  [31:0] capture_mask;
    reg  [4:0]  capture_ctrl;
    reg  [4:0]  copy_next;
    reg  [31:0] counter_value;

    synchronizer u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    // capture the held request once
    // A request that stayed high through a reset is served only if it belongs to a copy,
    // which writes the APB register's value and can be applied twice. Until the copy after a
    // reset has ended, every other request is left for the APB side to end as lost.
    assign start = request_synced & ~acknowledge & ~busy
                 & (hold_copy | (armed & ~copy_needed));

    always @(posedge clk) begin
        if (~request_synced) begin
            armed <= 1'b1;
        end else if (reset) begin
            armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            capture_copy <= hold_copy;
            capture_write <= hold_write;
            capture_target <= hold_target;
            capture_match <= hold_match;
            capture_mask <= hold_mask;
            capture_ctrl <= hold_ctrl;
        end
    end

    // apply it in the next cycle and acknowledge
    // The request is echoed back, so that after abandoning a handshake the APB side waits
    // until no acknowledge of the old request can still rise.
    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            acknowledge <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
            busy <= start;
            if (busy) begin
                acknowledge <= 1'b1;
            end else if (~request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign table_write = busy & capture_write & ~capture_target[4];
    assign table_index = capture_target[3:0];
    assign table_match = capture_match;
    assign table_mask = capture_mask;
    assign table_ctrl = capture_ctrl;

    // hold read data until the next request
    // These registers have no reset, so that a reply still being sampled by the APB side is
    // not disturbed by a core reset.
    always @(*) begin
        case (capture_target[1:0])
            2'd0:    counter_value = drop_count;
            2'd1:    counter_value = miss_count;
            2'd2:    counter_value = ignored_count;
            default: counter_value = line_count;
        endcase
    end

    always @(posedge clk) begin
        if (busy & ~capture_write) begin
            if (capture_target[4]) begin
                reply_match <= counter_value;
                reply_mask <= 32'd0;
                reply_ctrl <= 5'd0;
            end else begin
                reply_match <= table_match_out;
                reply_mask <= table_mask_out;
                reply_ctrl <= table_ctrl_out;
            end
        end
    end

    // copy state after a core reset
    // Only a copy that sends descriptors 0 to 15 in order after the reset ends it. Entries of
    // a copy that began before the reset are applied but not counted.
    always @(posedge clk) begin
        if (reset) begin
            copy_next <= 5'd0;
            copy_needed <= 1'b1;
        end else if (table_write & capture_copy & copy_needed) begin
            if (table_index == 4'd0) begin
                copy_next <= 5'd1;
            end else if ({1'b0, table_index} == copy_next) begin
                copy_next <= copy_next + 5'd1;
            end else begin
                copy_next <= 5'd0;
            end
            if ((table_index == 4'd15) & (copy_next == 5'd15)) begin
                copy_needed <= 1'b0;
            end
        end
    end

endmodule
