// Read mux of one four-bank array

module array_read_mux (
    input  wire          clk,
    input  wire          rst,
    input  wire [3:0]    egress_issue_bank,
    input  wire [3:0]    core_issue_bank,
    input  wire [2047:0] bank_read_data,
    output reg  [511:0]  egress_data,
    output reg  [511:0]  core_data
);

    reg [3:0] egress_select;
    reg [3:0] core_select;

    integer bank;

    // capture which bank each read took
    always @(posedge clk) begin
        if (rst) begin
            egress_select <= 4'd0;
            core_select <= 4'd0;
        end else begin
            egress_select <= egress_issue_bank;
            core_select <= core_issue_bank;
        end
    end

    // select within the array, zero without a read
    always @* begin
        egress_data = 512'd0;
        core_data = 512'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            egress_data = egress_data | (bank_read_data[bank*512 +: 512] & {512{egress_select[bank]}});
            core_data = core_data | (bank_read_data[bank*512 +: 512] & {512{core_select[bank]}});
        end
    end

endmodule
