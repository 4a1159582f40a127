// Power normalization: Pm, its exponent p, the centre tap c, R2 and sh0

module cma_top_norm (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load,
    input  wire [27:0] psum,
    input  wire [4:0]  mu_base,
    output reg  [15:0] power_mean,
    output reg  [3:0]  power_exp,
    output reg  [13:0] centre,
    output reg  [23:0] radius_sq,
    output reg  [4:0]  step_shift,
    output reg         done
);

    // Highest set bit of Pm, 0 for Pm of 0 or 1
    reg [3:0] exponent;
    integer   i;

    always @(*) begin
        exponent = 4'd0;
        for (i = 1; i < 16; i = i + 1) begin
            if (psum[12 + i]) begin
                exponent = i[3:0];
            end
        end
    end

    reg table_load;

    always @(posedge clk) begin
        if (rst) begin
            power_mean <= 16'd0;
            power_exp <= 4'd0;
            table_load <= 1'b0;
            done <= 1'b0;
        end else begin
            if (load) begin
                power_mean <= psum[27:12];
                power_exp <= exponent;
            end
            table_load <= load;
            done <= table_load;
        end
    end

    // Centre tap and radius by exponent
    reg [13:0] centre_entry;
    reg [23:0] radius_entry;

    always @(*) begin
        case (power_exp)
            4'd0: radius_entry = 24'd24570;
            4'd1: radius_entry = 24'd49140;
            4'd2: radius_entry = 24'd98280;
            4'd3: radius_entry = 24'd196560;
            4'd4: radius_entry = 24'd393120;
            4'd5: radius_entry = 24'd786240;
            4'd6: radius_entry = 24'd1572480;
            4'd7: radius_entry = 24'd3144960;
            4'd8: radius_entry = 24'd4194630;
            4'd9: radius_entry = 24'd4194919;
            4'd10: radius_entry = 24'd4193376;
            4'd11: radius_entry = 24'd4194919;
            4'd12: radius_entry = 24'd4193376;
            4'd13: radius_entry = 24'd4191372;
            4'd14: radius_entry = 24'd4193376;
            default: radius_entry = 24'd4191372;
        endcase
    end

    always @(*) begin
        case (power_exp)
            4'd8: centre_entry = 14'd6689;
            4'd9: centre_entry = 14'd4730;
            4'd10: centre_entry = 14'd3344;
            4'd11: centre_entry = 14'd2365;
            4'd12: centre_entry = 14'd1672;
            4'd13: centre_entry = 14'd1182;
            4'd14: centre_entry = 14'd836;
            4'd15: centre_entry = 14'd591;
            default: centre_entry = 14'd8191;
        endcase
    end

    // sh0 = min(30, MU_BASE + p)
    wire [5:0] shift_sum = {1'b0, mu_base} + {2'b0, power_exp};

    wire table_clk;

    cma_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_load),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        centre <= centre_entry;
        radius_sq <= radius_entry;
        step_shift <= (shift_sum > 6'd30) ? 5'd30 : shift_sum[4:0];
    end

endmodule
