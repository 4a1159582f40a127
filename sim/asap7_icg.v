// Simulation model of the kit's clock gate ICGx2_ASAP7_75t_L, for the project's own runs

module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
