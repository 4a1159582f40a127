// Complex MAC of the lane: 16 x 8 complex multiply over two stages, then a saturating accumulator

module cma_lane_mac (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               valid,
    input  wire               first,
    input  wire               conj,
    input  wire signed [15:0] a_i,
    input  wire signed [15:0] a_q,
    input  wire signed [7:0]  b_i,
    input  wire signed [7:0]  b_q,
    output reg  signed [27:0] acc_i,
    output reg  signed [27:0] acc_q
);

    // Partial products
    reg               product_valid;
    reg               product_first;
    reg               product_conj;
    reg signed [23:0] product_ii;
    reg signed [23:0] product_qq;
    reg signed [23:0] product_iq;
    reg signed [23:0] product_qi;
    wire              product_clk;

    cma_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= valid;
        end
    end

    always @(posedge product_clk) begin
        product_first <= first;
        product_conj <= conj;
        product_ii <= a_i * b_i;
        product_qq <= a_q * b_q;
        product_iq <= a_i * b_q;
        product_qi <= a_q * b_i;
    end

    // Complex product, B conjugated on request
    reg               complex_valid;
    reg               complex_first;
    reg signed [24:0] complex_i;
    reg signed [24:0] complex_q;
    wire              complex_clk;

    cma_clock_gate u_complex_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (complex_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            complex_valid <= 1'b0;
        end else begin
            complex_valid <= product_valid;
        end
    end

    always @(posedge complex_clk) begin
        complex_first <= product_first;
        if (product_conj) begin
            complex_i <= product_ii + product_qq;
            complex_q <= product_qi - product_iq;
        end else begin
            complex_i <= product_ii - product_qq;
            complex_q <= product_iq + product_qi;
        end
    end

    // Saturating accumulate, one cycle. The first product of a sum bypasses
    // the adder, which keeps the select off the carry chain.
    wire signed [28:0] sum_i = acc_i + complex_i;
    wire signed [28:0] sum_q = acc_q + complex_q;
    wire               acc_clk;

    cma_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (complex_valid),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always @(posedge acc_clk) begin
        if (complex_first) begin
            acc_i <= complex_i;
            acc_q <= complex_q;
        end else begin
            if (sum_i[28] != sum_i[27]) begin
                acc_i <= {sum_i[28], {27{~sum_i[28]}}};
            end else begin
                acc_i <= sum_i[27:0];
            end
            if (sum_q[28] != sum_q[27]) begin
                acc_q <= {sum_q[28], {27{~sum_q[28]}}};
            end else begin
                acc_q <= sum_q[27:0];
            end
        end
    end

endmodule
