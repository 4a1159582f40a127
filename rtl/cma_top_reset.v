// Reset tree of the top: axi_clk synchronizer, clk release and partition reset

module cma_top_reset (
    input  wire clk,
    input  wire axi_clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire axi_rst,
    output reg  clk_rst,
    output reg  partition_rst,
    output reg  partitions_running
);

    wire rst_n_sync;
    reg  partition_rst_pin;

    cma_reset_sync u_sync (
        .clk        (axi_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    assign axi_rst = ~rst_n_sync;

    // The clk logic takes its release one clk edge after the synchronizer, so
    // it runs from the same axi_clk edge as the register file.
    always @(posedge clk) begin
        clk_rst <= axi_rst;
    end

    // partitions: this register and their own pin register
    always @(posedge clk) begin
        partition_rst <= clk_rst;
    end

    // copy of the partitions' pin register, so the top knows when they run
    always @(posedge clk) begin
        partition_rst_pin <= partition_rst;
        partitions_running <= ~partition_rst_pin;
    end

endmodule
