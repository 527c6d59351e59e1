// Line bank

module line_bank (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [511:0] write_data,
    output wire [511:0] read_data
);

    sram_64x256 u_low (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[255:0]),
        .read_data  (read_data[255:0])
    );

    sram_64x256 u_high (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[511:256]),
        .read_data  (read_data[511:256])
    );

endmodule
