// Complex MAC of the lane: 16 x 8 complex multiply from 8 x 8 slices, then a saturating accumulator

module cma_lane_mac (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               valid,
    input  wire               first,
    input  wire               conj,
    input  wire signed [15:0] a_i,
    input  wire signed [15:0] a_q,
    input  wire        [63:0] b_copies,
    output reg  signed [27:0] acc_i,
    output reg  signed [27:0] acc_q
);

    // B comes in four copies (I in 7:0, Q in 15:8 of each), so that every
    // operand bit drives one slice
    wire signed [7:0] b_i_real_high = b_copies[7:0];
    wire signed [7:0] b_q_real_high = b_copies[15:8];
    wire signed [7:0] b_i_real_low = b_copies[23:16];
    wire signed [7:0] b_q_real_low = b_copies[31:24];
    wire signed [7:0] b_i_imaginary_high = b_copies[39:32];
    wire signed [7:0] b_q_imaginary_high = b_copies[47:40];
    wire signed [7:0] b_i_imaginary_low = b_copies[55:48];
    wire signed [7:0] b_q_imaginary_low = b_copies[63:56];

    // 8 x 8 slices: A = high * 256 + low, with the low byte unsigned
    wire signed [7:0] a_i_high = a_i[15:8];
    wire signed [8:0] a_i_low = {1'b0, a_i[7:0]};
    wire signed [7:0] a_q_high = a_q[15:8];
    wire signed [8:0] a_q_low = {1'b0, a_q[7:0]};
    reg               product_valid;
    reg               product_first;
    reg               product_conj;
    reg signed [15:0] product_ii_high;
    reg signed [16:0] product_ii_low;
    reg signed [15:0] product_qq_high;
    reg signed [16:0] product_qq_low;
    reg signed [15:0] product_iq_high;
    reg signed [16:0] product_iq_low;
    reg signed [15:0] product_qi_high;
    reg signed [16:0] product_qi_low;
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
        product_ii_high <= a_i_high * b_i_real_high;
        product_ii_low <= a_i_low * b_i_real_low;
        product_qq_high <= a_q_high * b_q_real_high;
        product_qq_low <= a_q_low * b_q_real_low;
        product_iq_high <= a_i_high * b_q_imaginary_high;
        product_iq_low <= a_i_low * b_q_imaginary_low;
        product_qi_high <= a_q_high * b_i_imaginary_high;
        product_qi_low <= a_q_low * b_i_imaginary_low;
    end

    // Complex product from the slices, B conjugated on request
    wire signed [24:0] product_ii = {product_ii_high[15], product_ii_high, 8'd0} + {{8{product_ii_low[16]}}, product_ii_low};
    wire signed [24:0] product_qq = {product_qq_high[15], product_qq_high, 8'd0} + {{8{product_qq_low[16]}}, product_qq_low};
    wire signed [24:0] product_iq = {product_iq_high[15], product_iq_high, 8'd0} + {{8{product_iq_low[16]}}, product_iq_low};
    wire signed [24:0] product_qi = {product_qi_high[15], product_qi_high, 8'd0} + {{8{product_qi_low[16]}}, product_qi_low};
    reg                complex_valid;
    reg                complex_first;
    reg  signed [24:0] complex_i;
    reg  signed [24:0] complex_q;
    wire               complex_clk;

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
