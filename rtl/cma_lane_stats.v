// Pass statistics of the lane: error energy (dx^2 + dy^2) >> 14 and the power of both outputs, one part a cycle

module cma_lane_stats (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        y_valid,
    input  wire        y_last,
    input  wire [63:0] y_in,
    input  wire [23:0] r2,
    output reg  [31:0] energy,
    output reg  [31:0] power_x,
    output reg  [31:0] power_y,
    output reg         done
);

    // Output parts xI, xQ, yI, yQ
    reg        y_busy;
    reg [1:0]  y_part;
    reg        y_hold_last;
    reg [63:0] y_hold;
    wire       y_hold_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            y_busy <= 1'b0;
        end else if (y_valid) begin
            y_busy <= 1'b1;
        end else if (y_part == 2'd3) begin
            y_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (y_valid) begin
            y_part <= 2'd0;
            y_hold_last <= y_last;
        end else if (y_busy) begin
            y_part <= y_part + 2'd1;
        end
    end

    // The word shifts down a part a cycle, so the squarer always reads bits 15:0
    cma_clock_gate u_y_hold_gate (
        .clk         (clk),
        .enable      (y_valid || y_busy),
        .test_enable (scan_en),
        .gated_clk   (y_hold_clk)
    );

    always @(posedge y_hold_clk) begin
        if (y_valid) begin
            y_hold <= y_in;
        end else begin
            y_hold <= {16'd0, y_hold[63:16]};
        end
    end

    // Squares from 8 x 8 slices: y = high * 256 + low, with the low byte unsigned
    wire signed [15:0] y_square_in = y_hold[15:0];
    wire signed [7:0]  y_square_high = y_square_in[15:8];
    wire signed [8:0]  y_square_low = {1'b0, y_square_in[7:0]};
    wire        [7:0]  y_square_low_bits = y_square_in[7:0];
    reg                y_slice_valid;
    reg                y_slice_last;
    reg  [1:0]         y_slice_index;
    reg  signed [15:0] y_slice_high;
    reg  signed [16:0] y_slice_cross;
    reg         [15:0] y_slice_low;
    wire               y_slice_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            y_slice_valid <= 1'b0;
            y_slice_last <= 1'b0;
        end else begin
            y_slice_valid <= y_busy;
            y_slice_last <= y_busy && y_part == 2'd3 && y_hold_last;
        end
    end

    cma_clock_gate u_y_slice_gate (
        .clk         (clk),
        .enable      (y_busy),
        .test_enable (scan_en),
        .gated_clk   (y_slice_clk)
    );

    always @(posedge y_slice_clk) begin
        y_slice_high <= y_square_high * y_square_high;
        y_slice_cross <= y_square_high * y_square_low;
        y_slice_low <= y_square_low_bits * y_square_low_bits;
        y_slice_index <= y_part;
    end

    wire [31:0] y_square_sum = {y_slice_high, 16'd0} + {{6{y_slice_cross[16]}}, y_slice_cross, 9'd0} + {16'd0, y_slice_low};
    reg         y_square_valid;
    reg         y_square_last;
    reg  [1:0]  y_square_index;
    reg  [30:0] y_square;
    wire        y_square_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            y_square_valid <= 1'b0;
            y_square_last <= 1'b0;
        end else begin
            y_square_valid <= y_slice_valid;
            y_square_last <= y_slice_last;
        end
    end

    cma_clock_gate u_y_square_gate (
        .clk         (clk),
        .enable      (y_slice_valid),
        .test_enable (scan_en),
        .gated_clk   (y_square_clk)
    );

    always @(posedge y_square_clk) begin
        y_square <= y_square_sum[30:0];
        y_square_index <= y_slice_index;
    end

    // Per-output power term (yI^2 + yQ^2) >> 8 and modulus term
    // d = sat_24((yI^2 + yQ^2 - R2) >> 8)
    reg  [30:0]        y_square_first;
    reg                term_valid;
    reg                term_output;
    reg                term_last;
    reg  [23:0]        term;
    reg  signed [23:0] modulus;
    wire [31:0]        y_pair = y_square_first + y_square;
    wire signed [32:0] excess = {2'b00, y_square_first} + {2'b00, y_square} - {9'd0, r2};
    wire signed [24:0] scaled = excess[32:8];
    wire signed [23:0] modulus_next = (scaled[24] != scaled[23]) ? {scaled[24], {23{~scaled[24]}}} : scaled[23:0];
    wire               y_first_clk;
    wire               term_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            term_valid <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_valid <= y_square_valid && y_square_index[0];
            term_last <= y_square_valid && y_square_last;
        end
    end

    cma_clock_gate u_y_first_gate (
        .clk         (clk),
        .enable      (y_square_valid && !y_square_index[0]),
        .test_enable (scan_en),
        .gated_clk   (y_first_clk)
    );

    cma_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (y_square_valid && y_square_index[0]),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge y_first_clk) begin
        y_square_first <= y_square;
    end

    always @(posedge term_clk) begin
        term <= y_pair[31:8];
        term_output <= y_square_index[1];
        modulus <= modulus_next;
    end

    // Two more copies of d feed the cross slices, so that every register bit
    // drives one slice. Each copy has its own clock gate, because synthesis
    // would otherwise merge the copies back into one register.
    reg  signed [23:0] modulus_left;
    reg  signed [23:0] modulus_right;
    wire               modulus_left_clk;
    wire               modulus_right_clk;

    cma_clock_gate u_modulus_left_gate (
        .clk         (clk),
        .enable      (y_square_valid && y_square_index[0]),
        .test_enable (scan_en),
        .gated_clk   (modulus_left_clk)
    );

    cma_clock_gate u_modulus_right_gate (
        .clk         (clk),
        .enable      (y_square_valid && y_square_index[0]),
        .test_enable (scan_en),
        .gated_clk   (modulus_right_clk)
    );

    always @(posedge modulus_left_clk) begin
        modulus_left <= modulus_next;
    end

    always @(posedge modulus_right_clk) begin
        modulus_right <= modulus_next;
    end

    // Output powers
    wire [31:0] power_base = term_output ? power_y : power_x;
    wire [32:0] power_next = power_base + term;
    wire [31:0] power_sum = power_next[32] ? 32'hffffffff : power_next[31:0];
    wire        power_x_clk;
    wire        power_y_clk;

    cma_clock_gate u_power_x_gate (
        .clk         (clk),
        .enable      (clear || term_valid && !term_output),
        .test_enable (scan_en),
        .gated_clk   (power_x_clk)
    );

    cma_clock_gate u_power_y_gate (
        .clk         (clk),
        .enable      (clear || term_valid && term_output),
        .test_enable (scan_en),
        .gated_clk   (power_y_clk)
    );

    always @(posedge power_x_clk) begin
        power_x <= clear ? 32'd0 : power_sum;
    end

    always @(posedge power_y_clk) begin
        power_y <= clear ? 32'd0 : power_sum;
    end

    // d^2 from six 8 x 8 slices: d = top * 65536 + middle * 256 + bottom,
    // with the two low bytes unsigned. The squares read modulus, and the cross
    // slices take one byte from each copy, in rotation.
    wire signed [7:0]  square_top = modulus[23:16];
    wire        [7:0]  square_middle = modulus[15:8];
    wire        [7:0]  square_bottom = modulus[7:0];
    wire signed [7:0]  left_top = modulus_left[23:16];
    wire        [7:0]  left_middle = modulus_left[15:8];
    wire signed [8:0]  left_bottom = {1'b0, modulus_left[7:0]};
    wire signed [7:0]  right_top = modulus_right[23:16];
    wire signed [8:0]  right_middle = {1'b0, modulus_right[15:8]};
    wire        [7:0]  right_bottom = modulus_right[7:0];
    reg                partial_valid;
    reg                partial_output;
    reg                partial_last;
    reg  signed [15:0] partial_top_top;
    reg  signed [16:0] partial_top_middle;
    reg  signed [16:0] partial_top_bottom;
    reg         [15:0] partial_middle_middle;
    reg         [15:0] partial_middle_bottom;
    reg         [15:0] partial_bottom_bottom;
    wire               partial_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            partial_valid <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            partial_valid <= term_valid;
            partial_last <= term_last;
        end
    end

    cma_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial_top_top <= square_top * square_top;
        partial_top_middle <= left_top * right_middle;
        partial_top_bottom <= right_top * left_bottom;
        partial_middle_middle <= square_middle * square_middle;
        partial_middle_bottom <= left_middle * right_bottom;
        partial_bottom_bottom <= square_bottom * square_bottom;
        partial_output <= term_output;
    end

    // The cross terms appear twice, so they enter one bit further up
    wire [47:0] modulus_square_sum = {partial_top_top, 32'd0}
                                     + {{6{partial_top_middle[16]}}, partial_top_middle, 25'd0}
                                     + {{14{partial_top_bottom[16]}}, partial_top_bottom, 17'd0}
                                     + {16'd0, partial_middle_middle, 16'd0}
                                     + {23'd0, partial_middle_bottom, 9'd0}
                                     + {32'd0, partial_bottom_bottom};
    reg         square_valid;
    reg         square_output;
    reg         square_last;
    reg  [46:0] modulus_square;
    wire        modulus_square_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            square_valid <= 1'b0;
            square_last <= 1'b0;
        end else begin
            square_valid <= partial_valid;
            square_last <= partial_last;
        end
    end

    cma_clock_gate u_modulus_square_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (modulus_square_clk)
    );

    always @(posedge modulus_square_clk) begin
        modulus_square <= modulus_square_sum[46:0];
        square_output <= partial_output;
    end

    // Per-symbol term (dx^2 + dy^2) >> 14
    reg  [46:0] square_first;
    reg         energy_term_valid;
    reg         energy_term_last;
    reg  [31:0] energy_term;
    reg         energy_term_over;
    wire [47:0] square_pair = square_first + modulus_square;
    wire        square_first_clk;
    wire        energy_term_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            energy_term_valid <= 1'b0;
            energy_term_last <= 1'b0;
        end else begin
            energy_term_valid <= square_valid && square_output;
            energy_term_last <= square_valid && square_last;
        end
    end

    cma_clock_gate u_square_first_gate (
        .clk         (clk),
        .enable      (square_valid && !square_output),
        .test_enable (scan_en),
        .gated_clk   (square_first_clk)
    );

    cma_clock_gate u_energy_term_gate (
        .clk         (clk),
        .enable      (square_valid && square_output),
        .test_enable (scan_en),
        .gated_clk   (energy_term_clk)
    );

    always @(posedge square_first_clk) begin
        square_first <= modulus_square;
    end

    // A term of 2^32 or more saturates the sum on its own, so only its low
    // 32 bits go through the adder
    always @(posedge energy_term_clk) begin
        energy_term <= square_pair[45:14];
        energy_term_over <= square_pair[47] || square_pair[46];
    end

    // Error energy
    wire [32:0] energy_next = energy + energy_term;
    wire        energy_clk;

    always @(posedge clk) begin
        if (rst || clear) begin
            done <= 1'b0;
        end else begin
            done <= energy_term_last;
        end
    end

    cma_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (clear || energy_term_valid),
        .test_enable (scan_en),
        .gated_clk   (energy_clk)
    );

    always @(posedge energy_clk) begin
        if (clear) begin
            energy <= 32'd0;
        end else begin
            energy <= (energy_next[32] || energy_term_over) ? 32'hffffffff : energy_next[31:0];
        end
    end

endmodule
