// Simulation model of the fakeram7_64x28 tap bank macro

module fakeram7_64x28 (
    output reg  [27:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire        we_in,
    input  wire [27:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [27:0] memory [0:63];

    // A write cycle returns the old word, and an idle cycle leaves the output unknown
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= 28'bx;
        end
    end

endmodule
