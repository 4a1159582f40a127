// Singularity check across the lags, and the orthogonal restart of the Y taps.
// The lag sums are parked in the banks as they arrive, then read back one lag at a time and squared on
// two sequential multipliers for the comparison with 4 Px Py. A singular result rewrites hyx and hyy of
// the best set in place.

module cma_update_correlation (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire         sum_valid,
    input  wire [6:0]   sum_index,
    input  wire [29:0]  sum,
    input  wire [33:0]  power_x,
    input  wire [33:0]  power_y,
    input  wire [1:0]   scratch_region,
    input  wire [1:0]   best_region,
    input  wire [111:0] bank_rdata,
    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [23:0]  bank_addr,
    output wire [111:0] bank_wdata,
    output reg          done,
    output reg          singular
);

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] COLLECT   = 4'd1;
    localparam [3:0] SCAN_READ = 4'd2;
    localparam [3:0] SCAN_WAIT = 4'd3;
    localparam [3:0] SCAN_MULT = 4'd4;
    localparam [3:0] SCAN_ADD  = 4'd5;
    localparam [3:0] SCAN_TEST = 4'd6;
    localparam [3:0] RESTART   = 4'd7;
    localparam [3:0] FINISH    = 4'd8;

    reg  [3:0] state;
    reg  [3:0] lag;
    reg        wait_count;
    reg        lags_stored;
    reg        threshold_ready;
    reg        found;

    // The candidate region is free during the check, so it holds the lag sums instead of 900 flops.
    // I goes to banks 0 and 1, Q to banks 2 and 3.
    reg        park_valid;
    reg  [5:0] park_addr;
    reg [29:0] park_i;
    reg [29:0] park_q;
    reg [29:0] sum_i;

    // Multipliers
    reg         multiply_start;
    reg  [33:0] operand_a;
    reg  [33:0] operand_b;
    wire        product_a_done;
    wire [67:0] product_a;
    wire [67:0] product_b;
    reg  [69:0] threshold;
    reg  [59:0] lag_power;

    wire [29:0] stored_i = {bank_rdata[29:28], bank_rdata[27:0]};
    wire [29:0] stored_q = {bank_rdata[85:84], bank_rdata[83:56]};
    wire [29:0] stored_i_magnitude = stored_i[29] ? (30'd0 - stored_i) : stored_i;
    wire [29:0] stored_q_magnitude = stored_q[29] ? (30'd0 - stored_q) : stored_q;

    cma_update_multiplier u_multiplier_a (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start        (multiply_start),
        .multiplicand (operand_a),
        .multiplier   (operand_b),
        .done         (product_a_done),
        .product      (product_a)
    );

    cma_update_multiplier u_multiplier_b (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start        (multiply_start && state == SCAN_MULT),
        .multiplicand ({4'd0, stored_q_magnitude}),
        .multiplier   ({4'd0, stored_q_magnitude}),
        .done         (),
        .product      (product_b)
    );

    // Restart pipeline
    reg  [3:0] restart_tap;
    reg        restart_reading;
    reg  [1:0] restart_valid;
    reg  [3:0] restart_tap_1;
    reg  [3:0] restart_tap_2;
    reg        restart_write;
    reg  [5:0] restart_addr;
    reg [27:0] restart_hyx;
    reg [27:0] restart_hyy;

    wire [27:0] best_hxx = bank_rdata[27:0];
    wire [27:0] best_hxy = bank_rdata[55:28];
    wire [13:0] hxx_q_negated = (best_hxx[27:14] == 14'h2000) ? 14'h1fff : (14'd0 - best_hxx[27:14]);
    wire [13:0] hxy_i_negated = (best_hxy[13:0] == 14'h2000) ? 14'h1fff : (14'd0 - best_hxy[13:0]);

    // Sequencing
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            lag <= 4'd0;
            wait_count <= 1'b0;
            lags_stored <= 1'b0;
            threshold_ready <= 1'b0;
            found <= 1'b0;
            multiply_start <= 1'b0;
            restart_tap <= 4'd0;
            restart_reading <= 1'b0;
            done <= 1'b0;
            singular <= 1'b0;
        end else begin
            multiply_start <= 1'b0;
            done <= 1'b0;
            singular <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= COLLECT;
                        lag <= 4'd0;
                        lags_stored <= 1'b0;
                        threshold_ready <= 1'b0;
                        found <= 1'b0;
                        multiply_start <= 1'b1;
                    end
                end

                COLLECT: begin
                    if (park_valid && park_addr[3:0] == 4'd14) begin
                        lags_stored <= 1'b1;
                    end
                    if (product_a_done) begin
                        threshold_ready <= 1'b1;
                    end
                    if (lags_stored && threshold_ready) begin
                        state <= SCAN_READ;
                    end
                end

                SCAN_READ: begin
                    state <= SCAN_WAIT;
                    wait_count <= 1'b0;
                end

                SCAN_WAIT: begin
                    wait_count <= 1'b1;
                    if (wait_count) begin
                        state <= SCAN_MULT;
                        multiply_start <= 1'b1;
                    end
                end

                SCAN_MULT: begin
                    if (product_a_done) begin
                        state <= SCAN_ADD;
                    end
                end

                SCAN_ADD: begin
                    state <= SCAN_TEST;
                end

                SCAN_TEST: begin
                    if ({10'd0, lag_power} > threshold) begin
                        found <= 1'b1;
                    end
                    lag <= lag + 4'd1;
                    if (lag != 4'd14) begin
                        state <= SCAN_READ;
                    end else if (found || {10'd0, lag_power} > threshold) begin
                        state <= RESTART;
                        restart_tap <= 4'd0;
                        restart_reading <= 1'b1;
                    end else begin
                        state <= FINISH;
                    end
                end

                RESTART: begin
                    if (restart_reading) begin
                        restart_tap <= restart_tap + 4'd1;
                        if (restart_tap == 4'd14) begin
                            restart_reading <= 1'b0;
                        end
                    end
                    if (restart_write && restart_addr[3:0] == 4'd14) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    state <= IDLE;
                    done <= 1'b1;
                    singular <= found;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Operand selection: the threshold product first, then the lag's I part squared
    always @(posedge clk) begin
        if (state == IDLE && start) begin
            operand_a <= power_x;
            operand_b <= power_y;
        end
        if (state == SCAN_WAIT && wait_count) begin
            operand_a <= {4'd0, stored_i_magnitude};
            operand_b <= {4'd0, stored_i_magnitude};
        end
        if (state == COLLECT && product_a_done) begin
            threshold <= {product_a, 2'b00};
        end
        if (state == SCAN_ADD) begin
            lag_power <= product_a[59:0] + product_b[59:0];
        end
    end

    // Parking of the lag sums
    always @(posedge clk) begin
        if (rst) begin
            park_valid <= 1'b0;
        end else begin
            park_valid <= state == COLLECT && sum_valid && sum_index[0];
        end
    end

    always @(posedge clk) begin
        if (sum_valid && !sum_index[0]) begin
            sum_i <= sum;
        end
        if (sum_valid && sum_index[0]) begin
            park_addr <= {scratch_region, sum_index[4:1]};
            park_i <= sum_i;
            park_q <= sum;
        end
    end

    // Restart: read hxx and hxy at 14 - k, write hyy and hyx at k
    always @(posedge clk) begin
        if (rst) begin
            restart_valid <= 2'b00;
            restart_write <= 1'b0;
        end else begin
            restart_valid <= {restart_valid[0], state == RESTART && restart_reading};
            restart_write <= restart_valid[1];
        end
    end

    always @(posedge clk) begin
        restart_tap_1 <= restart_tap;
        restart_tap_2 <= restart_tap_1;
        if (restart_valid[1]) begin
            restart_addr <= {best_region, restart_tap_2};
            restart_hyx <= {best_hxy[27:14], hxy_i_negated};
            restart_hyy <= {hxx_q_negated, best_hxx[13:0]};
        end
    end

    // Bank requests
    wire       scan_read    = state == SCAN_READ;
    wire       restart_read = state == RESTART && restart_reading;
    wire [5:0] scan_addr    = {scratch_region, lag};
    wire [5:0] mirror_addr  = {best_region, 4'd14 - restart_tap};

    assign bank_ce[0] = park_valid | scan_read | restart_read;
    assign bank_ce[1] = park_valid | scan_read | restart_read;
    assign bank_ce[2] = park_valid | scan_read | restart_write;
    assign bank_ce[3] = park_valid | scan_read | restart_write;
    assign bank_we[0] = park_valid;
    assign bank_we[1] = park_valid;
    assign bank_we[2] = park_valid | restart_write;
    assign bank_we[3] = park_valid | restart_write;

    assign bank_addr[5:0]   = park_valid ? park_addr : scan_read ? scan_addr : restart_read ? mirror_addr : 6'd0;
    assign bank_addr[11:6]  = park_valid ? park_addr : scan_read ? scan_addr : restart_read ? mirror_addr : 6'd0;
    assign bank_addr[17:12] = park_valid ? park_addr : scan_read ? scan_addr : restart_write ? restart_addr : 6'd0;
    assign bank_addr[23:18] = park_valid ? park_addr : scan_read ? scan_addr : restart_write ? restart_addr : 6'd0;

    assign bank_wdata[27:0]   = park_valid ? park_i[27:0] : 28'd0;
    assign bank_wdata[55:28]  = park_valid ? {26'd0, park_i[29:28]} : 28'd0;
    assign bank_wdata[83:56]  = park_valid ? park_q[27:0] : restart_write ? restart_hyx : 28'd0;
    assign bank_wdata[111:84] = park_valid ? {26'd0, park_q[29:28]} : restart_write ? restart_hyy : 28'd0;

endmodule
