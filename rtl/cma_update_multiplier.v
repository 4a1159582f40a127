// Sequential 34 x 34 unsigned multiplier, two bits a step

module cma_update_multiplier (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire [33:0] multiplicand,
    input  wire [33:0] multiplier,
    output reg         done,
    output wire [67:0] product
);

    reg        busy;
    reg        triple_ready;
    reg  [4:0] steps_left;
    reg [33:0] operand;
    reg [35:0] operand_triple;
    reg [33:0] upper;
    reg [33:0] lower;

    wire [35:0] operand_double = {1'b0, operand, 1'b0};
    wire [35:0] partial;
    wire [35:0] step_sum;
    wire        data_clk;

    assign partial = (lower[1:0] == 2'd0) ? 36'd0 :
                     (lower[1:0] == 2'd1) ? {2'b00, operand} :
                     (lower[1:0] == 2'd2) ? operand_double :
                     operand_triple;
    assign step_sum = {2'b00, upper} + partial;
    assign product = {upper, lower};

    // Step control
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            triple_ready <= 1'b0;
            steps_left <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                triple_ready <= 1'b0;
                steps_left <= 5'd17;
            end else if (busy && !triple_ready) begin
                triple_ready <= 1'b1;
            end else if (busy) begin
                steps_left <= steps_left - 5'd1;
                if (steps_left == 5'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    cma_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // Operands and partial product
    always @(posedge data_clk) begin
        if (start) begin
            operand <= multiplicand;
            upper <= 34'd0;
            lower <= multiplier;
        end else if (!triple_ready) begin
            operand_triple <= operand_double + {2'b00, operand};
        end else begin
            upper <= step_sum[35:2];
            lower <= {step_sum[1:0], lower[33:2]};
        end
    end

endmodule
