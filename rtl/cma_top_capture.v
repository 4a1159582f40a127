// Capture registers the beats at the west pins, numbers them and hands them
// to the cap bus, which carries beat b to word b mod 256 of lane b / 256.
// Psum adds the eight squares of each beat in a four-stage pipeline and is
// final three cycles after the last beat.

module cma_top_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        load_start,
    input  wire        smp_valid,
    input  wire [63:0] smp_data,
    output wire        smp_ready,
    output wire        beat_valid,
    output wire [9:0]  beat_number,
    output wire [63:0] beat_data,
    output reg  [27:0] psum,
    output reg         psum_done
);

    // Pin registers
    reg        smp_valid_q;
    reg [63:0] smp_data_q;
    reg        ready_q;
    reg        ready_d;
    wire       data_clk;

    cma_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (ready_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        smp_data_q <= smp_data;
    end

    always @(posedge clk) begin
        smp_valid_q <= smp_valid;
    end

    // Beat count and ready
    reg  [9:0]  count_q;
    wire        beat_q = smp_valid_q & ready_d;
    wire [10:0] taken = {1'b0, count_q} + {10'd0, beat_q};
    wire        last_offer = (taken == 11'd1023);

    // The ready flop looks at the smp_valid pin directly, because it must fall
    // right after the 1,024th beat and the pin register is one cycle late.
    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            ready_d <= 1'b0;
        end else begin
            ready_d <= ready_q;
            if (load_start) begin
                ready_q <= 1'b1;
                count_q <= 10'd0;
            end else begin
                if (smp_valid & last_offer) begin
                    ready_q <= 1'b0;
                end
                if (beat_q) begin
                    count_q <= count_q + 10'd1;
                end
            end
        end
    end

    // the only logic on smp_ready is the reset gate
    assign smp_ready = ready_q & rst_n;

    assign beat_valid = beat_q;
    assign beat_number = count_q;
    assign beat_data = smp_data_q;

    // Squares of the eight bytes
    reg  [119:0] square_q;
    reg         square_valid_q;
    reg         square_last_q;
    wire        square_clk;
    integer     i;

    cma_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (beat_q),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    wire signed [7:0] sample_part [0:7];
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_part
            assign sample_part[g] = smp_data_q[8*g +: 8];
        end
    endgenerate

    // (-128)^2 still fits 15 bits unsigned
    always @(posedge square_clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            square_q[15*i +: 15] <= sample_part[i] * sample_part[i];
        end
    end

    // Pair sums
    reg  [63:0] pair_q;
    reg         pair_valid_q;
    reg         pair_last_q;
    wire        pair_clk;
    integer     j;

    cma_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (square_valid_q),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            pair_q[16*j +: 16] <= {1'b0, square_q[30*j +: 15]} + {1'b0, square_q[30*j+15 +: 15]};
        end
    end

    // Beat sum
    reg  [17:0] beat_sum_q;
    reg         beat_sum_valid_q;
    reg         beat_sum_last_q;
    wire        beat_sum_clk;

    cma_clock_gate u_beat_sum_gate (
        .clk         (clk),
        .enable      (pair_valid_q),
        .test_enable (scan_en),
        .gated_clk   (beat_sum_clk)
    );

    always @(posedge beat_sum_clk) begin
        beat_sum_q <= ({2'b0, pair_q[15:0]} + {2'b0, pair_q[31:16]}) + ({2'b0, pair_q[47:32]} + {2'b0, pair_q[63:48]});
    end

    // Accumulate
    wire psum_clk;

    cma_clock_gate u_psum_gate (
        .clk         (clk),
        .enable      (beat_sum_valid_q | load_start),
        .test_enable (scan_en),
        .gated_clk   (psum_clk)
    );

    always @(posedge psum_clk) begin
        if (load_start) begin
            psum <= 28'd0;
        end else begin
            psum <= psum + {10'd0, beat_sum_q};
        end
    end

    // Pipeline valids
    always @(posedge clk) begin
        if (rst | load_start) begin
            square_valid_q <= 1'b0;
            square_last_q <= 1'b0;
            pair_valid_q <= 1'b0;
            pair_last_q <= 1'b0;
            beat_sum_valid_q <= 1'b0;
            beat_sum_last_q <= 1'b0;
            psum_done <= 1'b0;
        end else begin
            square_valid_q <= beat_q;
            square_last_q <= beat_q & (count_q == 10'd1023);
            pair_valid_q <= square_valid_q;
            pair_last_q <= square_last_q;
            beat_sum_valid_q <= pair_valid_q;
            beat_sum_last_q <= pair_last_q;
            psum_done <= beat_sum_last_q;
        end
    end

endmodule
