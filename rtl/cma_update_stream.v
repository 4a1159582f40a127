// Tap read sequence for the filter phases and the write-back sweep

`include "cma_defs.vh"

module cma_update_stream (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire       sweep,
    input  wire [1:0] region,
    output wire       slot,
    output wire       read,
    output wire       last,
    output wire [3:0] tap_index,
    output wire [5:0] address
);

    // At M = 8 two symbols share a tap word, and at M = 2 every word is held for two cycles
    localparam [7:0] GROUPS = (`CMA_MACS_PER_LANE >= 8) ? 8'd125 : 8'd249;
    localparam       HOLD   = (`CMA_MACS_PER_LANE <= 2) ? 1'b1 : 1'b0;

    reg       active;
    reg       sweep_mode;
    reg [1:0] set_region;
    reg [3:0] tap;
    reg [7:0] group;
    reg       second;
    reg [1:0] spacing;

    wire tap_last   = (tap == 4'd14);
    wire group_last = sweep_mode || (group == GROUPS - 8'd1);
    wire word_done  = sweep_mode ? (spacing == 2'd3) : (!HOLD || second);

    assign slot = active && (!sweep_mode || spacing == 2'd0);
    assign read = slot && !second;
    assign last = slot && tap_last && group_last && (sweep_mode || !HOLD || second);
    assign tap_index = tap;
    assign address = {set_region, tap};

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            sweep_mode <= 1'b0;
            set_region <= 2'd0;
            tap <= 4'd0;
            group <= 8'd0;
            second <= 1'b0;
            spacing <= 2'd0;
        end else if (start) begin
            active <= 1'b1;
            sweep_mode <= sweep;
            set_region <= region;
            tap <= 4'd0;
            group <= 8'd0;
            second <= 1'b0;
            spacing <= 2'd0;
        end else if (active) begin
            spacing <= spacing + 2'd1;
            second <= HOLD && !sweep_mode && !second;

            if (last) begin
                active <= 1'b0;
            end

            if (word_done) begin
                tap <= tap_last ? 4'd0 : tap + 4'd1;
                if (tap_last) begin
                    group <= group + 8'd1;
                end
            end
        end
    end

endmodule
