// Simulation model of the 256x64 SRAM macro, for the project's own runs

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    integer word;

    // A write returns the old word on rd_out, and read data is defined only in
    // the cycle after an enabled cycle. A write with an unknown control or
    // address corrupts the whole array, so misuse shows in four-state runs.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
            mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {64{1'bx}};
            if (we_in !== 1'b0) begin
                for (word = 0; word < 256; word = word + 1) begin
                    mem[word] <= {64{1'bx}};
                end
            end
        end
    end

endmodule
