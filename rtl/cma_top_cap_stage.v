// One stage of the cap bus along the lane row, driving the cap_ pins of one lane

module cma_top_cap_stage #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [1:0]  in_lane,
    input  wire [7:0]  in_addr,
    input  wire [63:0] in_data,
    output reg         cap_valid,
    output reg         pass_valid,
    output reg  [1:0]  lane,
    output reg  [7:0]  cap_addr,
    output reg  [63:0] cap_data
);

    wire beat_clk;

    // only beats for this lane or one further east enter the stage
    cma_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        lane <= in_lane;
        cap_addr <= in_addr;
        cap_data <= in_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            cap_valid <= 1'b0;
            pass_valid <= 1'b0;
        end else begin
            cap_valid <= in_valid & (in_lane == LANE);
            pass_valid <= in_valid & (in_lane > LANE);
        end
    end

endmodule
