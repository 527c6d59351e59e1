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
    reg  [7:0]   egress_read_select;
    reg  [7:0]   core_read_select;
    reg  [511:0] egress_mux;

    integer bank;

    // egress issue register and read selects
    always @(posedge clk) begin
        if (rst) begin
            egress_issue_bank <= 8'd0;
            egress_read_select <= 8'd0;
            core_read_select <= 8'd0;
            core_read_valid <= 1'b0;
            egress_read_valid <= 1'b0;
        end else begin
            egress_issue_bank <= egress_next_bank;
            egress_read_select <= egress_issue_bank;
            core_read_select <= core_issue_bank;
            core_read_valid <= |core_issue_bank;
            egress_read_valid <= |egress_read_select;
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

    // read muxes, all zero without a select
    always @* begin
        egress_mux = 512'd0;
        core_read_data = 512'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            egress_mux = egress_mux | (bank_read_data[bank*512 +: 512] & {512{egress_read_select[bank]}});
            core_read_data = core_read_data | (bank_read_data[bank*512 +: 512] & {512{core_read_select[bank]}});
        end
    end

    // egress read register, zero when no read
    always @(posedge clk) begin
        egress_read_data <= egress_mux;
    end

    assign busy = (|egress_issue_bank) | (|egress_read_select) | egress_read_valid;

    // one access per bank and cycle
    always @(posedge clk) begin
        if (!rst) begin
            assert ((egress_issue_bank & core_issue_bank) == 8'd0);
            assert ((write_bank & (egress_issue_bank | core_issue_bank)) == 8'd0);
        end
    end

endmodule
