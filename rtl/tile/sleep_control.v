// Sleep and link control

module sleep_control (
    input  wire clk,
    input  wire rst,
    input  wire tile_reset,
    input  wire pm_sleep,
    input  wire link_up,
    input  wire tile_busy,
    input  wire core_rd_ready,
    input  wire core_rel_ready,
    output reg  pm_idle,
    output reg  rst_done,
    output reg  core_up,
    output reg  sleep_request
);

    // Idle is granted only once both readies have been low for a cycle, so
    // no transfer accepted at the pins is still on its way in. The pin
    // term lets idle fall in the first cycle after pm_sleep falls.
    always @(posedge clk) begin
        if (tile_reset) begin
            sleep_request <= 1'b0;
            core_up <= 1'b0;
            pm_idle <= 1'b0;
        end else begin
            sleep_request <= pm_sleep;
            core_up <= link_up;
            pm_idle <= pm_sleep & sleep_request & ~core_rd_ready & ~core_rel_ready & ~tile_busy;
        end
    end

    // The tile leaves reset one cycle after the pin, and rst_done rises with
    // that first working cycle.
    always @(posedge clk) begin
        rst_done <= ~rst;
    end

endmodule
