// Tap bank: one fakeram7_64x28 with its output register

module cma_sram_64x28 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [27:0] wdata,
    output reg  [27:0] rdata
);

    wire [27:0] ram_rdata;
    wire        rdata_clk;
    reg         read_pending;

    fakeram7_64x28 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (ram_rdata)
    );

    always @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    // Output register, loaded only in the cycle after a read
    cma_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata <= ram_rdata;
    end

endmodule
