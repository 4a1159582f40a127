// Reset synchronizer: asserts at once, releases on the second clock edge

module cma_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // scan test drives the reset straight from the pin
    assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule
