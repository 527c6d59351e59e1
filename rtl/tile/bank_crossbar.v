// Bank crossbar and read muxes

module bank_crossbar (
    input  wire          clk,
    input  wire          rst,

    // egress read from the input register
    input  wire [7:0]    egress_next_bank,
    input  wire [5:0]    egress_next_row,

    // core read and line write of this bank cycle
    input  wire [7:0]    core_issue_bank,
    input  wire [5:0]    core_issue_row,
    input  wire [7:0]    write_bank,
    input  wire [5:0]    write_row,
    input  wire [511:0]  write_data,

    // bank pins
    output wire [7:0]    bank_enable,
    output wire [7:0]    bank_write,
    output wire [47:0]   bank_address,
    output wire [511:0]  bank_write_data,
    input  wire [4095:0] bank_read_data,

    // egress read register
    output reg           egress_read_valid,
    output reg  [511:0]  egress_read_data,

    // core read data, one cycle after the bank access
    output reg           core_read_valid,
    output reg  [511:0]  core_read_data,

    output wire          busy
);

    reg  [7:0]   egress_issue_bank;
    reg  [5:0]   egress_issue_row;
    reg          egress_read_pending;
    wire [511:0] scratchpad_egress_data;
    wire [511:0] scratchpad_core_data;
    wire [511:0] l2_egress_data;
    wire [511:0] l2_core_data;

    // egress issue register and read selects
    always @(posedge clk) begin
        if (rst) begin
            egress_issue_bank <= 8'd0;
            egress_read_pending <= 1'b0;
            core_read_valid <= 1'b0;
            egress_read_valid <= 1'b0;
        end else begin
            egress_issue_bank <= egress_next_bank;
            egress_read_pending <= |egress_issue_bank;
            core_read_valid <= |core_issue_bank;
            egress_read_valid <= egress_read_pending;
        end
    end

    always @(posedge clk) begin
        egress_issue_row <= egress_next_row;
    end

    // bank controls, at most one user per bank
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : gen_control
            assign bank_enable[index] = egress_issue_bank[index] | core_issue_bank[index] | write_bank[index];
            assign bank_write[index] = write_bank[index];
            assign bank_address[index*6 +: 6] = ({6{egress_issue_bank[index]}} & egress_issue_row) | ({6{core_issue_bank[index]}} & core_issue_row) | ({6{write_bank[index]}} & write_row);
        end
    endgenerate

    assign bank_write_data = write_data;

    // Mux each array in its own logic column so that only one partial
    // result per read crosses the middle macro columns.
    array_read_mux u_scratchpad_read_mux (
        .clk               (clk),
        .rst               (rst),
        .egress_issue_bank (egress_issue_bank[3:0]),
        .core_issue_bank   (core_issue_bank[3:0]),
        .bank_read_data    (bank_read_data[2047:0]),
        .egress_data       (scratchpad_egress_data),
        .core_data         (scratchpad_core_data)
    );

    array_read_mux u_l2_read_mux (
        .clk               (clk),
        .rst               (rst),
        .egress_issue_bank (egress_issue_bank[7:4]),
        .core_issue_bank   (core_issue_bank[7:4]),
        .bank_read_data    (bank_read_data[4095:2048]),
        .egress_data       (l2_egress_data),
        .core_data         (l2_core_data)
    );

    // merge the arrays at the destination registers
    always @* begin
        core_read_data = scratchpad_core_data | l2_core_data;
    end

    // egress read register, zero when no read
    always @(posedge clk) begin
        egress_read_data <= scratchpad_egress_data | l2_egress_data;
    end

    assign busy = (|egress_issue_bank) | egress_read_pending | egress_read_valid;

    // The checks wait for the first reset, because the top's simulation
    // starts the tile from a random state. Nothing else reads reset_seen,
    // so synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // one access per bank and cycle
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert ((egress_issue_bank & core_issue_bank) == 8'd0);
            assert ((write_bank & (egress_issue_bank | core_issue_bank)) == 8'd0);
        end
    end

endmodule
